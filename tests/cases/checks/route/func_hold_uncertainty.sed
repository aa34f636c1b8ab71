# input: func
# expect: ^route: hold func ss: worst slack -.*: FAIL$
# expect: ^route: hold func ff: worst slack -.*: FAIL$
# expect: ^route: setup func ss: .*: PASS$
# 100 ps of hold uncertainty on both clocks
s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 100 /
