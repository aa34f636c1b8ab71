# slack by corner, in ps
proc report_corner_slack {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {side label} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%s: %s %s worst slack %.1f ps, total negative %.1f ps" \
                $stage $name $label $worst $total]
        }
    }
}

# Insertion delay and its spread at the registers of each clock, at each
# corner, midway between early and late arrival; macros and clock gates are
# left out, as in the port budgets.
proc report_clock_tree {stage} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    foreach clock {clk clk_ctl} {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_property $pin instance] ref_name] ni $macros} {
                lappend pins $pin
            }
        }
        foreach scene [sta::scenes] {
            set times {}
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 $pin}
                if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%s: %s at %s, %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
                $stage $clock [$scene name] [llength $times] [lindex $times 0] [lindex $times end] \
                $mean [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    foreach scene [sta::scenes] {
        report_clock_skew -scenes [$scene name]
        report_clock_skew -hold -scenes [$scene name]
    }
}

# buffers and inverters of the scan_en tree
proc scan_enable_tree {block} {
    set found {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend found $inst
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Setup is repaired with scan_en low, as the functional mode is signed off,
# and the scan_en tree is held meanwhile, since it has no timed path then.
# Hold is repaired with scan_en free, so that shift paths are covered too.
proc repair_setup {block setup_margin} {
    set scan_tree [scan_enable_tree $block]
    foreach inst $scan_tree {
        $inst setDoNotTouch 1
    }
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    foreach inst $scan_tree {
        $inst setDoNotTouch 0
    }
}

# Hold repair keeps the setup margin too, so that it puts its delay on the
# early branch of a path that merges with a late one, not behind the merge.
proc repair_setup_and_hold {block hold_margin {setup_margin 0}} {
    repair_setup $block $setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
