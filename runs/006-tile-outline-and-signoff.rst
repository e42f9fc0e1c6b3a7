==========================================
006: tile outline at 58%, routed sign-off
==========================================

Run 005 ended at 54.4% utilization, against the specification's 58% within
two points. The outline had been sized for 58% with 10% of the synthesized
area for repair and the clock tree, and the final cells used 9.1%, about
as planned. The loss came from rounding: the floorplan rounded the width
up to whole steps of 1.728 um, and with the height at twice the width
that added 6.5% to the core (4,702.9 um2 for 4,397 um2 asked). The width is
now rounded to the nearest step, which gives 27 steps and 173 row pairs,
46.656 x 93.420 um, with a height over width of 2.002.

The tile was then taken through the whole flow again. Global routing ended
without overflow at 23% of the adjusted capacity (the tightest place, at
the pins, 77% of what the detailed router can fill), the detailed route
without markers, and the ECO stage again found nothing to repair. The run
is repeatable: a second build from the floorplan wrote the same database.

The figures before and after are shown in the following table. Timing is
the sign-off's, on extracted wires at the slow and the fast corner, and
insertion delay is the mean arrival at the registers.

===============================  ==============  ==============
Figure                           Run 005         Run 006
===============================  ==============  ==============
Outline (um)                     48.384 x 97.2   46.656 x 93.42
Utilization, final               54.4%           59.1%
Cells (without taps and fill)    14,671          14,848
Cell area (um2)                  2,532.4         2,548.8
Setup WNS at SS (ps)             +34.3           +38.8
Hold WNS at FF (ps)              +7.8            +5.7
Insertion delay SS / TT / FF     183 / 128 / 98  213 / 149 / 113
Clock skew (ps)                  16.1            9.5
Clock pin slew at TT (ps)        36.3            34.6
Port register skew (ps)          4.4             4.2
Signal wire (um)                 63,449          66,140
Router and DRC markers           0               0
Static drop, own estimate        0.42%           0.38%
===============================  ==============  ==============

The flow's own clock report of run 006 gives the spread of the registers'
arrivals, which the top balances its tree against::

    corner    sinks    min_ps   mean_ps    max_ps spread_ps
    slow       3854     209.9     214.2     219.7       9.8
    fast       3854     107.9     113.2     116.7       8.7

The worst hold at FF is the input path from ``act_data[48]`` to its pin
register, timed against the top's budget of 0 ps from the mean arrival. The
top's own launching register and wire come on top of it in flat timing.
The 817 hold buffers lie mostly on scan inputs, which the flow times with
scan enable free.

The sign-off run with ``--record`` gave::

    PASS  slack        30 of 30 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 253 s
    PASS  drc          3 of 3 items passed, 623 s
    OPEN  bench        0 of 9 items passed, 581 s
            fail run/test=workload: BENCH FAIL workload: activation passes 2 to 5 took 1040 cycles for 1024 beats (cycle 2512), after: FIGURE macs_per_cycle 252.06
    SIGNOFF OPEN wgu_tile (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir

A last whole run on the database and GDS as ``make`` now rebuilds them gave
the same figures, with the record check passing against the figures that
the run above wrote::

    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF OPEN wgu_tile (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

Every open check waits on the top testbench, which fails on the RTL in all
nine runs, at the top's ports: in the last run the workload measured 252.06
multiply-accumulates per cycle, and the other eight ended on a last line of
``BENCH PASS NAME``. Gate simulation, coverage, mutants, power and the drop
were therefore not judged by the sign-off. The drop is estimated by
``make tile-ir`` (typical corner, extracted wires, every net toggling in
half the cycles, 18.5 mW): 0.35% on VDD and 0.38% on VSS, still at the
result shadow's gates and the clock buffers beside them (x = 35 to 38 um,
y = 46 to 53 um), within the tile's 0.5%. The drop with the workload's own
activity is not known yet.

The estimate first took the activity at the inputs and propagated it
through the logic. Through the compressor trees that counted glitches (a
full adder's sum toggled 24 times a cycle), which the sign-off does not
count, and the check failed at 1.68% on 35 mW on the database of run 005.
A flat activity of one toggle in two cycles on every net is the most that
random operand data gives without glitches. The check that every row is
filled was seen to fail on the database before fill (6,609.5 um of empty
sites) and to pass on the final one.
