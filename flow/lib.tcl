# The kit's files come from the make flow's lists. Liberty is read from plain
# copies under build/, made once per build tree. Each run writes its copy under
# a name of its own and renames it, since runs can go side by side.
set platform $::env(PLATFORM_DIR)
set kit_cache [file join [file dirname $::env(BUILD)] kit]
file mkdir $kit_cache

proc kit_liberty {source} {
    if {[file extension $source] ne ".gz"} {
        return $source
    }
    set copy [file join $::kit_cache [file rootname [file tail $source]]]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
        set in [open $source rb]
        zlib push gunzip $in
        set part $copy.[pid].part
        set out [open $part wb]
        fcopy $in $out
        close $in
        close $out
        file rename -force $part $copy
    }
    return $copy
}

# technology, cells and macros
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}

# timing libraries, the slow corner unless a stage asks for both
suppress_message STA 1212
if {![info exists kit_corners]} {
    set kit_corners {slow}
}
if {[llength $kit_corners] == 1} {
    foreach file $::env(SLOW_LIBS) {
        read_liberty [kit_liberty $file]
    }
} else {
    define_corners {*}$kit_corners
    foreach corner $kit_corners {
        foreach file $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner [kit_liberty $file]
        }
    }
}
