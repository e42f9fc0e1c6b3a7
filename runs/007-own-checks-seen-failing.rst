=====================================
005: the project's own checks failing
=====================================

The checks in ``checks/`` cover the targets that sign-off does not measure.
Each was run once on a damaged or wrong input and ended with exit code 1.
The damaged copies were made in ``build/checks/bad/`` and are not kept.

Scan shift. In a copy of the tile's routed netlist the SI pin of the flop at
position 100 of chain 2 was tied low. In a copy of the top's netlist the
flops at positions 10 and 11 of chain 3 traded names. The first version of
the testbench compared the flops with the chain list once, after the last
shift, and passed the swap, because two neighbours match a single snapshot
half the time. The testbench now compares every flop after each of the last
16 shift cycles, and both copies fail::

    chain  2  length  963  output misses   32  flop misses 6723
    SCAN SHIFT FAIL: 1 of 4 chains of wgu_tile miss

    chain  3  length  807  output misses    0  flop misses   12
    SCAN SHIFT FAIL: 1 of 45 chains of wgu miss

Four-state reset. With the reset branch of ``res_pending`` removed from a
copy of the result shadow, the tile's run printed::

    22608  res_pending is unknown (0000000000000000000000000000000x)
    RESET X FAIL: wgu_tile, 57 of 762 samples unknown

The top's testbench with both resets held high from the start failed with
16,489 of 30,618 samples unknown and its reads unanswered.

Feeder latency. In a copy of the top's database the pin ``act_data[5]`` of
``u_tile_3`` was disconnected. Against a copy of the RTL whose assertions
expect 13 cycles, and with a limit of 11, the real database failed too::

    MISS: u_tile_3 act_data: bits 5 are not reached from a buffer read
    MISS: 12 cycles, over the limit of 11
    MISS: 12 cycles in the netlist, 13 in the RTL's assertions

The first run also reported bits 70 and 71 of every operand bus as not
reached. They carry the top bit of the scale byte and the top bit of its
exponent, which are always 0, so their registers hold a constant. The check
now traces each unreached pin back through logic and register data pins,
and leaves out only pins that no port or macro feeds.

Utilization and SLVT share. The tile's utilization fails on the real design
(below). The SLVT check failed with a limit of 5% on the top (9.4%), and
with a database that does not exist, where the session stopped before its
verdict::

    SLVT SHARE FAIL: no verdict in build/checks/bad/slvt_missing.log

Summed static drop. Until sign-off has analysed both levels, the check fails
with ``IR SUM FAIL: no build/signoff/wgu_tile/ir/VDD.voltage.csv``. On
hand-made voltage files it passed at 17.5 mV, failed at 24.5 mV (3.5% of
0.7 V), and failed on a voltage of ``nan`` and on a top file without the
pins of one tile.

Flat timing. With the top's SPEF missing, the session stopped at
``read_spef`` and the check failed with no verdict. It also fails on the
real design (below).

The checks gave the following results on the newest databases of the last
run of ``make checks`` (tile after its final stage, top after its clock
tree), with estimated parasitics for the flat timing.

====================  ==============================================  ======
Check                 Figure                                          Result
====================  ==============================================  ======
Scan shift, tile      4 chains, 3,854 flops                           pass
Scan shift, top       45 chains, 40,874 flops                         pass
Reset, tile RTL       762 samples known, 64 results drained           pass
Reset, top RTL        3,462 samples known                             pass
Feeder latency        12 cycles (limit 14, plan 12)                   pass
Tile utilization      54.4% (58% within 2 points)                     fail
SLVT share            tile 5.5%, top 9.4% (limit 35%)                 pass
Summed drop           no voltage files from sign-off yet              fail
Flat timing, SS       setup -47.4 ps into tiles, -29.0 ps out (func)  fail
Flat timing, FF       hold +23.2 ps (func and shift)                  pass
====================  ==============================================  ======

The flat setup miss lies in the top's clock tree. On its previous clock
tree, the top's registers next to the tile pins had 868 to 1,039 ps of
insertion against 356 to 447 ps at the tile registers, behind a chain of
about 20 single-fanout clock buffers, and the worst setup slack into the
tiles was -297.3 ps with -186.1 ps of hold out of them. On the newest tree
the top's side has 388 to 484 ps and the tile's side 378 to 479 ps (means
454 and 401 ps), and 47.4 ps of setup are missing. The plan balances the
registers on both sides of each tile pin, and here the top's side is 53 ps
later on average. Note that the tile's timing view, which the top's tree
was built with, comes from its placement on ideal clocks and holds no
insertion delay.

Not checked: the flat timing on extracted parasitics with the sign-off's
netlists, which did not exist yet. The clock skew of the flat run is
reported but held to no limit of its own.
