# input: activity
# expect: power: .* g_slice\[\*\]\.u_pv\.drain is counted both whole and as g_slice\[\*\]\.u_pv\.drain\[159:0\]
/^g_slice\[\*\]\.u_pv\.drain,/{p;s/\.drain,/.drain[159:0],/}
