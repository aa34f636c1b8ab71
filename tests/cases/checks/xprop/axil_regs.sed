# the write response flag loses its reset
# expect: s_axi_bvalid
/if (rst) begin/{n;/^ *write_response <= 1'b0;$/d}
