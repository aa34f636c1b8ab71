# input: def
# expect: ^route: unrouted: 1 of [0-9]* signal nets with two or more pins without wires, opens or unrouted nets by the connectivity check: FAIL$
# expect: ^route: unrouted: without wires: q_ready$
# the net of the q_ready port loses every wire
/^    - q_ready (/,/;$/{
    /^    - /s/$/ ;/
    /^    - /!d
}
