# the die grows to 200 um in height
# expect: outline
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;$/DIEAREA ( 0 0 ) ( \1 200000 ) ;/
