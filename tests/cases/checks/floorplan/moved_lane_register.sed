# the first lane register is moved to the west end of the core
# expect: lane registers
0,/^    - g_slice.* + FIXED ( / s/\(^    - g_slice.* + FIXED ( \)[0-9]* /\11080 /
