# input: sdc
# expect: negative slack
# the latest input delay of every port, scan_en with it, lies beyond the 10 ns period
s/^\(set_input_delay {\*}\$core -max \)4000 /\112000 /
