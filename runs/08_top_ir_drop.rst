Top IR drop at the peak workload
================================

Run 06 fed the top at one point a bump and read 2.03% (VDD) and 1.57% (VSS).
That run was made with ``--only power,ir``, and in it the four partitions
counted with no power at all (47.35 mW in all, the top's cells and the
shadow), so its figures understate the drop. Run 06's record is left as it
was written; this record supersedes its figures.

Macro power
-----------

The sign-off command adds ``power.macro_mw`` to each instance's own Liberty
power, and the kit's SRAM views already charge 1.345 pJ on every clock edge.
In the power check's instance table of the peak workload the least key bank
took 2.841 mW and the least result bank 2.827 mW, at both levels, so the
earlier additions of 3.0 and 2.0 mW counted every SRAM about twice. A key
bank now gets 0.16 mW (3.0 mW at the least) and a result bank no addition,
since its Liberty power is already above the specification's 2.0 mW.

=====================  ============  ============
power, peak workload   before        after
=====================  ============  ============
partition              47.1 mW       27.8 mW
top, all levels        235.9 mW      139.3 mW
=====================  ============  ============

Where the drop was
------------------

The sign-off analysis joins each partition's supply current (about 40 mA a
rail) to the partition's M6 pins on its centre line, which is also the die's
centre line, 25 um from the nearest bump column of either rail. With the
corrected power and the new outline, one point a bump gave 2.84% (VDD) and
2.75% (VSS), at the partitions' centres. Top-level cells in the channels
beside those centres read about 7 mV, and the partition's node about 12 mV
more at first. So the drop split into two parts of similar size:

- about 7 mV on M8, between the bump columns and the partitions' centre
  line (the M9 bundles run north to south, so M8 alone carries the current
  across),
- about 6 mV from the top's M7 straps along the partitions' M6 pins to the
  centre line, where 32 of a partition's 41 mA entered through the M6 to M7
  vias within 10 um of the line (``ir/VSS.current.csv``).

Changes, each judged with ``signoff run signoff/mts_top.toml --only
power,ir`` on a trial layout, with the partitions at their own run's power:

================================================  =========  =========
change                                            VDD        VSS
================================================  =========  =========
new outline, one feed point a bump                2.84%      2.75%
each bump's 16 um pad on three straps, 3 points   1.76%      1.94%
M7 pairs at 2.7 um, phased on the centre line     1.52%      1.68%
M8 2.0 um at 6.0 um, partition M6 pairs 0.544 um  1.24%      1.26%
================================================  =========  =========

The bump pad is a model of the bump, not a change of it: a bump at 50 um
pitch has a pad of about a third of its pitch, and every strap of its column
that lies under the pad is joined to it. ``scripts/bump_sources.py`` writes
the feed points from the bump places that the power grid reports, and
``make signoff`` stops if the configuration holds other points. The bumps keep
the specification's pitch and column alternation.

The M7 phase puts a VDD and a VSS strap on either side of the partitions'
centre line. This answers the analysis's model, in which all of a partition's
current enters there; a real partition draws its current over its whole area,
where the top's 2.7 um M7 pitch puts every point of an M6 pin within 1.35 um
of a strap of its rail. The partition's own drop (0.2% in its run) is judged
apart, against its own 1.0% share.

The figures of the released layout are in run 09 and ``doc/ir_report.rst``.
