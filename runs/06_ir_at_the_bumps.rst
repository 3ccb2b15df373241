Top IR drop fed at the bumps
============================

Run 05 fed the top's grid over every M9 strap, which the sign-off command does
when no sources are named. The specification feeds it at the bumps, so the
configuration now lists the 36 bump positions (four columns of nine, 50 um
apart, VDD and VSS alternating by column) as the sources, on the same layout::

  drop/VDD  2.0324 % (at most 1.4), 14.2 mV at u_engine.u_shadow.g_way[3].u_result_bank.u_macro (172.164, 216.144)
  drop/VSS  1.5666 % (at most 1.4), 11 mV at u_engine.u_shadow.g_way[2].u_key_bank.u_macro (110.762, 215.76)

================  =========  =========
feed              VDD        VSS
================  =========  =========
every M9 strap    1.61%      1.91%
36 bumps          2.03%      1.57%
================  =========  =========

Fed at the bumps, the worst point moves from the north partition to the
shadow macros in the middle strip. The worst VDD point lies under a VSS bump
column, 50 um from the nearest VDD column, and the specification counts every
shadow macro as read in every cycle (3.0 mW a key bank, 2.0 mW a result
bank), which bounds the shadow's real load from above. The item stays open in
the pending list. Not yet tried: more M8 metal across the strip between the
bump columns, and strap widths chosen from the current map
(``ir/VDD.current.csv`` of the sign-off run).
