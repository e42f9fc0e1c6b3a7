===========================================================
119: release 2.1, worst paths at 833 ps, windows and trials
===========================================================

Figures of the whole sign-off runs with ``--record`` on commit 25bcb5c's
files (tile run 010, top run 160; ``runs/signoff_*.txt``) and of the
windowed power runs (``runs/power_2.1_*.txt``).

Worst paths at 833 ps
=====================

The worst paths at sign-off are listed in the following table.

=====  =====  ==========================================================  =======
Level  Check  Path                                                        Slack
=====  =====  ==========================================================  =======
Tile   setup  column 0 scaled product, stage 3 to ``out_magnitude[18]``   +31.2
Tile   hold   port ``grad_data[66]`` to ``grad_data_q[66]`` (FF)          +5.7
Top    setup  ``rst_n`` to the job queue entry gate's second copy         +17.1
Top    hold   port ``s_grad_tdata[74]`` to the gradient skid entry (FF)   +3.8
Flat   setup  every path, 833 ps                                          +15.3
Flat   hold   every path, FF                                              +7.1
=====  =====  ==========================================================  =======

The top's worst setup is the first-edge reset path, as in release 2.0
(+15.2 ps), the entry gate now an SLVT cell. The top's hold is 4 ps under
release 2.0's, on the stream port registers, whose clock the new tree
reaches 23.6 ps after the mean; it misses the +5 ps target and stays open.

Windows
=======

The block's power in each window at 833 ps is listed in the following table
(mW), release 2.0 from record 117.

==============  =========  =========  ==========  ==========  ========  ========
Part            2.0 whole  2.1 whole  2.0 steady  2.1 steady  2.0 idle  2.1 idle
==============  =========  =========  ==========  ==========  ========  ========
Top's own       50.54      49.67      58.86       57.84       22.68     22.29
Tiles (8)       71.17      62.05      79.06       70.14       45.93     34.94
Macros, model   27.35      21.63      27.57       27.60       26.87     1.03
Macros, fixed   24.00      24.00      24.00       24.00       24.00     24.00
Block           173.06     157.35     189.49      179.58      119.48    82.27
==============  =========  =========  ==========  ==========  ========  ========

The steady state falls by 5.2%, all of it in the tiles; the macros are
accessed in every steady cycle. The idle block falls by 31%: the macros'
clocks stop, leaving their leakage, and the tiles' accumulators stop. What
still switches when idle is the clock into the feeder's, the collector's
and the tiles' pipeline registers and the top's tree. At 941 ps the tile's
windows give 7.76 mW (steady) and 3.87 mW (idle) a tile, against 8.75 and
5.09 mW; the top's windows at 941 ps were run later, in record 120.

Trials
======

The tile's metal-only trial on run 010 passed its six sign-off checks at
833 ps (``runs/trial_wgu_tile_g1200.txt``): 5 nets on M2 to M5, two spares
4.5 and 6.0 um from the register (11 um in release 2.0), setup +24.9 ps
(release 2.0's trial: +24.3 ps). The top's trial was run later, in record 120.
