# input: units
# expect: activity: .* pair_sum of q_buffer is bound already at scripts/activity_monitor\.sv
s/\.GROUP("quad_sum")/.GROUP("pair_sum")/
