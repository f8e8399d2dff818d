# ------------------------------------------------------------------------------
# router_spef.tcl
# The router's own extraction of the final block
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB (the router's final database) and
# FDXEC_SPEF (file to write). The steps are those of the stock flow's final
# report: the platform's layer values, then one extraction corner on the
# platform's rules.

if {![file exists $::env(FDXEC_DB)]} {
    puts "router_spef: missing input $::env(FDXEC_DB)"
    exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(FDXEC_DB)

# The layer and via values count in the libraries' units, which a library sets.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FDXEC_SPEF)
puts "router_spef: wrote $::env(FDXEC_SPEF)"
