# design
set top attn_tile
set lanes 32

# floorplan
set utilization 0.63
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# The outline is fixed at RTL freeze: 2:1, sized from the first synthesis
# (16,721 um2 of cells and 24,028 um2 of macros, 62.9% of the core).
set die_size {363.264 181.632}

# regions
set macro_halo 1.08
set west_end_width 45.36
set east_end_width 16.2
set distribution_height 12.96
set south_band_height 10.8

# taps, within 30 um of every cell along both wells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# routing layers
set signal_layers M2-M7
# The clock stays off M7, under the chip's bus, whose coupling moved the
# insertion delay by up to 39 ps.
set clock_layers M4-M6
set global_route_adjustment 0.25
# Every M7 track lies beside one of the chip's bus tracks, whose switching
# nearly doubles the load of a long tile net there. A build that keeps its
# long nets off M7 sets a larger M7 adjustment.
set m7_route_adjustment $global_route_adjustment
if {[info exists ::env(M7_ROUTE_ADJUSTMENT)]} {
    set m7_route_adjustment $::env(M7_ROUTE_ADJUSTMENT)
}

# placement
set place_density 0.62

# lane array: x of band 0, band width, and the south and north ends, in microns
proc lane_array {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set macro_y0 [expr {double([$core yMax]) / $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set macro_y0 [expr {min($macro_y0, double([[$inst getBBox] yMin]) / $dbu)}]
        }
    }
    set x0 [expr {$core_x0 + $::west_end_width}]
    set width [expr {($core_x1 - $::east_end_width - $x0) / $::lanes}]
    set width [expr {floor($width / $::site_width) * $::site_width}]
    set y0 [expr {$core_y0 + $::south_band_height}]
    set y1 [expr {$macro_y0 - $::macro_halo - $::distribution_height}]
    return [list $x0 $width $y0 $y1]
}
