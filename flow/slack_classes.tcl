# ------------------------------------------------------------------------------
# slack_classes.tcl
# Worst setup slack at SS by path class
# ------------------------------------------------------------------------------

foreach name {FDXEC_DB FDXEC_SDC} {
    if {![file exists $::env($name)]} {
        puts "slack_classes: missing input $::env($name)"
        exit 2
    }
}

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FDXEC_DB)
set ::clock_tree_built [expr {[info exists ::env(FDXEC_TREE)] && $::env(FDXEC_TREE)}]
read_sdc $::env(FDXEC_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set srams     [get_cells -filter "ref_name == fakeram7_2048x39" *]
set gates     [get_cells -filter "ref_name =~ ICG*" *]
set cmul_regs {}
foreach unit {u_echo.u_echo u_equalizer.u_phase_tap u_equalizer.u_equalize u_gradient.u_echo_gradient
              u_gradient.u_error_phase u_gradient.u_tap_gradient u_rotator.u_echo_rotation
              u_rotator.u_tap_rotation} {
    foreach cell [get_cells -quiet $unit.*] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} { lappend cmul_regs $cell }
    }
}
proc port_group {args} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        foreach pattern $args {
            if {[string match $pattern [get_name $port]]} { lappend ports $port }
        }
    }
    return $ports
}

set classes [list \
    "registers to clock-gate enables" [list -from [all_registers -clock core_clk] -to [get_pins -of_objects $gates -filter "name == ENA"]] \
    "ports to clock-gate enables"   [list -from [all_inputs] -to [get_pins -of_objects $gates -filter "name == ENA"]] \
    "registers to SRAM enables"     [list -to [get_pins -of_objects $srams -filter "name == ce_in || name == we_in"]] \
    "into SRAM address, data"       [list -to [get_pins -of_objects $srams -filter "name =~ addr_in* || name =~ wd_in*"]] \
    "SRAM reads"                    [list -from $srams] \
    "complex multiplier stages"     [list -to $cmul_regs] \
    "all register to register"      [list -from [all_registers] -to [all_registers]] \
    "receive tones"                 [list -through [port_group rx_*]] \
    "reference tones"               [list -through [port_group ref_*]] \
    "equalized tones"               [list -through [port_group eq_*]] \
    "through-bus"                   [list -through [port_group dsb_*]] \
    "sideband"                      [list -through [port_group sb_*]] \
    "APB"                           [list -through [port_group apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr]] \
    "core to APB crossing"          [list -from [get_clocks core_clk] -to [get_clocks apb_pclk]] \
    "APB to core crossing"          [list -from [get_clocks apb_pclk] -to [get_clocks core_clk]] \
]

set out [open $::env(FDXEC_REPORT) w]
foreach {label filter} $classes {
    set paths [find_timing_paths -path_delay max -scenes slow {*}$filter -group_path_count 1]
    if {[llength $paths] == 0} {
        set line [format "%-30s  no path" $label]
    } else {
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
        }
        set line [format "%-30s %8.1f ps  %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    puts $out $line
}
close $out
