=========================================================
113: release 1.2's layouts timed at 833 ps, by path class
=========================================================

Before any change for the 1.2 GHz grade, the final databases of release
1.2 (tile run 007, top run 155, rebuilt on this machine from commit
1338f3a with the same cell counts, 15,187 and 63,961) were timed with the
core clock at 833 ps and cfg_clk at 1,666 ps, in two ways:

- the sign-off's slack and clocks checks, ``signoff run
  signoff/wgu_tile_g1200.toml --only slack,clocks`` and the same for
  ``signoff/wgu_g1200.toml``, each with its own ``--out``, with the
  configurations and constraints of commit cf60646 (the period passed as
  ``WGU_CLK_PERIOD_PS``), on the sign-off's own extraction;
- the layout flow's timer with the flow's extraction (``flow/common/endpoints.tcl``,
  now ``make tile-endpoints`` and ``make top-endpoints``), which lists every
  setup endpoint under 0 ps at SS, sorted into classes by
  ``flow/common/endpoint_classes.py``. The tile's flow constraints already
  gave ``scan_en`` its ten cycles here, so no scan-enable pin is listed.

Sign-off at 833 ps
==================

=====  ====================================================  ===============================================
Level  setup at SS                                           other
=====  ====================================================  ===============================================
tile   -76.3 ps, 52 of 7,742 endpoints miss,                 hold +7.7 ps at FF; clocks passed
       1.268 ns in all; worst
       ``stage1_negative[0]`` to ``stage2_carry_row[7]``
top    -87.5 ps (cfg_clk), 460 of 22,585 endpoints           ``min_period`` of each tile's clock pin,
       miss, 9.679 ns in all; worst on clk -55.7 ps          -91.1 ps: the tile's Liberty view asks
       (``round_product[84]`` to ``out_codes[31]``)          924.1 ps
=====  ====================================================  ===============================================

Classes in the flow
===================

The tile, 73 endpoints under 0 ps:

======================================  =========  ==========  ======
Class                                   Endpoints  Worst (ps)  Stages
======================================  =========  ==========  ======
compressor rows, column stage 1 to 2    26         -91.1       9-18
scaled product, column stage 3 to 4     7          -69.7       19-23
other column stages                     3          -42.4       18-22
accumulator stages                      35         -39.9       18-24
output ports                            2          -21.7       3
======================================  =========  ==========  ======

The top, 519 endpoints under 0 ps:

======================================  =========  ==========  ======
Class                                   Endpoints  Worst (ps)  Stages
======================================  =========  ==========  ======
cfg_clk paths (AXI4-Lite read data)     2          -101.3      18
issue sequencer and buffer control      19         -59.0       16-19
other feeder pipeline stages            250        -54.9       14-26
feeder butterfly stages                 163        -54.0       21-29
result collector                        32         -49.2       16-20
buffer macros' read and write paths     10         -48.6       10-12
configuration block on clk              10         -39.6       14-21
stream and result port paths            31         -37.9       8-14
other port paths (scan)                 2          -10.5       9-12
core reset from its port                0          --          --
activation repeaters and tile pins      0          --          --
======================================  =========  ==========  ======

The core reset's port paths do not miss in the flow at 833 ps; the
sign-off's reports at 941 ps had them at +44.1 ps (record 110), which
its 54 ps smaller budget at 833 ps takes to about -10 ps. Neither the
activation repeaters nor the tile pins miss.

Causes read from the paths
==========================

- Tile: the same chains of full adders and majority gates as in record 008,
  most of them low or regular threshold (of 663 full adders, 10 were SLVT),
  with their launch leaves 22 to 37 ps after the capture leaves. Synthesis
  had aimed at 941 ps.
- Top: the feeder's butterfly and rounding stages are chains of some 20
  full adders, each with a repair buffer behind its weak output, mostly low
  threshold, with launch leaves up to 61 ps after the capture leaves. The
  AXI4-Lite read path keeps its absolute 941 ps budget, so at a cfg_clk
  period of 1,666 ps it has 725 ps where it had 941 ps.
- Both levels had been synthesized for 941 ps, and nothing had made the
  critical cones SLVT (6.5% and 9.3% of the cells).

Not done
========

The flow's classes were not repeated with the sign-off's extraction, whose
reports list only five paths for each clock group. No layout was changed
for this record.
