# input: def
# expect: SE pins missing
# the control clock gate's test enable is taken off its net
s/ ( u_ctl_gate\.u_cell SE )//
