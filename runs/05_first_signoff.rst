First whole sign-off of both levels
===================================

``make signoff`` rebuilt both levels from the sources and ran the sign-off
command on each, on the GDS of run 04.

The partition passed 27 checks, among them slack, clocks, electrical,
routing, DRC, LVS, grid and IR, and failed only ``record``, because no figures
had been recorded yet::

  slack   setup/func/SS 0.16598 ns, hold 0.01191 ns (FF)
  ir      drop/VDD 0.21329 % (at most 1), drop/VSS 0.15514 %
  power   47.14 mW on the run test=workload, mode func, corner TT

The top passed DRC, LVS, routing, slack (setup +9 ps, hold +12.7 ps), clocks
(skew 42 ps, port skew 26 ps against 30) and the bench with its figures, and
failed ``ir``, ``levels`` (the partition's missing record) and ``record``.
Its first IR run read 5.8% on VDD and 2.6% on VSS against 1.4%, with three
bump columns. With the specification's four columns of nine bumps, seven M9
straps under each column and M7 and M8 straps at 5.4 um, it read::

  drop/VDD  1.6097 % (at most 1.4), 11.3 mV at u_replica3 (96.885, 386.36)
  drop/VSS  1.913 % (at most 1.4), 13.4 mV at u_replica3 (96.885, 386.744)

Sign-off places each partition's current (about 67 mA) at the centre of each
of its M6 supply pins, and 8.4 mV of the 13.4 mV on VSS lies on the 2 um of
the partition's M6 between that point and the nearest top via. No top strap
was moved onto the partition's centre, since that would change the check's
figure without changing the grid.

That run fed the top over all of its M9 straps. The specification feeds it at
the bump positions, so the configuration now lists the 36 bumps as sources,
and run 06 gives the figure so fed.
