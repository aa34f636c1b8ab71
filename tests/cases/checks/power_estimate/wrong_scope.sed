# expect: the activity can't be read under attn_tile_tb/dut
s/^\( *(INSTANCE \)dut$/\1core/
