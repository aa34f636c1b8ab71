set platform $::env(PLATFORM_DIR)
set folder $::env(IR_DIR)
set case $::env(IR_CASE)
file mkdir $folder
set_thread_count $::env(IR_THREADS)
set supply_layer M9

# Each case changes one input of the one before it, from the placed trial to
# the inputs that sign-off gives its own analysis. The trial's supply is that
# of the SS libraries, which the router takes when no voltage is set.
set table $::env(IR_POWER)
set volts $::env(IR_VOLTAGE)
set cases [dict create \
    trial           {power library wires placement sram instead volts 0.63 layers length sources pins} \
    trial_pin_loads {power library wires none sram instead volts 0.63 layers length sources pins} \
    trial_bumps     {power library wires placement sram instead volts 0.63 layers length sources bumps} \
    routed          {power library wires placement sram instead volts 0.63 layers length sources pins} \
    workload        {power table wires none sram instead volts 0.63 layers length sources pins} \
    sram_added      {power table wires none sram added volts 0.63 layers length sources pins} \
    supply          {power table wires none sram added volts supply layers length sources pins} \
    layers          {power table wires none sram added volts supply layers sheet sources pins} \
    signoff         {power table wires none sram added volts supply layers sheet sources rebuilt}]
if {![dict exists $cases $case]} {
    error "ir: IR_CASE must be one of [join [dict keys $cases] {, }], not '$case'"
}
set settings [dict get $cases $case]
if {[dict get $settings volts] eq "supply"} {
    dict set settings volts $volts
}
set supply [dict get $settings volts]
if {![string is double -strict $supply] || $supply <= 0} {
    error "ir: supply voltage '$supply' is not a positive number"
}
set sram_watts [expr {$::env(IR_SRAM_MW) / 1000.0}]
puts "ir: case $case: [join [lmap {key value} $settings {list $key $value}] {, }]"

# layout, with the SS libraries where the cells take their power from them
if {[dict get $settings power] eq "library"} {
    source flow/lib.tcl
} else {
    foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
if {[file extension $::env(IR_DB)] eq ".def"} {
    read_def $::env(IR_DB)
} else {
    read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[dict get $settings power] eq "library"} {
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

# layer resistance
proc kit_resistances {file} {
    set values {}
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
            dict set values $layer $value
        }
    }
    close $in
    return $values
}

# The kit gives kOhm per micron of each layer's default width, and nothing for
# M8, M9 and V9. The trial copied M7's value per micron to M8 and M9, which
# their wider default wire turns into a higher sheet resistance. Sign-off
# gives them M7's sheet resistance, and V9 that of V8. The values are set on
# the layers here, because the router's set_layer_rc leaves them at zero when
# no Liberty is read, and its analysis then reports almost no drop.
set per_length [kit_resistances $platform/setRC.tcl]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $per_length $layer] || ![string is double -strict [dict get $per_length $layer]]} {
        error "ir: $platform/setRC.tcl gives no resistance for $layer"
    }
}
dict set per_length V9 [dict get $per_length V8]
set microns [$tech getDbUnitsPerMicron]
foreach layer {M8 M9} {
    if {[dict get $settings layers] eq "length"} {
        dict set per_length $layer [dict get $per_length M7]
    } else {
        set ratio [expr {double([[$tech findLayer M7] getWidth]) / [[$tech findLayer $layer] getWidth]}]
        dict set per_length $layer [expr {[dict get $per_length M7] * $ratio}]
    }
}
dict for {layer value} $per_length {
    set shape [$tech findLayer $layer]
    if {[$shape getType] eq "CUT"} {
        $shape setResistance [expr {1000.0 * $value}]
    } else {
        $shape setResistance [expr {1000.0 * $value * [$shape getWidth] / $microns}]
    }
}
set sheet {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
        error "ir: $layer has no resistance"
    }
    lappend sheet [format "%s %.3f" $layer $ohms]
}
puts "ir: ohms per square [join $sheet {, }]"

# power of each instance
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    error "ir: the layout has no SRAM"
}

proc read_power_table {file} {
    if {![file readable $file]} {
        error "ir: power table $file cannot be read"
    }
    set in [open $file r]
    fconfigure $in -buffersize 1048576
    set header [gets $in]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        close $in
        error "ir: power table $file has the header '$header'"
    }
    set rows {}
    set number 1
    while {[gets $in line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $in
            error "ir: power table $file line $number has [llength $fields] fields: '$line'"
        }
        lassign $fields name cell internal switching leakage total
        if {![string is double -strict $total] || $total < 0} {
            close $in
            error "ir: power table $file line $number has no power: '$line'"
        }
        if {[dict exists $rows $name]} {
            close $in
            error "ir: power table $file line $number repeats $name"
        }
        dict set rows $name [list $cell $total]
    }
    close $in
    if {[dict size $rows] == 0} {
        error "ir: power table $file has no instance"
    }
    return $rows
}

if {[dict get $settings power] eq "library"} {
    if {[dict get $settings wires] eq "placement"} {
        estimate_parasitics -placement
    }
    if {[dict get $settings sram] ne "instead"} {
        error "ir: the libraries' SRAM power can only be replaced"
    }
    foreach inst $srams {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    }

    # design_power gives the total first and the macros' total at index 19
    set design [sta::design_power [sta::cmd_scene]]
    set watts [expr {[lindex $design 3] - [lindex $design 19] + [llength $srams] * $sram_watts}]
    puts [format "ir: power %.2f mW from the SS libraries at the default activity, SRAMs at %.2f mW each" \
        [expr {1000 * $watts}] [expr {1000 * $sram_watts}]]
} else {
    set rows [read_power_table $table]
    set missing {}
    set changed {}
    set used 0
    set watts 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $rows $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $rows $name] cell total
        if {$cell ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
        incr used
        if {[[$inst getMaster] isBlock]} {
            set total [expr {[dict get $settings sram] eq "added" ? $total + $sram_watts : $sram_watts}]
        }
        if {$total > 0} {
            set_pdnsim_inst_power -inst [$inst getName] -power $total
            set watts [expr {$watts + $total}]
        }
    }
    if {[llength $missing] > 0} {
        error "ir: power table $table lacks [llength $missing] instances of the layout, such as [lindex $missing 0]"
    }
    if {[llength $changed] > 0} {
        error "ir: power table $table gives another cell for [llength $changed] instances, such as [lindex $changed 0]"
    }
    if {$used != [dict size $rows]} {
        error "ir: power table $table names [expr {[dict size $rows] - $used}] instances that the layout lacks"
    }
    puts [format "ir: power %.2f mW from %s, SRAMs at %s %.2f mW" [expr {1000 * $watts}] $table \
        [expr {[dict get $settings sram] eq "added" ? "their table power plus" : "a flat"}] [expr {1000 * $sram_watts}]]
}

# sources: every pin shape of the net, all on M9
proc supply_pins {net} {
    set boxes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend nets $net
    }
}
if {[llength $nets] != 2} {
    error "ir: the layout has [llength $nets] supply nets, not 2"
}
foreach net $nets {
    set boxes [supply_pins $net]
    if {[llength $boxes] == 0} {
        error "ir: [$net getName] has no $supply_layer pin shape to feed it"
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
            error "ir: [$net getName] has a pin shape on [[$box getTechLayer] getName]"
        }
    }
    puts "ir: [$net getName] fed over [llength $boxes] $supply_layer pin shapes"
}

# Sign-off turns the pins into plain wires and feeds the net over one new pin
# with the same shapes. Without pins the router feeds a net from its own
# pattern of bumps.
proc pins_to_wires {net} {
    set boxes {}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_create $wire {*}[lindex $boxes end] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    return $boxes
}

foreach net $nets {
    switch [dict get $settings sources] {
        rebuilt {
            set boxes [pins_to_wires $net]
            set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
            foreach box $boxes {
                odb::dbBox_create $pin {*}$box
            }
            $pin setPlacementStatus FIRM
            puts "ir: [$net getName] pins rebuilt as one pin of [llength $boxes] shapes"
        }
        bumps {
            pins_to_wires $net
            puts "ir: [$net getName] pins turned into wires, so the default sources apply"
        }
    }
}

# worst drop over the instance pins of the voltage file
proc worst_drop {file ground supply} {
    set in [open $file r]
    fconfigure $in -buffersize 1048576
    set header [gets $in]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $in
        error "ir: $file has the header '$header'"
    }
    set worst {}
    set count 0
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y volts
        if {[llength $fields] < 6 || ![string is double -strict $volts] || ![string is double -strict $x]} {
            close $in
            error "ir: $file has the line '$line'"
        }
        set drop [expr {$ground ? $volts : $supply - $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [join [lrange $fields 0 end-5] ,] $x $y]
        }
        incr count
    }
    close $in
    if {$count == 0} {
        error "ir: $file holds no pin"
    }
    return [list $count {*}$worst]
}

# analysis
foreach net $nets {
    set name [$net getName]
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set_pdnsim_net_voltage -net $name -voltage [expr {$ground ? 0 : $supply}]
}
foreach net $nets {
    set name [$net getName]
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set voltages [file join $folder ${case}_$name.csv]
    set faults [file join $folder ${case}_$name.faults]
    file delete -force $voltages $faults
    analyze_power_grid -net $name -voltage_file $voltages -error_file $faults
    if {[file exists $faults] && [file size $faults] > 0} {
        error "ir: the grid of $name has faults, listed in $faults"
    }
    if {![file exists $voltages]} {
        error "ir: the analysis of $name wrote no voltages"
    }
    lassign [worst_drop $voltages $ground $supply] count drop instance x y
    puts [format "ir: %s worst drop %.3f mV, %.3f%% of %.3f V, at %s (%s, %s) of %d pins" \
        $name [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $instance $x $y $count]
}
