source flow/settings.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
lassign [lane_array $block] band_x0 band_width band_y0 band_y1

# Three register columns stand in each band, at these shares of its width.
# Buses are listed from north to south in the order of the data flow: operands
# under the macros, the QK pipeline down to the lane sum, which goes south to
# the reduction, and the PV operands, products and accumulators beside it, with
# the drain banks in a column of their own. The rescaled accumulator of the
# two-cycle update has no room in the accumulators' column, so it stands at the
# south end of the drain column, level with them.
set columns {
    {0.10 qk {k_operand load_valid load_word load_byte q_active q_bank0 q_bank1
              stage_valid stage_first stage_rank* product aligned lane_sum}}
    {0.42 pv {v_operand key_* rank p_operand shift_operand product_negative product
              update_first update_last update_select update_shift update_valid accumulator}}
    {0.74 pv {drain_load drain_index output_load drain drain_data update_rescaled}}
}

# lane registers by lane, column and bus
set registers [dict create]
set unlisted {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_slice\[(\d+)\][./]u_(qk|pv)[./]([^$]+)} $name -> lane unit register]} {
        continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {![regexp {^(.*)\[(\d+)\]$} $register -> bus bit]} {
        set bus $register
        set bit 0
    }
    set place {}
    set last_column 0
    for {set column 0} {$column < [llength $columns]} {incr column} {
        lassign [lindex $columns $column] share column_unit patterns
        if {$column_unit ne $unit} {
            continue
        }
        set last_column $column
        for {set order 0} {$order < [llength $patterns]} {incr order} {
            if {[string match [lindex $patterns $order] $bus]} {
                set place [list $column $order]
                break
            }
        }
        if {[llength $place]} {
            break
        }
    }
    if {![llength $place]} {
        # a bus that the table does not name goes to the south end of its
        # unit's last column
        set place [list $last_column 999]
        dict set unlisted $unit.$bus 1
    }
    dict lappend registers $lane [list {*}$place $bus $bit $inst $unit]
}
if {[dict size $registers] != $lanes} {
    error "slice: registers found in [dict size $registers] lanes, not $lanes"
}
foreach bus [dict keys $unlisted] {
    puts "slice: $bus is not in the column table, placed at the south end of its column"
}

# row orientations and the taps in each row
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set taps [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock] && [[$inst getMaster] getType] ne "CORE"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set rows_available [expr {int(floor(($band_y1 - $band_y0) / $row_height))}]
set first_row [expr {int(ceil(($band_y0 * $dbu - $core_y0) / double($row_step)))}]
set report [open [file join $::env(BUILD) lane_registers.csv] w]
puts $report "instance,lane,unit,bus,bit,x_um,y_um,orient,band_x0_um,band_x1_um"
set placed 0
set tallest 0

dict for {lane items} $registers {
    set left [expr {$band_x0 + $lane * $band_width}]
    set right [expr {$left + $band_width}]

    for {set column 0} {$column < [llength $columns]} {incr column} {
        set share [lindex $columns $column 0]
        set x_column [expr {$core_x0 + round((($left + $share * $band_width) * $dbu - $core_x0) / $site_step) * $site_step}]

        # buses of the column, north first, each with its bits
        set buses [dict create]
        foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 $items $column]] {
            lassign $item - order bus bit inst unit
            dict set buses [list $order $bus] $bit [list $inst $unit]
        }
        set keys [lsort -command {apply {{a b} {
            set order [expr {[lindex $a 0] - [lindex $b 0]}]
            return [expr {$order != 0 ? $order : [string compare [lindex $a 1] [lindex $b 1]]}]
        }}} [dict keys $buses]]
        set rows_used 0
        foreach key $keys {
            incr rows_used [expr {[lindex [lsort -integer [dict keys [dict get $buses $key]]] end] + 1}]
        }
        if {$rows_used > $rows_available} {
            error "slice: lane $lane column $column needs $rows_used rows, the band has $rows_available"
        }
        set tallest [expr {max($tallest, $rows_used)}]
        set gap [expr {($rows_available - $rows_used) / ([llength $keys] + 1)}]

        # from the north end down; inside a bus bit 0 is the southmost
        set top [expr {$first_row + $rows_available - $gap}]
        foreach key $keys {
            set bits [dict get $buses $key]
            set width [expr {[lindex [lsort -integer [dict keys $bits]] end] + 1}]
            set bottom [expr {$top - $width}]
            dict for {bit entry} $bits {
                lassign $entry inst unit
                set y [expr {$core_y0 + ($bottom + $bit) * $row_step}]
                set x $x_column
                set cell_width [[$inst getMaster] getWidth]
                if {[dict exists $taps $y]} {
                    foreach tap [dict get $taps $y] {
                        lassign $tap tap_x0 tap_x1
                        if {$tap_x0 < $x + $cell_width && $tap_x1 > $x} {
                            set x [expr {$core_x0 + int(ceil(double($tap_x1 - $core_x0) / $site_step)) * $site_step}]
                            if {$x + $cell_width > $right * $dbu} {
                                set x [expr {$core_x0 + int(floor(double($tap_x0 - $cell_width - $core_x0) / $site_step)) * $site_step}]
                            }
                        }
                    }
                }
                if {$x < $left * $dbu || $x + $cell_width > $right * $dbu} {
                    error "slice: [$inst getName] does not fit in band $lane"
                }
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                puts $report [format "%s,%d,%s,%s,%d,%.3f,%.3f,%s,%.3f,%.3f" \
                    [string map {\\ ""} [$inst getName]] $lane $unit [lindex $key 1] $bit \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $left $right]
                incr placed
            }
            set top [expr {$bottom - $gap}]
        }
    }
}
close $report
puts [format "slice: %d lane registers fixed in %d bands of %.3f um from x = %.3f um, tallest column %d of %d rows" \
    $placed $lanes $band_width $band_x0 $tallest $rows_available]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
