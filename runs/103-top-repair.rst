============================================
103: top level, long wires and repair rounds
============================================

From run 104 on, the worst path of the top read a stream's status counter
into the AXI4-Lite read register, from the west end of the band to the
north-east corner (a clk to cfg_clk path of one core cycle):

::

    u_act_stream.discarded[14] -> u_config.u_regs.s_axil_rdata[14]
    ... rebuffer10243/Y (BUFx2)  35.2 fF  slew 273.1  delay 128.6
    ... rebuffer10238/Y (BUFx3)  46.9 fF  slew 210.6  delay 262.3
    slack -229.6, distance 299 um, wire 688 um

Timing repair stopped at this path because its price for a miss of a
quarter of the period is high (RSZ-9933: "1 % of the period is worth
15.0 % of area"). Run 105 raised the price that repair may pay
(``area_per_period`` 20), which changed little. The report showed why: two
buffers each drove some 250 um of wire, within the slew limit, across the
macro band and a tile row where no buffer can stand. Run 106 bounded the
unbuffered wire at 80 um in design repair, which put repeaters into the
channels and left the path at -103.7 ps.

Run 107 (new RTL for the buffer control, issue sequencer and collector)
showed a second cause. Timing repair ended at -73.4 ps, but the
legalization after it moved cells up to 228 um, because buffers that
repair had put over the tiles and macros had no rows there, and the same
path came back at -284.5 ps. The placement stage now repairs the legal
placement a second time (run 108), which closed every path.

==========================  ==========  ==========  ==========  ==========
Figure                      Run 105     Run 106     Run 107     Run 108
==========================  ==========  ==========  ==========  ==========
Setup WNS, design (ps)      -253.9      -471.5      -606.0      -495.2
Setup WNS (ps)              -229.6      -103.7      -284.5      +24.2
Setup TNS (ps)              -737.5      -548.7      -2,067.8    0
Hold WNS (ps)               +23.1       +23.5       +23.1       +21.0
Cells                       63,882      65,670      64,993      65,346
SLVT share                  7.3%        7.4%        6.1%        10.1%
==========================  ==========  ==========  ==========  ==========

Run 110 repeats the flow of run 108 on newer RTL of the stream inputs
(40,437 cells and 9,986 flops after synthesis): setup WNS +20.4 ps, TNS 0,
hold +24.2 ps, 65,163 cells, 10.0% SLVT. A repeat of its floorplan and
placement wrote the same DEF byte for byte. Its global route left 5,196
gcell edges over the adjusted capacity, all with free tracks, most of them
over the first activation macro and over the first gradient pair.

Before timing repair the top misses by up to 478 ps. The long paths, by
their RTL, are these:

- ``rst_n`` reaches about 10,000 synchronous-reset flops and the eight
  tiles straight from its port, with 470 ps of the cycle already spent
  outside (-478.4 ps to ``u_result_collect.write_pointer``, 360 um away).
- The streams' status counters are read by the AXI4-Lite read register in
  one cycle across the die (-229.6 to -284.5 ps before the second repair
  round).
- Butterfly stages 1 and 2 (``align_value`` to ``half_value``) and 3 and 4
  (``half_value`` to ``transform_value``) of both pipelines: 17 to 20 gates,
  460 to 530 ps of logic and 270 to 360 ps of fan-out buffers over 25 to
  95 um (-48.1 ps in run 106).
- The scale stage (``maximum_group`` to ``scale_byte``): 24 to 27 gates
  and 760 to 790 ps of logic (-32.4 ps in run 107).
- The tiles' scan outputs to their ``scan_out`` pins on the north edge:
  315 um from tile 5 (-30.3 ps in run 107), and -396.3 ps from tile 1
  before timing repair in run 101.

Timing here is on ideal clocks and placement estimates, and the tile is
timed by its placement view, which has no clock tree yet. Hold has not
been repaired, and the macro channels were 17% to 49% full before hold
buffers. The chains still hold 1,605 flops each.
