# the first scan input in the net list loses its connection
# expect: scan chains
0,/ SI ) / s/ ( [^()]* SI )//
