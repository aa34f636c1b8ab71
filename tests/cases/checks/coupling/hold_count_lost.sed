# input: quiet
# expect: quiet: FAIL: .*no fast hold endpoint count
# the quiet case lost its count of hold misses
/^quiet, scan_en low: fast hold [0-9]* endpoints/d
