# expect: open
# an AND2 before bit 1 of the first PV lane's product register becomes an OR2
# (instance named by synthesis)
/^ *AND2x[0-9p]*_ASAP7_75t_[RLS]* _131683_ / s/AND2x[0-9p]*_ASAP7_75t_\([RLS]*\)/OR2x2_ASAP7_75t_\1/
