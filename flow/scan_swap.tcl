# ------------------------------------------------------------------------------
# scan_swap.tcl
# Swaps every flop for its scan twin
# ------------------------------------------------------------------------------

# The router has no scan commands, so the swap is done on the database. Each
# DFFHQNxN becomes SDFHxN of the same threshold, named as before, with SE on
# scan_en. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || $scan_en_term eq ""} { error "no scan_en port" }
set scan_en_net [$scan_en_term getNet]

set swapped 0
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
            lappend stray "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL" || $twin eq ""} { error "no scan twin for $name" }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en_net
    if {$dont_touch} { $scan setDoNotTouch 1 }
    incr swapped
}

if {[llength $stray]} {
    error "flops without a scan twin: [join [lrange $stray 0 9] {, }]"
}
puts "Scan swap: $swapped flops now scan flops"
