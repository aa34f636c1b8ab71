# p reaches the PV lanes one cycle late, 24 cycles after the K read
# module: attn_tile
/^  softmax_unit u_softmax (/,/^  );/{
s/\.p(p),/.p(p_early),/
s/\.shift(p_shift),/.shift(p_shift_early),/
s/\.p_valid(p_valid),/.p_valid(p_valid_early),/
s/\.p_first(p_first),/.p_first(p_first_early),/
s/\.p_last(p_last),/.p_last(p_last_early),/
}
/^  softmax_unit u_softmax (/i\
  logic [15:0] p_early;\
  logic [5:0]  p_shift_early;\
  logic        p_valid_early;\
  logic        p_first_early;\
  logic        p_last_early;\
\
  always_ff @(posedge clk) begin\
    p <= p_early;\
    p_shift <= p_shift_early;\
    p_valid <= p_valid_early;\
    p_first <= p_first_early;\
    p_last <= p_last_early;\
  end\

