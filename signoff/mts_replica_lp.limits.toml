# Triangle-MTS pipe replica partition, power-recovery release of the 1.1 GHz
# grade. A configuration of this name includes the grade's limits
# (mts_replica_1100.limits.toml) and these.
kind = "block"
kit = "asap7"

# Peak power of one replica on its peak workload (seven lookups and one list
# in eight cycles) at 909 ps: below the 30.572 mW of the spare-cell
# partition of release 1.3 (run 15).
[[goal]]
figure = "power_mw"
max = 30.57
