Run table
=========

Slow corner, 1.0 GHz. Setup and hold in ps. Figures up to run 04 are the
flow's own timing; runs 05 and 06 are the sign-off command's. Cells are the
placed cells of one level (the top's count leaves out the partitions' cells).

===  ============================  ===========  ===============  ======  ========  ===  ===============
run  level and stage               WNS          TNS              hold    overflow  DRC  cells, area
===  ============================  ===========  ===============  ======  ========  ===  ===============
01   partition, placed             +105.7       0                -8.1    --        --   13,873, 55.4%
02   top, placed                   -135.1       -4,713           -1.3    --        --   34,273, 69.1%
03   top, placed, request stage    +68.1        0                -1.4    --        --   32,653, 69.0%
04   partition, routed             +157.6       0                +12.3   0         0    17,656, 58.3%
04   top, routed                   +15.0        0                +12.3   0         0    45,938, 70.2%
05   partition, sign-off           +166         0                +11.9   0         0    14,294, 58.3%
05   top, sign-off                 +9           0                +12.7   0         0    36,770, 70.1%
06   top, IR fed at the bumps      --           --               --      --        --   VDD 2.03%
===  ============================  ===========  ===============  ======  ========  ===  ===============

Run 05 counts placed cells as the sign-off command does (no tap, fill or
decap); the flow's counts of runs 01 to 04 include the taps. Utilization
counts the macros; at the top the four partitions count as macros.

Records: ``01_partition_first_placement.rst``, ``02_top_first_placement.rst``,
``03_hash_and_request_stage.rst``, ``04_back_end_and_hold.rst``,
``05_first_signoff.rst``, ``06_ir_at_the_bumps.rst``. The sign-off command's
recorded figures are in ``signoff.csv``, written by ``signoff run --record``.
