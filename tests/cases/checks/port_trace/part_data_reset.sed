# expect: first difference at part_data
# module: partial_out
# the partial output register is cleared by the core reset, which the bench cannot see while part_valid is low
s/^    if (header_shown) begin$/    if (rst) begin\n      output_data <= '0;\n    end else if (header_shown) begin/
