# Top of the current base, release 1.7: release 1.6's function with every
# parity report kept until its place is repaired, laid out again in release
# 1.5's settings on release 1.7's partition, in release 1.0's outline, ports
# and pins. TOP and PARTITION name the build folders of the layouts that are
# judged.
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

# A drop-in for release 1.0: the same outline, ports, pins and pin order.
[frozen]
# release 1.0's routed top with its partitions taken out (make repair-top), since
# the check reads its start with this partition's view, whose parity pins
# differ from release 1.0's
start = "build/mts_top_repair/start/mts_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# Test clock in shift. Nothing is clocked by tck while the chains shift, but
# the TAP's registers must have a clock in every mode, so the SDC keeps it.
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Functional ports in the test modes keep their functional budgets.
[[timing.port]]
name = "lookup*"
modes = ["shift", "mbist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "result*"
modes = ["shift", "mbist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "learn*"
modes = ["shift", "mbist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ack*"
modes = ["shift", "mbist"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "status*"
modes = ["shift", "mbist"]
output_ns = [0.0, 0.500]

# Scan ends: 3 ns of each 10 ns shift cycle for the tester at either end.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# Test access port, against tck: 4 ns of each 20 ns period at either end.
[[timing.port]]
name = "tms"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 4.0]

# Every port is driven by a four-times buffer and loaded with 10 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select", "u_tap.bist_start", "u_mbist.done", "u_replica*.bist_fail", "u_engine.u_shadow.g_way[*].u_key_bank.bist_fail", "u_engine.u_shadow.g_way[*].u_result_bank.bist_fail"]
reason = "BIST control from the TAP into clk, and BIST done and the fail bits back into tck, each bit through its own two-flop synchronizer; the fail bits are read only once done has crossed"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_select", "u_tap.bist_start", "u_tap.instruction", "u_tap.state", "u_tap.tdo"]
reason = "the IEEE 1149.1 test reset clears the TAP asynchronously; the tester releases it with tms high, which holds the state machine in Test-Logic-Reset through the release, so no register of the TAP changes on that edge"

# Peak workload: seven lookups and one list in eight cycles on every pipe.
# A replica's macros are clocked in every lookup cycle and, in a list slot,
# only in the ways that the list writes; the shadow's only while the engine
# reads or writes them.
[power]
workload = "test=workload"
# The bumps, 50 um apart in columns that alternate VDD and VSS. Each bump's
# 16 um pad lands on the three M9 straps of its column under it, and each of
# those straps is fed at three points along the pad.
# bump feed points, written by scripts/bump_sources.py from the power grid's bump places
sources.VDD = [["M9", 18.220, 11.220], ["M9", 18.220, 17.620], ["M9", 18.220, 24.020], ["M9", 23.820, 11.220], ["M9", 23.820, 17.620], ["M9", 23.820, 24.020], ["M9", 29.420, 11.220], ["M9", 29.420, 17.620], ["M9", 29.420, 24.020], ["M9", 18.220, 61.220], ["M9", 18.220, 67.620], ["M9", 18.220, 74.020], ["M9", 23.820, 61.220], ["M9", 23.820, 67.620], ["M9", 23.820, 74.020], ["M9", 29.420, 61.220], ["M9", 29.420, 67.620], ["M9", 29.420, 74.020], ["M9", 18.220, 111.220], ["M9", 18.220, 117.620], ["M9", 18.220, 124.020], ["M9", 23.820, 111.220], ["M9", 23.820, 117.620], ["M9", 23.820, 124.020], ["M9", 29.420, 111.220], ["M9", 29.420, 117.620], ["M9", 29.420, 124.020], ["M9", 18.220, 161.220], ["M9", 18.220, 167.620], ["M9", 18.220, 174.020], ["M9", 23.820, 161.220], ["M9", 23.820, 167.620], ["M9", 23.820, 174.020], ["M9", 29.420, 161.220], ["M9", 29.420, 167.620], ["M9", 29.420, 174.020], ["M9", 18.220, 211.220], ["M9", 18.220, 217.620], ["M9", 18.220, 224.020], ["M9", 23.820, 211.220], ["M9", 23.820, 217.620], ["M9", 23.820, 224.020], ["M9", 29.420, 211.220], ["M9", 29.420, 217.620], ["M9", 29.420, 224.020], ["M9", 18.220, 261.220], ["M9", 18.220, 267.620], ["M9", 18.220, 274.020], ["M9", 23.820, 261.220], ["M9", 23.820, 267.620], ["M9", 23.820, 274.020], ["M9", 29.420, 261.220], ["M9", 29.420, 267.620], ["M9", 29.420, 274.020], ["M9", 18.220, 311.220], ["M9", 18.220, 317.620], ["M9", 18.220, 324.020], ["M9", 23.820, 311.220], ["M9", 23.820, 317.620], ["M9", 23.820, 324.020], ["M9", 29.420, 311.220], ["M9", 29.420, 317.620], ["M9", 29.420, 324.020], ["M9", 18.220, 361.220], ["M9", 18.220, 367.620], ["M9", 18.220, 374.020], ["M9", 23.820, 361.220], ["M9", 23.820, 367.620], ["M9", 23.820, 374.020], ["M9", 29.420, 361.220], ["M9", 29.420, 367.620], ["M9", 29.420, 374.020], ["M9", 18.220, 411.220], ["M9", 18.220, 417.620], ["M9", 18.220, 424.020], ["M9", 23.820, 411.220], ["M9", 23.820, 417.620], ["M9", 23.820, 424.020], ["M9", 29.420, 411.220], ["M9", 29.420, 417.620], ["M9", 29.420, 424.020], ["M9", 118.220, 11.220], ["M9", 118.220, 17.620], ["M9", 118.220, 24.020], ["M9", 123.820, 11.220], ["M9", 123.820, 17.620], ["M9", 123.820, 24.020], ["M9", 129.420, 11.220], ["M9", 129.420, 17.620], ["M9", 129.420, 24.020], ["M9", 118.220, 61.220], ["M9", 118.220, 67.620], ["M9", 118.220, 74.020], ["M9", 123.820, 61.220], ["M9", 123.820, 67.620], ["M9", 123.820, 74.020], ["M9", 129.420, 61.220], ["M9", 129.420, 67.620], ["M9", 129.420, 74.020], ["M9", 118.220, 111.220], ["M9", 118.220, 117.620], ["M9", 118.220, 124.020], ["M9", 123.820, 111.220], ["M9", 123.820, 117.620], ["M9", 123.820, 124.020], ["M9", 129.420, 111.220], ["M9", 129.420, 117.620], ["M9", 129.420, 124.020], ["M9", 118.220, 161.220], ["M9", 118.220, 167.620], ["M9", 118.220, 174.020], ["M9", 123.820, 161.220], ["M9", 123.820, 167.620], ["M9", 123.820, 174.020], ["M9", 129.420, 161.220], ["M9", 129.420, 167.620], ["M9", 129.420, 174.020], ["M9", 118.220, 211.220], ["M9", 118.220, 217.620], ["M9", 118.220, 224.020], ["M9", 123.820, 211.220], ["M9", 123.820, 217.620], ["M9", 123.820, 224.020], ["M9", 129.420, 211.220], ["M9", 129.420, 217.620], ["M9", 129.420, 224.020], ["M9", 118.220, 261.220], ["M9", 118.220, 267.620], ["M9", 118.220, 274.020], ["M9", 123.820, 261.220], ["M9", 123.820, 267.620], ["M9", 123.820, 274.020], ["M9", 129.420, 261.220], ["M9", 129.420, 267.620], ["M9", 129.420, 274.020], ["M9", 118.220, 311.220], ["M9", 118.220, 317.620], ["M9", 118.220, 324.020], ["M9", 123.820, 311.220], ["M9", 123.820, 317.620], ["M9", 123.820, 324.020], ["M9", 129.420, 311.220], ["M9", 129.420, 317.620], ["M9", 129.420, 324.020], ["M9", 118.220, 361.220], ["M9", 118.220, 367.620], ["M9", 118.220, 374.020], ["M9", 123.820, 361.220], ["M9", 123.820, 367.620], ["M9", 123.820, 374.020], ["M9", 129.420, 361.220], ["M9", 129.420, 367.620], ["M9", 129.420, 374.020], ["M9", 118.220, 411.220], ["M9", 118.220, 417.620], ["M9", 118.220, 424.020], ["M9", 123.820, 411.220], ["M9", 123.820, 417.620], ["M9", 123.820, 424.020], ["M9", 129.420, 411.220], ["M9", 129.420, 417.620], ["M9", 129.420, 424.020]]
sources.VSS = [["M9", 68.220, 11.220], ["M9", 68.220, 17.620], ["M9", 68.220, 24.020], ["M9", 73.820, 11.220], ["M9", 73.820, 17.620], ["M9", 73.820, 24.020], ["M9", 79.420, 11.220], ["M9", 79.420, 17.620], ["M9", 79.420, 24.020], ["M9", 68.220, 61.220], ["M9", 68.220, 67.620], ["M9", 68.220, 74.020], ["M9", 73.820, 61.220], ["M9", 73.820, 67.620], ["M9", 73.820, 74.020], ["M9", 79.420, 61.220], ["M9", 79.420, 67.620], ["M9", 79.420, 74.020], ["M9", 68.220, 111.220], ["M9", 68.220, 117.620], ["M9", 68.220, 124.020], ["M9", 73.820, 111.220], ["M9", 73.820, 117.620], ["M9", 73.820, 124.020], ["M9", 79.420, 111.220], ["M9", 79.420, 117.620], ["M9", 79.420, 124.020], ["M9", 68.220, 161.220], ["M9", 68.220, 167.620], ["M9", 68.220, 174.020], ["M9", 73.820, 161.220], ["M9", 73.820, 167.620], ["M9", 73.820, 174.020], ["M9", 79.420, 161.220], ["M9", 79.420, 167.620], ["M9", 79.420, 174.020], ["M9", 68.220, 211.220], ["M9", 68.220, 217.620], ["M9", 68.220, 224.020], ["M9", 73.820, 211.220], ["M9", 73.820, 217.620], ["M9", 73.820, 224.020], ["M9", 79.420, 211.220], ["M9", 79.420, 217.620], ["M9", 79.420, 224.020], ["M9", 68.220, 261.220], ["M9", 68.220, 267.620], ["M9", 68.220, 274.020], ["M9", 73.820, 261.220], ["M9", 73.820, 267.620], ["M9", 73.820, 274.020], ["M9", 79.420, 261.220], ["M9", 79.420, 267.620], ["M9", 79.420, 274.020], ["M9", 68.220, 311.220], ["M9", 68.220, 317.620], ["M9", 68.220, 324.020], ["M9", 73.820, 311.220], ["M9", 73.820, 317.620], ["M9", 73.820, 324.020], ["M9", 79.420, 311.220], ["M9", 79.420, 317.620], ["M9", 79.420, 324.020], ["M9", 68.220, 361.220], ["M9", 68.220, 367.620], ["M9", 68.220, 374.020], ["M9", 73.820, 361.220], ["M9", 73.820, 367.620], ["M9", 73.820, 374.020], ["M9", 79.420, 361.220], ["M9", 79.420, 367.620], ["M9", 79.420, 374.020], ["M9", 68.220, 411.220], ["M9", 68.220, 417.620], ["M9", 68.220, 424.020], ["M9", 73.820, 411.220], ["M9", 73.820, 417.620], ["M9", 73.820, 424.020], ["M9", 79.420, 411.220], ["M9", 79.420, 417.620], ["M9", 79.420, 424.020], ["M9", 168.220, 11.220], ["M9", 168.220, 17.620], ["M9", 168.220, 24.020], ["M9", 173.820, 11.220], ["M9", 173.820, 17.620], ["M9", 173.820, 24.020], ["M9", 179.420, 11.220], ["M9", 179.420, 17.620], ["M9", 179.420, 24.020], ["M9", 168.220, 61.220], ["M9", 168.220, 67.620], ["M9", 168.220, 74.020], ["M9", 173.820, 61.220], ["M9", 173.820, 67.620], ["M9", 173.820, 74.020], ["M9", 179.420, 61.220], ["M9", 179.420, 67.620], ["M9", 179.420, 74.020], ["M9", 168.220, 111.220], ["M9", 168.220, 117.620], ["M9", 168.220, 124.020], ["M9", 173.820, 111.220], ["M9", 173.820, 117.620], ["M9", 173.820, 124.020], ["M9", 179.420, 111.220], ["M9", 179.420, 117.620], ["M9", 179.420, 124.020], ["M9", 168.220, 161.220], ["M9", 168.220, 167.620], ["M9", 168.220, 174.020], ["M9", 173.820, 161.220], ["M9", 173.820, 167.620], ["M9", 173.820, 174.020], ["M9", 179.420, 161.220], ["M9", 179.420, 167.620], ["M9", 179.420, 174.020], ["M9", 168.220, 211.220], ["M9", 168.220, 217.620], ["M9", 168.220, 224.020], ["M9", 173.820, 211.220], ["M9", 173.820, 217.620], ["M9", 173.820, 224.020], ["M9", 179.420, 211.220], ["M9", 179.420, 217.620], ["M9", 179.420, 224.020], ["M9", 168.220, 261.220], ["M9", 168.220, 267.620], ["M9", 168.220, 274.020], ["M9", 173.820, 261.220], ["M9", 173.820, 267.620], ["M9", 173.820, 274.020], ["M9", 179.420, 261.220], ["M9", 179.420, 267.620], ["M9", 179.420, 274.020], ["M9", 168.220, 311.220], ["M9", 168.220, 317.620], ["M9", 168.220, 324.020], ["M9", 173.820, 311.220], ["M9", 173.820, 317.620], ["M9", 173.820, 324.020], ["M9", 179.420, 311.220], ["M9", 179.420, 317.620], ["M9", 179.420, 324.020], ["M9", 168.220, 361.220], ["M9", 168.220, 367.620], ["M9", 168.220, 374.020], ["M9", 173.820, 361.220], ["M9", 173.820, 367.620], ["M9", 173.820, 374.020], ["M9", 179.420, 361.220], ["M9", 179.420, 367.620], ["M9", 179.420, 374.020], ["M9", 168.220, 411.220], ["M9", 168.220, 417.620], ["M9", 168.220, 424.020], ["M9", 173.820, 411.220], ["M9", 173.820, 417.620], ["M9", 173.820, 424.020], ["M9", 179.420, 411.220], ["M9", 179.420, 417.620], ["M9", 179.420, 424.020]]
# end of bump feed points
# Each macro counts its own Liberty power (the kit's SRAM views charge
# 1.345 pJ on each edge that reaches the clock pin, 2.96 mW for a macro
# clocked in every cycle at 909 ps, and 0.13 mW of leakage) and the addition
# below. The addition is release 1.3's (0.19 mW in the partition), which lifts a key bank to the
# specification's per-access power at the grade's peak. It stays as released
# and is no recovery lever: the gates save clock edges, not accesses.
macro_mw.fakeram_256x64 = 0.20

# bad inputs for the targets that the grade adds to the project's own
# scripts: each level's SLVT share, the port registers' spread and the two
# levels' summed drop. The run that plants a fault is still writing the
# grade's own reports, so the last two read stand-ins of passing reports
# (tests/faults/grade_reports) and damage those.
[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_everywhere.py build/mts_top_repair/final/mts_top.v"
command = "make repair-signoff-targets TARGETS_ONLY='SLVT share'"
says = "targets: FAIL: SLVT share"
needs = ["build/mts_top_repair/final/mts_top.v", "build/mts_replica_repair/final/mts_replica.v"]

[[fault]]
name = "wide_port_spread"
build = "python3 tests/faults/wide_port_spread.py tests/faults/grade_reports/top/report.json"
command = "make repair-signoff-targets TARGETS_ONLY='port-register spread' REPAIR_OWN_TOP_RUN=tests/faults/grade_reports/top REPAIR_OWN_PARTITION_RUN=tests/faults/grade_reports/partition"
says = "targets: FAIL: port-register spread"

[[fault]]
name = "high_top_drop"
build = "python3 tests/faults/high_top_drop.py tests/faults/grade_reports/top/report.json"
command = "make repair-signoff-targets TARGETS_ONLY='static drop of both levels' REPAIR_OWN_TOP_RUN=tests/faults/grade_reports/top REPAIR_OWN_PARTITION_RUN=tests/faults/grade_reports/partition"
says = "targets: FAIL: static drop of both levels"
