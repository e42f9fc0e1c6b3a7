===========================================================
117: where release 2.0's power goes, by part, unit and kind
===========================================================

Release 2.0's sign-off gives 173.1 mW at 833 ps and 156.1 mW at 941 ps on
the testbench's workload (runs of commit f162696's files,
``runs/signoff_*.txt``). This record splits those figures before any change
of release 2.1, from the sign-off's own power results of both levels
(``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and the
activity of ``activity/activity.tcl``), with ``checks/power_record.py``.
Its full output at each grade is kept in ``runs/power_2.0_g1200.txt`` and
``runs/power_2.0_g1063.txt``; the script fails when its parts miss the
sign-off's total by 1% or when any input line is left unread, and was seen
to fail on a copy of a run with ``power_mw`` raised by 2% and on an
activity file with one line garbled.

Windows
=======

The grade configurations keep the sign-off's figure over the whole workload
run. Two windows of the same run are added, each in configurations of the
project's own (``signoff/wgu*_steady.toml`` and ``signoff/wgu*_idle.toml``,
written by ``checks/power_windows.py``) and run with ``--only power`` on
their own output folder. The times come from the window probe
(``tests/power/wgu_window_probe.sv``), bound into the top while the locked
testbench runs its workload on the simulator that the sign-off's power check
uses. The simulator of the project's own checks runs the same workload
1.666 ns later from pass 0 on (the testbench's random AXI4-Lite timing
differs between the two), so it was not used for the windows. The windows
are listed in the following table.

==========  ============================================  ==========================  ==========================
Window      Definition                                    833 ps                      941 ps
==========  ============================================  ==========================  ==========================
Whole run   the sign-off's figure                         0 to 2,192.873 ns           0 to 2,477.183 ns
Steady      start of activation pass 3 to start of        731.791 to 1,584.783 ns     826.669 to 1,790.253 ns
            pass 7 (1,024 cycles, the testbench's own
            rate window)
Idle        8 cycles after the last result beat to the    2,097.911 to 2,192.873 ns   2,369.909 to 2,477.183 ns
            end of the run; both clocks run, no job is
            in flight, the testbench reads registers
==========  ============================================  ==========================  ==========================

The idle stretch is the workload's own tail (114 cycles at either period).
A tile copy counts at the top with the tile's run of the same window and
grade, and each buffer macro with its clock-pin energy from the kit's model
in that window and the limits' fixed 3 mW, whose idle share is therefore
not measured.

Parts
=====

The whole run splits into the parts of the following table (mW; each
total equals the sign-off's ``power_mw`` to the last digit).

===================================  ========  ========
Part                                 833 ps    941 ps
===================================  ========  ========
Top's own cells                      50.54     44.76
Tiles, 8 x 8.897 / 8 x 7.877         71.17     63.02
Buffer macros, kit model (clock)     27.35     24.33
Buffer macros, fixed 3 mW each       24.00     24.00
Total                                173.06    156.10
===================================  ========  ========

The documents of release 2.0 gave the top's own share as 50.5 mW at
833 ps, which is right for its own cells. The sign-off's total less the
eight tiles and 8 x 3 mW leaves 77.9 mW, because the sign-off adds the
limits' ``macro_mw.fakeram_256x128 = 3.0`` to each macro's own Liberty
power (3.42 mW at 833 ps, 3.04 mW at 941 ps, almost all of it clock-pin
energy), so that each buffer macro counts 6.42 mW, not the specification's
3 mW. The README's release 2.0 row is corrected to these parts, and the
count is listed in ``signoff/pending`` as ``macro_power_count``.

The tile's windows, from ``--only power`` on release 2.0's tile, are listed
in the following table (mW, one tile).

=========  ========  ========
Window     833 ps    941 ps
=========  ========  ========
Whole      8.897     7.877
Steady     9.882     8.750
Idle       5.741     5.085
=========  ========  ========

An idle tile still draws 65% of its whole-run power: its clock runs into
every register in every cycle.

The block's windows are listed in the following table (mW). The sign-off
takes a hardened block's power only from a passing run of it, so each
windowed top run counts its tiles at zero; ``checks/power_record.py
--tiles-outside`` adds eight times the tile window's figure and checks the
parts against that sum (``runs/power_2.0_*_steady.txt`` and
``runs/power_2.0_*_idle.txt``; the clock-pin split there takes each level's
whole run's clock slew, 43.3 ps at the top and 36.4 ps in the tile, since a
power-only run measures none). ``make power-tables POWER_RELEASE=2.0``
writes all six tables from release 2.0's runs; its first tables gave both
levels the top's slew, which moved the tile's clock-pin share in the
windows by up to 0.3 point, and counted fill and taps among the top's
cells.

==============  ======  ======  ======  ======  ======  ======
Part            833 ps                  941 ps
--------------  ----------------------  ----------------------
                Whole   Steady  Idle    Whole   Steady  Idle
==============  ======  ======  ======  ======  ======  ======
Top's own       50.54   58.86   22.68   44.76   52.12   20.10
Tiles (8)       71.17   79.06   45.93   63.02   70.00   40.68
Macros, model   27.35   27.57   26.87   24.33   24.53   23.90
Macros, fixed   24.00   24.00   24.00   24.00   24.00   24.00
Block           173.06  189.49  119.48  156.10  170.64  108.68
==============  ======  ======  ======  ======  ======  ======

An idle block draws 69% of its whole-run power at either grade. In the
idle window the macros' clocks still run (26.9 mW of clock-pin energy), the
tiles' registers and trees 45.9 mW and the top's own tree and registers
most of its 22.7 mW.

Units and Kinds
===============

At 833 ps the top's own 50.5 mW are 11.8 mW of repeaters (load_slew 5.8,
rebuffer 3.4, long-wire 2.2), 9.3 mW of unnamed logic, 7.2 mW of clock
tree, 6.4 mW in the gradient pipeline, 5.1 mW in the activation pipeline,
2.1 mW in the column repeaters and 2.0 mW in the result collector. By kind,
the top's registers draw 21.3 mW, of which 14.2 mW is clock-pin energy
(the Liberty CLK energy times the clock's toggle rate; on registers that
never change it agrees with their whole power within 1%), the clock tree
7.2 mW, the repeaters 11.8 mW, the logic 9.3 mW, the hold buffers 0.9 mW
and the 14 clock gates 0.01 mW. Leakage is 0.17 mW of own cells and
1.03 mW of the macros' model.

A tile draws 8.9 mW at 833 ps: 3.5 mW of register clock pins, 2.0 mW of
clock tree, 1.2 mW of the rest of its registers, 1.7 mW of logic, 0.26 mW
of repeaters and 0.17 mW of hold buffers. The two columns hold 2.0 mW each,
the result shadow 0.3 mW. The clock alone (tree and register clock pins)
is 62% of a tile and 42% of the top's own cells.

Clock Trees
===========

The trees of ``clk`` at the two levels are listed in the following table
(insertion delay at SS from the flow's extraction,
``build/*/reports/clock_tree.txt``; cells, depth and wire from
``checks/clock_tree.tcl`` on the final databases; power at 833 ps).

====================================  ===============  =================
Figure                                Tile             Top
====================================  ===============  =================
Sinks                                 3,866            9,777 (8 tiles,
                                                       8 macros)
Insertion at SS, first/mean/last      201.6 / 209.3 /  390.5 / 417.7 /
                                      213.2 ps         446.8 ps
Buffer levels to most sinks           4                7
Buffers, clock gates                  152, 36          868, 2 (clk)
Clock wire (M2 to M7)                 6,414 um         20,378 um
Tree power, 833 ps / 941 ps           1.97 / 1.74 mW   7.19 / 6.36 mW
====================================  ===============  =================

The sign-off places the top's reference at 451.4 ps at 833 ps (record 115).

Clock Gates
===========

Every gate of release 2.0 is open in under 3% of the workload's cycles
(``runs/power_2.0_g1200.txt``, table D): the tile's four gradient-slot
gates (79 registers each) 3.0%, its 32 shadow-entry gates 0.8%, the job
queue entry gate (18 registers) and its copy (271) 0.6%, the configuration
gates 0.7 to 0.9% of ``cfg_clk``. They are not where the power goes. The
registers clocked while they keep their value are, summed by unit in the
following table (833 ps, whole run; clock-pin power times the share of
clocked cycles in which the output does not change).

===================  =========  ==========  ==========
Unit                 Registers  Unchanged   Wasted mW
===================  =========  ==========  ==========
Tile column, each    1,152      86%         1.36
Gradient pipeline    2,437      66%         2.44
Activation pipeline  1,999      67%         2.00
Result collector     1,217      99%         1.92
Column repeaters     966        76%         1.14
Buffer controls      1,221      72%         1.33
Stream inputs        1,108      85%         1.27
Issue sequencer      367        99%         0.52
===================  =========  ==========  ==========

The columns' share is almost all in the 1,024 accumulator registers of
each tile, of which one 32-bit word is written in one valid cycle of
sixteen, behind an enable multiplexer per bit that sees the adder's result
change in every cycle. The pipelines' share is bits that keep their value
while their stage loads, which no gate can stop, and the 22% of cycles
without a valid block. The collector's share is its eight-entry buffer, of
which only the free entry needs its clock. The stream inputs' share is the
skid entries, which are the stream port registers. The buffer macros'
enable is high in 77.8% of the run's cycles, but each macro's clock runs in
every cycle (3.23 mW of clock-pin energy at 833 ps), and in the steady
state each pair is read or written in every cycle.

Levers
======

The levers are ranked in the following table by what each can reach at
833 ps (estimates from the tables above; 941 ps scales by about 0.89).

====  ======================================  ==========  ==========  ===========
Rank  Lever                                   Whole run   Steady      Taken
====  ======================================  ==========  ==========  ===========
1     Tile accumulators, a gate per word      10 mW       10 mW       yes
2     Buffer macros' clock, a gate per pair   6.1 mW      0           yes
3     Collector buffer, a gate per entry      1.7 mW      1.7 mW      yes
4     Gradient column repeater, data held     0.8 mW      0.5 mW      yes
      while neither tile takes a block
5     Job copy of the issue sequencer         0.5 mW      0.5 mW      yes
6     Feeder stages gated in cycles without   1.5 mW      0           no
      a valid block
7     Clock tree cells and wire               up to 3 mW  up to 3     as timing
                                                                      allows
8     Repeaters (11.8 mW at the top)          not         not         no
                                              estimated   estimated
9     SLVT back to LVT                        leakage     leakage     as timing
                                              only        only        allows
====  ======================================  ==========  ==========  ===========

Levers 1 to 5 together reach about 19 mW, 11% of the whole run, and
about 12.7 mW of the steady state. Lever 6 is not worth its risk: a gate
forced open by a mutant would change only stage values in cycles without
a valid block, which no output shows and the locked testbench cannot catch
(as mutant 99 of release 2.0 shows for the capture register), and the top
has four control survivors of the twenty drawn, at the bar. The port
registers at both levels (the tile's operand registers, the stream skid
entries, ``m_res_tdata``) stay ungated, as the design review's P4 says.
Lever 8 would reopen the closure at 833 ps on the activation broadcast and
the macros' write data, where the slew limit sets the repeaters
(record 109), and is left to a later release.
