Run table
=========

Slow corner, 1.0 GHz up to run 11 and in run 20's release 1.0 rows, and 909 ps (the
1.1 GHz grade) from run 12. Setup and
hold in ps, estimates at the slow and fast corners since the SRAMs have
typical views only (derated by 10%). Figures up to run 04 and of run 07 are the flow's own timing; runs 05, 06
and 08 to 24 are the sign-off command's, except run 18's trial at global route and
run 23's first spare map, which are the flow's. Cells are the placed cells of one level (the
top's count leaves out the partitions' cells).

===  ==============================  ===========  ===============  ======  ========  ===  ===============
run  level and stage                 WNS          TNS              hold    overflow  DRC  cells, area
===  ==============================  ===========  ===============  ======  ========  ===  ===============
01   partition, placed               +105.7       0                -8.1    --        --   13,873, 55.4%
02   top, placed                     -135.1       -4,713           -1.3    --        --   34,273, 69.1%
03   top, placed, request stage      +68.1        0                -1.4    --        --   32,653, 69.0%
04   partition, routed               +157.6       0                +12.3   0         0    17,656, 58.3%
04   top, routed                     +15.0        0                +12.3   0         0    45,938, 70.2%
05   partition, sign-off             +166         0                +11.9   0         0    14,294, 58.3%
05   top, sign-off                   +9           0                +12.7   0         0    36,770, 70.1%
06   top, IR fed at the bumps        --           --               --      --        --   VDD 2.03%
07   partition, routed, trial        +192.2       0                +13.3   0         0    14,617, 54.1%
08   top, IR, trial                  --           --               --      --        --   VDD 1.24%, VSS 1.26%
09   partition, release sign-off     +187.5       0                +12.9   0         0    11,225, 54.1%
09   top, release sign-off           +28.5        0                +13.4   0         0    30,678, 69.6%
10   ECO top, trial sign-off         +26.3        0                +13.4   0         0    31,052, 69.7%
11   partition, 1.1 sign-off         +187.5       0                +12.9   0         0    11,225, 54.1%
11   top 1.0, 1.1 sign-off           +28.5        0                +13.4   0         0    30,678, 69.6%
11   ECO top, 1.1 sign-off           +26.3        0                +13.4   0         0    31,052, 69.7%
12   partition at 909 ps             +96.5        0                +12.9   --        --   11,225, 54.1%
12   ECO top at 909 ps               -64.7        -7,390           +13.4   --        --   31,052, 69.7%
13   grade top, attempt 1            +6.2         0                +12.9   0         --   --
13   grade top, attempt 2            +11.7        0                +12.8   0         0    30,235, 69.6%
14   partition, 1.2 sign-off         +96.5        0                +12.9   0         0    11,225, 54.1%
14   grade top, 1.2 sign-off         +11.7        0                +12.8   0         0    30,235, 69.6%
15   spare partition, sign-off       +103.6       0                +5.2    0         0    10,969, 54.0%
15   spare top, sign-off             +33.2        0                +12.0   0         0    31,255, 69.7%
16   metal ECO top, sign-off         +31.1        0                +12.0   0         0    31,255, 69.7%
17   spare partition, 1.3 sign-off   +103.6       0                +5.2    0         0    10,969, 54.0%
17   spare top, 1.3 sign-off         +33.2        0                +12.0   0         0    31,255, 69.7%
17   metal ECO top, 1.3 sign-off     +31.1        0                +12.0   0         0    31,255, 69.7%
18   lp partition, trial B           +92.5        0                +12.2   --        --   --, 54.7%
18   lp partition, sign-off          +87.9        0                +12.7   0         0    11,503, 54.3%
18   lp top, sign-off                +11.8        0                +13.5   0         0    32,049, 69.7%
18   lp top, repair_clock_nets 60    -57.9        -930.8           +10.3   --        --   --, 69.9%
20   partition, 1.0 rebuilt          +187.5       0                +12.9   0         0    11,225, 54.1%
20   top, 1.0 rebuilt                +28.5        0                +13.4   0         0    30,678, 69.6%
20   lp partition, 1.4 sign-off      +87.9        0                +12.7   0         0    11,503, 54.3%
20   lp top, 1.4 sign-off            +11.8        0                +13.5   0         0    32,049, 69.7%
21   lp top, clones (trial A)        +22.7        0                +13.4   0         0    --, 69.8%
21   lp top, clones, widest gap      +25.9        0                +13.4   0         0    --, 69.7%
22   lp top, 1.5 sign-off            +40.2        0                +13.3   0         0    31,256, 69.8%
23   spin top, first spare map       -70.8        -70.8            +13.7   --        0    31,256, 69.8%
23   spin top, 1.6 sign-off          +39.5        0                +13.3   0         0    31,256, 69.8%
24   repair top, per-place map       --           --               --      --        --   no chain fits
24   repair partition, 1.7           +72.4        0                +12.2   0         0    11,813, 54.6%
24   repair top, 1.7 sign-off        +43.2        0                +12.2   0         0    35,906, 70.5%
===  ==============================  ===========  ===============  ======  ========  ===  ===============

Run 05 counts placed cells as the sign-off command does (no tap, fill or
decap); the flow's counts of runs 01 to 04 include the taps. Utilization
counts the macros; at the top the four partitions count as macros.

Records: ``01_partition_first_placement.rst``, ``02_top_first_placement.rst``,
``03_hash_and_request_stage.rst``, ``04_back_end_and_hold.rst``,
``05_first_signoff.rst``, ``06_ir_at_the_bumps.rst``,
``07_hold_buffers_and_outline.rst``, ``08_top_ir_drop.rst``,
``09_release_signoff.rst``, ``10_read_and_clear_eco.rst``,
``11_release_1_1_signoff.rst``, ``12_grade_paths_at_909.rst``,
``13_grade_top_layout.rst``, ``14_release_1_2_signoff.rst`` (which also
signed off releases 1.0 and 1.1 again with run 11's figures),
``15_spare_base.rst``, ``16_metal_eco.rst``, ``17_release_1_3_signoff.rst`` (which also
signed off releases 1.0 to 1.2 again with their recorded figures),
``18_sram_clock_gates.rst``, ``19_power_recovery.rst`` (power by step at both
workloads, from the sign-off power check), ``20_release_1_4_signoff.rst`` (the clean
rebuild and release 1.4's sign-off), ``21_top_clock_tree.rst`` (the top's tree read
and its register gates cloned; trial B became release 1.5), ``22_release_1_5_signoff.rst``, ``23_metal_spin.rst`` (release 1.6, the metal spin of release 1.5, with
the release targets run on its commit), ``24_release_1_7.rst`` (release 1.7,
parity reports kept until repaired, laid out again; its first top stopped at
scan stitching, where no chain of six could take its flops). Run 06 counted
the partitions with no power (see run 08), so its drop understates the
top's. The sign-off command's
recorded figures are in ``signoff.csv``, written by ``signoff run --record``.
