# The current base's top (release 1.7) at the typical workload, for the power check alone:
# the signed-off layout of mts_top_repair, simulated with the typical test of
# its bench, each partition counted at release 1.7's partition's own
# typical figure.
include = ["signoff/mts_top_1100.limits.toml", "signoff/mts_top_lp.limits.toml"]
design = "designs/mts_top_repair.json"
patience = 3

[vars]
top = "build/mts_top_repair"
partition = "build/mts_replica_repair"

[files]
synth = "$top/synth/mts_top.v"
def = "$top/final/mts_top.def"
gds = "$top/final/mts_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mts_replica"
lef = "$partition/final/mts_replica.lef"
gds = "$partition/final/mts_replica.gds"
lib = { slow = "$partition/final/mts_replica_slow.lib", typical = "$partition/final/mts_replica_typical.lib", fast = "$partition/final/mts_replica_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mts_top_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_top_1100.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mts_top_1100.sdc"]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# The measured window of the typical test, with the peak configuration's
# macro addition. Each partition counts at its own run's figure on the same
# test (mts_replica_repair_typical),
# which scripts/partition_power.py writes below and make signoff checks.
[power]
workload = "+test=typical"
from_ns = "typical_start_ns"
to_ns = "typical_end_ns"
macro_mw.fakeram_256x64 = 0.20
macro_mw.mts_replica = 16.979
