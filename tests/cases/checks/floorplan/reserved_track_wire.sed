# a net gets an M7 wire and a via pad on a reserved track
# expect: reserved tracks
0,/ + USE SIGNAL ;$/ s/ + USE SIGNAL ;$/ + ROUTED M7 ( 86160 20000 ) ( 86160 30000 ) NEW M6 ( 86000 40000 ) ( 86150 40000 ) VIA67 + USE SIGNAL ;/
