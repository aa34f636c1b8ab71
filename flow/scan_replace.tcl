source flow/settings.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL" || $found eq ""} {
        error "scan: no cell $name in the kit"
    }
    return $found
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL" || $found eq ""} {
        set found [odb::dbNet_create $::block $name]
    }
    return $found
}

proc join_pin {inst pin net} {
    if {$net ne "NULL" && $net ne ""} {
        [$inst findITerm $pin] connect $net
    }
}

# Scan inputs are tied low until the chains are stitched after the first
# global placement.
set scan_enable [$block findNet scan_en]
set tie_low [net scan_tie_low]
set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_R] scan_tie_low_cell]
join_pin $tie L $tie_low

# Each DFFHQN becomes the SDFH of the same size and Vt, with D, CLK and QN as
# before. SDFH has QN only, so a DFFHQ (Q output) also gets an inverter ahead
# of D, which keeps the stored value and the Q function unchanged.
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $name -> inverted size vt]} {
        continue
    }
    set scan_master [master SDFHx${size}_ASAP7_75t_$vt]
    set instance_name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $instance_name]
    join_pin $flop CLK $clock
    join_pin $flop QN $output
    join_pin $flop SE $scan_enable
    join_pin $flop SI $tie_low
    if {$inverted eq "N"} {
        join_pin $flop D $data
    } else {
        set inverter [odb::dbInst_create $block [master INVx1_ASAP7_75t_$vt] ${instance_name}_scan_polarity]
        set inverted_data [net ${instance_name}_scan_polarity]
        join_pin $inverter A $data
        join_pin $inverter Y $inverted_data
        join_pin $flop D $inverted_data
    }
    $flop setDoNotTouch $dont_touch
    dict incr swapped "$name -> [$scan_master getName]"
}
dict for {swap count} $swapped {
    puts "scan: $count $swap"
}

# every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            $enable disconnect
            $enable connect $scan_enable
            puts "scan: test enable of [$inst getName] joined to scan_en"
        }
        incr gates
    }
}
puts "scan: $gates clock gates with their test enable on scan_en"

# supply pins of the new cells
global_connect

# no flop without scan may remain
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "scan: [$inst getName] ($name) has no scan flop"
    }
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
