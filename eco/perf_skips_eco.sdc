# The changed logic alone. Its inputs come from registers and ports of the
# tile and its outputs end at register D pins, so each side is given a share
# of the core period, and the control-side paths, which run at clk_ctl, are
# held to the same core period as the counter.
create_clock -name clk -period 833 [get_ports clk]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
