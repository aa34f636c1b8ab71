# input: instances
# expect: power: .* lacks [0-9]* instances of the netlist
1000,$d
