========================================================================
121: job-control writes mended, the top laid out again (runs 163 to 168)
========================================================================

Two faults of the configuration block (``wgu_cfg_regs``) were mended in
one RTL change, and the top was laid out again with it. The tile is
unchanged (run 010).

The faults
==========

Clk edges are counted with ``cfg_clk`` rising on the even ones, and f is
the first edge at which ``rst_n`` is sampled low.

- A write's ready is decided one ``cfg_clk`` cycle before its handshake,
  and the configuration side sees the core reset only from f on. A START
  or ARM could complete with OKAY on f + 1 or f + 2 and raise its request,
  which the crossing masked with ``core_in_reset``: the job or the arming
  was lost although it had been answered.
- A START while QUEUE_FULL was held off with no handshake. With a stream
  not armed the queued job could never issue, and the ARM writes behind the
  START in the one write channel never came: two STARTs after a core reset
  hung the channel until a reset.

Each request register now keeps its request while ``core_in_reset`` is
sampled 1 on its ``cfg_clk`` edge, which is exactly when the crossing did
not take it, and writes to the job parameters are held off while a START
waits. A START on a full queue is held off only while both streams count
as armed, and is answered SLVERR otherwise (Eisenach-WGU Interface
Specification, Sections 4.1, 5 and 6). The configuration unit bench failed
100 checks on the previous RTL, in all four new tests (START and ARM
handshakes from f - 3 to f + 2 at both alignments, two STARTs before
arming, a START right behind either stream's ARM, a PASSES write behind a
START held over a reset), and passes on the new one (119,442 checks).

Tests and proofs of the new RTL
===============================

``signoff run signoff/wgu.toml --only design,bench,coverage,mutants`` (own
folder) passed on the new RTL: the locked testbench's 13 runs, coverage,
and the mutants' bars. Two survivors of the top's draw lie in the new
logic, 13 (the write response's load condition stuck at 0, so every write
is answered OKAY) and 102 (the gradient stream's ARM-delivered flag loading
its inverse). The locked testbench never writes START on a full queue with
a stream not armed, so neither can show there. Each was applied by hand to
a copy of the RTL, and the configuration unit bench failed on each: 13 on
the refused START's response, 102 on a START written right behind a
GRAD_STREAM ARM (the bench first caught 102 only after that case was added
for either stream's ARM going last). Both stand in ``signoff/pending``. The
feeder reset survivor of release 2.1 (106) now carries the number 107, the
crossing's 94 moved one line, and ``make proof-discard`` still proves 94
(18 s). ``make tests`` passed.

Layout runs
===========

The runs of the new RTL, with the flow's figures on the extracted final
database (setup at SS, hold at FF, 833 ps), the tree's registers at SS
(mean and spread) and the sign-off's slack checks at 833 ps, are listed in
the following table.

=====  ==========================================  ===========  ============  =========  ==================  ======
Run    Change                                      Tree (ps)    Flow (ps)     Cells      Sign-off (ps)       SLVT
=====  ==========================================  ===========  ============  =========  ==================  ======
160    release 2.1                                 386, 42      +13.0, +8.9   63,530     +17.1, +3.8         19.4%
163    new RTL, release 2.1's flow                 446, 120     +8.3, +4.7    67,308     -10.8, +4.5         19.4%
164    163, BUFx16f in the tree builder's list     403, 64      -90.7, +4.0   72,463     --                  21.4%
165    163, budgets read again on the wires        424, 60      +4.2, +8.7    65,768     --                  19.1%
166    165, plain cells for the entry gate         423, 69      +11.1, +8.7   65,863     +12.1, +7.1         19.1%
167    166, the gate change before the evening     --           +12.1, +8.5   65,865     --                  19.1%
168    the gate change in the route stage, gated   --           +21.3, +9.0   66,096     +20.1, +6.6         19.1%
       port registers evened
=====  ==========================================  ===========  ============  =========  ==================  ======

Run 163's tree came out deeper and wider than run 160's, from a placement
that the new registers had moved. Its sign-off missed at 833 ps from
``m_res_tready`` to the collector's count (-10.8 ps) and from ``rst_n`` to
the job queue's entry gate (-5.0 ps), where the flow had read +8.4 and
+15.8 ps. The paths showed the cause: the flow timed them from a reference
register reached at 459.6 ps, the sign-off from one at 481.8 ps. The port
budgets take their reference register, the one at the registers' mean
clock arrival, when the constraints are read, and every stage after the
tree read them before its wires existed. With run 160's tight tree any
register near the mean served; with this one the flow's reference lay
22 ps early. Its repair therefore aimed at budgets 22 ps too loose, and its
hold repair had put five hold buffers on the ``m_res_tready`` trunk, where
the sign-off reads +37 ps of hold.

Every stage from the tree on now reads the constraints again once its
wires are estimated or extracted (run 165). The remaining worst paths ran
from ``rst_n`` to the entry gate and its copies, which the core reset opens
from its pin and whose clock pins are reached about 115 ps before the
mean. The tree builder had given three of them DC clock-gate cells, whose
enable setup at SS is about 77 ps against about 45 ps for the plain
cells. The routed ECO now gives each DC copy the plain SLVT cell of its
drive, at most x5, which drives a copy's three to six leaf buffers, at its
origin, and routes its nets again (run 166).

Run 166 passed its whole sign-off at 941 ps but failed the clock check at
833 ps: two port registers of the job queue's copy (``job_signs[15]`` at
470.4 ps against a mean of 427.1 ps at SS) lay 43.3 ps from the port
registers' mean, over the bound of 41.65 ps. They sit behind the entry
gate's copies, whose plain cells had gone in during the routed ECO: the
gates' nets had no wires when the ECO evened the port registers' clocks,
so it read those registers 16 ps early (run 167 moved the change ahead of
the evening, and the flow still read 458.6 ps where the extracted layout
gives 473.6 ps), and the evening skipped every register below a clock gate
in any case, since it knew only the leaves of the clock's own tree. In run
168 the gate's cells change in the route stage, before the detailed route,
and the evening also takes a register behind a clock gate, moving it only
among the leaves of that gate and its copies (1,907 port registers against
1,330, mean 429.6 ps, the largest distance 32.7 ps in the flow).

Run 164 tried the stronger clock buffer in the builder's list, since the
reference register's branch ran through a loaded BUFx8 of 98.8 ps: the
tree came out tighter, but the gate copies were reached earlier still and
missed by 90.7 ps in the flow. A builder skew bound of 50 ps in place of
70 ps left run 163's tree as it was. Neither is kept.

Sign-off of run 168
===================

The four whole runs with ``--record`` (``runs/signoff_*.txt``), the top's
on the files of commit 3fb5c53 and the tile's on 534beab, gave the figures
in the following table, with release 2.1's beside them.

==========================  ===============  ===============  ===============  ===============
Figure                      2.1, 833 ps      2.2, 833 ps      2.1, 941 ps      2.2, 941 ps
==========================  ===============  ===============  ===============  ===============
Verdict, top                PASS (30)        PASS (30)        PASS (30)        PASS (30)
Verdict, tile               PASS (28)        PASS (28)        PASS (28)        PASS (28)
Setup at SS, top            +17.1 ps         +20.1 ps         +71.1 ps         +74.1 ps
Hold at FF, top             +3.8 ps          +6.6 ps          +3.8 ps          +6.6 ps
Setup, hold, tile           +31.2, +5.7 ps   +31.2, +5.7 ps   +139.2, +5.7 ps  +139.2, +5.7 ps
Power, whole workload       157.35 mW        157.99 mW        142.19 mW        142.76 mW
Top's cell area             9,227.3 um2      9,372.2 um2      same             same
Wire length                 732.9 mm         755.9 mm         same             same
Port registers' spread      23.6 ps          36.1 ps          23.6 ps          36.1 ps
Drop, top's worst rail      1.15%            1.19%            1.02%            1.06%
Flat setup, hold            +15.3, +7.1 ps   +31.1, +4.8 ps   +69.3, +7.1 ps   +85.7, +4.8 ps
Summed drop                 0.42%            0.42%            0.37%            0.37%
==========================  ===============  ===============  ===============  ===============

The top's worst setup at 833 ps runs from ``rst_n`` to ``m_res_tlast``, the
streams' ``tready`` and the entry gate's copies (+20.1 to +31.2 ps), its
worst hold at FF into the response repeaters from the tiles' result data
(+6.6 ps). The top's own cells without spares are 65,153 (9,271.2 um2)
against 62,588 in run 160 (``runs/cells_2.2_top.txt``): hold buffers +851,
rebuffering +714, scan chain buffers +565 and slew repeaters +457, since
the repair now works to the sign-off's budgets. ``make checks`` passed all 11
own checks, and the spare check reads 943 top spares within 26.0 um
(1.09% of the own area) and 336 tile spares within 10.0 um.

Power windows
=============

The eight windows ran again with the power check alone (the tile's four
give release 2.1's figures to the last digit), and ``make power-tables
POWER_RELEASE=2.2`` wrote ``runs/power_2.2_*.txt``. The block's power in
mW is listed in the following table, release 2.0 and 2.1 from records 117,
119 and 120.

==============  =======  =======  =======  =======  =======  =======
Window          2.0,     2.1,     2.2,     2.0,     2.1,     2.2,
                833 ps   833 ps   833 ps   941 ps   941 ps   941 ps
==============  =======  =======  =======  =======  =======  =======
Whole workload  173.1    157.35   157.99   156.1    142.19   142.76
Steady state    189.49   179.58   180.37   170.64   161.87   162.57
Idle            119.48   82.27    82.36    108.68   75.74    75.82
==============  =======  =======  =======  =======  =======  =======

Release 2.1's steady-state target, at least 5% below release 2.0, which
run 160 met (-5.2% and -5.1%), is missed by run 168: -4.8% at 833 ps
(0.36 mW over) and -4.7% at 941 ps (0.46 mW over). The difference lies in
the top's own cells (57.84 to 58.64 mW in the steady state at 833 ps): run
168 carries 2,565 own cells more than run 160, from the repair that now
works to the sign-off's budgets and meets the hold target. No attempt was
made to win the 0.4 mW back; both misses stand in ``signoff/pending``.
The top's own leakage is 0.154 mW (run 160: 0.161 mW) and its SLVT share
19.1% (19.4%).

Release bars
============

``signoff run NAME.toml --release``, each into its own folder, on commit
953b78d (design, flow, constraints and views as at 3fb5c53): ``wgu_g1200``
and ``wgu`` SIGNOFF PASS with 31 checks each, the record compared with
``runs/signoff.csv`` (``runs/release_wgu_g1200.txt``,
``runs/release_wgu.txt``). This closes the top's release bars at 941 ps,
which release 2.1 had left unrun.

Not run
=======

The tile's release bars (they passed on run 010 in release 2.1), ``make
signoff`` in a clean clone, and the six sign-off checks of the top's
metal-only trial on run 168 were not run in the time left; ``make
trial-top`` applied the trial's patch to a copy of run 168 (9 nets
rerouted, 8 cells used, the flow's slack unchanged) and the trial's
configuration bench passed. The hold trial of record 120 was made for run
160 and leaves the build.
