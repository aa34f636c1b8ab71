# input: switching
# expect: switching: setup at slow.*FAIL$
# the switching case misses setup at four endpoints
s/^\(switching, scan_en low: slow setup worst slack \)[-0-9.]*/\1-3.1/
s/^\(switching, scan_en low: slow setup \)[0-9]*\( endpoints\)/\14\2/
