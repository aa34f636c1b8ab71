# input: none
# remove: nets.rpt
# expect: ^route: unrouted: FAIL: no file .*nets.rpt$
# the nets session left no report
