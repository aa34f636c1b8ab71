# expect: ESTIMATE_ACTIVITY .* is missing or empty
d
