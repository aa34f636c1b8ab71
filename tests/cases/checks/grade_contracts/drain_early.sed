# module: pv_lane
# expect: pv_lane: drain before the last update
s/drain_load <= update_valid \& update_last \& update_select\[3\];/drain_load <= key_valid \& key_last \& rank == 2'd3;/
