========================================================================
111: spare cells, revision cells and port-register clocks (release 1.2)
========================================================================

Release 1.2 adds spare cells at both levels and eight metal-programmable
revision bits at the top (Eisenach-WGU Specification, Section 11.4). The
tile of release 1.2 is run 007, the top run 155. Both were built by
``make`` from a clean build folder on 4 threads (top) and 8 threads (tile),
from the floorplan of release 1.1. Figures are the flow's own
(``build/*/reports/6_final_summary.txt``) unless marked as the sign-off's;
spare figures come from ``make check-spares`` on the final DEFs, cell
kinds from ``flow/top/cell_growth.py`` run as in record 108.

Spares
======

``flow/common/spares.tcl`` runs after the timing-driven global placement,
before any repair, so that the detailed placement legalizes the spares
with the rest and every later repair sees them. Each cluster holds one
cell of each kind (specification, Section 11.4) and its own tie-low cell,
in two rows about its centre, which is moved to the nearest free row
place. The tile's 12 clusters stand on a 3 by 4 grid; the top's stand on a
36 um lattice over the core, one more in each unit's area that has none,
and one more at each free place left over 25 um from every cluster, 78 in
all. The
gates, tie cells and tie nets carry dont_touch; the flops do not, since
the clock tree builder stops on a dont_touch sink (ODB-0370). A cluster
holds one flop on each clock whose registers stand within 30 um of it
(``clk`` where there are none), joined before the tree is built: seven
clusters beside the configuration block hold a second flop on
``cfg_clk``. The floorplan check exempts spare flops from
the scan chains.

===========================================  ===========  ===========
Figure                                       Tile, 007    Top, 155
===========================================  ===========  ===========
Clusters                                     12           78
Spare cells (flops among them)               144 (12)     943 (85)
Spare cell area                              15.22 um2    100.98 um2
Share of own cell area without spares        0.59%        1.12%
Farthest cell from a spare of some kind      14.7 um      25.4 um
Limit                                        20 um        30 um
===========================================  ===========  ===========

Cells and area, with and without spares
=======================================

==================================  ================  ================  ================
Figure                              Release 1.1       Release 1.2       Release 1.2
                                                      with spares       without spares
==================================  ================  ================  ================
Tile cells, final                   14,848 (006)      15,187            15,043
Tile cell area                      2,548.8 um2       2,589.1 um2       2,573.9 um2
Tile utilization, flow              59.1%             60.0%             --
Top's own cells, final              60,285 (154)      63,961            63,018
Top's own cell area                 8,991.3 um2       9,103.9 um2       9,002.9 um2
Top's synthesized cells             40,799            40,781            40,781
==================================  ================  ================  ================

The tile's own cells grew by 195 without spares (1.3%): the spares,
legalized among the placed cells before repair, moved their neighbours and
changed the repair's choices. The tile's netlist for equivalence, written
without spares, is the same as release 1.1's, byte for byte. Its
utilization is 60.0% in the flow's figure, the top of the 58% +/- 2
points that the sign-off accepts; it passed (run 007's sign-off).

The top's own cells grew by 2,733 without spares (4.5%). The added cells
by kind, release 1.1 (run 154, record 109) against run 155, are listed in
the following table. Rebuffering and hold buffers grew, slew and long-wire
repeaters fell. The spares themselves were placed into the same rows that
the repairs fill, and the timing-driven placement that follows is
perturbed by them; no single cause was isolated, and the top's own-cell
and area targets of release 1.1 stay missed (``signoff/pending``). The
synthesized netlist has 18 cells fewer, since the revision byte is no
longer a constant that synthesis folds into the read logic but eight nets
from kept tie cells.

===================  ===========  ========
Kind                 Run 154      Run 155
===================  ===========  ========
Slew repeaters       7,391        6,479
Rebuffering          2,133        4,668
Hold buffers         2,736        3,803
Long-wire repeaters  3,386        2,510
Clock tree           783          998
===================  ===========  ========

Revision cells
==============

The RTL's revision byte is eight generate blocks in ``wgu_cfg_regs`` of a
TIEHIx1 and a TIELOx1 each, kept by dont_touch; the read logic takes each
bit's net from the cell of its pair that gives the bit of 0x01. After
placement the pairs stand 0.16 to 0.91 um apart, within 0.6 um of the
configuration registers. Each bit's net has one or two loads and lies on
M1 to M3 (bits 2, 4, 5 and 6) or M1 to M4 (bits 0, 1, 3 and 7): the router
reaches the read logic's pins in the crowded configuration block over M4
for four of them. ``checks/spare_check.py`` reads the revision from the
final DEF by following each bit's net to its tie cell: 0x01 in run 155 and
0x02 in the trial of record 112.

Port-register clocks
====================

The first whole sign-off of run 155's predecessor (the same spares, no
clock move) failed the clock check: two port registers,
``g_column[0].u_request_repeater.data_out[1]`` (the first flop of scan
chain 6) and ``u_config.u_cross.act_discard[1]`` (loaded from ``rst_n``),
were clocked 67.5 ps after the mean of the 1,567 port registers at SS,
against the bound of 47.05 ps. Both stood among gradient-pipeline registers
whose leaves the tree reached at 484 ps, against a mean of 417 ps; release
1.1's layout had placed them elsewhere. The same run's figures were setup
+35.6 ps at SS and hold +5.9 ps at FF; its ``levels`` check also failed
because the tile had no sign-off run of its own on this machine yet, which
the tile's run then gave.

The routed repair stage (``flow/top/eco.tcl``) now first times the
extracted database, lists the registers on port paths (fan-out of every
input but the clocks and ``scan_en``, fan-in of every output; 1,326 in the
flow's count, mean 416.7 ps), and moves the clock pin of each one farther
than 35 ps from the mean to a leaf within 40 um whose first register is
reached within 28 ps of the mean, the one closest to its own arrival, at
most four to a leaf. The two leaves of each move are routed again and the
repair that follows mends the data paths (``build/wgu/reports/eco_port_clock.txt``):

- ``g_column[0].u_request_repeater.data_out[1]``: 64.4 ps from the mean,
  leaf 286 to leaf 412 (429.6 ps), 18.4 um away.
- ``u_config.u_cross.act_discard[1]``: 64.0 ps from the mean, leaf 293 to
  leaf 412, 22.2 um away.

The largest distance left unmoved was 30.9 ps. The move first cost setup:
the flow's routed slack before the repair was -30.3 ps, and an earlier
attempt that took the nearest leaf within 15 ps of the mean ended at
+31.6 ps after the repair, with unrelated paths of the gradient pipeline
left lower by the repair's different choices. The same move done after the
tree, on estimated wires, was tried and dropped: there the stream
registers' estimated arrivals were 36 to 44 ps from the mean, 75 of them
were moved to leaves 20 to 40 um away, and the routed result fell to
+24.7 ps setup and +2.6 ps hold. Run 155 ended at setup +49.0 ps at SS and
hold +7.0 ps at FF in the flow's timing. The sign-off's figures are in the
README and ``runs/signoff_wgu.txt``.

Checks seen failing
===================

``checks/spare_check.py`` was seen to fail on these inputs:

- the top's final DEF with ``--radius 20``: reach faults for every kind;
- ``--revision-value 0x02`` on run 155: "revision reads 0x01, not 0x02";
- the revision layers M1 to M3 on run 155's DEF: four bits on M4;
- a tile DEF with the components of cluster c05 removed: 11 faults;
- the trials' DEFs of record 112, where the used spares' inputs and outputs
  are named (5 faults in the tile, 8 at the top).

``flow/common/def_diff.py`` failed on a copy of the tile trial's DEF with
one spare moved by 0.216 um ("FAULT COMPONENTS: spare_tile_c05_nand2
changed", exit 1).
