==================================================================
120: release 2.1, release bars, clean build, windows and trials
==================================================================

The runs of this record are on release 2.1's layouts (tile run 010, top
run 160). They were made on the files of commit a5f2fb0, whose design,
flow, constraint and view files are those of commit 25bcb5c, on which the
recorded whole runs of record 119 were made; a5f2fb0 adds the power
windows to ``make signoff``. The commits after it change only the trials,
the own power tables, the documents and ``runs/``.

Release bars
============

``signoff run NAME.toml --release``, each into its own folder, the locked
limits compared (``runs/release_*.txt``):

==================  ========  =======  ===============  ===========  =========
Configuration       Period    Checks   Verdict          Setup at SS  Hold at FF
==================  ========  =======  ===============  ===========  =========
``wgu_tile_g1200``  833 ps    29       SIGNOFF PASS     +31.2 ps     +5.7 ps
``wgu_tile``        941 ps    29       SIGNOFF PASS     +139.2 ps    +5.7 ps
``wgu_g1200``       833 ps    31       SIGNOFF PASS     +17.1 ps     +3.8 ps
``wgu``             941 ps    --       not run          --           --
==================  ========  =======  ===============  ===========  =========

The figures equal those of the recorded runs (record 119), and each run's
record check compared its 15 main figures with ``runs/signoff.csv``. The
first run of ``wgu_g1200`` was killed by the machine running out of memory
about 40 minutes in, beside the clean build's two tile runs and top
layout, the two tile release runs and two trial flows; it was started
again and passed. The top's release bars at 941 ps
were not run: with the clean build's top runs beside them, a second top
run at a time is the most that the machine's memory holds, and the time
left went to the clean build and the trials. The clean build's whole run
of ``wgu`` on the same files (below) passed the same 31 checks, the
record's included, but without the release flag.

Clean build
===========

In a fresh clone of a5f2fb0 with an empty build folder (a link to a new
folder), ``make signoff`` rebuilt both levels and their views and ran, in
order (``runs/make_signoff.txt``):

- ``wgu_tile`` and ``wgu_tile_g1200``: SIGNOFF PASS, 29 checks each, the
  lock, rebuilt and record checks included, beside the top's layout;
- ``wgu`` (941 ps) and ``wgu_g1200`` (833 ps): SIGNOFF PASS, 31 checks
  each, levels, goals and record included, one after the other, in about
  95 minutes each beside the release runs and trials;
- the tile's four power windows beside the top's runs, and the top's four
  windows, whose figures equal those of record 119 (833 ps) and are the
  ones below (941 ps).

The clone's layouts equal the release's: its figures of all four whole
runs (power, setup and hold slack, wire length, cell area) and of the
tile's windows are equal to the last digit to those of the recorded runs.
The own checks (``make checks``) were also run in the clone by hand as
soon as its four whole runs had passed, beside its top windows: CHECKS PASS for all 11 (scan shift, reset with
unknowns, feeder latency 12 cycles, utilization 56.3%, SLVT 4.6% and
19.4%, summed drop 0.37% and 0.42%, flat timing at both grades with
+15.3 / +69.3 ps setup and +7.1 ps hold, LEF, spares). The run took 5 h 31 min whole, with up to two other top runs beside it,
and its closing own checks passed as well (CHECKS PASS, 11).

Top's power windows at 941 ps
=============================

The top's two windows at 941 ps came from the clean build (``wgu_steady``,
``wgu_idle``, power check alone); each top window counts its tiles at zero,
and ``checks/power_record.py --tiles-outside`` adds the tile window's run
of the same grade (``runs/power_2.1_g1063_steady.txt``,
``runs/power_2.1_g1063_idle.txt``). The block's power in each window at
941 ps is listed in the following table (mW), release 2.0 from record 117.

==============  =========  =========  ==========  ==========  ========  ========
Part            2.0 whole  2.1 whole  2.0 steady  2.1 steady  2.0 idle  2.1 idle
==============  =========  =========  ==========  ==========  ========  ========
Top's own       44.76      43.99      52.12       51.22       20.10     19.76
Tiles (8)       63.02      54.94      70.00       62.10       40.68     30.95
Macros, model   24.33      19.26      24.53       24.55       23.90     1.03
Macros, fixed   24.00      24.00      24.00       24.00       24.00     24.00
Block           156.10     142.19     170.64      161.87      108.68    75.74
==============  =========  =========  ==========  ==========  ========  ========

The steady state at 941 ps falls by 5.1% (target: at least 5%), the idle
block by 30%, as at 833 ps (record 119): the tiles carry the steady-state
saving, and the stopped macro clocks most of the idle one.

Metal-only trials on the new layouts
====================================

The tile's trial on run 010 passed its six sign-off checks at 833 ps in
record 119. The top's trial of record 112 (revision 0x02, and the
interrupt held low while the core is in reset; ``trials/top.diff``,
``trials/top.eco``) ran on a copy of run 160 by ``make trial-top`` and
``make trial-top-signoff``, judged at 833 ps, with the patch file as it
is: cluster c057 still stands beside the interrupt register.

=====================================  ================================
Figure                                 Top trial on run 160
=====================================  ================================
Cells used                             3 spares (NAND2x1, INVx1,
                                       NOR2x1, cluster c057, 7.9 to
                                       8.7 um from the register), 4
                                       revision cells, the changed
                                       register
Nets rerouted                          9, and 2 removed
Layers changed                         M2 to M7, V1 to V6
Setup at SS, flow, before and after    +13.0, +13.0 ps
Hold at FF, flow, before and after     +8.9, +8.9 ps
Setup at SS, sign-off, release, trial  +17.1, +17.1 ps
Hold at FF, sign-off, release, trial   +3.8, +3.8 ps
Stage run time (of which the router)   70 s (13 s)
Router markers, wiring faults          0, 0
Configuration bench on the trial RTL   96,396 checks, 0 failures
Registers with a changed next state    1 (the interrupt), of 10,075
Sign-off, six checks                   PASS (frozen, equiv, slack,
                                       routing, drc, lvs)
=====================================  ================================

The trial's sign-off (``runs/trial_wgu_g1200.txt``) ran with the clean
build's top run beside it, after a first attempt was killed by the
machine running out of memory about 16 minutes in, beside the clean
build's top run, a tile window and the two tile release runs.
The comparison of next-state functions between the release's netlist and
the trial's (``flow/common/cone_diff.py``) first reported 825 changed
registers: it compared the bus pins of the tiles and macros as whole
concatenations and named their bits by net, and synthesis numbered the
two netlists' nets with different widths. It now compares such pins a bit
at a time by instance and pin, reports the one register that the trial
changes, and reports none when a netlist is compared with itself.

Hold trial of the top
=====================

The top's hold at FF, +3.8 ps at sign-off at both grades, misses release
2.1's +5 ps target on the gradient stream's skid entries (record 119). The
flow reads those paths at +8.9 ps or more, so its routed hold repair
(aim 9 ps) left them. As a metal-only change on a copy of run 160
(``trials/hold.eco``, ``make trial-hold``), the five port bits whose
entries read under +5.08 ps (74, 120, 122, 157, 188; seven entries) got a
spare buffer or a pair of spare inverters between the bit's input buffer
and its two skid multiplexers, from the two clusters beside the entries
(c030 and c038, 13.7 to 21.0 um away).

Two earlier forms of the patch were judged in the flow and not signed
off: a spare BUFx2 before each of the fifteen entries under +6.5 ps took
spares up to 100 um away, and the skid multiplexers (AO32x1) driving those
wires missed setup by 128.7 ps; with bit 11 added through an inverter pair
from two clusters 30 um away, that path missed by 68.1 ps.

==========================================  ==============  ==============
Figure                                      Run 160         Hold trial
==========================================  ==============  ==============
Nets rerouted, stage time (router)          --              13, 62 s (8 s)
Setup at SS, flow                           +13.0 ps        +13.0 ps
Hold at FF, flow                            +8.9 ps         +8.9 ps
Setup at SS, sign-off, 833 ps               +17.1 ps        +16.6 ps
Hold at FF, sign-off                        +3.8 ps         +4.5 ps
Hold at FF, sign-off, the seven entries     +3.8 to +5.07   +23.1 to +42.0
Setup at SS, sign-off, the five bits        +125 or more    +76.8 or more
Worst hold endpoint                         bit 74, [1]     bit 11, [1]
==========================================  ==============  ==============

The sign-off (``runs/trial_wgu_hold_g1200.txt``) judged the six checks in
three runs: frozen, equiv and slack passed; routing passed, and lvs failed
on a GDS that an overlapping build of the patch's earlier form had written
over the final database's (its wires of bit 11's inverter pair missing,
three shorts and three opens there); with the GDS written again from the
final database, lvs and drc passed. The seven entries
gained 20 to 37 ps, but bit 11's entry, which the patch does not touch,
read +4.5 ps against +5.09 ps in the release (cause not isolated), and the
next entries stand at +4.98 (activation bit 147) to +5.7 ps. The target
stays missed: a second round needs spares for about six more bits, and the
nearest free ones lie 30 um or more away, where the skid multiplexers
cannot drive the wire. Buffers placed beside the entries in the layout's
own hold repair, with the sign-off's fast-corner figures as its aim, are
the way for the next layout; the trial is not in the release.
