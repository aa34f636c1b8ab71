source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

read_db $::env(IN_DB)
# With SPEF_EARLY, early arrivals take other parasitics, such as those of the
# bus coupling check's speedup case.
if {[info exists ::env(SPEF_EARLY)]} {
    read_spef -max $::env(SPEF)
    read_spef -min $::env(SPEF_EARLY)
} else {
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports scan_en]
report_corner_slack speed_grade

set period [get_property [get_clocks clk] period]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# pin location in microns, from its instance or port
proc pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# late clock arrival at the clock pin of the register or macro that drives a
# path, or nothing for a port
proc clock_arrival {pin} {
    if {[$pin is_top_level_port]} {
        return {}
    }
    set instance [sta::sta_to_db_inst [$pin instance]]
    foreach term [$instance getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            set name [$instance getName]/[[$term getMTerm] getName]
            return [get_property [get_pins $name] arrival_max_rise]
        }
    }
    return {}
}

proc manhattan {a b} {
    if {![llength $a] || ![llength $b]} {
        return 0.0
    }
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every setup endpoint at the slow corner, one path each: the slack, the
# clocks, the launch and capture clock arrivals, the setup time, and the data
# path split into cell and wire delay with its length. Times in ps.
set out [open $::env(SPEED_GRADE_TSV) w]
puts $out [join {endpoint startpoint launch_clock capture_clock slack_ps arrival_ps required_ps \
    launch_clock_ps capture_clock_ps setup_ps cell_ps wire_ps start_end_um path_um levels} \t]
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
puts "speed_grade: [llength $ends] setup endpoints"
foreach end $ends {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set cell 0.0
    set wire 0.0
    set length 0.0
    set levels 0
    set previous {}
    set previous_location {}
    set launch_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set location [pin_location $pin]
        if {$previous eq ""} {
            # A register's path starts at its output, after the clock to
            # output delay, and a port's after the external delay.
            # Every register launches on a rising edge of clk, a multiple of
            # its period, and the clock to output delay is shorter.
            set launch_arrival [clock_arrival $pin]
            if {$launch_arrival eq ""} {
                set launch_arrival $arrival
            } else {
                set edge [expr {floor(($arrival - $launch_arrival) / $::period) * $::period}]
                set cell [expr {$arrival - $launch_arrival - $edge}]
                if {$cell <= 0 || $cell >= 300} {
                    error "clock to output of [get_full_name $pin] reads $cell ps"
                }
                incr levels
            }
        } elseif {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
            set length [expr {$length + [manhattan $previous_location $location]}]
        } else {
            set cell [expr {$cell + $arrival - $previous}]
            incr levels
        }
        set previous $arrival
        set previous_location $location
    }
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set required [sta::time_sta_ui [$end data_required_time]]
    set capture_arrival [sta::time_sta_ui [$end target_clk_delay]]
    puts $out [join [list [get_full_name $end_pin] [get_full_name $start_pin] \
        [expr {$launch_clock eq "NULL" ? "-" : [get_full_name $launch_clock]}] \
        [expr {$capture_clock eq "NULL" ? "-" : [get_full_name $capture_clock]}] \
        [format %.2f [get_property $end slack]] \
        [format %.2f [sta::time_sta_ui [$end data_arrival_time]]] [format %.2f $required] \
        [format %.2f $launch_arrival] [format %.2f $capture_arrival] \
        [format %.2f [sta::time_sta_ui [$end margin]]] \
        [format %.2f $cell] [format %.2f $wire] \
        [format %.1f [manhattan [pin_location $start_pin] [pin_location $end_pin]]] \
        [format %.1f $length] $levels] \t]
}
close $out

# The shortest period that the layout meets, with every port delay kept at
# its share of the period: the constraints are read again with the clock and
# the budgets scaled, and the period is halved in on until it is within 1 ps.
if {[info exists ::env(SPEED_GRADE_PERIODS)]} {
    set channel [open $::env(SDC) r]
    set constraints [read $channel]
    close $channel
    proc scaled_constraints {text period} {
        set factor [expr {$period / $::period}]
        set scaled {}
        foreach line [split $text \n] {
            if {[regexp {^(create_clock .*-period )(\d+)(.*)$} $line -> head value tail]} {
                set line $head[format %.1f $period]$tail
            } elseif {[regexp {^(budget set_\w+_delay \$\w+ )(\d+)( .*)$} $line -> head value tail]} {
                set line $head[format %.1f [expr {$value * $factor}]]$tail
            }
            lappend scaled $line
        }
        set file [file join [file dirname $::env(SPEED_GRADE_TSV)] scaled.sdc]
        set channel [open $file w]
        puts $channel [join $scaled \n]
        close $channel
        return $file
    }
    set low $period
    set high [expr {2 * $period}]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
        set high $period
    }
    while {$high - $low > 1.0} {
        set middle [expr {($low + $high) / 2}]
        read_sdc [scaled_constraints $constraints $middle]
        set_case_analysis 0 [get_ports scan_en]
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
            set high $middle
        } else {
            set low $middle
        }
    }
    puts [format "speed_grade: setup at the slow corner is met at %.0f ps (%.0f MHz), port delays scaled" \
        $high [expr {1e6 / $high}]]
}
