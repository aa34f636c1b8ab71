# input: monitor
# expect: activity: bind of drain into pv_slice gave no counts
s/^bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("drain")/bind pv_slice activity_counter #(.SCOPE("pv_slice"), .GROUP("drain")/
