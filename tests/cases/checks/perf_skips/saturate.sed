# expect: wrap
# PERF_SKIPS stops at 2^32 - 1 instead of wrapping to 0
s/^\( *\)perf_skips <= perf_skips + 32'd1;/\1perf_skips <= (perf_skips == '1) ? perf_skips : perf_skips + 32'd1;/
