# module: q_buffer
# expect: contract: q_ready
s/header_ready <= rst_n \&\& (rst ||/header_ready <= (rst ||/
