set out $::env(SYNTH_DIR)
file mkdir $out

# libraries
read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# sources
set options {}
foreach dir $::env(RTL_INCLUDES) {
    lappend options -include $dir
}
read_rtl -top $::env(DESIGN) {*}$options {*}$::env(RTL_FILES)
set_reset_inputs $::env(RESETS)

# Every register of the RTL stays under its own name and polarity, so that the
# RTL check and the slice placement can find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, which an ideal
# clock of zero latency stands for. Left free, synthesis would count outputs
# from the clock source and lose the depth of the tree on every output path.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

write_netlist $out/$::env(DESIGN).v
