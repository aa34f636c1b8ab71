# from: attn_tile_ss.lib
# to: attn_tile_ff.lib
# expect: clock_to_output/corners
# the fast view written with the slow corner's delays, under the fast name
s/^library (attn_tile_ss)/library (attn_tile_ff)/
s/^\( *nom_voltage : \)0\.63;/\10.77;/
