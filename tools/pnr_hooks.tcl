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

# Routing layers of a list of nets, with an optional length bound in um:
# nets with a bound are routed first and give way last
proc fdxec_net_layers {nets layers {max_length 0}} {
    set_net_routing -layers $layers -max_length $max_length $nets
}

# Repair of a routed block on extracted wires, routing and extracting again.
# Hold cells go only to ends under the margin: without -hold_missed_only the
# repair also pads ends that meet it narrowly.
proc fdxec_routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
}

# Repair behind the clock tree, hold only at ends under the margin
proc fdxec_tree_repair {} {
    repair_timing_helper -hold_missed_only
}

# Repair after global routing: setup on the cells of failing paths alone, hold
# only at ends under the margin. The stock helper is wrapped once, since the
# flow calls it after this hook.
proc fdxec_local_setup_repair {} {
    if {[info commands ::fdxec_stock_repair_timing_helper] ne ""} { return }
    rename ::repair_timing_helper ::fdxec_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::fdxec_stock_repair_timing_helper {*}$args -few_cells -hold_missed_only
    }
}
