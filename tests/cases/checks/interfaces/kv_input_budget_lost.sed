# expect: kv_ in, func: no timed setup path at slow
# the fill inputs lose their input delay, so no path from them is timed
/^budget set_input_delay \$core 415 \[get_ports {kv_valid kv_data\[\*\]}\]$/d
