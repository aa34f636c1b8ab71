# expect: the activity annotates [0-9.]*% of the pins, under
/^   (INSTANCE /,/^   )$/d
