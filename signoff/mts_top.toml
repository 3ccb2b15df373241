# Top level: shared logic, shadow and test logic, with the four replica partitions
include = "signoff/mts_top.limits.toml"
design = "designs/mts_top.json"
patience = 3

[files]
synth = "build/mts_top/synth/mts_top.v"
def = "build/mts_top/final/mts_top.def"
gds = "build/mts_top/final/mts_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mts_replica"
lef = "build/mts_replica/final/mts_replica.lef"
gds = "build/mts_replica/final/mts_replica.gds"
lib = { slow = "build/mts_replica/final/mts_replica_slow.lib", typical = "build/mts_replica/final/mts_replica_typical.lib", fast = "build/mts_replica/final/mts_replica_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mts_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mts_top.sdc"]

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

# Peak workload: every macro read or written in every cycle, each at no less
# than the specification's power; the shadow is counted the same way, which
# bounds it from above.
[power]
workload = "test=workload"
# The bumps, 50 um apart in columns that alternate VDD and VSS, each fed at
# the centre of its column's M9 straps. The points are those that the power
# grid script writes to build/mts_top/reports/bumps.txt from the bump pitch.
sources.VDD = [["M9", 21.930, 13.300], ["M9", 21.930, 63.300], ["M9", 21.930, 113.300], ["M9", 21.930, 163.300], ["M9", 21.930, 213.300], ["M9", 21.930, 263.300], ["M9", 21.930, 313.300], ["M9", 21.930, 363.300], ["M9", 21.930, 413.300], ["M9", 121.930, 13.300], ["M9", 121.930, 63.300], ["M9", 121.930, 113.300], ["M9", 121.930, 163.300], ["M9", 121.930, 213.300], ["M9", 121.930, 263.300], ["M9", 121.930, 313.300], ["M9", 121.930, 363.300], ["M9", 121.930, 413.300]]
sources.VSS = [["M9", 71.930, 13.300], ["M9", 71.930, 63.300], ["M9", 71.930, 113.300], ["M9", 71.930, 163.300], ["M9", 71.930, 213.300], ["M9", 71.930, 263.300], ["M9", 71.930, 313.300], ["M9", 71.930, 363.300], ["M9", 71.930, 413.300], ["M9", 171.930, 13.300], ["M9", 171.930, 63.300], ["M9", 171.930, 113.300], ["M9", 171.930, 163.300], ["M9", 171.930, 213.300], ["M9", 171.930, 263.300], ["M9", 171.930, 313.300], ["M9", 171.930, 363.300], ["M9", 171.930, 413.300]]
# Each macro counts its own Liberty power (the kit's SRAM views charge
# 1.345 pJ on every clock edge, about 2.69 mW at 1 GHz, and 0.13 mW of
# leakage) and the addition below. In the power check's instance table of the
# peak workload the least key bank took 2.841 mW and the least result bank
# 2.827 mW at both levels. The specification's figures are 3.0 mW a key bank
# and 2.0 mW a result bank, so a key bank gets 0.16 mW more (3.001 mW at the
# least) and a result bank no entry, its Liberty power being above 2.0 mW.
macro_mw.fakeram_256x64 = 0.16

# bad inputs for the project's own sign-off scripts
[[fault]]
name = "tdo_without_reset"
patch = "tests/faults/tdo_without_reset.patch"
command = "make signoff-four-state"
says = "RESET FAIL: control outputs unknown after reset"

# The sign-off command's parasitics stay in its run folder, of which a copy
# holds only the report, so the fault goes into the levels extracted here.
[[fault]]
name = "empty_partition_parasitics"
build = "make signoff-flat-levels FLAT_PARASITICS=extracted && python3 tests/faults/empty_partition_parasitics.py build/own_signoff/flat_levels/final_extracted/mts_replica.spef"
command = "make signoff-flat-timing FLAT_MODES=func FLAT_PARASITICS=extracted"
says = "nets without parasitics"
needs = ["build/mts_replica/final/mts_replica.def"]

[[fault]]
name = "wide_south_channel"
build = "python3 tests/faults/wide_south_channel.py build/mts_top/final/mts_top.def"
command = "make signoff-targets"
says = "targets: FAIL: widest channel"
needs = ["build/mts_replica/final/mts_replica.def", "build/mts_replica/final/mts_replica.v", "build/mts_top/final/mts_top.v"]
