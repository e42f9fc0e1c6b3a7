==================================================
104: top level, power grid density and static drop
==================================================

The static drop of the top was estimated on placed databases, in a session
of its own: typical Liberty, an input activity of 0.2 propagated through
the logic, 3 mW for each buffer macro, and 28 mW for each tile (the tile's
placed netlist under the same activity). The sources were the bump feed
points that signoff/wgu_power.toml gives, and M8 and M9 got 0.01 ohm/um,
since the technology LEF gives them no resistance. This is an estimate:
sign-off takes the power from the workload and its own resistances. The
top then drew 392 mW, of which 224 mW in the tiles and 24 mW in the
macros; the power density of its own logic under this activity is high,
and the figures below should be read as an upper bound.

With M6 straps at half the tile's density (the grid of run 103, on the
database of run 110), the worst drop was 5.2% on VDD. M6 at the tile's density (run 111) gave 4.6%. With M8 and M9
held at almost no resistance the drop fell to 3.7%, so most of it lay in
M7 and below. Doubling M7 (5.4 um pitch) and M8 and M9 (6.25 um per net)
in run 112 gave 3.5%. The worst drops then lay in one place, the channel
of the second gradient pair (24 mV at x = 244.5, y = 182), where
butterfly registers of the gradient pipeline and some 2,200 gates filled
nearly half of the channel, between two macros whose supply the same
straps carry.

A density cap on the four pair channels (runs 113 and 114, 40% and 70%)
emptied the channels completely, as the placer took the partial blockage
for a full one. The channels hold the write and capture registers and,
after the clock tree, the macros' hold buffers, so the cap was dropped.
Run 116 instead centred the tile rows between the west edge and the
collector strip, since the band sets the die's width and the rows had
been pushed against the west edge. The pipelines and the stream region got
room beside the rows, and the channel was no longer the densest place.

=============================  ========  ========  ========  ========
Figure                         Run 111   Run 112   Run 113   Run 116
=============================  ========  ========  ========  ========
Worst drop, VDD (estimate)     4.6%      3.5%      2.6%      2.7%
Worst drop, VSS (estimate)     3.9%      3.3%      2.0%      2.3%
Setup WNS (ps)                 +8.6      -9.3      +28.5     +0.3
Setup TNS (ps)                 0         -19.1     0         0
Hold WNS (ps)                  +22.1     +24.5     +23.7     +24.7
Edges over adjusted capacity   --        6,400     --        2,904
Cells                          63,573    63,391    64,055    63,653
=============================  ========  ========  ========  ========

Run 115 repeated run 112 and gave the same figures; its global route gave
the edge count shown for run 112. In run 116 only 12 of
77,503 supply pins of VDD, all at the west end of one row in the channel of
the second gradient pair, lie beyond 2.5%; no VSS pin does. Every gcell
edge over the adjusted capacity still has free tracks, and the crowded
ones lie over the first activation macro (x = 20 to 40 um) again. The
setup misses of run 115 are the pipelines' scale and maximum stages (20
to 22 gates, 710 to 750 ps of logic); in run 116 the closest paths are the
butterfly stages, with 0.3 to 4.3 ps to spare.

Current density is not judged (ASAP7 gives no limit), and the drop inside
the tile is the tile's own; the two add at the tile's pins, where run 116
shows at most 4.2 mV (0.6%) on VDD and 6.3 mV (0.9%) on VSS.
