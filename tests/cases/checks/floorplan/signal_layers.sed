# the router is given M8 for signals
# input: settings
# expect: layers
s/^set signal_layers M2-M7$/set signal_layers M2-M8/
