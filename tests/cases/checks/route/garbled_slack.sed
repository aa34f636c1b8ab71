# input: func_slow
# expect: ^route: setup func ss: FAIL: .*unparsed line: 
# a setup slack that is no number
s/^\(route_check: func slow: setup worst slack \)[-+0-9.]*/\1n\/a/
