# Layout settings of the spare top of release 1.3: the grade's top, read
# first, with the spare islands below.
source flow/config/mts_top_1100.tcl
