# ------------------------------------------------------------------------------
# sync_report.tcl
# Synchronizer stage distance and slack at SS
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB, or FDXEC_DEF with the kit's LEFs,
# FDXEC_SDC, FDXEC_SPEF (slow corner) and FDXEC_REPORT. FDXEC_CORE_PERIOD,
# where set, is read by the SDC.

set layout [expr {[info exists ::env(FDXEC_DB)] ? "FDXEC_DB" : "FDXEC_DEF"}]
foreach name [list $layout FDXEC_SDC FDXEC_SPEF FDXEC_REPORT] {
    if {![info exists ::env($name)] || ($name ne "FDXEC_REPORT" && ![file readable $::env($name)])} {
        puts "sync_report: missing input [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 2
    }
}

# A failed run leaves no table behind.
file delete $::env(FDXEC_REPORT)

proc fail {message} {
    puts "sync_report: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(FDXEC_CORNERS) slow
if {$layout eq "FDXEC_DB"} {
    source [file join [file dirname [info script]] corners.tcl]
    read_db $::env(FDXEC_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram7_2048x39.lef
    source [file join [file dirname [info script]] corners.tcl]
    read_def $::env(FDXEC_DEF)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Module instance, clock, first and second stage, bits
set synchronizers {
    u_core_reset_sync     core_clk  meta  rst_n     1
    u_apb_reset_sync      apb_pclk  meta  rst_n     1
    u_apb.u_request_sync  core_clk  meta  sync_out  1
    u_apb.u_status_sync   apb_pclk  meta  sync_out  3
}

proc is_register {cell} {
    get_property [get_lib_cells -of_objects $cell] is_sequential
}

# Register that drives a pin through buffers and inverters alone, and the
# cells on the way, nearest the register first
proc feeding_register {pin} {
    set between {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { break }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} { break }
        set cell [get_cells -of_objects $driver]
        if {[is_register $cell]} { return [list $cell $between] }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} { break }
        set between [linsert $between 0 $cell]
        set pin $inputs
    }
    list "" $between
}

proc centre {cell} {
    global block micron
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![$inst isPlaced]} { fail "[get_full_name $cell] is not placed" }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Each second stage must take its D from its own first stage, through
# nothing but buffers and inverters.
set stages {}
foreach {module clock first second width} $synchronizers {
    set bits [list ""]
    if {$width > 1} { set bits [lsearch -all [lrepeat $width x] x] }
    set found [dict create]
    foreach cell [get_cells -quiet $module.*] {
        if {![is_register $cell]} { continue }
        set name [string range [get_full_name $cell] [string length $module.] end]
        if {![regexp {^(\w+)(?:\[(\d+)\])?\$} $name -> stage bit] || $stage ni [list $first $second] ||
            $bit ni $bits} {
            fail "$module has a register $name that is no stage"
        }
        dict set found $stage $bit $cell
    }
    if {![dict size $found]} { fail "$module has no registers" }
    foreach bit $bits {
        set label [expr {$bit eq "" ? "" : "\[$bit\]"}]
        foreach stage [list $first $second] {
            if {![dict exists $found $stage $bit]} { fail "$module has no stage $stage$label" }
        }
        set from [dict get $found $first $bit]
        set to   [dict get $found $second $bit]
        lassign [feeding_register [get_pins -of_objects $to -filter "lib_pin_name==D"]] source between
        if {$source eq ""} {
            fail "$module $second$label D is not fed by a register through buffers and inverters"
        }
        if {[get_full_name $source] ne [get_full_name $from]} {
            fail "$module $second$label D is fed by [get_full_name $source], not [get_full_name $from]"
        }
        lappend stages [list $module $label $clock $from $to $between]
    }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# SPEF, then SDC, then SPEF again, as sign-off's sessions read them
read_spef $::env(FDXEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(FDXEC_SPEF)
set period [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------------------
# Distance and slack
# ------------------------------------------------------------------------------

set paths [file rootname $::env(FDXEC_REPORT)].paths
close [open $paths w]
set rows {}
set cells {}
foreach item $stages {
    lassign $item module label clock from to between
    set clock_pin [get_pins -of_objects $from -filter "lib_pin_name==CLK"]
    set d_pin     [get_pins -of_objects $to -filter "lib_pin_name==D"]

    lassign [centre $from] x1 y1
    lassign [centre $to] x2 y2
    set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set direct   [expr {hypot($x2 - $x1, $y2 - $y1)}]

    # An unconstrained path gives no path here, and fails the report.
    set path [lindex [find_timing_paths -from $clock_pin -to $d_pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { fail "no constrained path from [get_full_name $clock_pin] to [get_full_name $d_pin]" }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "slack '$slack' from [get_full_name $clock_pin] to [get_full_name $d_pin]"
    }
    foreach side {startpoint_clock endpoint_clock} {
        set name [get_property [get_property $path $side] name]
        if {$name ne $clock} { fail "$module$label is clocked by $name, not $clock" }
    }
    report_checks -from $clock_pin -to $d_pin -path_delay max -fields {input_pins slew cap} -digits 1 >> $paths

    lappend rows [list $module $label $clock "``[get_full_name $from]``" "``[get_full_name $to]``" \
        [format %.1f $distance] [format %.1f $direct] [llength $between] [format %.1f $slack]]
    set roles [concat first [lrepeat [llength $between] between] second]
    foreach cell [concat [list $from] $between [list $to]] role $roles {
        lassign [centre $cell] x y
        lappend cells [list $module $label $role "``[get_full_name $cell]``" [get_property $cell ref_name] \
            [format %.1f $x] [format %.1f $y]]
    }
    puts [format "sync_report: %-22s %-4s %-8s %7.1f um  %d cells  %7.1f ps" $module $label $clock \
        $distance [llength $between] $slack]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc rst_table {headers rows} {
    set widths [lmap header $headers { string length $header }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule "   [join [lmap width $widths { string repeat = $width }] {  }]"
    set lines {}
    foreach row [linsert $rows 0 $headers] {
        lappend lines [string trimright "   [join [lmap width $widths cell $row { format %-*s $width $cell }] {  }]"]
    }
    join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n
}

set design [file tail $::env($layout)]
set out [open $::env(FDXEC_REPORT) w]
puts $out ".. Written by flow/sync_report.tcl from $design and [file tail $::env(FDXEC_SPEF)]\n"
puts $out "The stages of each synchronizer bit in $design are listed below at SS, with a core period of\
    [format %.0f $period] ps. Distances are taken between cell centres, along the axes (Manhattan) and\
    straight, and the slack is the setup slack from the first stage's clock pin to the second stage's D.\n"
puts $out [rst_table {Synchronizer Bit Clock "First stage" "Second stage" "Manhattan (um)" "Straight (um)"
    "Cells between" "Slack (ps)"} $rows]
puts $out "\nThe stages and the cells between them are placed as follows, in path order (centres in um).\n"
puts $out [rst_table {Synchronizer Bit Role Cell Master X Y} $cells]
close $out
puts "sync_report: [llength $rows] synchronizer bits written to $::env(FDXEC_REPORT)"
