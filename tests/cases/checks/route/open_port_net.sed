# input: def
# expect: ^route: unrouted: 0 of [0-9]* signal nets with two or more pins without wires, opens or unrouted nets by the connectivity check: FAIL$
# the net of the q_ready port keeps its wires but loses its vias
/^    - q_ready (/,/;$/{
    /^ *NEW M[0-9]* ( [-0-9]* [-0-9]* ) VIA[0-9A-Za-z_]*$/d
}
