# input: none
# pending: route_drc: one short on M5
# expect: ^route: pending: FAIL: .*unparsed line: route_drc: one short on M5$
# a pending row without two spaces after its key
