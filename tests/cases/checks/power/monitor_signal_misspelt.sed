# input: monitor
# expect: activity: the simulation failed
s/\.value(drain)/.value(drains)/
