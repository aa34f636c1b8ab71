# input: func_fast
# expect: ^route: setup func ff: FAIL: .*fast corner timed with cell libraries at 'SS', not FF$
# expect: ^route: hold func ff: FAIL: .*not FF$
# the fast session read the slow libraries
s/^\(route_check: func fast: liberty \)FF,/\1SS,/
