# input: power
# expect: power table .* lacks 248805 instances of the layout
300000,$d
