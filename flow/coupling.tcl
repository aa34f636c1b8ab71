set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl
source flow/bus.tcl

read_db $::env(IN_DB)
source $platform/setRC.tcl

set case $::env(COUPLING_CASE)
if {$case ni {tile quiet switching speedup speedup_shift}} {
    error "COUPLING_CASE must be tile, quiet, switching, speedup or speedup_shift, not '$case'"
}
set folder $::env(COUPLING_DIR)
file mkdir $folder
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set bus_prefix reserved_m7_

# total capacitance of the named nets, in pF, from a SPEF
proc spef_totals {file nets} {
    set wanted {}
    foreach net $nets {
        dict set wanted [string map {\\ {}} $net] 1
    }
    set in [open $file r]
    fconfigure $in -buffersize 1048576
    set indices {}
    set totals {}
    set in_map 0
    while {[gets $in line] >= 0} {
        if {$in_map} {
            if {$line eq ""} {
                set in_map 0
            } elseif {[regexp {^(\S+) (.*)$} $line -> index name]} {
                set name [string map {\\ {}} $name]
                if {[dict exists $wanted $name]} {
                    dict set indices $index $name
                }
            }
        } elseif {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
            if {[dict exists $indices $index]} {
                dict set totals [dict get $indices $index] $total
            }
        }
    }
    close $in
    set result {}
    foreach net $nets {
        set plain [string map {\\ {}} $net]
        if {![dict exists $totals $plain]} {
            error "net $net is missing from $file"
        }
        dict set result $net [dict get $totals $plain]
    }
    return $result
}

# One bus net per reserved track. The reserved-track obstructions stay, since
# extraction gives the same parasitics with and without them.
if {$case in {quiet switching}} {
    set bus [add_bus_wires $block $bus_prefix]
    puts "coupling: [llength $bus] bus wires on M7"
}

# extraction
set spef [file join $folder $case.spef]
if {$case in {tile quiet}} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
} elseif {$case eq "speedup"} {
    # A bus wire that switches with a net in the same direction takes its
    # coupling away, which speeds up that net. The listed extraction of the
    # switching case is folded again with every coupling to the bus at zero.
    set coupled [fold_bus_couplings [file join $folder bus_listed.spef] $spef $bus_prefix 0.0]
} elseif {$case eq "switching"} {
    add_bus_terminals $block $bus_prefix
    extract_parasitics -ext_model_file $rules
    set listed [file join $folder bus_listed.spef]
    write_spef $listed
    remove_bus_wires $bus

    # The timer counts every coupling as ground. A bus wire that switches
    # against a net is counted twice instead.
    set coupled [fold_bus_couplings $listed $spef $bus_prefix 2.0]

    set total 0.0
    foreach value [dict values $coupled] {
        set total [expr {$total + $value}]
    }
    puts [format "coupling: %d nets couple to the bus, %.3f pF in all" [dict size $coupled] $total]
    set ranked [lsort -stride 2 -index 1 -real -decreasing $coupled]
    foreach {net value} [lrange $ranked 0 19] {
        puts [format "coupling: %-60s %7.2f fF to the bus" $net [expr {$value * 1000}]]
    }

    set clock_nets 0
    set clock_total 0.0
    set clock_most 0.0
    foreach net [$block getNets] {
        set name [string map {\\ {}} [$net getName]]
        if {[$net getSigType] eq "CLOCK" && [dict exists $coupled $name]} {
            set value [dict get $coupled $name]
            incr clock_nets
            set clock_total [expr {$clock_total + $value}]
            set clock_most [expr {max($clock_most, $value)}]
        }
    }
    puts [format "coupling: %d clock nets couple to the bus, %.1f fF in all, at most %.2f fF" \
        $clock_nets [expr {$clock_total * 1000}] [expr {$clock_most * 1000}]]
}

# timing on the extracted wires, as in the final stage
set ::clock_tree_built 1
if {$case in {speedup speedup_shift}} {
    # Early arrivals see every bus wire switching with the net and late ones
    # against it, so a hold check takes the data and its launch clock fast
    # and the capture clock slow, and a setup check the reverse.
    read_spef -min [file join $folder speedup.spef]
    read_spef -max [file join $folder switching.spef]
} else {
    read_spef $spef
}
if {$case eq "speedup_shift"} {
    read_sdc $::env(SHIFT_SDC)
    set mode "$case, scan_en high"
} else {
    read_sdc $::env(SDC)
    report_corner_slack $case
    set_case_analysis 0 [get_ports scan_en]
    set mode "$case, scan_en low"
}
report_corner_slack $mode
foreach {scene side label} {slow max setup fast min hold} {
    set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "$mode: $scene $label [llength $failing] endpoints with negative slack"
}

set paths [file join $folder ${case}_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {capacitance slew net} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {capacitance slew net} -digits 1 >> $paths
report_checks -path_delay max -scenes fast -group_path_count 1 -digits 1 -format end >> $paths
report_checks -path_delay min -scenes slow -group_path_count 1 -digits 1 -format end >> $paths
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -digits 1 -format end >> $paths
set registers [all_registers]
report_checks -path_delay max -scenes slow -from $registers -group_path_count 1 \
    -fields {capacitance slew net} -digits 1 >> $paths

# nets of the worst setup paths at SS, from anywhere and from a register, and
# of the worst hold path at FF
set path_nets {}
foreach {scene side from} [list slow max {} slow max $registers fast min {}] {
    set options [expr {[llength $from] ? [list -from $from] : {}}]
    set ends [find_timing_paths -path_delay $side -scenes $scene {*}$options -group_path_count 1 -sort_by_slack]
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && [get_full_name $net] ni $path_nets} {
            lappend path_nets [get_full_name $net]
        }
    }
}
set channel [open [file join $folder ${case}_path_nets.txt] w]
puts $channel [join $path_nets \n]
close $channel
# The shift constraints have no clk_ctl, and the tree was reported in
# functional mode.
if {$case ne "speedup_shift"} {
    unset_case_analysis [get_ports scan_en]
    report_clock_tree $case
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# capacitance of every worst-path net in the three cases
if {$case eq "switching"} {
    set nets {}
    foreach list_case {tile quiet switching} {
        set channel [open [file join $folder ${list_case}_path_nets.txt] r]
        foreach net [split [string trim [read $channel]] \n] {
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        close $channel
    }
    set tile [spef_totals [file join $folder tile.spef] $nets]
    set quiet [spef_totals [file join $folder quiet.spef] $nets]
    set switching [spef_totals $spef $nets]
    puts [format "coupling: %-60s %8s %8s %8s %8s" net tile quiet bus switching]
    foreach net $nets {
        set plain [string map {\\ {}} $net]
        set bus [expr {[dict exists $coupled $plain] ? [dict get $coupled $plain] : 0.0}]
        puts [format "coupling: %-60s %8.2f %8.2f %8.2f %8.2f fF" $net \
            [expr {[dict get $tile $net] * 1000}] [expr {[dict get $quiet $net] * 1000}] \
            [expr {$bus * 1000}] [expr {[dict get $switching $net] * 1000}]]
    }
}
