# ------------------------------------------------------------------------------
# keepoff_report.tcl
# Clock and port drivers left on open rail ends
# ------------------------------------------------------------------------------

read_db $::env(FDXEC_DB)
source [file join [file dirname [info script]] keepoff.tcl]

set left [::fdxec::keepoff_list report]
if {[llength $left] > 0} {
    puts "keepoff: FAIL [llength $left] drivers on open rail ends"
    exit 1
}
puts "keepoff: PASS no clock or port driver on an open rail end"
