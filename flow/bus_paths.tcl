source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(BUS_PATHS_DIR)
set name $::env(BUS_PATHS_NAME)
set coupling $::env(COUPLING_DIR)
file mkdir $folder

# Each case is timed as the grade's bus table times the layout: the slow
# corner alone, and with the bus switching, late arrivals on the switching
# case's parasitics and early ones on the speedup case's.
set cases [list \
    switching [file join $coupling switching.spef] [file join $coupling speedup.spef] \
    quiet [file join $coupling quiet.spef] [file join $coupling quiet.spef] \
    tile [file join $coupling tile.spef] [file join $coupling tile.spef]]
foreach {case late early} $cases {
    foreach file [list $late $early] {
        if {![file exists $file] || [file size $file] == 0} {
            error "bus_paths: no parasitics in $file"
        }
    }
}

# paths to time, one a line: label, startpoint and endpoint
set channel [open $::env(BUS_PATHS_LIST) r]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne "label\tstartpoint\tendpoint"} {
    error "bus_paths: $::env(BUS_PATHS_LIST) does not begin with its header"
}
set paths {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        error "bus_paths: line '$line' of $::env(BUS_PATHS_LIST) does not parse"
    }
    lappend paths $fields
}
if {![llength $paths]} {
    error "bus_paths: $::env(BUS_PATHS_LIST) lists no paths"
}

# A register's path is taken from the register itself, since its output pin
# is no startpoint.
proc path_start {pin_name} {
    set port [get_ports -quiet $pin_name]
    if {[llength $port]} {
        return $port
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        error "bus_paths: $::name has no startpoint $pin_name"
    }
    return [get_cells [get_full_name [$pin instance]]]
}

proc path_end {pin_name} {
    set port [get_ports -quiet $pin_name]
    if {[llength $port]} {
        return $port
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        error "bus_paths: $::name has no endpoint $pin_name"
    }
    return $pin
}

# routed length of a net on each layer, in microns
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $previous]} {
                set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])) / double($::dbu)}]
                set layer [[$decoder getLayer] getName]
                set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
                dict set lengths $layer [expr {$before + $step}]
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    return $lengths
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [[[$term getInst] getMaster] getName]
        }
    }
    if {[llength [$net getBTerms]]} {
        return port
    }
    return -
}

set layers {M1 M2 M3 M4 M5 M6 M7}
proc length_fields {lengths} {
    foreach layer [dict keys $lengths] {
        if {$layer ni $::layers} {
            error "bus_paths: a net has wire on $layer, which the tables leave out"
        }
    }
    set total 0.0
    set fields {}
    foreach layer $::layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        set total [expr {$total + $length}]
        lappend fields [format %.2f $length]
    }
    return [list [format %.2f $total] {*}$fields]
}

proc path_pins {path} {
    lmap point [get_property $path points] {get_full_name [get_property $point pin]}
}

set path_table [open [file join $folder $name.paths.tsv] w]
puts $path_table [join {case label startpoint endpoint slack_ps pins} \t]
set fixed {}
set path_nets {}
foreach {case late early} $cases {
    read_spef -max $late
    read_spef -min $early
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_case_analysis 0 [get_ports scan_en]
    report_corner_slack "bus_paths: $case"
    set report [open [file join $folder $name.$case.rpt] w]
    foreach entry $paths {
        lassign $entry label start end
        set to [path_end $end]

        # The bus case takes the worst path to the end, from the port where
        # the line is a port's, and the other cases time the same pins.
        set from_port [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : {}}]
        if {$case eq "switching"} {
            set selection [list {*}$from_port -to $to]
        } else {
            set pins [dict get $fixed $label]
            set selection [list -from [path_start [lindex $pins 0]]]
            foreach pin [lrange $pins 1 end-1] {
                lappend selection -through [get_pins $pin]
            }
            lappend selection -to $to
        }
        set found [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
        if {![llength $found]} {
            error "bus_paths: $case: no timed path to $end"
        }
        set path [lindex $found 0]
        set pins [path_pins $path]
        if {$case eq "switching"} {
            dict set fixed $label $pins
        } elseif {$pins ne [dict get $fixed $label]} {
            error "bus_paths: $case: the path to $end takes other pins than with the bus switching"
        }

        puts $path_table [join [list $case $label [lindex $pins 0] $end [format %.2f [get_property $path slack]] \
            [join $pins " "]] \t]

        with_output_to_variable text {
            report_checks -path_delay max {*}$selection -group_path_count 1 \
                -fields {capacitance slew input_pins net} -digits 2
        }
        puts $report "bus_paths: path $label"
        puts $report $text
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {[llength $net] == 1} {
                dict set path_nets [get_full_name $net] 1
            }
        }
    }
    close $report
}
close $path_table

# nets of the paths, by layer
set channel [open [file join $folder $name.nets.tsv] w]
puts $channel [join [list net driver total_um {*}[lmap layer $layers {string cat $layer _um}]] \t]
foreach net_name [dict keys $path_nets] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    puts $channel [join [list $net_name [net_driver $net] {*}[length_fields [layer_lengths $net]]] \t]
}
close $channel

# every signal net of the layout, for the layout-wide counts
set channel [open [file join $folder $name.layout.tsv] w]
puts $channel [join {net driver total_um M7_um} \t]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set lengths [layer_lengths $net]
    set fields [length_fields $lengths]
    puts $channel [join [list [$net getName] [net_driver $net] [lindex $fields 0] [lindex $fields end]] \t]
}
close $channel
puts "bus_paths: $name: [llength $paths] paths, [dict size $path_nets] nets on them"
