# module: pv_lane
# expect: pv_lane: update not in the cycle after its read
s/update_select <= 4'b0001 << rank;/update_select <= 4'b0001 << (rank + 2'd1);/
