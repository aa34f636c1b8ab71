# a deck that reads the clip and writes no report
source($in_gds)
