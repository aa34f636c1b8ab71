source flow/settings.tcl
source flow/lib.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A 2:1 die whose core, inside the margin, holds cells and macros at the
# planned utilization. The height is rounded up to three M7 pitches, and the
# width with it, so that the reserved tracks keep their phase when the top
# mirrors the tile.
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    set core_need [expr {($cell_area + $macro_area) / $utilization}]
    set m $core_margin
    set die_height [expr {(6 * $m + sqrt(4 * $m * $m + 8 * $core_need)) / 4}]
    set die_height [expr {ceil($die_height / 0.192 - 1e-9) * 0.192}]
    set die_width [expr {2 * $die_height}]
}
set core_rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
set core_sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
set core_x1 [expr {$core_margin + $core_sites * $site_width}]
set core_y1 [expr {$core_margin + $core_rows * $row_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]

set core_area [expr {($core_x1 - $core_margin) * ($core_y1 - $core_margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height [expr {$core_x1 - $core_margin}] [expr {$core_y1 - $core_margin}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

source flow/tracks.tcl
source flow/macros.tcl

# Rows, taps and end caps. Row pieces in the KV channels are dropped: the
# channels carry the macros' pin wiring, and rows that narrow get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins, placed from the floorplan's geometry
set geometry [file join $::env(BUILD) floorplan.json]
set channel [open $geometry w]
puts $channel "\{"
puts $channel [format {  "die": [%.3f, %.3f],} $die_width $die_height]
puts $channel [format {  "core": [%.3f, %.3f, %.3f, %.3f],} $core_margin $core_margin $core_x1 $core_y1]
puts $channel [format {  "lanes": [%.3f, %.3f, %.3f, %.3f],} {*}[lane_array $block]]
set items {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend items [format {    "%s": [%.3f, %.3f, %.3f, %.3f, "%s"]} \
            [string map {\\ ""} [$inst getName]] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
            [$inst getOrient]]
    }
}
puts $channel "  \"macros\": \{\n[join $items ",\n"]\n  \},"
set items {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend items "\"[$term getName]\""
    }
}
puts $channel "  \"ports\": \[[join $items ", "]\]"
puts $channel "\}"
close $channel

set pin_script [file join $::env(BUILD) pins.tcl]
exec python3 flow/pins.py $geometry $pin_script
source $pin_script

source flow/pdn.tcl
obstruct_reserved_tracks

# No signal on M7 over the KV macros. A wire there runs beside a reserved
# track for the macro's full height, and the router took M7 for the long north
# port nets because of its lower resistance, so kv_valid coupled 13 fF to the
# chip's bus (runs/m7_coupling.rst). M5 has free tracks over the macros. The
# obstructions fill the gaps between the grid's M7 pads, with a track's
# spacing to them, and the channels keep M7 for the macros' pins.
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [expr {round(0.064 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set macro [$inst getBBox]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < [$macro xMin] || [$box xMin] > [$macro xMax] ||
                    [$box yMax] < [$macro yMin] || [$box yMin] > [$macro yMax]} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {"M7" in $layers} {
                    lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set x [$macro xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $x} {
            odb::dbObstruction_create $block $m7 $x [$macro yMin] $low [$macro yMax]
            incr strips
        }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$macro xMax]} {
        odb::dbObstruction_create $block $m7 $x [$macro yMin] [$macro xMax] [$macro yMax]
        incr strips
    }
}
puts "floorplan: $strips M7 obstructions over the KV macros"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
