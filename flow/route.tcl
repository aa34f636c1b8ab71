set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl
source flow/bus.tcl

read_db $::env(IN_DB)
source $::env(PNR_SETTINGS_SCRIPT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Layers. The reserved M7 tracks keep the obstructions that the floorplan put
# on them. M2 and M3 lose most to pin access and the rails' vias.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 $global_route_adjustment
set_global_routing_layer_adjustment M7 $m7_route_adjustment

# global route
global_route -congestion_report_file [file join $::env(BUILD) route_congestion.rpt]

# Repair on global routes. The constraints are read again on each new set of
# wires, so that the port budgets count from the register that is then
# nearest to the mean arrival.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corner_slack "global route"
set hold_margin 10
global_route -start_incremental
repair_setup_and_hold $block $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corner_slack "global route, repaired"
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "global route, repaired, scan_en low"
unset_case_analysis [get_ports scan_en]

# detailed route
set drc_report [file join $::env(BUILD) route_drc.rpt]
detailed_route -output_drc $drc_report

# Repair on extracted wires. The routes move the clock arrivals and the
# register nearest to the mean by a few ps, so the ends left short get a last
# repair, and the router then mends the touched nets. Setup is repaired first
# with the chip's bus on the reserved M7 tracks, switching against every net
# beside it, so that its couplings count twice. A switching bus took 79 ps of
# setup at SS from the first routed layout, which was repaired without it
# (runs/m7_coupling.rst). Hold is repaired afterwards on the tile alone,
# whose wires are the faster. Sign-off extracts on its own and read 1.2 ps
# less setup slack than this stage on the first routed layout, so setup is
# repaired to 10 ps.
set stage [file rootname $::env(OUT_DB)]
set routed_hold_margin 6
set routed_setup_margin 10

# With REPAIR_BUS_SPEEDUP set, early arrivals take the bus switching with
# each net, its couplings at zero, as the coupling check's speedup case does.
# That case then took 9.9 ps of setup through early capture clocks and 2.4 ps
# of hold on an input, which repair on the tile alone and on the switching
# bus had left (runs/release_1_2.rst).
set bus_speedup [info exists ::env(REPAIR_BUS_SPEEDUP)]
proc read_bus_parasitics {stage bus_speedup} {
    fold_bus_couplings $stage.bus_listed.spef $stage.bus.spef reserved_m7_ 2.0
    if {$bus_speedup} {
        fold_bus_couplings $stage.bus_listed.spef $stage.bus_speedup.spef reserved_m7_ 0.0
        read_spef -min $stage.bus_speedup.spef
        read_spef -max $stage.bus.spef
    } else {
        read_spef $stage.bus.spef
    }
}

# The repair times the nets that it changes on their global routes, without
# the bus, so a second round on a new extraction takes up what it left.
routed_repair_settings
foreach round {1 2} {
    set bus [add_bus_wires $block reserved_m7_]
    add_bus_terminals $block reserved_m7_
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage.bus_listed.spef
    remove_bus_wires $bus
    read_bus_parasitics $stage $bus_speedup
    read_sdc $::env(SDC)
    set_case_analysis 0 [get_ports scan_en]
    report_corner_slack "detailed route, round $round, switching bus, scan_en low"
    unset_case_analysis [get_ports scan_en]
    global_route -start_incremental
    repair_setup $block $routed_setup_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report
}

if {$bus_speedup} {
    set bus [add_bus_wires $block reserved_m7_]
    add_bus_terminals $block reserved_m7_
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage.bus_listed.spef
    remove_bus_wires $bus
    read_bus_parasitics $stage $bus_speedup
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage.spef
    read_spef $stage.spef
}
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "detailed route, setup repaired with the bus, scan_en low"

# Clock gates whose enable misses setup with the bus. A gate is tapped high in
# the tree, some 200 ps ahead of its registers, so an enable that comes from a
# port has little time, and repair can't move the gate, which placement put
# beside its registers. With MOVE_LATE_GATES set, such a gate is moved after
# the last repair, three quarters of the way to its enable's driver, and the
# buffer that its output drives moves with it, so that its registers' clock
# and their input paths' hold margins stay almost as they were.
set late_gates {}
if {[info exists ::env(MOVE_LATE_GATES)]} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set found [find_timing_paths -path_delay max -to [get_pins [$inst getName]/ENA] -group_path_count 1]
        if {[llength $found] && [get_property [lindex $found 0] slack] < 0} {
            lappend late_gates [list $inst [get_property [lindex $found 0] slack]]
        }
    }
}
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_setup_and_hold $block $routed_hold_margin $routed_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report

# late clock gates, moved with the buffer behind them
if {[llength $late_gates]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $late_gates {
        lassign $entry gate slack
        set enable_driver {}
        foreach pin [[[$gate findITerm ENA] getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set enable_driver [$pin getInst]
            }
        }
        lassign [$gate getLocation] x y
        lassign [$enable_driver getLocation] driver_x driver_y
        set dx [expr {round(0.75 * ($driver_x - $x))}]
        set dy [expr {round(0.75 * ($driver_y - $y))}]
        set moved [list $gate]
        foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                lappend moved [$pin getInst]
            }
        }
        foreach inst $moved {
            lassign [$inst getLocation] inst_x inst_y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
        }
        puts [format "route: clock gate %s and %d buffer moved by (%.1f, %.1f) um, enable slack %.1f ps with the bus" \
            [$gate getName] [expr {[llength $moved] - 1}] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $slack]
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $tap_master] $stage.v

# router violations, by whether a signal net takes part
set channel [open $drc_report r]
set supply 0
set signal 0
foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
        if {[regexp {net:(?!VDD\M|VSS\M)} $sources]} {
            incr signal
        } else {
            incr supply
        }
    }
}
close $channel
puts "route: $signal router violations on signal nets, $supply on supply nets and obstructions alone"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
read_spef $stage.spef
read_sdc $::env(SDC)
report_corner_slack "detailed route, repaired"
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "detailed route, repaired, scan_en low"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    > [file join $::env(BUILD) route_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > [file join $::env(BUILD) route_hold_paths.rpt]
unset_case_analysis [get_ports scan_en]
report_clock_tree route
report_design_area
