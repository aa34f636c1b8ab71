# input: tile
# expect: tile: FAIL: .*unparsed line
# a slack that is no number
s/^\(tile, scan_en low: fast hold worst slack \)[-0-9.]*/\1n\/a/
