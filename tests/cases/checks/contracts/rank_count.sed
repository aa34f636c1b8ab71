# bit 1 of a PV lane's rank counter is inverted
# module: pv_lane
s/^  logic \[1:0\]   rank;/  logic [1:0]   rank;\n  logic [1:0]   rank_state;\n  assign rank = {~rank_state[1], rank_state[0]};/
s/^      rank <= 2'd0;/      rank_state <= 2'd0;/
s/^      rank <= key_valid ? rank + 2'd1 : 2'd0;/      rank_state <= key_valid ? rank + 2'd1 : 2'd0;/
