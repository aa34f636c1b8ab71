# module: pv_lane
# expect: pv_lane: accumulator read between read and update
s/rank <= key_valid ? rank + 2'd1 : 2'd0;/rank <= key_valid ? rank : 2'd0;/
