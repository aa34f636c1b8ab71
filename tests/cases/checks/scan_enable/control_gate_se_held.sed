# input: sdc
# expect: SE pins missing
# a case analysis on the control clock gate's test enable leaves its path from scan_en untimed
$a\
set_case_analysis 1 [get_pins u_ctl_gate.u_cell/SE]
