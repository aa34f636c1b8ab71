# expect: different
# an AND2 in the q_ready logic becomes an OR2 (instance named by synthesis)
/^ *AND2x[0-9p]*_ASAP7_75t_[RLS]* _114628_ / s/AND2x[0-9p]*_ASAP7_75t_\([RLS]*\)/OR2x2_ASAP7_75t_\1/
