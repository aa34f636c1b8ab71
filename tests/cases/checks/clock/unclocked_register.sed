# the first register on a clock net loses its clock
0,/\$_[A-Z0-9_]*_ CLK )/ s/ ( [^() ]*\$_[A-Z0-9_]*_ CLK )//
