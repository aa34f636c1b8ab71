# from: attn_tile.lef
# to: attn_tile.lef
# expect: pins/LEF
# the abstract loses the kv_valid pin
/^  PIN kv_valid$/,/^  END kv_valid$/d
