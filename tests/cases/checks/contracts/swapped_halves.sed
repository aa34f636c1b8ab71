# the fill writes half B words into half A macros and back
# module: kv_buffer
s/assign write_data = slot_data\[write_slot\]\[128\*(2\*(c%2)+h) +: 128\];/assign write_data = slot_data[write_slot][128*(2*(c%2)+(1-h)) +: 128];/
