source flow/settings.tcl
source flow/lib.tcl
read_db $::env(IN_DB)
source $::env(PNR_SETTINGS_SCRIPT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_global_routing_layer_adjustment M7 $m7_route_adjustment

set block [ord::get_db_block]
set stage_db [file rootname $::env(OUT_DB)]

# first global placement, around the fixed lane registers
global_placement -timing_driven -density $place_density
write_db ${stage_db}_global.odb

# Scan chains by location: 32 strips of equal flop count from west to east,
# each chain going north through the west half of its strip and back south
# through the east half, from scan_in[i] to scan_out[i] on the south edge.
# The clock tree stage stitches them again by clock leaf.
source flow/scan_stitch.tcl

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[scan_centre $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set chain_count [scan_chain_count $block]
set total [llength $flops]
set synchronizers 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap item [concat $north $south] {lindex $item 0}]
    incr synchronizers [scan_synchronizer_count $order]
    lappend chains [scan_synchronizer_off_end $order]
}
set stage_chains [file join $::env(BUILD) [file tail $stage_db]_scan_chains.csv]
scan_stitch $block $chains [list [file join $::env(BUILD) scan_chains.csv] $stage_chains]
puts "scan: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}]"
puts "scan: $synchronizers flops named as synchronizer stages"

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set net [$pin getNet]
        }
    }
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        puts "scan: unloaded tie cell [$inst getName] removed"
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne ""} {
            odb::dbNet_destroy $net
        }
    }
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# Setup repair sees the functional mode as it is signed off, with scan_en low.
# The flow's constraints leave scan_en free for hold repair, and would else
# time the tree to every scan enable against the core clock, which only shift
# mode runs, at 100 MHz. That tree, as repair_design built it, is held during
# the repair, which would else shrink it for want of a timed path.
set scan_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend scan_tree $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
foreach inst $scan_tree {
    $inst setDoNotTouch 1
}
puts "place: [llength $scan_tree] buffers of the scan_en tree held"

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
foreach inst $scan_tree {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement

# reports at the slow corner, with scan_en free and then low
estimate_parasitics -placement
report_wns
report_tns
set_case_analysis 0 [get_ports scan_en]
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $::env(BUILD) place_paths.rpt]
unset_case_analysis [get_ports scan_en]
report_design_area
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

global_connect
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# picture of the placed design, drawn by OpenROAD from the DEF
set picture_script [file join $::env(BUILD) place_picture.tcl]
set channel [open $picture_script w]
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    puts $channel [list read_lef $lef]
}
puts $channel [list read_def $::env(OUT_DEF)]
set hidden {}
foreach layer {M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
puts $channel [list save_image -width 2400 {*}$hidden [file join $::env(BUILD) place.png]]
close $channel
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -no_splash -exit $picture_script >& [file join $::env(BUILD) place_picture.log]

# congestion from a global route of the placed design, not kept
global_route -allow_congestion -congestion_report_file [file join $::env(BUILD) place_congestion.rpt]
