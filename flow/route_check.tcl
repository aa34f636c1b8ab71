set part [expr {[info exists ::env(ROUTE_CHECK_PART)] ? $::env(ROUTE_CHECK_PART) : ""}]
set corner [expr {[info exists ::env(ROUTE_CHECK_CORNER)] ? $::env(ROUTE_CHECK_CORNER) : ""}]
if {$part ni {nets func shift}} {
    error "ROUTE_CHECK_PART must be nets, func or shift, not '$part'"
}
if {$part ne "nets" && $corner ni {slow fast}} {
    error "ROUTE_CHECK_CORNER must be slow or fast, not '$corner'"
}
foreach name {ROUTE_CHECK_DB ROUTE_CHECK_DIR ROUTE_CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set layout $::env(ROUTE_CHECK_DB)
set folder $::env(ROUTE_CHECK_DIR)
set spef $::env(ROUTE_CHECK_SPEF)
file mkdir $folder

# Each mode and corner is timed in a session of its own, as sign-off times
# them, since a session with both corners loaded can give one corner delays of
# the other. The kit's list for the corner is read as SLOW_LIBS.
if {$part ne "nets"} {
    set ::env(SLOW_LIBS) $::env([string toupper $corner]_LIBS)
}
source flow/settings.tcl
source flow/lib.tcl

set name [expr {$part eq "nets" ? "nets" : "${part}_$corner"}]
set report [open [file join $folder $name.rpt] w]
proc report {text} {
    puts $::report "route_check: $text"
    flush $::report
    puts "route_check: $text"
}

if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
source $platform/setRC.tcl
set block [ord::get_db_block]

if {$part eq "nets"} {
    # signal nets with two or more pins and no wire
    set counted 0
    set bare {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr counted
        if {[$net getWire] eq "NULL" && ![$net isConnectedByAbutment]} {
            lappend bare [$net getName]
        }
    }

    # The connectivity check also finds opens, and names each net in the log.
    set connected [expr {[design_is_routed -verbose] ? "yes" : "no"}]
    report "nets: $counted signal nets with two or more pins, [llength $bare] without wires, connected: $connected"
    foreach net [lrange $bare 0 9] {
        report "nets: without wires: $net"
    }

    # the flow's own extraction, for the timing sessions
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} else {
    if {![file isfile $spef]} {
        error "no extraction in $spef: run the nets session first"
    }
    read_spef $spef

    # Functional mode is timed with scan_en low, as sign-off times it, so the
    # layout flow's SCAN_EN_FREE is dropped here.
    set ::clock_tree_built 1
    if {$part eq "func"} {
        unset -nocomplain ::env(SCAN_EN_FREE)
        read_sdc $::env(SDC)
    } else {
        read_sdc $::env(SHIFT_SDC)
    }

    # corner of the cell libraries that the session has read
    set corners {}
    set cells 0
    set others 0
    foreach library [get_libs *] {
        if {[regexp {^asap7sc7p5t_.*_(SS|TT|FF)_} [get_name $library] -> found]} {
            incr cells
            if {$found ni $corners} {
                lappend corners $found
            }
        } else {
            incr others
        }
    }
    report "$part $corner: liberty [join $corners /], $cells cell libraries and $others others"

    # worst slack over the path groups, with its endpoint
    if {[llength [sta::scenes]] != 1} {
        error "[llength [sta::scenes]] scenes loaded, not one"
    }
    set scene [lindex [sta::scenes] 0]
    foreach {side label} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e12} {
                continue
            }
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end endpoint]]]
            }
        }
        if {![llength $worst]} {
            error "no timed $label path in $part mode at $corner"
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        report [format "%s %s: %s worst slack %+.1f ps at %s, total negative %.1f ps" \
            $part $corner $label {*}$worst $total]
    }
}
close $report
