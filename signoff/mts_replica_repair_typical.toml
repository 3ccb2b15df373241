# Release 1.7's partition at the typical workload, for the power check
# alone: the signed-off layout of mts_replica_repair, simulated with the
# typical test.
include = ["signoff/mts_replica_1100.limits.toml", "signoff/mts_replica_lp.limits.toml"]
design = "designs/mts_replica_repair.json"

[vars]
partition = "build/mts_replica_repair"

[files]
synth = "$partition/synth/mts_replica.v"
def = "$partition/final/mts_replica.def"
gds = "$partition/final/mts_replica.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/mts_replica_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_replica_1100.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mts_replica_1100.sdc"]

# the measured window of the typical test, with the peak configuration's
# macro addition
[power]
workload = "+test=typical"
from_ns = "typical_start_ns"
to_ns = "typical_end_ns"
macro_mw.fakeram_256x64 = 0.19
