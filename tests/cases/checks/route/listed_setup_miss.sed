# input: func_slow
# pending: route_setup_func_ss  setup at SS misses by 3.1 ps in the functional mode
# verdict: pass
# expect: ^route: setup func ss: worst slack -3.1 ps .*: LISTED as route_setup_func_ss
# expect: ^ROUTE OPEN, 1 listed in 
# a setup miss at SS that the pending list names
s/^\(route_check: func slow: setup worst slack \)[-+0-9.]*\(.*total negative \)[-0-9.]*/\1-3.1\2-5.4/
