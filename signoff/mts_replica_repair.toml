# Partition of release 1.7: release 1.4's partition that reports every bad
# entry of a lookup, laid out again in its settings and outline, signed off
# alone and then as four instances of release 1.7's top. PARTITION names the
# build folder of the layout that is judged.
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

# Partition budgets, derived from the top's in the specification's timing
# section: the replica registers every input at its edge and drives every
# output from a register.
[[timing.port]]
name = "lookup*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "result*"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "list_*"
input_ns = [0.030, 0.600]

[[timing.port]]
name = "*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# Peak workload: seven lookups and one list in eight cycles. The macros are
# clocked in every lookup cycle and, in a list slot, only in the ways that
# the list writes.
[power]
workload = "test=workload"
# Each macro counts its own Liberty power (the kit's SRAM views charge
# 1.345 pJ on each edge that reaches the clock pin, 2.96 mW for a macro
# clocked in every cycle at 909 ps, and 0.13 mW of leakage) and the addition
# below. The addition is release 1.3's, which lifts a key bank to the
# specification's per-access power at the grade's peak. It stays as released
# and is no recovery lever: the gates save clock edges, not accesses.
macro_mw.fakeram_256x64 = 0.19

# bad inputs for the project's own sign-off scripts
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py build/mts_replica_repair/final/mts_replica.v"
command = "make signoff-scan-replica OWN_SIGNOFF=build/own_signoff_repair OWN_REPLICA_NETLIST=build/mts_replica_repair/final/mts_replica.v OWN_REPLICA_DEF=build/mts_replica_repair/final/mts_replica.def OWN_REPLICA_LEF=build/mts_replica_repair/final/mts_replica.lef"
says = "no delay fits"
needs = ["build/mts_replica_repair/final/mts_replica.v"]
