tb/bench_pkg.sv
tb/stream_monitor.sv
tb/part_checker.sv
tb/fetch_engine.sv
tb/attn_tile_tb.sv
