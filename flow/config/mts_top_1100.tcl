# Layout settings of the top level of the 1.1 GHz speed grade: those of the
# released top, read first, with the grade's changes below. The outline,
# partitions, macros, pins and power grid are the released ones.
source flow/config/mts_top.tcl

# pins: the released top's, shape for shape, so that the grade is a drop-in
set pins_from_def build/mts_top/final/mts_top.def

# timing repair
# At 909 ps the learn inputs' paths into the request queues bind (run 13).
# Repaired to 0 ps, the routed top met the slow corner by 6.2 ps at sign-off;
# a 20 ps margin at every repair gave 11.7 ps, with SLVT at 12.3% of the
# top's cells against 10.7%.
set setup_margin 20
