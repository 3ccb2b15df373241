# Triangle-MTS top level, power-recovery release of the 1.1 GHz grade. A
# configuration of this name includes the grade's limits
# (mts_top_1100.limits.toml) and these.
kind = "block"
kit = "asap7"

# Peak power of the block (four partitions, the shadow and the top's logic)
# on the specification's peak workload at 909 ps: below the 153.454 mW of
# the spare-cell base of release 1.3 (run 15).
[[goal]]
figure = "power_mw"
max = 153.45
