# input: units
# expect: activity: the simulation failed
s/\.value(stage4_sum)/.value(stage4_sums)/
