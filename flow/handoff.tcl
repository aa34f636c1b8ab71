# One session for each corner, named by HANDOFF_CORNER (slow or fast), so
# that the timing model holds that corner's delays alone. The slow session
# also writes the abstract, the netlist, the parasitics and the constraints.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views

# The kit's list for one corner is read from SLOW_LIBS.
set ::env(SLOW_LIBS) $::env([string toupper $corner]_LIBS)
source flow/settings.tcl
source flow/lib.tcl

read_db $::env(IN_DB)
set stage [file rootname $::env(IN_DB)]

# Functional constraints without the driving cell of the inputs, which the
# timing model would else count into every arc from an input.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set source [open $::env(SDC) r]
set text [read $source]
close $source
set views_sdc [file join $views ${top}_views.sdc]
set channel [open $views_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $channel $line
    }
}
close $channel
read_sdc $views_sdc

# Each view takes the worse wiring for its corner: the slow one the tile with
# the chip's bus switching on the reserved tracks, for the latest arrivals,
# and the fast one the tile alone, for the earliest.
set spef [expr {$corner eq "slow" ? $::env(HANDOFF_BUS_SPEF) : "$stage.spef"}]
read_spef $spef
puts "handoff: $corner view from $spef"

set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ${top}_$suffix -cell_name $top [file join $views ${top}_$suffix.lib]

if {$corner eq "slow"} {
    write_verilog [file join $views $top.v]
    file copy -force $stage.spef [file join $views $top.spef]
    write_sdc [file join $views $top.sdc]

    # Abstract. The tool closes M7 over the whole die, so its M7 obstructions
    # are replaced by strips over the two kept tracks of each group of three,
    # which leaves every reserved track free with its spacing to the kept ones.
    set abstract [file join $views $top.lef]
    write_abstract_lef $abstract
    set source [open $abstract r]
    set lines [split [read $source] \n]
    close $source

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set height [expr {double([$die yMax]) / $dbu}]
    set strips {}
    for {set x 0} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
        set right [expr {min($x + round(0.096 * $dbu), [$die xMax])}]
        lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" \
            [expr {double($x) / $dbu}] [expr {double($right) / $dbu}] $height]
    }

    set edited {}
    set in_obstructions 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
            lappend edited $line "    LAYER M7 ;" {*}$strips
            continue
        }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer eq "M7"} {
                continue
            }
        }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
            set layer ""
        }
        if {$in_obstructions && $layer eq "M7"} {
            continue
        }
        lappend edited $line
    }
    set channel [open $abstract w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    puts "handoff: [llength $strips] M7 strips in the abstract, reserved tracks left free"
}
