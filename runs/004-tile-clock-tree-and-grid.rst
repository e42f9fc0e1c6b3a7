==============================================
004: tile clock tree and the M5 strap pitch
==============================================

The first clock tree of the tile was built on the placement of run 003,
with the clock wires estimated from M5 (19 ohm/um, against the platform's
51 ohm/um for clock wires), RVT buffers of 4, 8 and 12 drives under a
BUFx16f root, a skew bound of 25 ps and a slew aim of 60 ps at SS. The
tree builder reported::

    Clock net "clk" has 3854 sinks.  Created 156 clock buffers.
    Latency 219.1 - 228.8 ps, skew 9.7 ps, largest slew at a register 59.1 ps

The gated branches (four gradient gates, 32 result shadow gates) are
balanced against the free ones. After the constraints were read again and
timing was repaired with the slow and the fast corner loaded, setup held
+34.4 ps at SS and hold +7.9 ps at FF, for 577 hold buffers, nearly all on
scan inputs.

A static drop estimate was then made on this database in a session of its
own (typical corner, estimated wires, every net toggling in a tenth of the
cycles, the M6 straps as sources). The worst drop was 0.72% on VDD and 0.59%
on VSS, over the tile's 0.5%. Run 003 had shown four gradient gates as the
worst place; with the tree built, the worst instances were the result
shadow's gates::

    u_shadow.shadow_entry[28].u_gate.u_icg  VDD  M1  38.988  67.230  0.694988
    clkbuf_leaf_5_clk                       VDD  M1  39.636  67.230  0.695110
    u_shadow.shadow_entry[31].u_gate.u_icg  VDD  M1  37.746  67.230  0.695717

The 32 shadow gates stand together at x = 34 to 40 um, because their
enables come from one decoder, and they lie midway between the M5 straps
at x = 35.712 and 41.472 um. A gate draws its current every cycle whatever
its enable, and it reaches a strap only through up to 2.9 um of M1 and M2
rail. Spreading the gates would only move the same current into other
rows, so the grid was changed instead: the M5 straps now stand 2.88 um
apart (five top-level track steps, so every tile copy still lands on the
top's tracks), and no cell lies more than 1.44 um of rail from a strap. The
M6 straps, which are the tile's supply pins, are unchanged. The pins on M5
skip the added straps, and every pin still fits on the south edge.

The same estimate on the tree of the new grid is shown in the following
table.

===========================  ===========  ===========
Figure                       M5 5.76 um   M5 2.88 um
===========================  ===========  ===========
Worst drop, VDD (estimate)   0.72%        0.39%
Worst drop, VSS (estimate)   0.59%        0.39%
Setup WNS at SS (ps)         +34.4        +37.2
Hold WNS at FF (ps)          +7.9         +8.0
Mean insertion at SS (ps)    213.6        201.6
Cells                        14,312       14,452
===========================  ===========  ===========

Run 005 carries the new grid to the routed tile. The estimate uses a flat
activity, not the workload's, which is not run on the layout yet.
