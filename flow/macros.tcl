set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc micron {value} {
    return [expr {double($value) / $::dbu}]
}

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-44s %-3s %8.3f %8.3f" [string map {\\ ""} [$inst getName]] $orient \
        [micron [$box xMin]] [micron [$box yMin]]]
}

# macros by name: rank, half and K or V from the KV buffer's generate blocks
set kv_macros [dict create]
set query_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_rank\[(\d)\][./]g_half\[(\d)\][./]u_([kv])[./]} $name -> rank half kind]} {
            error "macros: no rank, half and kind in $name"
        }
        dict set kv_macros $half $rank $kind $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend query_macros $inst
    }
}
set kv_count 0
foreach half {0 1} {
    foreach rank {0 1 2 3} {
        foreach kind {k v} {
            if {[dict exists $kv_macros $half $rank $kind]} {
                incr kv_count
            }
        }
    }
}
if {$kv_count != 16 || [llength $query_macros] != 1} {
    error "macros: found $kv_count of 16 KV macros and [llength $query_macros] query macros"
}

# KV row along the north edge of the core. Each pair (K and V of one rank and
# half) faces a shared channel, K mirrored with its pins east and V with its
# pins west, and neighbouring pairs stand back to back. Half A fills the west
# half of the row, half B the east half. Even ranks come first, under the
# kv_data bytes that fill them, then odd ranks.
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set kv_master [[dict get $kv_macros 0 0 k] getMaster]
set macro_width [micron [$kv_master getWidth]]
set macro_height [micron [$kv_master getHeight]]
set pair_pitch [expr {($core_x1 - $core_x0) / 8}]

# Macro pins are on M4, whose tracks repeat every 0.048 um from the die origin.
set row_y [expr {floor(($core_y1 - $macro_height) / 0.048) * 0.048}]

set pair 0
foreach half {0 1} {
    foreach rank {0 2 1 3} {
        set left [expr {$core_x0 + round($pair * $pair_pitch / $site_width) * $site_width}]
        set right [expr {$core_x0 + round(($pair + 1) * $pair_pitch / $site_width) * $site_width}]
        place_macro_at [dict get $kv_macros $half $rank k] $left $row_y MY
        place_macro_at [dict get $kv_macros $half $rank v] [expr {$right - $macro_width}] $row_y R0
        incr pair
    }
}
set channel_width [expr {$pair_pitch - 2 * $macro_width}]
puts [format "macros: KV channels %.2f um" $channel_width]

# query macro at the west end, mirrored so that its pins face the lane array,
# its top level with the top of the lane array
set query [lindex $query_macros 0]
lassign [lane_array $block] band_x0 band_width band_y0 band_y1
set query_height [micron [[$query getMaster] getHeight]]
set query_y [expr {floor(($band_y1 - $query_height) / 0.048) * 0.048}]
place_macro_at $query $core_x0 $query_y MY
