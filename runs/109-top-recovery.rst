=====================================================
109: top level, area, hold and margin recovered
=====================================================

Runs 128 to 154 took the top of release 1.0 (run 127: 68,578 cells,
9,383.1 um2 of own cell area, +11.1 ps setup at SS and +7.1 ps hold at FF at
sign-off) toward the targets of release 1.1, with the same RTL, outline,
pins, floorplan boxes and tiles. Each run went from the floorplan or the
placement to the routed, repaired and extracted database on 4 threads, in
three to four minutes. Figures are the flow's own unless marked as the
sign-off's: setup at SS and hold at FF on the extracted final database
(``build/wgu/reports/6_final_summary.txt``), cells and own cell area
counted as in record 108 (standard cells without taps, end caps and fill).
Cells by kind come from ``flow/top/cell_growth.py``, run as shown in
record 108.

Starting point and targets
==========================

The targets, release 1.0's figures and those of the final run (154) are
listed in the following table. Sign-off figures of run 154 are those of its
whole run with ``--record`` on commit 982f330 (``runs/signoff_wgu.txt``,
SIGNOFF PASS with 30 checks), and the flat figures those of ``make checks``
on its outputs. The top's own share of the power is the total less the
power of the tiles and buffer macros (110.7 mW in run 154, 110.9 mW in
release 1.0), from the same run. Its worst paths are in record 110.

====================================  ==============  ============  ================
Figure                                Release 1.0     Target        Run 154
====================================  ==============  ============  ================
Top's own standard cells              68,578          <= 56,000     60,285 (missed)
Top's own cell area                   9,383.1 um2     <= 8,400 um2  8,991.3 um2 (missed)
Setup at SS, top, sign-off            +11.1 ps        >= +25 ps     +44.1 ps (met)
Flat timing, every path, setup at SS  +18.6 ps        >= +25 ps     +34.9 ps (met)
Hold at FF, top and flat, sign-off    +7.1, +3.1 ps   >= +5, +3 ps  +6.1, +6.1 ps (met)
Power, bench workload, sign-off       154.7 mW        lower         154.1 mW (met)
Power, the top's own share            43.8 mW         --            43.3 mW
====================================  ==============  ============  ================

Hold on global routes
=====================

Record 108 counted 3,748 hold buffers added on global routes, where the
flow's timing saw hold at -51.7 ps on 356 endpoints, while after the tree
the same database had met hold at FF by +6.1 ps. The tree stage's database
of run 127 was timed again at FF, first on placement estimates and then on
global routes, with nothing else changed. The worst hold end on global
routes, ``g_column[3].u_grad_repeater.data_out[17]`` (SI, from
``u_grad_pipe.transform_value[130]``), is shown in the following table.

====================================================  =====================  ==============
Figure, FF                                            Placement estimates    Global routes
====================================================  =====================  ==============
Hold slack                                            +20.9 ps               -51.7 ps
Capture clock arrival (late)                          262.1 ps               350.9 ps
Launch clock arrival (early)                          224.6 ps               241.2 ps
Stage of the leaf buffer ``clkbuf_leaf_513_clk``      55.9 ps                115.5 ps
Load of ``clkbuf_5_25__f_clk``                        47.8 fF                57.8 fF
====================================================  =====================  ==============

The global routes of the clock net from ``clkbuf_5_25__f_clk`` to the leaf buffer doubled that
stage, and the capture clock came 89 ps later, so the skew between two
neighbouring registers grew from about 38 ps to 110 ps. The hold misses on
global routes are misses of the clock estimate. Run 130 shows it on a
routed layout: with hold repaired after the tree but not on global routes,
the flow saw -50.3 ps at FF on global routes, and the extracted routed
database had -3.0 ps on 27 endpoints, which the repair on extracted wires
closed. Hold is therefore repaired after the tree (placement estimates, which
agree with extraction in skew) and on the extracted wires of the routed
database, and no longer on global routes. Run 129 left hold to the routed
database alone: its extracted hold was -39.0 ps, and four rounds of repair
there left -15.0 ps, so the repair after the tree stays.

The core reset into ``u_config`` (record 107's first ECO) needed no ECO of
its own: without the global-route hold repair, 253 hold buffers stand in
front of ``u_config`` registers in run 154, against 1,129 in run 127, and
no ``rst_n`` path is among the five worst setup paths at sign-off.

Buffers kept from the timing-driven placement
=============================================

The timing-driven global placement buffers and sizes the netlist twice,
on ideal clocks and placement estimates, and by default keeps the result
(at least 12,175 cells in run 127). Run 128 kept none of it
(``-keep_resize_below_overflow 0``): the placement stage ended with 55,810
cells, against 63,279, at +22.3 ps. After the tree, the repair added 5,178
cells and missed by 83.2 ps, on the core reset into the clock gate of the
job queue (``u_config.u_queue.u_gate_entry.u_icg/ENA``) and on stream
inputs, the paths whose budgets only the tree fixes. Kept from then on, this
change is worth about 4,500 cells at the routed database (run 131, 61,658
cells, against run 132 with the placer's buffers, 66,139). The slack that it
costs was recovered by the setup margins below.

Stream inputs
=============

Record 107's second path ran from ``s_act_tdata[191]`` to the skid
multiplexers, which stood above the streams region, round the region. The
region's group now also takes the gates whose inputs come only from the
stream input ports and the region's cells (``region_ports`` in
``flow/top/settings.tcl``), and the buffers that drive only them join it
before each legalization (record 106). The region holds 1,108 registers and
2,752 gates. In run 154 it holds 41.3% of its 2,436 um2 in cells (7,778
cells), and no stream input path is among the worst at sign-off.

Setup margins
=============

With the placer's buffers dropped, the repair on extracted wires could not
reach its aim: run 131 ended at +11.4 ps, and runs 136 and 137, with more
rounds and rounds for any gain, at +10.5 and +18.8 ps, each limited by one
or two paths that the repair could not shorten in place. The repairs of the
placement, after the tree and on global routes were then given a setup
margin, as listed in the following table (all with the changes above).

=====  =======================  ======  ============  ========  =========
Run    Margin (ps) and stages   Cells   Area (um2)    Setup     Hold, FF
=====  =======================  ======  ============  ========  =========
139    30, tree and routes      62,144  8,924.0       +7.0      +5.0
140    50, tree and routes      61,471  8,939.8       +19.9     +5.1
141    30, all three            59,348  8,797.0       +29.6     +3.1
142    30, all three            59,350  8,797.2       +29.6     +5.8
143    40, all three            61,371  8,957.5       +24.9     +5.2
144    20, all three            60,026  8,893.7       +32.3     +5.9
=====  =======================  ======  ============  ========  =========

A margin at the placement stage, where the timing is on ideal clocks, gave
the most: the stage after the tree then ended at +41.4 ps instead of
-5.1 ps (run 137), and the later repairs had less to do. In run 141 the repair on extracted wires
found two ends under the hold margin, but its hold repair also padded ends
that met the margin (955 buffers), which broke setup by 65.8 ps, and the
round was undone, leaving +3.1 ps. From run 142 on, hold repair on extracted
wires pads only the ends that miss (``tools/hooks/top/routed_repair.tcl``).
A quick sign-off of the slack, electrical and clock checks on run 142 gave
+31.3 ps setup at SS and +4.8 ps hold at FF, and on run 144 +27.2 ps and
+5.0 ps. The repair on extracted wires now aims at 7 ps of hold (run 145:
+5.9 ps at sign-off).

Port skew
=========

The quick sign-off of run 145 failed the clock check: the stream registers
were reached 47.3 ps after the mean arrival at SS, over the bound of
47.05 ps (17 of 1,564 port registers). The flow's own clock report gave
46.7 ps. Their leaf clusters were up to 30 um across, at the region's edge.
Clusters of at most 20 um (run 148) brought the flow's figure to 33.1 ps.
A tighter skew bound in the tree's evening-out (20 ps, run 149), a tighter
builder bound (50 ps, run 151) and two levels of region gates instead of
three (run 150) each gave the database of run 145 unchanged.

Setup margin at sign-off
========================

The whole sign-off run of run 148 (commit adb2cb4) passed, with +6.2 ps
hold at FF but +17.4 ps setup at SS, where the flow had +30.9 ps. The worst
path runs from ``rst_n`` to ``u_result_collect.m_res_tlast``; the next one
had +44.1 ps. Its data take the same time in both (337.7 ps from the port
to the D pin), but the sign-off counts the port's budget from a reference
register reached 10.5 ps later and the capture register 3.2 ps earlier than
the flow's timing does, 13.7 ps in all. Runs 152 to 154 raised the aim of
the repair on extracted wires from 28 ps to 40, 45 and 55 ps: the flow's
setup rose to +44.4, +48.3 and +59.2 ps, with no cell added in the first
two and two in the third, since the repair met the aim by sizing. Run 154
is release 1.1's layout.

Attempts on cells and area
==========================

The cell and area targets were missed. The attempts, each from a cause in
the logs, are the following.

1. Buffers of the timing-driven placement not kept (runs 128 and 131):
   about 4,500 cells fewer at the routed database. The repairs after the
   tree then add what the budgets of the ports need.
2. A longer bound on unbuffered wire (160 and 200 um, runs 134 and 136,
   against 80): the placement's design repair reported the same 1,972 slew
   violations and 4,035 long wires, and inserted the same buffers, so the
   slew limit and not this bound decides them.
3. Hold padding only for the ends that miss, after the tree as well as on
   extracted wires (runs 133 and 138): about 1,000 cells fewer, but setup
   at SS ended at -12.2 and -4.8 ps.
4. A higher placement density (0.75 and 0.90 against 0.60, runs 146 and
   147): 58,444 and 58,080 cells after the tree, 8,589.2 and 8,500.7 um2,
   but global routing then overflowed (468 and 1,902 gcell edges) and setup
   on global routes was -415.7 and -247.5 ps. Both were stopped at global
   route.

What limits the count is design repair at the placement: 7,338 slew
repeaters, for 1,972 slew violations and 4,035 long wires, most of them on
the buffer macros' write data (1,326 with a write-data pin as main load)
and the tiles' operand pins (1,453). The other large kinds are the hold
buffers (2,736, of which 776 serve the stream input registers, whose data
inputs have no hold budget) and the long-wire repeaters (3,386).

Cells by kind
=============

The added cells of run 154 by kind, against run 127 (record 108), are listed
in the following table.

==============================  =======  =======  ===========
Kind                            Run 127  Run 154  Area, 154
==============================  =======  =======  ===========
Rebuffering for timing          14,277   2,133    168.1 um2
Slew and load repeaters         374      7,391    757.6 um2
Long-wire repeaters             4,656    3,386    302.9 um2
Hold buffers, functional paths  3,881    2,736    227.1 um2
Scan chain buffers              2,234    1,524    130.8 um2
Scan enable tree                1,197    685      158.2 um2
Clock tree                      724      783      112.0 um2
Port buffers                    446      841      68.0 um2
Tie cells                       16       16       0.7 um2
cfg_clk delay buffers           7        7        0.7 um2
Added                           27,841   19,502   1,926.1 um2
==============================  =======  =======  ===========

Less 16 removed cells, 40,799 + 19,502 - 16 = 60,285. The counts suggest
that what the placer's repair buffered in run 127 under its own name is
now buffered by design repair, which names its cells as slew repeaters;
this was read from the counts, not traced net by net. The port buffers grew
from 446 to 841; the reason was not traced.

Scan
====

The scan enable tree has 685 cells (523 placed by design repair for slew
and load on 10,042 SE pins and the eight tiles, 162 added after the tree),
against 1,197, since the placer's timing repair no longer buffers it. The
scan chain buffers fell from 2,234 to 1,524; 663 of them are hold buffers on
shift paths, which the flow repairs with scan enable free. Neither kind was
changed on its own, and whether each remaining buffer is needed was not
checked.

Runs
====

All runs are listed in ``runs.rst``. Runs 146 and 147 stopped at global
route. The run of a bound of 120 um on unbuffered wire was overwritten by
another run in the same build folder and is not counted.
