# ------------------------------------------------------------------------------
# eq_prepare.tcl
# Placed DEF to netlists for the equivalence check
# ------------------------------------------------------------------------------

# Run by the router: FDXEC_DEF names the placed DEF, FDXEC_NETLIST the full
# netlist to write and FDXEC_NETLIST_CHECKED the copy without scan outputs.

set def_file     $::env(FDXEC_DEF)
set full_file    $::env(FDXEC_NETLIST)
set checked_file $::env(FDXEC_NETLIST_CHECKED)
set lef_dir      $::env(FLOW_HOME)/platforms/asap7/lef

if {![file exists $def_file]} { error "missing input $def_file" }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef
read_def $def_file

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells without logic
# ------------------------------------------------------------------------------

# Taps, fill and decaps have supply pins alone, so they leave the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
puts "Cells without signal pins: [join $physical {, }]"

# ------------------------------------------------------------------------------
# Full netlist
# ------------------------------------------------------------------------------

write_verilog -remove_cells $physical $full_file
puts "Wrote $full_file: [llength [$block getInsts]] instances in the layout"

# ------------------------------------------------------------------------------
# Copy without scan outputs
# ------------------------------------------------------------------------------

# The chains end on scan_out, which the RTL ties to 0, so those ports are
# removed here and from the reference alike.
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    if {[$bterm getIoType] ne "OUTPUT"} { error "[$bterm getName] is no output" }
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed != 8} { error "expected 8 scan outputs, found $removed" }

write_verilog -remove_cells $physical $checked_file
puts "Wrote $checked_file without $removed scan outputs"
