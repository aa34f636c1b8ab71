# the first K macro is moved down onto the lane array
# expect: keep-out
0,/ fakeram_256x128 + FIXED / s/\( fakeram_256x128 + FIXED ( [0-9]*\) [0-9]* )/\1 60000 )/
