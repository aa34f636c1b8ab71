# input: lane
# expect: activity: the simulation failed
s/\.value(drain_data)/.value(drain_datum)/
