Top, first placement and the learn queues
=========================================

The first top placement, with the four partitions from their placed abstract
and the plan's floorplan (1:2.20, channels of at most 11.74 um, middle strip
111.5 um), missed setup by 135 ps (TNS -4,713 ps). The worst paths ran from
the learn queues, which the placer had put next to the learn pins on the
south edge, through the CRC of the candidate read into
``u_engine.candidate_bucket`` in the strip, in one cycle::

  u_engine.candidate_bucket[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  939.21 1074.33 -135.12 (VIOLATED)
  u_engine.candidate_bucket[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  939.62 1073.59 -133.97 (VIOLATED)

Run 02 first tried holding the queues' registers in the strip, as the plan drew
them. That took WNS to -1,390 ps, because the learn inputs (550 ps of input
delay) and the ready outputs then crossed 200 um of the block. The queues were
left by the learn pins, and the cause was taken to the RTL instead (run 03).

The top had 34,273 cells after placement, and six top scan chains of 897 to
898 flops.
