# clocks
create_clock -name clk -period 769 [get_ports clk]

# control clock gate, by master and instance name
set ctl_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_ctl_gate*]
if {[llength $ctl_gate] != 1} {
    error "expected one control clock gate, found [llength $ctl_gate]"
}

# The control clock is clk passed by the gate every other cycle, and its
# crossings with clk are timed at one core period with no exception.
create_generated_clock -name clk_ctl -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins [get_full_name $ctl_gate]/GCLK]

set_clock_uncertainty -setup 25 [get_clocks {clk clk_ctl}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ctl}]

# Scan shift is off in functional mode. The layout flow sets SCAN_EN_FREE so that
# shift paths are timed and get hold repair together with the functional ones.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

proc budget {command arrival max ports} {
    $command {*}$arrival -max $max $ports
    $command {*}$arrival -min 0 $ports
}

# query in, west
budget set_input_delay $core 347 [get_ports {q_valid q_data[*]}]
budget set_output_delay $core 347 [get_ports q_ready]

# key and value fill, north
budget set_input_delay $core 384 [get_ports {kv_valid kv_data[*]}]
budget set_output_delay $core 384 [get_ports kv_ready]

# descriptors and fetch requests, north
budget set_input_delay $core 384 [get_ports {desc_valid desc_data[*] fetch_ready}]
budget set_output_delay $core 384 [get_ports {desc_ready fetch_valid fetch_data[*]}]

# partials out, east
budget set_input_delay $core 305 [get_ports part_ready]
budget set_output_delay $core 305 [get_ports {part_valid part_data[*] part_last}]

# control registers, west, on clk_ctl
budget set_input_delay $control 614 [get_ports {
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready ctl_rst_n
}]
budget set_output_delay $control 614 [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
}]

# resets, phase and scan, south
budget set_input_delay $core 384 [get_ports {rst_n ctl_phase scan_en scan_in[*]}]
budget set_output_delay $core 384 [get_ports {scan_out[*]}]
