# input: sdc
# expect: scan_en has no driving cell
# the ports lose their driving cell, so scan_en would be timed from an ideal driver
/^set_driving_cell /d
