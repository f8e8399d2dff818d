# ------------------------------------------------------------------------------
# spares.tcl
# Spare-cell groups placed after global placement
# ------------------------------------------------------------------------------

# Each group stands fixed on legal sites, inputs on its own tie cell and
# outputs open. The gates are dont_touch, so no repair, resizing or
# threshold recovery takes them. The flops join their clock here, core_clk
# or apb_pclk in the APB region, so that the tree builder balances them
# with the registers; dont_touch would stop it, so they take it once the
# tree stands (spare_clock.tcl).

source [file join [file dirname [info script]] floorplan.tcl]

global block dbu fixed_boxes

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group content and sites
# ------------------------------------------------------------------------------

set spare_cells {
    INVx2 INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1
    AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1
}

set geometry [::fdxec::geometry]
set core_lx  [dict get $geometry core_lx]
set core_ux  [dict get $geometry core_ux]
set core_ly  [dict get $geometry core_ly]
set core_uy  [dict get $geometry core_uy]
set sram_y   [dict get $geometry sram_y]
set sram_top [dict get $geometry sram_top]
set halo_y   [dict get $geometry halo_y]

# Band columns: nine across the core
set centres {}
set columns 9
set pitch [expr {($core_ux - $core_lx) / $columns}]
set south_top    [expr {$sram_y - $halo_y}]
set north_bottom [expr {$sram_top + $halo_y}]
foreach y [list [expr {$core_ly + 0.25 * ($south_top - $core_ly)}] \
                [expr {$core_ly + 0.75 * ($south_top - $core_ly)}] \
                [expr {0.5 * ($north_bottom + $core_uy)}]] {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_lx + ($column + 0.5) * $pitch}] $y]
    }
}

# Channels: four along each
set channel_groups 4
foreach channel [dict get $geometry channels] {
    lassign $channel west east
    set x [expr {0.5 * ($west + $east)}]
    for {set row 0} {$row < $channel_groups} {incr row} {
        lappend centres [list $x [expr {$sram_y + ($row + 0.5) * ($sram_top - $sram_y) / $channel_groups}]]
    }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Fixed cells (taps, SRAMs with their halo) as dbu boxes
set halo_x [expr {round([::fdxec::env MACRO_ROWS_HALO_X 2] * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo_x : 0}]
    lappend fixed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_blocked {row_box} {
    global fixed_boxes
    set spans {}
    foreach box $fixed_boxes {
        lassign $box lx ly ux uy
        if {$uy <= [$row_box yMin] || $ly >= [$row_box yMax]} continue
        lappend spans [list $lx $ux]
    }
    return $spans
}

# Row segment that covers x and whose centre lies nearest to y (dbu)
proc spare_row_near {x y} {
    global block
    set best ""
    set distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set d [expr {abs(0.5 * ([$box yMin] + [$box yMax]) - $y)}]
        if {$d < $distance} { set distance $d; set best $row }
    }
    if {$best eq ""} { error "spares: no row at ($x, $y)" }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set db [ord::get_db]

# The groups in the APB region carry a second flop, for a change that adds a
# register with its synchronizer there (specification, section 7.9).
set apb_box ""
foreach region [$block getRegions] {
    if {[$region getName] eq "apb_north"} { set apb_box [lindex [$region getBoundaries] 0] }
}
if {$apb_box eq ""} { error "spares: no apb_north region" }

set core_clock [[$block findBTerm core_clk] getNet]
set apb_clock  [[$block findBTerm apb_pclk] getNet]

set group 0
set placed 0
foreach centre $centres {
    lassign $centre cx cy
    set x0 [expr {round($cx * $dbu)}]
    set y0 [expr {round($cy * $dbu)}]
    set name [format "spare_g%02d" $group]

    # Cells go into two neighbouring rows, half in each, from the centre out
    set first_row [spare_row_near $x0 $y0]
    set first_box [$first_row getBBox]
    set row_height [expr {[$first_box yMax] - [$first_box yMin]}]
    set second_row [spare_row_near $x0 [expr {[$first_box yMax] + $row_height / 2}]]
    if {$second_row eq $first_row} {
        set second_row [spare_row_near $x0 [expr {[$first_box yMin] - $row_height / 2}]]
    }
    set masters [concat $spare_cells TIELOx1]
    set in_apb [expr {$x0 >= [$apb_box xMin] && $x0 < [$apb_box xMax] && $y0 >= [$apb_box yMin] && $y0 < [$apb_box yMax]}]
    if {$in_apb} {
        set masters [concat $spare_cells SDFHx1 TIELOx1]
    }
    set half [expr {([llength $masters] + 1) / 2}]
    set rows [list [list $first_row [lrange $masters 0 [expr {$half - 1}]]] \
                   [list $second_row [lrange $masters $half end]]]

    set low [odb::dbNet_create $block ${name}_low]
    $low setSigType SIGNAL
    set index 0
    foreach entry $rows {
        lassign $entry row row_masters
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        # Detailed placement pads every cell by a site on each side.
        set gap [expr {2 * $site_width}]
        set blocked [lmap span [spare_blocked $row_box] {
            lassign $span lo hi
            list [expr {$lo - $gap}] [expr {$hi + $gap}]
        }]
        set width_total 0
        foreach master_name $row_masters {
            set master [$db findMaster ${master_name}_ASAP7_75t_R]
            incr width_total [expr {[$master getWidth] + $gap}]
        }
        set cursor [expr {$origin + (($x0 - $width_total / 2 - $origin) / $site_width) * $site_width}]
        foreach master_name $row_masters {
            set master [$db findMaster ${master_name}_ASAP7_75t_R]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set width [$master getWidth]
            # Step past fixed cells
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $blocked {
                    lassign $span lo hi
                    if {$cursor < $hi && $cursor + $width > $lo} {
                        set cursor [expr {$origin + (($hi - $origin + $site_width - 1) / $site_width) * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$cursor + $width > [$row_box xMax]} { error "spares: group $name runs off its row" }
            set kind [string tolower [regsub {x[0-9]+$} $master_name ""]]
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [$row_box yMin]
            $inst setPlacementStatus FIRM
            lappend blocked [list [expr {$cursor - $gap}] [expr {$cursor + $width + $gap}]]
            set cursor [expr {$cursor + $width + $gap}]
            incr index
            incr placed

            if {$master_name eq "TIELOx1"} {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [expr {$in_apb ? $apb_clock : $core_clock}]
                } else {
                    $iterm connect $low
                }
            }
            if {![$master isSequential]} { $inst setDoNotTouch 1 }
        }
    }
    $low setDoNotTouch 1
    incr group
}

global_connect
puts "Spares: $group groups, $placed cells"
