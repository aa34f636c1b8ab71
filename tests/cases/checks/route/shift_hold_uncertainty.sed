# input: shift
# expect: ^route: hold shift ss: worst slack -.*: FAIL$
# expect: ^route: hold shift ff: worst slack -.*: FAIL$
# 100 ps of hold uncertainty on the shift clock
s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 100 /
