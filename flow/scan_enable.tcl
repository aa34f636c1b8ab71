set corner [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : ""}]
if {$corner ni {slow fast}} {
    puts "scan_enable: FAIL: SCAN_ENABLE_CORNER must be slow or fast, not '$corner'"
    exit 1
}
set side [dict get {slow max fast min} $corner]
set label "scan_enable: $corner [dict get {slow setup fast hold} $corner]"

proc fail {reason} {
    puts "$::label: FAIL: $reason"
    exit 1
}

# inputs
foreach name {SCAN_ENABLE_DB SCAN_ENABLE_SPEF SCAN_ENABLE_SDC SCAN_ENABLE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "missing input: $name is not set"
    }
}
foreach name {SCAN_ENABLE_DB SCAN_ENABLE_SPEF SCAN_ENABLE_SDC} {
    if {![file isfile $::env($name)]} {
        fail "missing input: $name $::env($name) does not exist"
    }
}
set layout $::env(SCAN_ENABLE_DB)
set spef $::env(SCAN_ENABLE_SPEF)
set sdc $::env(SCAN_ENABLE_SDC)
set folder $::env(SCAN_ENABLE_DIR)
file mkdir $folder
puts "scan_enable: $corner: layout $layout, wires $spef, constraints $sdc"

# One corner a session, so that no delay of the other corner mixes in. The
# kit's list for that corner is read from SLOW_LIBS.
set ::env(SLOW_LIBS) $::env([string toupper $corner]_LIBS)
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
read_spef $spef

# The shift constraints hold scan_en at 1. Their case analysis is taken off
# the port, so that its paths into the scan flops and clock gates are timed at
# the shift clock with the port's shift budget.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# clock, budget and driver of scan_en, as the timer holds them
set written [file join $folder $corner.sdc]
write_sdc $written
set channel [open $written r]
set budget {}
set driver ""
set held {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{scan_en\}\]$} \
            $line -> value clock bound]} {
        dict set budget $bound [list $clock $value]
    }
    regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{scan_en\}\]$} $line -> driver
    if {[regexp {^set_case_analysis (\S+) (.*)$} $line -> value objects]} {
        lappend held "$objects at $value"
    }
}
close $channel
foreach bound {min max} {
    if {![dict exists $budget $bound]} {
        fail "scan_en has no -$bound input delay in $written"
    }
}
if {$driver eq ""} {
    fail "scan_en has no driving cell in $written"
}
lassign [dict get $budget max] clock latest
set earliest [lindex [dict get $budget min] 1]
set period [get_property [get_clocks $clock] period]
puts [format "scan_enable: %s: %s at %.1f ps, scan_en input delay %.1f to %.1f ps, driver %s" \
    $corner $clock $period $earliest $latest $driver]
puts "scan_enable: $corner: [llength $held] case analyses left[expr {[llength $held] ? ": [join $held {, }]" : ""}]"

# SE pins of the layout's scan flops and clock gates
set block [ord::get_db_block]
set expected {}
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        continue
    }
    set term [$inst findITerm SE]
    if {$term eq "NULL"} {
        fail "[$inst getName] ($master) has no SE pin"
    }
    dict set expected [string map {\\ {}} "[$inst getName]/SE"] $term
}
puts "scan_enable: $corner: [dict size $expected] SE pins in the layout, $flops scan flops and $gates clock gates"
if {![dict size $expected]} {
    fail "the layout has no scan flop and no clock gate"
}

# Every net from the port to the SE pins must carry extracted wires, since an
# unannotated net is timed with no wire at all.
set tree_nets [list [[$block findBTerm scan_en] getNet]]
foreach inst [scan_enable_tree $block] {
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            lappend tree_nets [$term getNet]
        }
    }
}
dict for {name term} $expected {
    if {[$term getNet] ne "NULL"} {
        lappend tree_nets [$term getNet]
    }
}
set drivers {}
foreach net [lsort -unique $tree_nets] {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            dict set drivers [get_full_name [sta::db_to_sta_pin $term]] [$net getName]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            dict set drivers [$port getName] [$net getName]
        }
    }
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] \n]
set unannotated {}
set counted 0
while {[llength $lines]} {
    set lines [lassign $lines line]
    if {![regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} [string trim $line] -> count]} {
        fail "unparsed line of report_parasitic_annotation: '$line'"
    }
    incr counted
    if {[llength $lines] < $count} {
        fail "report_parasitic_annotation lists fewer drivers than its count $count"
    }
    foreach pin [lrange $lines 0 $count-1] {
        lappend unannotated [string trim $pin]
    }
    set lines [lrange $lines $count end]
}
if {$counted != 2} {
    fail "report_parasitic_annotation gave $counted counts, not 2"
}
set bare {}
foreach pin $unannotated {
    if {[dict exists $drivers $pin]} {
        lappend bare "$pin ([dict get $drivers $pin])"
    }
}
puts "scan_enable: $corner: [dict size $drivers] drivers of the scan_en nets, [llength $bare] without wires;\
    [llength $unannotated] unannotated drivers in the layout"
if {[llength $bare]} {
    fail "unannotated scan_en nets: [join [lrange $bare 0 9] {, }]"
}

# one path to each endpoint from the port
set limit [expr {2 * [dict size $expected] + 1000}]
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count $limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed {}
set others {}
set unconstrained {}
foreach end $ends {
    set pin [get_property $end endpoint]
    set term [sta::sta_to_db_pin $pin]
    set name [expr {$term eq "NULL" ? [get_full_name $pin] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
    set name [string map {\\ {}} $name]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        fail "unparsed slack '$slack' at $name"
    }
    if {abs($slack) > 1e12} {
        lappend unconstrained $name
        continue
    }
    if {[dict exists $expected $name]} {
        if {![dict exists $timed $name] || $slack < [dict get $timed $name]} {
            dict set timed $name $slack
        }
    } else {
        dict set others $name $slack
    }
}
set missing {}
dict for {name term} $expected {
    if {[dict exists $timed $name]} {
        continue
    }
    if {[$term getNet] eq "NULL"} {
        set reason unconnected
    } elseif {abs([get_property [sta::db_to_sta_pin $term] slack_$side]) > 1e12} {
        set reason unconstrained
    } else {
        set reason "timed, but not from scan_en"
    }
    lappend missing "$name ($reason)"
}
puts "scan_enable: $corner: [llength $ends] paths from scan_en, [dict size $timed] of [dict size $expected] SE pins timed,\
    [llength $missing] missing, [llength $unconstrained] unconstrained, [dict size $others] other endpoints"
foreach name [lrange $missing 0 9] {
    puts "scan_enable: $corner: missing $name"
}
foreach name [lrange $unconstrained 0 9] {
    puts "scan_enable: $corner: unconstrained $name"
}
dict for {name slack} $others {
    puts [format "scan_enable: %s: other endpoint %s, slack %+.1f ps" $corner $name $slack]
}

# worst slack over every endpoint from the port
set worst {}
foreach {name slack} [list {*}$timed {*}$others] {
    if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
    }
}
set problems {}
if {![llength $worst]} {
    lappend problems "no timed path from scan_en"
} else {
    lassign $worst slack endpoint
    puts [format "%s: worst slack %+.1f ps at %s" $label $slack $endpoint]
    if {$slack < 0} {
        lappend problems [format "negative slack %+.1f ps" $slack]
    }
}
if {[llength $missing]} {
    lappend problems "[llength $missing] of [dict size $expected] SE pins missing"
}
if {[llength $unconstrained]} {
    lappend problems "[llength $unconstrained] endpoints unconstrained"
}

set paths [file join $folder $corner.rpt]
report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $paths
report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 1 >> $paths

if {[llength $problems]} {
    fail [join $problems {, }]
}
puts "$label: PASS"
