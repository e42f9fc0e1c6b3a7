==================================
Eisenach-WGU Integration Notes
==================================

1 Block
=======

Eisenach-WGU is the weight-gradient unit ``wgu``, a hard block of
304.128 x 304.560 um in ASAP7 in two speed grades on the same layout:
1.2 GHz (833 ps) and 1.0625 GHz (941 ps) (Section 12). It contains eight
256 x 128 buffer macros, the feeder logic and eight copies of the hardened
tile ``wgu_tile`` (46.656 x 93.420 um), four as R0 in the north row and four
as MX in the south row. The chip instantiates only ``wgu``. The tile's views
are handed over as well, for the GDS merge and for flat timing across the
hierarchy.

These notes describe release 2.2. Its tile is run 010, the tile of
release 2.1, and its top is run 168, laid out again for a mended
configuration block. A START or ARM write that is accepted as a core reset
starts now takes effect after the reset, and a START on a full queue while
a stream is not armed is refused with SLVERR (Section 6, and Eisenach-WGU
Interface Specification, Sections 4.1, 5 and 6). Release 2.2 keeps release
2.1's outline, pin groups and their order, floorplan boxes, spare cells,
revision bits and metal-only procedure. Within the AXI4-Lite group some pins
lie at other places than in release 2.1 (Section 9.1). Both levels are
closed at 833 ps and signed off at both speed grades by the installed
``signoff`` command (Section 12). The figures in these notes are those of
run 010 (tile) and run 168 (top) unless a figure names another run or
release.

2 Views
=======

Every view is built by make from a clean checkout, without this
repository's earlier build folder. ``make views`` builds them into one
folder per level, and ``make signoff`` builds them before the sign-off runs,
which compare the committed LEF and Liberty views with the ones just built.
The views are listed in the following table.

=====================  ========================================  ========================================
View                   Tile, ``build/wgu_tile/views/``           Top, ``build/wgu/views/``
=====================  ========================================  ========================================
GDS, merged            ``wgu_tile.gds``                          ``wgu.gds``
LEF abstract           ``wgu_tile.lef``                          ``wgu.lef``
Liberty, SS            ``wgu_tile_slow.lib``                     ``wgu_slow.lib``
Liberty, TT            ``wgu_tile_typical.lib``                  ``wgu_typical.lib``
Liberty, FF            ``wgu_tile_fast.lib``                     ``wgu_fast.lib``
Netlist, final         ``wgu_tile.v``                            ``wgu.v``
SPEF                   ``wgu_tile.spef``                         ``wgu.spef``
SDC, functional        ``wgu_tile_func_g1200.sdc`` (833 ps),     ``wgu_func_g1200.sdc`` (833 ps),
                       ``wgu_tile_func_g1063.sdc`` (941 ps)      ``wgu_func_g1063.sdc`` (941 ps)
SDC, scan shift        ``wgu_tile_shift.sdc``                    ``wgu_shift.sdc``
=====================  ========================================  ========================================

The LEF and Liberty views are also committed in ``views/wgu_tile/`` and
``views/wgu/``, each with a first line that names its generator.
``make views-update`` copies newly built ones there. GDS, netlists and SPEF
are never committed.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty view is written in a session with only its own corner loaded,
from the routed database with its clock tree propagated, and from
constraints without the port drivers, so that a driver is not counted into
every arc. The top's views carry the tiles through the tiles' own Liberty
views of the same corner. The SPEF is extracted from the final DEF with the
kit's rules, as the sign-off extracts. The top's Liberty and SDC views are
timed on it. The tile's Liberty views, which the top was built and signed
off with, are timed on the layout flow's own extraction, which gives about
13% more wire capacitance on the tile (9.77 pF against 8.68 pF in run 010,
the sums over the nets of the two extractions). The SDC views are the source
constraints of each mode as the sign-off read them, with their reference
pins resolved.

3 Outline and Placement
=======================

The LEF gives the block as CLASS BLOCK, 304.128 x 304.560 um, with no
SYMMETRY, so it is placed as R0 only. The supply feed points (Section 4)
are fixed for R0 on the chip's bump grid, and another orientation would
need them written again and the static drop signed off again.

Signal pins lie on the west, east and north edges. The south edge has no
pin. The LEF obstructs M1 to M9 over the whole outline from 1 um inside the
edge, apart from the pins and the keep-out, so no chip wire crosses the
block. The chip must leave room along the three pin edges for the wires that
reach the pins. No halo figure has been checked at the chip level, since no
chip run exists. The block keeps its own 5 um margin between its edge and
its tiles and macros.

A 30 x 30 um area at the south-east corner, x = 274.128 to 304.128 um and
y = 0 to 30 um, is kept out for the cluster's thermal diode and process
monitor. The block holds no cell, pin, wire or via there on any layer, and
its LEF has no obstruction or pin there, so the chip can place those
devices and route to them inside the block's outline. The M9 supply straps
over that column start at y = 31 um. ``make checks`` checks the LEF and the
GDS for a shape in the keep-out.

4 Power
=======

Power enters from bumps above the block. The supply pins are the top's M9
straps, 48 for VDD and 49 for VSS, each 1.6 um wide, and no other layer
carries a supply pin. The top's M8 and M9 carry power only. Each rail has a
bump on a 50 um grid, VSS offset from VDD by half a pitch in x and y, and
each bump feeds the M9 straps over a 20 um pad. ``make top-power-sources``
writes these feed points from the floorplan into ``signoff/wgu_power.toml``,
where the sign-off reads them. The chip's bump map must match this grid, or
the feed points must be written again from the chip's bumps.

The static drop limit of 3% per rail (21 mV of 0.7 V) counts from the
bumps. It is shared as 0.5% inside the tile and 2.5% at the top. Section 12
gives the drops measured at TT with the bench workload's activity at each
grade. At the 1.2 GHz grade, whose current is the higher, the worst point
of the block is the top's worst point of Section 12. A drop of up to 1.81%
(12.7 mV) in the chip's grid and bumps therefore keeps every point of the
block within the 3%. Each buffer macro counts with its model's power and a
fixed 3 mW, so the top's figures are estimates (Section 11).

5 Clocks
========

The block has two clock ports on the north edge. ``clk`` is the core
clock, 833 ps at the 1.2 GHz grade and 941 ps at the 1.0625 GHz grade
(Section 12). ``cfg_clk`` must be ``clk`` divided by 2, with its rising edges
aligned to rising edges of ``clk``, and enters on its own port. The
constraints declare it as a clock generated from the ``clk`` port, so every
path between the two clocks is timed as a synchronous path and the block
has no synchronizer. At the chip level the two ports must be balanced as one
clock, and the chip's timing must declare ``cfg_clk`` the same way. The
uncertainty used inside the block is 28 ps for setup and 10 ps for hold.

The insertion delay from each clock port to the block's sinks is given in
the Liberty views (min_clock_tree_path and max_clock_tree_path) and is
listed in the following table for a rising edge at an input slew of 10 ps
(run 168). For ``clk`` the sinks include the tiles' clock pins. The chip
balances its tree to the block's ports with these figures, and the port
arcs already contain them.

=========  ===============  ================
Corner     ``clk`` (ps)     ``cfg_clk`` (ps)
=========  ===============  ================
SS         378 to 467       402 to 443
TT         272 to 340       292 to 323
FF         211 to 267       227 to 254
=========  ===============  ================

Inside the top the tree runs from the north pins down the channel between
tiles 1 and 2 to the band, and along the band to the tiles, macros and
registers. The routed repair stage keeps every port register, including
those behind clock gates, within 35 ps of the port registers' mean arrival.
The port registers on ``clk`` are reached at 428.1 ps on average at SS (the
sign-off's clock check, run 168), and the port budgets of Section 7 count
from a register at that mean. Section 12 gives their spread at sign-off
against the sign-off's bound of 5% of the period. In scan shift the tester
drives both ports at 100 MHz.

6 Resets
========

Both resets are synchronous and active low, each on its own clock.
``rst_n`` resets the core domain at both levels, and ``cfg_rst_n`` the
configuration domain of the top. They can be released in either order. The
following rules apply at the chip level.

* ``rst_n`` must be low for at least three ``clk`` cycles. The block
  distributes it through three register levels, and a shorter pulse can let
  the result collector leave reset before the tiles have cleared their
  outputs.
* ``cfg_rst_n`` must be low on at least one ``cfg_clk`` rising edge, since
  every register of the configuration domain takes it directly.
* Every core register has left reset 3 ``clk`` cycles after ``rst_n`` is
  first sampled high, and STATUS.CORE_RESET reads 0 within the same time.

After power-up, and again after every core reset, software runs the
following sequence.

#. Wait until STATUS.CORE_RESET reads 0. Writes to CONTROL, ACT_STREAM and
   GRAD_STREAM are held off until then in any case.
#. Arm both streams by writing ACT_STREAM and GRAD_STREAM with ARM = 1.
   After power-up DISCARD is 0. After a core reset in mid-traffic DISCARD is
   the number of passes that the stream's source will still send although
   the core no longer expects them, counted per stream, so that both
   streams resume on the same pass.
#. Write the job's parameters (PASSES, SIGNS, JOB_FLAGS, SEED0 to SEED7) and
   write CONTROL with START = 1. The queue holds one job, so a START while
   it still holds a job that has not started is held off until that job
   starts. Before both streams are armed such a START is refused with
   SLVERR and queues nothing, and it must be written again after the ARM
   writes.

A configuration reset alone needs no re-arming. A running or queued job
continues with its own parameters, and only the registers and interrupt
enables must be written again. The Eisenach-WGU Interface Specification
(Section 6) gives what each port shows during each reset.

7 Port Timing
=============

Every port is registered inside the block, and no path runs from an input
port to an output port without a register. The budgets are the delay
outside the block, counted from the mean clock arrival at the block's port
registers, and are listed in the following table. They are the same at both
speed grades, except where they are a share of the period (Section 12). The
Liberty views give the same ports' arcs at each corner.

==================================  ===========  =================================
Ports                               Clock        Outside the block
==================================  ===========  =================================
Operand streams, in and ``tready``  clk          423 ps
Result stream, out and ``tready``   clk          376 ps
AXI4-Lite and ``irq``               cfg_clk      941 ps
``rst_n``, ``cfg_rst_n``            own clock    50% of the period
Scan ports in functional mode       own clock    40% of the period
Every port in scan shift            10 ns        40% of the period
==================================  ===========  =================================

Inside the top each tile port gives 565 ps of the cycle to the top and
the rest to the tile, which keeps 376 ps at 941 ps and 268 ps at 833 ps.
The tile's worst paths at sign-off (run 010) are recorded in run record
119, and the top's layout runs of release 2.2 in run record 121.

8 Scan
======

The block has 45 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
with one ``scan_en`` for all. Shift runs at 100 MHz on both clock ports, and
``scan_en`` must be 0 in functional operation. The chains are listed in the
following table with the lengths of the final layouts.

=========  =======  ============  =========  =====================================
Chains     Clock    Flops each    Flops      Source
=========  =======  ============  =========  =====================================
0 to 11    clk      807           9,684      top, run 168
12         cfg_clk  363           363        top, run 168
13 to 44   clk      963 to 964    30,832     tile, run 010
=========  =======  ============  =========  =====================================

Chain 13 + 4t + c is chain c of tile t. The longest chain has 964 flops, so
one load takes 964 shift cycles (9.64 us at 100 MHz). ``make checks``
shifts a pattern through every chain of the final netlists. The buffer
macros are not on any chain.

9 Pins
======

9.1 Top
-------

The top's pin order is handed over as ``flow/top/wgu.pins``, one group a
line with its edge and its place, south to north on the west and east edges
and west to east on the north edge. The groups are listed in the following
table.

============  ==================================  ==========================================
Edge          Place (um)                          Pins
============  ==================================  ==========================================
West          y = 110.16 to 152.16                activation stream
West          y = 152.16 to 194.16                gradient stream
East          y = 110.16 to 194.16                result stream
North         x = 133.06 to 143.42 (tiles 1, 2)   ``rst_n``, ``clk``, ``scan_en``,
                                                  ``cfg_clk``, ``cfg_rst_n``
North         x = 190.08 to 200.45 (tiles 2, 3)   ``scan_in[0:12]``, ``scan_out[0:12]``
North         above each tile column              ``scan_in[13:44]``, ``scan_out[13:44]``,
                                                  the chains of the column's two tiles
North         x = 247.10 to 304.13                AXI4-Lite, ``irq``
============  ==================================  ==========================================

The LEF of run 168 has 851 signal pins (632 inputs and 219 outputs). There
are 518 on the west edge and 131 on the east edge, all on M4, and 161 on M5
and 41 on M7 on the north edge.

The pins of the west, east and north groups other than AXI4-Lite lie where
they lay in release 2.1 (run 160). Of the 107 pins of AXI4-Lite and
``irq``, 69 lie at another place or on another layer in run 168, within the
same stretch of the north edge (x = 247.10 to 254.0 um), so the chip's wires
to them must follow the LEF of release 2.2.

9.2 Tile
--------

The tile's pin order is handed over as ``flow/tile/pins.order``, west to
east in the tile's own frame. Its 217 signal pins lie on the south edge, the
edge that faces the feeder band in both orientations, 109 on M3 and 108 on
M5. From west to east the groups are scan, activation operand, ``clk`` and
``rst_n``, gradient operand, and results. Tile origins step by 57.024 um, a
multiple of 0.576 um, so that the pins of every copy lie on the top's M3, M5
and M7 tracks. The supply pins are the tile's M6 straps, and the ends of its
M1 and M2 rails at the west and east edges.

10 Spare Cells, Revision Cells and Metal-Only Changes
=====================================================

From release 1.2 both levels carry spare cells and the top carries a
metal-programmable revision, so that a fix after the base layers are made
needs a change in metal only (Eisenach-WGU Specification, Section 11.4).
The figures of this section come from the final databases of run 010
(tile) and run 168 (top), read by ``checks/spare_check.py``
(``make check-spares``).

10.1 Spare Cells
----------------

Spares stand in clusters. Each cluster holds one cell of each gate kind in
the following table, one spare flop for each clock whose registers stand
near it, and its own TIELOx1, which ties every gate input of the cluster.
Outputs are open. The spare flops are DFFHQNx1 with D tied low and the
clock pin on the clock tree of the logic around the cluster. They are in no
scan chain. Spare gates carry dont_touch, so no repair sizes, moves or
removes them. The flops carry none, since the clock tree builder must take
them as sinks, and every one reaches the final database. The kit has no
multiplexer cell: a 2:1 multiplexer is made of the AO22x1 and the INVx1.

==========  ===================  =======================  ========================
Kind        Cell                 Tile (``spare_tile_``)   Top (``spare_top_``)
==========  ===================  =======================  ========================
inv1        INVx1                28                       78
inv2        INVx2                28                       78
buf2        BUFx2                28                       78
buf4        BUFx4                28                       78
nand2       NAND2x1              28                       78
nor2        NOR2x1               28                       78
ao21        AO21x1               28                       78
oa21        OA21x2               28                       78
xor2        XOR2x2               28                       78
ao22        AO22x1               28                       78
dff         DFFHQNx1 on clk      28                       77
dff_cfg     DFFHQNx1 on cfg_clk  --                       8
tielo       TIELOx1              28                       78
All                              336 (35.52 um2)          943 (100.98 um2)
==========  ===================  =======================  ========================

Spare area is 1.48% of the tile's own cell area (12,665 cells in
2,392.4 um2 without spares) and 1.09% of the top's (65,153 cells in
9,271.2 um2 without spares). Every standard cell of the tile has a spare of
each kind within 10.0 um (the limit is 20 um), and every standard cell of
the top within 26.0 um (limit 30 um), between cell centres.

Instances are named ``spare_tile_cNN_KIND`` and ``spare_top_cNNN_KIND``,
the cluster's tie cell ``..._tielo`` and its tie net ``..._tie``. The
tile's 28 clusters stand on a grid of 4 columns and 7 rows over its whole
area. The top's 78 clusters cover every part of the core where cells can
stand, on a pitch of about 36 um, and stand in or beside every unit's area,
as listed in the following table. ``build/checks/spares_wgu.tsv`` and
``spares_wgu_tile.tsv`` give each cluster's centre.

==================================================  ========  ====================
Place (top)                                         Clusters  Flop on ``cfg_clk``
==================================================  ========  ====================
Configuration and AXI4-Lite, north-east             9         8
Stream strip of the band, west                      2         --
Activation buffer macro pairs and their control     4         --
Feeder pipelines, middle of the band                4         --
Gradient buffer macro pairs and their control       4         --
Result collector strip, east                        4         --
Channels of the north tile row, west margin         17        --
Channels of the south tile row, west margin         16        --
Channel between north row and band                  7         --
Channel between south row and band                  4         --
South-east, east of tile 7, beside the keep-out     7         --
==================================================  ========  ====================

10.2 Revision Cells
-------------------

The ID register reads 0x57475501. Its lowest byte, the revision, comes from
eight pairs of a TIEHIx1 and a TIELOx1,
``u_config.u_regs.g_revision[b].u_high`` and ``.u_low`` (b = 0 to 7),
placed 0.16 to 1.07 um apart and within 0.8 um of the configuration
registers. Each bit's net joins the read logic to the cell of its pair that
gives the bit's value (bit 0 to the tie-high cell, bits 1 to 7 to the
tie-low cells), and the other cell stays open. The nets lie on M1 to M3.
Synthesis and layout keep all sixteen cells and the bits' nets
(dont_touch).

10.3 Metal-Only Change Procedure
--------------------------------

A change is written as a patch file of edits: a net created, a pin
disconnected, a pin connected to a net or to the net on another pin, the
driver of a net replaced (a revision bit moves to the other cell of its
pair), and a spare of a kind taken nearest to a named cell. The stage
``flow/common/metal_eco.tcl`` applies the patch to a copy of the released
routed database, lifts and sets again the spares' dont_touch, removes the
wires of the touched nets only, routes them again, and stops if any cell or
fill cell has been added, removed, moved or resized, or if the router leaves
a marker. It writes the final database, DEF, netlist, parasitics, GDS and
views in its own folder. A functional change starts from the changed RTL:
it is synthesized, ``flow/common/cone_diff.py`` names the registers whose
next state changed and the cone to rebuild, and the patch maps that cone
onto spares. ``flow/common/def_diff.py`` then compares the DEF with the
release's and fails on any change of a component, pin or supply wire.

The layers that such a change may alter are the routing layers of signals
and their vias: M2 to M6 and V1 to V5 in the tile, and M2 to M7 and V1 to
V6 at the top. M1, the cells, the fill, the supply straps (M8 and M9 at the
top, the tile's M5 and M6 straps) and the pins stay as released. The trials
of release 1.2 (run record 112) changed M2 to M6 in the tile and M2 to M7
at the top, with the vias between. A revision change alone moves a bit's
net to the other cell of its pair within the configuration block and
changed M2 to M4 and their vias in the trial. The sign-off judges each
change with a ``[frozen]`` section whose start is the released DEF and
whose keep holds base_layers, pins, pin_order and outline, and with
equivalence against the changed RTL's netlist.

11 Estimates and Open Items
===========================

The kit's buffer macro (``fakeram_256x128``) has one Liberty view at TT, a
LEF and no GDS. The following figures therefore rest on it and are
estimates.

* Every path into and out of the eight macros at SS and FF is timed on the
  TT tables, scaled by a 10% derate, with the TT setup and hold
  requirements (50 ps). The closest is hold into a macro input at FF,
  +8.7 ps at sign-off in run 168 (write data of ``u_grad_pair_0.u_low``).
  No port arc of the top's Liberty views passes a macro.
* Each macro's power counts as its model's clock-pin energy and a fixed
  3 mW, in the power figure and the static drop.
* The top's GDS holds each macro as an empty cell, so nothing inside a
  macro has been checked for DRC, LVS or parasitics.

The chip must supply the real memory's Liberty at SS, TT and FF, its GDS
and a LEF with this pin-out. The top's timing must then be run again at SS
and FF, the hold into the macros first, and the top's views rebuilt.

The kit's simulation model of the macro ORs a write into the old word. The
project's own model (``tests/models``) is used where data is read back.

The other open items and weaknesses are listed in the README and in
``signoff/pending``, with their reasons.

12 Speed Grades
===============

The block has two speed grades on the same layouts (Eisenach-WGU
Specification, Section 7.1). Both levels were closed at the 1.2 GHz grade
and are signed off at both periods. The chip picks the grade by the period
it runs ``clk`` at, and nothing inside the block changes. The figures of
release 2.2 at each grade are listed in the following table.

==============================  ==================================  ==================================
                                1.2 GHz grade                       1.0625 GHz grade
==============================  ==================================  ==================================
``clk``, ``cfg_clk``            833 ps, 1,666 ps                    941 ps, 1,882 ps
Sign-off configurations         ``wgu_tile_g1200``, ``wgu_g1200``   ``wgu_tile``, ``wgu``
Functional SDC, top             ``wgu_func_g1200.sdc``              ``wgu_func_g1063.sdc``
Functional SDC, tile            ``wgu_tile_func_g1200.sdc``         ``wgu_tile_func_g1063.sdc``
Setup at SS, tile               +31.2 ps                            +139.2 ps
Setup at SS, top                +20.1 ps                            +74.1 ps
Hold at FF, tile and top        +5.7 ps, +6.6 ps                    +5.7 ps, +6.6 ps
Port registers' clock spread    36.1 ps at SS (bound 41.65 ps)      36.1 ps at SS (bound 47.05 ps)
Power, whole workload           158.0 mW                            142.8 mW
Power, steady state             180.4 mW                            162.6 mW
Power, idle                     82.4 mW                             75.8 mW
Top's own cells, whole run      50.3 mW                             44.6 mW
Buffer macro (each)             2.70 + 3 mW                         2.41 + 3 mW
Tile power, whole workload      7.76 mW                             6.87 mW
Tile power, steady state        8.77 mW                             7.76 mW
Tile power, idle                4.37 mW                             3.87 mW
Static drop, top's worst        1.19% (8.34 mV)                     1.06% (7.40 mV)
Static drop, tile's worst       0.21% (1.50 mV)                     0.19% (1.33 mV)
Summed at a tile's pins         0.42% (2.94 mV)                     0.37% (2.61 mV)
==============================  ==================================  ==================================

The tile's figures are those of run 010 and the top's those of run 168.
They come from the four whole sign-off runs with ``--record``, which gave
SIGNOFF PASS with 28 checks passed at each tile grade and 30 at each top
grade, from the windowed power runs of both levels, from the power record
of release 2.2 (``make power-tables``), and from ``make checks``, which
passed all 11 of its checks. A top window counts its tiles at zero, so the
power record adds eight times the tile's window of the same grade to each
block figure of a window. The runs were made without ``--release``, so the
release bars were not judged on them.

The power is that of the testbench's workload at each grade's period. The
steady-state figure (activation passes 3 to 7) is what the chip should plan
for a busy unit, and the idle figure (both clocks running, no job) for an
idle one. Each buffer macro counts with its model's clock-pin energy, which
its clock gate stops in the cycles without an access, and with the limits'
3 mW, which the sign-off adds to the model. The drop is computed at that
power (Eisenach-WGU Specification, Section 10.1).

The port budgets of Section 7 for the operand streams (423 ps), the result
stream (376 ps) and AXI4-Lite with ``irq`` (941 ps on ``cfg_clk``) are
absolute at both grades, since they are the delays of the cluster network
and of the controller outside the block, which do not shrink with the core
clock. At 833 ps the block keeps 410 ps, 457 ps and 725 ps for those port
paths. The resets keep 50% of their clock's period (``rst_n`` 416.5 ps at
833 ps) and the scan ports 40%. The tile's port budget of 565 ps is
absolute as well, so the tile keeps 268 ps at 833 ps.

The hand-off SDC of each grade is the block's functional constraint file
as the sign-off reads it at that period, with the reference pins of the
port budgets resolved on the routed layout (Section 2). The scan shift SDC
is the same for both grades. The Liberty views serve both grades, since
their arcs do not depend on the period. The tile's slow view asks a minimum
period of 809.0 ps at its clock pin (run 010).
