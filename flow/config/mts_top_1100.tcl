# Layout settings of the top level of the 1.1 GHz speed grade: those of the
# released top, read first, with the grade's changes below. The outline,
# partitions, macros, pins and power grid are the released ones.
source flow/config/mts_top.tcl

# pins: the released top's, shape for shape, so that the grade is a drop-in
set pins_from_def build/mts_top/final/mts_top.def
