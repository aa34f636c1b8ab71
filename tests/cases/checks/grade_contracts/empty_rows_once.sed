# module: partial_out
# expect: CONTRACTS FAIL part_: 
s/assign head_final = ~head_empty | (head_row == head\[3:0\]);/assign head_final = 1'b1;/
