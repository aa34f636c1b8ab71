# kv_valid is moved to the south edge
# expect: pins
/^    - kv_valid + NET /,/+ FIXED/ s/+ FIXED ( \([0-9]*\) [0-9]* ) N ;/+ FIXED ( \1 42 ) S ;/
