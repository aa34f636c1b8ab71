# input: lane
# expect: activity: .* drain of pv_lane is bound already at
s/\.GROUP("drain_data")/.GROUP("drain")/
