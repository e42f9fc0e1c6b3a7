==================================
Eisenach-WGU Integration Notes
==================================

1 Levels and Views
==================

Eisenach-WGU is handed over as two hardened levels. The tile ``wgu_tile``
(46.656 x 93.420 um) is hardened once and placed eight times inside the top
``wgu`` (304.128 x 304.560 um), four copies as R0 in the north row and four
as MX in the south row. The chip instantiates only ``wgu``. The tile's views
are needed at the chip level for the GDS merge and for flat timing, since
the top's own views treat each tile as a block.

Every view is built by make from a clean checkout into ``build/``, which is
not committed. The views are listed in the following table with the target
that makes them and where it puts them. The last column says whether the
current flow builds the view yet.

==================  =====  ===================  =======================================  =========
View                Level  Target               File                                     Built now
==================  =====  ===================  =======================================  =========
Netlist, synthesis  tile   ``make tile-synth``  ``build/wgu_tile/1_synth.v``             yes
Netlist, placed     tile   ``make tile-place``  ``build/wgu_tile/3_place.v``             yes
LEF (abstract)      tile   ``make tile-views``  ``build/wgu_tile/wgu_tile.lef``          yes
Liberty, SS         tile   ``make tile-views``  ``build/wgu_tile/wgu_tile_slow.lib``     yes
Liberty, TT         tile   ``make tile-views``  ``build/wgu_tile/wgu_tile_typical.lib``  yes
Liberty, FF         tile   ``make tile-views``  ``build/wgu_tile/wgu_tile_fast.lib``     yes
DEF, netlist, SPEF  tile   ``make tile-final``  ``build/wgu_tile/6_final.{def,v,spef}``  no
SDC, final          tile   ``make tile-final``  ``build/wgu_tile/6_final.sdc``           no
GDS                 tile   ``make tile-gds``    ``build/wgu_tile/6_final.gds``           no
Netlist, synthesis  top    ``make top-synth``   ``build/wgu/1_synth.v``                  yes
Netlist, placed     top    ``make top-place``   ``build/wgu/3_place.v``                  yes
DEF, netlist, SPEF  top    ``make top-final``   ``build/wgu/6_final.{def,v,spef}``       no
LEF (abstract)      top    ``make top-final``   ``build/wgu/wgu.lef``                    no
GDS                 top    ``make top-gds``     ``build/wgu/6_final.gds``                no
Liberty             top    not defined yet                                               no
SDC, source         both                        ``constraints/``                         yes
==================  =====  ===================  =======================================  =========

The stages after placement (clock tree, routing, final views and GDS) are
being added to the flow, and no run of them is recorded yet. The tile's LEF
and Liberty views used by every top run so far were written from its placed
database on ideal clocks, so they carry no clock insertion delay and their
timing rests on placement estimates of the wires. Once the tile is routed
the flow writes them from its final database. The final DEF and GDS paths
are those that the sign-off configurations of both levels read. The source
SDC files are handed over as they are, one per level and mode:
``wgu_func.sdc``, ``wgu_shift.sdc``, ``wgu_tile_func.sdc`` and
``wgu_tile_shift.sdc``.

2 Pins
======

2.1 Top
-------

The top's pin order is written in ``flow/top/wgu.pins``, one group a line
with its edge and its place, south to north on the west and east edges and
west to east on the north edge. The floorplan places the pins in that
order and fails on a pin out of place. The groups are listed in the
following table.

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

Top pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the
north edge. The south edge carries no pin.

2.2 Tile
--------

The tile's pin order is written in ``flow/tile/pins.order``, west to east in
the tile's own frame, and both the tile flow and the top's floorplan read
it. Every signal pin lies on the south edge (the edge that faces the feeder
band in both orientations), on M3 and M5 at a slot pitch of 0.144 um. From
west to east the groups are scan, activation operand, ``clk`` and ``rst_n``,
gradient operand, and results. Tile origins step by 57.024 um, a multiple
of 0.576 um, so that the pins of every copy lie on the top's M3, M5 and M7
tracks. The supply pins are the tile's M6 straps.

3 Clocks
========

The block has two clock ports on the north edge. ``clk`` is the core clock,
941 ps (1.0625 GHz). ``cfg_clk`` must be generated outside the block as
``clk`` divided by 2, with its rising edges aligned to rising edges of
``clk``, and enters on its own port. The constraints declare it as a clock
generated from ``clk``, so every path between the two clocks is timed as a
synchronous path and the block has no synchronizer. The skew between the two
ports at the chip level must therefore be closed as for one clock. In scan
shift the tester drives both ports at 100 MHz.

Inside the top the tree runs from the north pins down the channel between
tiles 1 and 2 to the band, and along the band to the tiles, macros and
registers. Each tile's clock pin is reached earlier than the top's
registers by the tile's own insertion delay, as its timing view gives it.

4 Resets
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
   starts.

A configuration reset alone needs no re-arming. A running or queued job
continues with its own parameters, and only the registers and interrupt
enables must be written again. The Interface Specification (Section 6)
gives what each port shows during each reset.

5 Power
=======

Power enters from bumps above the block, and the top's M8 and M9 carry
power only. Each rail (VDD, VSS) has a bump on a 50 um grid, VSS offset from
VDD by half a pitch in x and y, and each bump feeds the M9 straps over a
20 um pad. ``make top-power-sources`` writes these feed points from the
floorplan into ``signoff/wgu_power.toml``, where sign-off reads them. The
chip's bump map must match this grid, or the feed points must be written
again from the chip's bumps.

The static drop limit of 3% per rail is shared between the levels: 0.5%
inside the tile, fed over its own M6 straps, and 2.5% at the top. Each
buffer macro counts as 3 mW, 24 mW for the eight. The sign-off gives a
worst drop of 1.08 mV (VDD) and 1.04 mV (VSS) inside the tile (run 006) and
1.19% at the top (run 127), and the two summed at the tile pins reach
2.67 mV (0.38%). The top's figures rest on the macro's typical-only view.

6 Keep-Out
==========

A 30 x 30 um area at the south-east corner of the top, x = 274.128 to
304.128 um and y = 0 to 30 um, is left for the cluster's thermal diode and
process monitor. It holds no cell, macro, pin, wire or via of the block on
any layer. The floorplan puts a placement blockage and a routing obstruction
on every metal and cut layer over it, and the floorplan check fails on an
instance inside it. The nearest tile (tile 7) ends at x = 247.104 um.

7 Scan
======

The block has 45 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
with one ``scan_en`` for all. Shift runs at 100 MHz on both clock ports, and
``scan_en`` must be 0 in functional operation. The chains are listed in the
following table with the lengths of the latest stitching.

=========  =======  ============  =========  =====================================
Chains     Clock    Flops each    Flops      Source
=========  =======  ============  =========  =====================================
0 to 11    clk      807           9,684      top placement, run 127
12         cfg_clk  358           358        top placement, run 127
13 to 44   clk      963 to 964    30,832     tile placement, run 006
=========  =======  ============  =========  =====================================

Chain 13 + 4t + c is chain c of tile t. The longest chain has 964 flops, so
one load takes 964 shift cycles (9.64 us at 100 MHz). The buffer macros are
not on any chain.

8 Port Timing
=============

The budgets are given as the delay outside the block, counted from the mean
clock arrival at the block's port registers. They are listed in the
following table.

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

Every port is registered inside the block, and no path runs from an input
port to an output port without a register. Inside the top each tile port
gives 565 ps of the cycle to the top and 376 ps to the tile.

9 Open Items
============

The block is not signed off. Neither level has been routed, so no final
DEF, GDS or SPEF exists, and the installed ``signoff`` command has run only
its early checks on the placed databases (SIGNOFF PARTIAL at both levels,
not signed off). The open items are listed in the following table.

===========================  =============================================================
Item                         State
===========================  =============================================================
Top testbench                does not build yet. The simulator writes 736 MB of C++ for
                             it, and the compiler was stopped for lack of memory after
                             20 minutes. The bench check of the tile's sign-off run in
                             continuous integration fails on it, and no throughput has
                             been measured by it.
Clock tree, routing, GDS     no run recorded at either level
Static drop                  estimates only (Section 5)
Own checks                   scan shift, four-state reset, feeder latency, utilization,
                             SLVT share, summed static drop and flat timing have not
                             run yet
Timing views of the tile     from placement on ideal clocks
===========================  =============================================================

The first item is the one listed as pending for sign-off. The others follow
from the runs made so far.
