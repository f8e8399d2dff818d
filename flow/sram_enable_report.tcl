# ------------------------------------------------------------------------------
# sram_enable_report.tcl
# Stall copies to SRAM enables and addresses at SS
# ------------------------------------------------------------------------------

# Inputs by environment: FDXEC_DB, FDXEC_SDC, FDXEC_SPEF, FDXEC_REPORT (summary)
# and FDXEC_PATH (the worst path in full).
foreach name {FDXEC_DB FDXEC_SDC FDXEC_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "sram_enable_report: missing input [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 2
    }
}

set ::env(FDXEC_CORNERS) slow
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FDXEC_DB)
set ::clock_tree_built 1
read_sdc $::env(FDXEC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FDXEC_SPEF)

source [file join [file dirname [info script]] floorplan.tcl]

# ------------------------------------------------------------------------------
# Stall copies and SRAM pins
# ------------------------------------------------------------------------------

set copies [get_cells {u_stall.stall*}]
if {[llength $copies] != 11} {
    puts "sram_enable_report: found [llength $copies] stall copies, not 11"
    exit 1
}

# Slack under this margin is flagged, in ps
set margin 30

proc short_name {pin} {
    regsub {\$_DFF.*} [get_full_name $pin] {}
}

proc flag {slack} {
    global margin
    expr {$slack < $margin ? "  under $margin ps" : ""}
}

# For each pin group, the worst path from a stall copy and the worst from
# anywhere, which for the registered pins starts at their own registers
set lines [list [format "%-16s %12s  %-9s %12s  %s" "SRAM pin" "stall slack" "copy" "worst slack" "worst from"]]
set worst_slack 1e9
set worst_path ""
set untimed 0
dict for {field banks} [::fdxec::srams] {
    dict for {bank inst} $banks {
        set cell [get_cells [$inst getName]]
        foreach group {ce_in we_in addr_in} {
            set label [format "%-3s %s %-8s" [string toupper $field] $bank $group]
            set pins [get_pins -of_objects $cell -filter "lib_pin_name=~${group}*"]
            if {![llength $pins]} {
                puts "sram_enable_report: [$inst getName] has no pin $group"
                exit 1
            }
            set any [lindex [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1] 0]
            if {$any eq ""} {
                lappend lines "$label  not timed"
                incr untimed
                continue
            }
            set any_slack [get_property $any slack]
            set any_text [format "%9.1f ps  %s%s" $any_slack [short_name [get_property $any startpoint]] [flag $any_slack]]

            set path [lindex [find_timing_paths -from $copies -to $pins -path_delay max -scenes slow \
                                  -group_path_count 1] 0]
            if {$path eq ""} {
                lappend lines [format "%s %12s  %-9s %s" $label - - $any_text]
                continue
            }
            set slack [get_property $path slack]
            set from  [get_property $path startpoint]
            lappend lines [format "%s %9.1f ps  %-9s %s%s" $label $slack \
                [regsub {^u_stall\.} [short_name $from] {}] $any_text [flag $slack]]
            if {$slack < $worst_slack} {
                set worst_slack $slack
                set worst_path [list $from [get_property $path endpoint]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(FDXEC_REPORT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
if {$worst_path ne ""} {
    set line [format "Worst stall path: %.1f ps, %s to %s%s" $worst_slack \
        [get_full_name [lindex $worst_path 0]] [get_full_name [lindex $worst_path 1]] [flag $worst_slack]]
    puts $line
    puts $out $line
}
close $out
if {$untimed} {
    puts "sram_enable_report: FAIL $untimed pin groups are not timed"
    exit 1
}
if {$worst_path eq ""} {
    puts "sram_enable_report: FAIL no stall copy reaches an SRAM pin"
    exit 1
}

lassign $worst_path from to
report_checks -from $from -to $to -path_delay max -scenes slow \
    -fields {slew cap fanout input_pins} -digits 1 > $::env(FDXEC_PATH)
