# input: shift_slow
# expect: ^route: hold shift ss: FAIL: .*no hold line$
# the shift session at SS lost its hold line
/^route_check: shift slow: hold /d
