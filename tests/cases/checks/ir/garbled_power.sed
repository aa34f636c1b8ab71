# input: power
# expect: power table .* line 2 has no power
2s/\t[^\t]*$/\tn\/a/
