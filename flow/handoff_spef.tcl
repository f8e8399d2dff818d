# ------------------------------------------------------------------------------
# handoff_spef.tcl
# Extracted parasitics of the final block for hand-off
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DEF (final DEF) and FDXEC_SPEF (file to write).
# The wires are extracted from the DEF by OpenROAD with the platform's rules
# and via resistances, as sign-off extracts them. The router's own
# extraction, which the ECO stage writes, gave 7.5% more wire capacitance and
# 5.4 ps less setup slack at SS than sign-off (run r04), so it is not handed
# off.

if {![file exists $::env(FDXEC_DEF)]} { error "missing input $::env(FDXEC_DEF)" }
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(FDXEC_DEF)

# The layer and via values count in the libraries' units, which a library sets.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FDXEC_SPEF)
