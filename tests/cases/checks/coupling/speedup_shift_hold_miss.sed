# input: speedup_shift
# expect: speedup_shift: hold at fast.*FAIL$
# the shift case with the bus switching with the tile's nets misses hold at three endpoints
s/^\(speedup_shift, scan_en high: fast hold worst slack \)[-0-9.]*/\1-2.4/
s/^\(speedup_shift, scan_en high: fast hold \)[0-9]*\( endpoints\)/\13\2/
