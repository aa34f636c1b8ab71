# expect: stream transfers differ at part_
# module: partial_out
# a skipped block of two or more rows retires its order entry one row early, so it sends one empty partial too few
s/^  assign head_final = ~head_empty | (head_row == head\[3:0\]);$/  assign head_final = ~head_empty | (head_row == head[3:0]) | (head_row + 4'd1 == head[3:0]);/
