# the first hold buffer takes a name that no rule knows
0,/ hold[0-9]* (/ s/ hold\([0-9]*\) (/ fixup\1 (/
