# input: func
# expect: ^route: setup func ss: worst slack -.*: FAIL$
# expect: ^route: setup func ff: worst slack -.*: FAIL$
# expect: ^route: hold func ss: .*: PASS$
# the core clock at 500 ps
s/^create_clock -name clk -period [0-9]* /create_clock -name clk -period 500 /
