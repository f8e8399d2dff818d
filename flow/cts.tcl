# ------------------------------------------------------------------------------
# cts.tcl
# Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

# The SDC measures port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] keepoff.tcl]
::fdxec::keepoff_move tree
estimate_parasitics -placement

source [file join [file dirname [info script]] spare_clock.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
::fdxec::keepoff_move "SRAM clock"
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_order.tcl]

source $::env(PNR_HOOKS)
fdxec_repair_settings
estimate_parasitics -placement
fdxec_tree_repair

# Setup repair takes the delay cells for its smallest buffers. These become
# BUFx2 of the same threshold, which is faster, so that delay cells serve
# hold alone; what that takes from hold is repaired after global routing.
set swapped_delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {[regexp {^HB1xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        replace_cell [$inst getName] BUFx2_ASAP7_75t_$vt
        incr swapped_delay_cells
    }
}
puts "Setup repair: $swapped_delay_cells delay cells made BUFx2"
detailed_placement
::fdxec::keepoff_move repair
estimate_parasitics -placement
