# Replica partition, signed off alone and then as four instances of the top
include = "signoff/mts_replica.limits.toml"
design = "designs/mts_replica.json"

[files]
synth = "build/mts_replica/synth/mts_replica.v"
def = "build/mts_replica/final/mts_replica.def"
gds = "build/mts_replica/final/mts_replica.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/mts_replica.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_replica.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mts_replica.sdc"]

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
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# Peak workload: every macro of the replica is read or written in every cycle
# (seven lookups and one list in eight), at the specification's power per macro.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
