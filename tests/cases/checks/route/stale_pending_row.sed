# input: none
# pending: route_drc  one short on M5 between two port nets
# expect: ^route: drc: 0 router violations on signal nets, .*: FAIL: met, but listed as route_drc
# a pending row under which nothing fails
