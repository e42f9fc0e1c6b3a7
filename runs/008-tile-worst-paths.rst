========================================
008: tile, worst paths at sign-off
========================================

The routed tile of run 006 closes with +38.8 ps of setup slack at SS and
+5.7 ps of hold slack at FF. These figures and the paths below come from the
whole sign-off run of the tile on commit 57bb37f, which ended in SIGNOFF
PASS with 27 checks passed (reports
``build/signoff/wgu_tile/timing/func/SS/setup.rpt`` and
``build/signoff/wgu_tile/timing/func/FF/hold.rpt``). The tile has one clock,
so each report lists its five worst paths, but without input pins. The
sign-off's own timing script (``sta.tcl`` beside the reports, with its own
command line) was run again on a copy of the run's database, parasitics and
Liberty files, with ``input_pins`` added to the report fields and nothing
else changed. It gave the same slack on every path of all four reports, and
the stage delays and excerpts below are taken from it. Register names are
given without their synthesis suffix in the tables.

The tile holds no buffer macro, so none of its margins rests on a
typical-only view.

Setup at SS
===========

The five worst setup paths at SS are listed in the following table. Delays
are counted from the launching clock pin to the D pin, and a launch is late
where its clock arrives after the capture clock, after the common-path
credit.

==  ==============================================  ==========================================  ========  ========================================
No  Start                                           End                                         Slack     Limited by
==  ==============================================  ==========================================  ========  ========================================
1   ``column[0].u_column.stage1_negative[5]``       ``column[0].u_column.stage2_carry_row[8]``  +38.8 ps  cells, 19 stages (813.9 ps), ``_20072_``
                                                                                                          FAx1 SN 105.8 ps, launch 22.4 ps late
2   ``column[0].u_column.stage3_magnitude[0]``      ``column[0].u_column.out_magnitude[17]``    +47.7 ps  cells, 22 stages (829.6 ps), launching
                                                                                                          flop's QN 96.3 ps at fanout 10
3   ``column[1].u_column.stage3_scale_product[3]``  ``column[1].u_column.out_magnitude[18]``    +47.9 ps  cells, 23 stages (818.0 ps),
                                                                                                          launch 13.2 ps late
4   ``column[1].u_column.stage1_negative[7]``       ``column[1].u_column.stage2_carry_row[6]``  +48.9 ps  cells, 16 stages (808.2 ps), ``_20482_``
                                                                                                          FAx1 SN 91.7 ps, launch 21.4 ps late
5   ``column[0].u_column.stage3_magnitude[0]``      ``column[0].u_column.out_magnitude[18]``    +51.7 ps  as path 2, 22 stages (837.6 ps)
==  ==============================================  ==========================================  ========  ========================================

All five lie inside one column of the tile's datapath: the first carry-save
rows from ``stage1_negative`` into ``stage2_carry_row``, and the scaled
product from ``stage3_magnitude`` and ``stage3_scale_product`` into
``out_magnitude``. They are chains of 16 to 23 cells, mostly FAx1 and MAJx2,
with 3.7 to 5.5 ps of wire in all. Path 1 reads::

                        0.0292    0.0014    0.2342 ^ column[0].u_column.stage1_negative[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.6625    0.0234    0.0608    0.2949 v column[0].u_column.stage1_negative[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    3.2331    0.1181    0.1058    0.5078 v _20072_/SN (FAx1_ASAP7_75t_L)
         1    1.4688    0.0943    0.0723    0.5809 ^ _20073_/CON (FAx1_ASAP7_75t_R)
                        0.0153    0.0000    1.0537 ^ column[0].u_column.stage2_carry_row[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0254    0.0008    1.1343 ^ column[0].u_column.stage2_carry_row[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0185    1.1248   clock reconvergence pessimism
                                 -0.0323    1.0925   library setup time
                                            0.0388   slack (MET)

The slowest stage of paths 1 and 4 is the sum output of a full adder
(FAx1, LVT) with 118 ps and 69 ps of output slew, and the ASAP7 library has
no stronger full adder. In paths 2 and 5 the launching flop drives ten
loads::

        10    7.3704    0.0600    0.0963    0.3293 v column[0].u_column.stage3_magnitude[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         1    1.8045    0.0818    0.0494    0.5321 ^ _18206_/CON (FAx1_ASAP7_75t_R)
                        0.0522    0.0000    1.0668 ^ column[0].u_column.out_magnitude[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.0477   slack (MET)

The launch clocks of paths 1 and 4 come through ``clkbuf_leaf_1_clk`` and
``clkbuf_4_8__f_clk`` and reach the flops 22 ps after the capture clocks, as
timed, after 18.5 ps of common-path credit. Nothing has to change at
+38.8 ps. If margin were wanted here, the first thing to try would be SLVT
for the full adders and majority gates on these chains (the tile is at
5.1% SLVT against a ceiling of 35%), then an even tree for these two leaves.
The project's flat check across the hierarchy finds the same endpoint inside
``u_tile_5`` with +38.7 ps.

Hold at FF
==========

The five worst hold paths at FF are listed in the following table.

==  =================================================  ==============================================  =======  ========================================
No  Start                                              End                                             Slack    Limited by
==  =================================================  ==============================================  =======  ========================================
1   ``act_data[48]``                                   ``act_data_q[48]`` (D)                          +5.7 ps  capture 22.3 ps after the reference pin,
                                                                                                                port buffer and 2 hold buffers (45.2 ps)
2   ``grad_bank_regs[0].grad_slot_regs[1].block[25]``  ``column[1].u_column.stage1_negative[7]`` (SI)  +7.7 ps  clock to QN 36.2 ps, gated launch
                                                                                                                10.9 ps early after credit
3   ``grad_bank_regs[0].grad_slot_regs[1].block[2]``   ``column[0].u_column.stage1_negative[3]`` (SI)  +7.7 ps  as path 2
4   ``grad_bank_regs[0].grad_slot_regs[1].block[15]``  ``grad_data_q[12]`` (SI)                        +7.8 ps  as path 2
5   ``act_data[53]``                                   ``act_data_q[53]`` (D)                          +7.9 ps  as path 1 (47.5 ps)
==  =================================================  ==============================================  =======  ========================================

Paths 1 and 5 enter on the activation data pins. The tile's constraints give
every input 0 ps of hold budget from the registers' mean arrival, since the
top's repeater register and channel wire stand outside (Eisenach-WGU
Specification, Section 5.3). The reference pin sits in a gated branch of the tree and is timed early
(102.0 ps), and the pin register is timed late (124.3 ps), with no common
path to credit. Behind the port buffer stand two hold buffers. The repair on routed wires
stops at a margin of 5 ps (8 ps before routing), which this pin meets::

                        0.0232    0.0039    0.1020 ^ u_shadow.shadow_entry[3].value[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1020 v input external delay
         1    4.5001    0.0160    0.0160    0.1189 v input714/Y (BUFx2_ASAP7_75t_R)
         1    0.5327    0.0050    0.0150    0.1357 v hold1779/Y (BUFx2_ASAP7_75t_R)
         1    0.5835    0.0049    0.0115    0.1472 v hold1780/Y (BUFx2_ASAP7_75t_R)
                        0.0049    0.0000    0.1472 v act_data_q[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0189    0.0026    0.1243 ^ act_data_q[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1343   clock reconvergence pessimism
                                  0.0073    0.1416   library hold time
                                            0.0057   slack (MET)

The same D pins hold +175.3 ps (``act_data_q[48]``) and +169.6 ps
(``act_data_q[53]``) of setup at SS, so one more hold buffer on each would
cost nothing. At the top these paths are timed from the top's own launching
register, and the project's flat check finds +49.5 ps of hold into the
tiles at FF. The tile's +5.7 ps is therefore a figure of its port budget,
not of the assembled design. 11 D pins of the tile hold less than 10 ps at
FF, all of them at input ports.

Paths 2 to 4 are shift paths from the gradient bank registers to the next
flop of their chain. The bank registers are clocked through their clock
gate (``grad_bank_regs[0].grad_slot_regs[1].u_gate``), a branch about 20 ps
shorter than the plain leaf of the capturing flop::

         9   16.4352    0.0139    0.0107    0.0805 ^ grad_bank_regs[0].grad_slot_regs[1].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0154    0.0011    0.1047 ^ grad_bank_regs[0].grad_slot_regs[1].block[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.0731    0.0150    0.0362    0.1408 v grad_bank_regs[0].grad_slot_regs[1].block[25]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                        0.0150    0.0001    0.1409 v column[1].u_column.stage1_negative[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
                        0.0175    0.0010    0.1248 ^ column[1].u_column.stage1_negative[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                 -0.0092    0.1257   clock reconvergence pessimism
                                  0.0075    0.1332   library hold time
                                            0.0077   slack (MET)

They need no change. One hold buffer at such an SI pin costs no functional
setup, where more margin is wanted. 59 SI pins of the tile hold less than
10 ps at FF.

Not checked
===========

Only the slacks of the repeated script were compared with the sign-off's
reports. The flat check's figures are those of its last run
(``build/checks/flat_func_slow.log`` and ``flat_func_fast.log``), which read
the sign-off netlists and parasitics before this sign-off run. No layout,
constraint or setting was changed.
