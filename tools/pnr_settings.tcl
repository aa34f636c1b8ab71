# Repair settings of the router that OpenROAD lacks, read after the design in
# each stage that repairs timing. A build sets them through its layout
# settings, and with none set the router's defaults stand.

# percent of area that 1 % of the period is worth to the repair
if {[info exists ::env(REPAIR_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
}

# rounds of the repair, normal or high
if {[info exists ::env(REPAIR_EFFORT)]} {
    set_opt_config -effort $::env(REPAIR_EFFORT)
}

# spacing on long late nets, kept free by the repair on global routes
if {[info exists ::env(REPAIR_WIDE_LATE_NETS)]} {
    set_opt_config -wide_late_nets $::env(REPAIR_WIDE_LATE_NETS)
}

# The repair on routed wires with the chip's bus beside them may price area
# apart from the earlier stages.
proc routed_repair_settings {} {
    if {[info exists ::env(REPAIR_ROUTED_AREA_PER_PERIOD)]} {
        set_opt_config -area_per_period $::env(REPAIR_ROUTED_AREA_PER_PERIOD)
    }
}
