# every INVx1 becomes a BUFx24, ten times its width
# expect: utilization
s/ INVx1_ASAP7_75t_R + / BUFx24_ASAP7_75t_R + /
