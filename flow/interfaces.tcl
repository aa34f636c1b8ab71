set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl

read_db $::env(IN_DB)
source $platform/setRC.tcl
read_spef $::env(INTERFACES_SPEF)

# Functional mode is timed with scan_en low, as sign-off times it, so the
# layout flow's SCAN_EN_FREE is dropped here.
set mode $::env(INTERFACES_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
switch -- $mode {
    func {read_sdc $::env(SDC)}
    shift {read_sdc $::env(SHIFT_SDC)}
    default {error "INTERFACES_MODE must be func or shift, not '$mode'"}
}
puts "interfaces: $mode, wires from $::env(INTERFACES_SPEF)"

# ports of each interface, inputs and outputs taken apart below
set interfaces [dict get {
    func {
        q_ {q_*}
        kv_ {kv_*}
        desc_ {desc_*}
        fetch_ {fetch_*}
        part_ {part_*}
        s_axi_ {s_axi_*}
        rst_n {rst_n}
        ctl_rst_n {ctl_rst_n}
        ctl_phase {ctl_phase}
        scan_in {scan_in[*]}
        scan_out {scan_out[*]}
    }
    shift {
        scan_in {scan_in[*]}
        scan_out {scan_out[*]}
    }
} $mode]

# port budgets and clocks, as the timer holds them after read_sdc
set written [file rootname $::env(INTERFACES_CSV)].sdc
write_sdc $written
set channel [open $written r]
set budgets {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(.+)\}\]$} \
            $line -> side value clock port]} {
        dict set budgets $port [list $clock [expr {round($value)}]]
    }
}
close $channel

proc row_budget {ports} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $::budgets $name]} {
            error "interfaces: $name has no port delay"
        }
        if {[dict get $::budgets $name] ni $found} {
            lappend found [dict get $::budgets $name]
        }
    }
    if {[llength $found] != 1} {
        error "interfaces: [get_full_name [lindex $ports 0]] and its group have several budgets: $found"
    }
    return [lindex $found 0]
}

# die edges that the ports' pins touch
set block [ord::get_db_block]
set die [$block getDieArea]

proc port_edges {ports} {
    set edges {}
    foreach port $ports {
        set term [$::block findBTerm [get_full_name $port]]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set edge [expr {
                    [$box yMax] == [$::die yMax] ? "north" :
                    [$box yMin] == [$::die yMin] ? "south" :
                    [$box xMin] == [$::die xMin] ? "west" :
                    [$box xMax] == [$::die xMax] ? "east" : "inside"}]
                if {$edge ni $edges} {
                    lappend edges $edge
                }
            }
        }
    }
    return [join [lsort $edges] /]
}

# worst slack and its endpoint over the paths that the options select; a
# selection without a timed path is an error, never a zero
proc worst_path {label scene side args} {
    set ends [find_timing_paths -path_delay $side -scenes $scene {*}$args \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e12} {
            continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    if {![llength $worst]} {
        error "interfaces: $label: no timed [dict get {max setup min hold} $side] path at $scene"
    }
    return $worst
}

proc csv_field {text} {
    if {[regexp {[,"\n]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

# One row for each interface, direction and mode. Its endpoint is that of the
# smaller of the two slacks.
proc add_row {name edge direction clock budget setup hold} {
    lassign $setup setup_slack setup_end
    lassign $hold hold_slack hold_end
    set worst_end [expr {$setup_slack <= $hold_slack ? $setup_end : $hold_end}]
    lappend ::rows [list $name $edge $direction $budget $::mode $setup_slack $hold_slack $worst_end]
    set budget_text [expr {$budget eq "" ? "" : ", $budget ps"}]
    puts [format "interfaces: %s %s, %s, %s%s: setup at SS %+.1f ps at %s, hold at FF %+.1f ps at %s" \
        $name $direction $::mode $clock $budget_text $setup_slack $setup_end $hold_slack $hold_end]
}

set rows {}
dict for {name pattern} $interfaces {
    if {![llength [get_ports -quiet $pattern]]} {
        error "interfaces: $name: no port matches $pattern"
    }
    foreach {direction side option} {in input -from out output -to} {
        set selected [get_ports -quiet $pattern -filter "direction == $side"]
        if {![llength $selected]} {
            continue
        }
        set label "$name $direction, $mode"
        set setup [worst_path $label slow max $option $selected]
        set hold [worst_path $label fast min $option $selected]
        lassign [row_budget $selected] clock budget
        add_row $name [port_edges $selected] $direction $clock $budget $setup $hold
    }
}

# every path of the control clock, port paths and crossings with clk included
if {$mode eq "func"} {
    foreach {direction option} {launch -from capture -to} {
        set label "clk_ctl $direction, $mode"
        set setup [worst_path $label slow max $option [get_clocks clk_ctl]]
        set hold [worst_path $label fast min $option [get_clocks clk_ctl]]
        add_row clk_ctl "" $direction clk_ctl "" $setup $hold
    }
}

# A port path through an SRAM would rest on its typical-only view.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set through 0
foreach {scene side} {slow max fast min} {
    incr through [llength [find_timing_paths -path_delay $side -scenes $scene -from [all_inputs] -through $macro_inputs]]
    incr through [llength [find_timing_paths -path_delay $side -scenes $scene -through $macro_outputs -to [all_outputs]]]
}
puts "interfaces: $mode: [llength $macros] SRAMs, $through worst port paths through them"

set channel [open $::env(INTERFACES_CSV) w]
puts $channel "interface,edge,direction,budget_ps,mode,setup_ss_ps,hold_ff_ps,worst_endpoint"
foreach row $rows {
    lassign $row name edge direction budget row_mode setup hold endpoint
    puts $channel [join [lmap field [list $name $edge $direction $budget $row_mode \
        [format %.1f $setup] [format %.1f $hold] $endpoint] {csv_field $field}] ,]
}
close $channel
