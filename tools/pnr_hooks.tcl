# ------------------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr settings that the layout scripts call by name
# ------------------------------------------------------------------------------

# Sourced by the layout scripts through PNR_HOOKS (tools.mk). Each proc wraps
# commands of laypnr's own, so that another router needs only this file anew.

# Repair: close the ends that can meet when some cannot
proc fdxec_repair_settings {{effort normal}} {
    set_opt_config -close_reachable 1
    set_effort $effort
}

# Routing layers of a list of nets
proc fdxec_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
