# input: power
# expect: power table .* has the header
1d
