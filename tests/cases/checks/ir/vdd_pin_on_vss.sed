# input: layout
# expect: VDD has no M9 pin shape to feed it
s/^\(    - VDD + NET \)VDD\( + SPECIAL\)/\1VSS\2/
