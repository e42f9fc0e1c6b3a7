===============================================
005: tile routed to GDS, first whole sign-off
===============================================

Run 005 took the tile of run 004, with the M5 straps at 2.88 um, through
every stage after placement: the clock tree with repair at SS and FF, a
global route with repair, the detailed route on M2 to M6 (pins on M1), the
ECO stage, fill with each flavour's fillers, the GDS merge and the views.
Global routing ended without overflow, at 21% of the adjusted capacity,
and the tightest place asked for 73% of what the detailed router can fill.
The detailed route ended without markers, so the ECO stage found nothing to
repair. A second run of the whole flow from synthesis wrote the same DEF
byte for byte.

The stage figures are shown in the following table. Timing is the flow's
own, on estimated wires up to global route and on extracted wires after it.

======================  =========  ===========  ==============  ========
Figure                  Tree       Global rt.   Detailed rt.    Final
======================  =========  ===========  ==============  ========
Setup WNS at SS (ps)    +37.2      +20.6        +27.5           +27.5
Hold WNS at FF (ps)     +8.0       +9.4         +8.1            +8.1
Cells                   14,452     14,671       14,671          14,671
Utilization             54.1%      54.4%        54.4%           54.4%
======================  =========  ===========  ==============  ========

The whole sign-off then ran on the final DEF, the GDS and the synthesized
netlist. It gave::

    PASS  slack        30 of 30 items passed, 76 s
    PASS  clocks       10 of 10 items passed, 165 s
    PASS  drc          3 of 3 items passed, 706 s
    FAIL  structure    5 of 6 items passed, 27 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": act_data[71], grad_data[71]
    OPEN  bench        0 of 9 items passed, 671 s
            fail run/test=workload: BENCH FAIL workload: activation stream tready before it was armed (cycle 76)
    SIGNOFF FAIL wgu_tile (not signed off): 19 passed; failed: coverage, mutants, gatesim, structure, power, ir, record; open: bench

Setup held +34.3 ps at SS and hold +7.8 ps at FF, with a clock latency of
183 ps at SS, 128 ps at TT and 98 ps at FF, 16.1 ps of skew, 36.3 ps of clock
slew at TT and 4.4 ps of port skew. LVS, routing and DRC found nothing
(22,372 markers in the rules that stock blocks break too are not judged).

Bit 7 of a block's scale byte is zero by the specification, and the tile
never reads it, so the two unread inputs are now listed under ``[[allow]]``
with that reason. The top testbench now builds, but every run stops at its
own check of ``s_act_tready`` before arming, on the RTL as on both netlists.
That port is the top's. Gate simulation, coverage, mutants and the power
and drop checks all need a passing run, so they stay open for the tile. The
drop is covered meanwhile by the tile's own estimate (``make tile-ir``):
typical corner, extracted wires, every net toggling in half the cycles
(17.9 mW), 0.42% on VDD and VSS. The record check needs a first run with
``--record``.

The project's own utilization check (``make check-utilization``) held the
final 54.4% against the specification's 58% within two points and failed:
run 006 sizes the outline again.
