# from: attn_tile_ff.lib
# to: attn_tile_ff.lib
# expect: pins/FF Liberty
# the first output of the fast view becomes an input
0,/direction : output;/ s/direction : output;/direction : input;/
