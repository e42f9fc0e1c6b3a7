=======================================================
106: top level routed to GDS, regions and their buffers
=======================================================

Runs 124 to 127 took the top from its clock tree through global and
detailed routing, the repair on extracted wires, the final views and the
GDS merge, on the tile of run 006 (46.656 x 93.420 um). The flow is
``flow/top/{cts,grt,route,eco,final}.tcl`` with ``flow/top/gds.py``.

Run 124
=======

The stream and collector regions stood at the band's height. The top
routed, and after the repair on extracted wires its setup slack at SS was
+0.3 ps and its hold slack at FF +6.5 ps. Its whole sign-off run failed on
three counts besides gate-level simulation:

- clocks: a port skew of 53.2 ps, against 47.05 ps, on 14 stream input
  registers. Their leaf clock buffers stood outside the stream region.
- drc and lvs: the mirrored south tiles (``u_tile_4`` to ``u_tile_7``) were
  reported away from their places in the GDS.

Run 125
=======

To give the leaf buffers room beside their registers, the stream and
collector regions were extended into the channels above and below the band.
Detailed routing then left 93 markers, and the repair on extracted wires 91
(55 shorts, 24 end-of-line keep-outs, 10 end-of-line spacings), all at
x = 29.4 to 30 um, y = 199 to 203 um: the mouth of the north channel at the
west end of the band, under tile 0's south-west corner, where the
activation write bus turns east and tile 0's pins begin. Extraction refused
the layout with shorts, so the run has no final database; on estimated
wires setup missed by 191.8 ps on the gradient stream's skid registers and
hold by 19.8 ps at FF.

Run 126
=======

The channel parts of the regions were kept 4.032 um clear of the outer
tiles' corners. Given as two overlapping boxes, the stream region stopped
the legalizer after the clock tree (DPL-0036, 362 sites short), although
the region was a quarter full; given as three boxes that do not overlap,
the top placed with +22.5 ps, but global routing stopped on congestion
(GRT-0232) at (29.6, 200.6) um, the same place as run 125's markers. The
congestion report named some 30 nets for each crowded gcell there, stream
write data and tile 0 operand nets among them. The cause was not the
region's cells but the channel's mouth, which every horizontal net from the
west strip into the north channel must pass.

Run 127
=======

The regions went back to the band's height, as in run 124, and the cause of
run 124's port skew was taken up instead: the legalizer keeps every cell
that is not in a region's group out of the region, so the leaf clock
buffers of the stream registers, the port buffers at the west pins and the
hold buffers between skid registers were moved out, up to 45 um. Before
each legalization, a buffer or inverter now joins a region's group when all
that it drives is in the group, or when it drives only ports from a driver
in the group (``flow/common/regions.tcl``). At placement 221 buffers joined
the stream region, 278 the collector and 24 the configuration region.

The GDS merge read the tile's abstract by a path relative to the project,
which the layout reader takes from the DEF's folder, so it made the tile a
macro of no size and placed each mirrored copy a tile's height too low
(``m0 143.424,5.13`` in place of ``143.424,98.55``). That was the cause of
run 124's drc and lvs failures. The merge now uses absolute LEF paths, stops
on a missing LEF, and stops on any instance outside the die area; on the old
paths it stopped with ``instances reach outside the die: wgu_tile``.

==================================  ==========  ==========  ==========
Figure (flow's own reports)         Run 125     Run 126     Run 127
==================================  ==========  ==========  ==========
Setup WNS at placement (ps)         +14.2       +22.5       +31.4
Setup WNS after the tree (ps)       +12.3       --          +17.2
Hold WNS after the tree, FF (ps)    +6.1        --          +6.1
Global route                        done        GRT-0232    no overflow
Router markers after repair         91          --          0
Setup WNS, routed repair (ps)       -191.8      --          +13.1
Hold WNS, routed repair, FF (ps)    -19.8       --          +6.9
Cells                               66,671      62,102      68,578
==================================  ==========  ==========  ==========

Run 125's routed figures are on estimated wires; run 127's on extracted
wires. The clock report of run 127 (``flow/top/clock_report.tcl``) gives,
at SS, the registers' arrivals from 393.1 to 443.3 ps (mean 415.6), the
1,529 registers on port paths from 393.1 to 444.8 ps, the buffer macros
from 402.4 to 411.4 ps and the tiles, pin arrival plus the view's
insertion delay, from 374.0 to 405.4 ps.

Sign-off
========

The whole run of the top on run 127's layout (``signoff run
signoff/wgu.toml --record``, after the tile's passing run) ended in
SIGNOFF PASS with 29 checks passed. Its lines without notes are in
``signoff_wgu.txt``; a few of them::

    PASS  drc          3 of 3 items passed, 1375 s
    PASS  slack        36 of 36 items passed, 1320 s
    PASS  clocks       16 of 16 items passed, 1874 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS wgu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +11.1 ps at SS, hold slack +7.1 ps at FF, clock
skew 51.6 ps and port register skew 28.1 ps (run 124 had 53.2 ps against
47.05 ps), static drop 1.19%, 154.7 mW, 68,578 cells and 838,088 um of
wire. The project's own checks then passed on the sign-off's netlists and
parasitics: flat timing across the tile pins +54.8 ps (setup, SS) and
+27.5 ps (hold, FF), summed static drop 0.38%.

The run's record was taken on databases that ``make`` had rebuilt once
from the floorplan while an earlier start of the same run was reading them;
that start was stopped and the run begun again on the rebuilt files.
