# input: spef
# expect: unannotated scan_en nets
# the parasitics of the net from the scan_en port to its port buffer are dropped
/^\*D_NET /,/^\*END/{
    /^\*D_NET /{
        h
        d
    }
    H
    /^\*END/!d
    g
    /\n\*P scan_en I/d
}
