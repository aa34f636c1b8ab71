# input: activity
# expect: power: .* has no enable count for the clock gate g_slice\[[0-9]*\]\.u_pv\.u_drain_gate\.u_cell
/^g_slice\[\*\]\.u_pv\.u_drain_gate,/d
