# Spare partition of release 1.3: the grade's partition laid out again with
# spare-cell islands, signed off alone and then as four instances of the
# spare top. PARTITION names the build folder of the layout that is judged.
include = "signoff/mts_replica_1100.limits.toml"
design = "designs/mts_replica_spare.json"

[vars]
partition = "build/mts_replica_spare"

# The netlist is the released partition's, whose sources no release changed.
[files]
synth = "build/mts_replica/synth/mts_replica.v"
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

# Peak workload: every macro of the replica is read or written in every cycle
# (seven lookups and one list in eight), each macro at no less than the
# specification's power.
[power]
workload = "test=workload"
# Each macro counts its own Liberty power (the kit's SRAM views charge
# 1.345 pJ on every clock edge, about 2.96 mW at 1.1 GHz, and 0.13 mW of
# leakage) and the addition below. At the grade's peak the specification
# takes 3.3 mW a key bank and 2.2 mW a result bank. In the power check's
# instance table of the partition's peak workload at 909 ps the least key
# bank took 3.113 mW and the least result bank 3.093 mW, so a key bank gets
# 0.19 mW more (3.303 mW at the least) and a result bank no entry.
macro_mw.fakeram_256x64 = 0.19

# bad inputs for the project's own sign-off scripts
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py build/mts_replica_spare/final/mts_replica.v"
command = "make signoff-scan-replica OWN_SIGNOFF=build/own_signoff_spare OWN_REPLICA_NETLIST=build/mts_replica_spare/final/mts_replica.v OWN_REPLICA_DEF=build/mts_replica_spare/final/mts_replica.def OWN_REPLICA_LEF=build/mts_replica_spare/final/mts_replica.lef"
says = "no delay fits"
needs = ["build/mts_replica_spare/final/mts_replica.v"]
