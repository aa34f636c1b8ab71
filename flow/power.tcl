proc fail {message} {
    puts "power: $message"
    exit 1
}

set folder $::env(ESTIMATE_DIR)
file mkdir $folder
foreach input {ESTIMATE_DB ESTIMATE_SPEF ESTIMATE_ACTIVITY SDC} {
    if {![file exists $::env($input)] || [file size $::env($input)] == 0} {
        fail "$input '$::env($input)' is missing or empty"
    }
}

# typical corner
suppress_message STA 1212
foreach file $::env(ESTIMATE_LIBS) {
    read_liberty $file
}

# layout and its extracted wires
read_db $::env(ESTIMATE_DB)
read_spef $::env(ESTIMATE_SPEF)

# functional mode, with scan_en held low as in the run
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# activity of the workload run
if {[catch {read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_ACTIVITY)} message]} {
    fail "the activity can't be read under $::env(ESTIMATE_SCOPE): $message"
}

# A pin on an ungated clock net takes its clock's activity, which the run
# agrees with, and any other pin the run's own. Behind the control clock gate
# the router works the activity out from the gate's inputs instead (about 150
# pins, 1.8 transitions per ns where the run gives 1.2), so they count as missed.
set counted 0
set missed {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    incr counted
    if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
        lappend missed [get_full_name $pin]
    }
}
set annotated [expr {$counted == 0 ? 0.0 : 100.0 * ($counted - [llength $missed]) / $counted}]
set out [open [file join $folder unannotated.txt] w]
puts $out [join $missed \n]
close $out
puts [format "power: annotated %.2f%% of %d pins, at least %s%% needed" $annotated $counted $::env(ESTIMATE_MIN_ANNOTATED)]
if {$annotated < $::env(ESTIMATE_MIN_ANNOTATED)} {
    fail [format "the activity annotates %.2f%% of the pins, under %s%%; see unannotated.txt" \
        $annotated $::env(ESTIMATE_MIN_ANNOTATED)]
}

# reports
set groups_file [file join $folder groups.json]
set instances_file [file join $folder instances.txt]
report_power
report_power -digits 6 -format json > $groups_file
report_power -instances [get_cells *] -digits 6 > $instances_file
foreach file [list $groups_file $instances_file] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "report [file tail $file] was not written"
    }
}

# groups, in watts
set in [open $groups_file r]
set text [read $in]
close $in
set groups [dict create]
foreach {- group internal switching leakage total} [regexp -all -inline \
    {"(\w+)":\s*\{\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*([^\s,]+)\s*\}} $text] {
    dict set groups $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        fail "the group report has no $group line"
    }
}

# instances
set cells [dict create]
foreach inst [get_cells *] {
    dict set cells [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]
}
set in [open $instances_file r]
set table [open [file join $folder instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
while {[gets $in line] >= 0} {
    if {![regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*\$" $line \
            -> internal switching leakage total name]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $cells $name]} {
        fail "the instance report names '$name', which the layout lacks"
    }
    puts $table [join [list $name [dict get $cells $name] $internal $switching $leakage $total] \t]
    incr rows
}
close $in
close $table
if {$rows != [dict size $cells]} {
    fail "the instance report has $rows rows for [dict size $cells] instances"
}

# SRAM power that Liberty leaves out, added per instance as the limits give it
set added 0.0
foreach {master milliwatts} $::env(ESTIMATE_MACRO_MW) {
    set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
    set added [expr {$added + $count * $milliwatts}]
    puts "power: $count instances of $master, $milliwatts mW each added"
}

# summary, in milliwatts
proc milliwatts {groups group column} {
    return [expr {1000.0 * [lindex [dict get $groups $group] $column]}]
}
set total [expr {[milliwatts $groups Total 3] + $added}]
set macro [expr {[milliwatts $groups Macro 3] + $added}]
set figures [list \
    power_mw $total \
    internal_power_mw [milliwatts $groups Total 0] \
    switching_power_mw [milliwatts $groups Total 1] \
    leakage_power_mw [milliwatts $groups Total 2] \
    clock_power_mw [milliwatts $groups Clock 3] \
    sequential_power_mw [milliwatts $groups Sequential 3] \
    combinational_power_mw [milliwatts $groups Combinational 3] \
    macro_power_mw $macro \
    pad_power_mw [milliwatts $groups Pad 3] \
    logic_power_mw [expr {$total - $macro}] \
    annotated_pins_pct $annotated]
set out [open [file join $folder summary.tsv] w]
puts $out "figure\tvalue"
foreach {name value} $figures {
    puts $out "$name\t[format %.4f $value]"
    puts [format "power: %s %.3f" $name $value]
}
close $out
