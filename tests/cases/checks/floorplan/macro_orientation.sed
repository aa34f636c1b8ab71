# the first K macro is turned to R0
# expect: macros
0,/ fakeram_256x128 + FIXED / s/\( fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
