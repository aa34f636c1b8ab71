# V ranks are read one cycle late
# module: kv_buffer
s/localparam int V_DELAY = 21;/localparam int V_DELAY = 22;/
