# input: shift
# expect: ^route: setup shift ss: worst slack -.*: FAIL$
# expect: ^route: setup shift ff: worst slack -.*: FAIL$
# the shift clock at 2 ns, shorter than its 4 ns port budgets
s/^create_clock -name clk -period 10000 /create_clock -name clk -period 2000 /
