# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and the M9 straps form one grid, joined by a via stack
# from V2 to V8 wherever a strap crosses a rail of its net. Each stack is one
# cut wide with minimum pads, and its M7 cut sits on a kept M7 track. A stack
# is about 80 ohm, and the adder trees draw up to about 33 uA per um of rail,
# so each net has a strap every 2.688 um: a stack then carries under 90 uA
# (7 mV), against 3.4% of drop at twice that pitch in a placed trial.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M9 -width 0.8 -spacing 0.544 -pitch 2.688 -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M9} -max_columns 1 -ongrid {M3 M5 M7} \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# The M8 straps are a grid of their own, because within one grid the tool
# looks for rail connections to M8, which runs parallel to the rails. Each M8
# strap lies over a rail of its own net and is narrow enough to clear the
# stacks on the rails beside it: VSS rails lie at even multiples of the row
# height from the core's edge, VDD rails at odd ones.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -layer M8 -width 0.42 -spacing [expr {19 * $row_height - 0.42}] \
    -pitch [expr {40 * $row_height}] -offset [expr {8 * $row_height}]
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply stripes join the M9 straps in the same way. The core
# grids stop at the macros, so M8 straps are repeated over each macro, on its
# own VSS and VDD stripes (every 0.768 um from 0.048 and 0.432 um).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_stripe -layer M8 -width 0.42 -spacing [expr {0.384 + 6 * 0.768 - 0.42}] \
    -pitch [expr {14 * 0.768}] -offset [expr {0.048 + 2 * 0.768}]
add_pdn_connect -layers {M4 M9} -max_columns 1 -ongrid {M5 M7} -min_width_layers {M5 M6 M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report [file join $::env(BUILD) pdn_failed_vias.rpt]

# Every stack must clear the M8 straps of the other net, or the tool shorts it.
set block [ord::get_db_block]
set spacing [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > 20 * [$box getDY]} {
                lappend straps [list $net [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
}
set shorts 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[[$shape getTechLayer] getName] ne "M8"} {
                    continue
                }
                foreach strap $straps {
                    lassign $strap other x0 y0 x1 y1
                    if {$other ne $net && [$shape xMin] < $x1 && [$shape xMax] > $x0 &&
                        [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                        incr shorts
                    }
                }
            }
        }
    }
}
if {$shorts > 0} {
    error "pdn: $shorts M8 shapes short or crowd a strap of the other net"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
