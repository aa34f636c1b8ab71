# word 3 of a lane's query bank is written at every load
# module: qk_lane
/^  always_ff @(posedge bank0_clock) begin/,/^  end/s/if (load_word == 2'(word)) begin/if (load_word == 2'(word) || word == 3) begin/
