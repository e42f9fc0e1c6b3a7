=============================================
107: top level, worst paths at sign-off
=============================================

The top closes with +11.1 ps of setup slack at SS and +7.1 ps of hold slack
at FF. These figures and the paths below come from the whole sign-off run of
the top on commit 04522cb, on the layout of run 127, which ended in SIGNOFF
PASS with 29 checks passed (reports
``build/signoff/wgu/timing/func/SS/setup.rpt`` and
``build/signoff/wgu/timing/func/FF/hold.rpt``). The run on commit 336f2df,
on the same layout, lists the same paths with the same slacks in all four
reports. The reports list five paths for each clock, but without input pins,
so a wire cannot be told from the cell that drives it. The sign-off's own
timing script (``sta.tcl`` beside the reports, with its own command line)
was therefore run again on a copy of the database, parasitics and Liberty
files of the run on 336f2df, with ``input_pins`` added to the report fields
and nothing else changed. It gave the same slack on every path of all four
reports, and the stage delays and excerpts below are taken from it. Register
names are given without their synthesis suffix (``$_DFF_P_`` and the like)
in the tables.

Setup at SS
===========

The five worst setup paths at SS are listed in the following table. All are
in the clock group ``clk``. The worst ``cfg_clk`` path has +245.0 ps.

==  ====================  ===================================  ========  ==================================
No  Start                 End                                  Slack     Limited by
==  ====================  ===================================  ========  ==================================
1   ``rst_n``             ``u_config.u_cross.act_discard[7]``  +11.1 ps  3 hold buffers at D (88.2 ps),
                                                                         6 repeaters (189.6 ps)
2   ``s_act_tdata[191]``  ``u_act_stream.skid_data[0][191]``   +18.4 ps  7 buffers (312.4 ps) on a net that
                                                                         goes round the streams region
3   ``rst_n``             ``u_config.u_queue.job_seeds[197]``  +18.4 ps  4 hold buffers at D (125.0 ps),
                                                                         7 repeaters (190.2 ps)
4   ``rst_n``             ``u_config.u_queue.job_seeds[52]``   +18.6 ps  4 hold buffers at D (127.3 ps),
                                                                         7 repeaters (184.0 ps)
5   ``rst_n``             ``u_config.u_queue.job_seeds[161]``  +18.7 ps  4 hold buffers at D (126.4 ps),
                                                                         7 repeaters (189.4 ps)
==  ====================  ===================================  ========  ==================================

All five start at a port, so the launch is the reference pin that the port
budget counts from (``u_act_pipe.round_magnitude[7]/CLK``, 454.4 ps derated
late), and the capture register is derated early with no common path to
credit. The capture registers are reached 56 to 64 ps before the reference
pin as timed, about 42 ps of it from the 5% derates on a 0.43 ns tree.

Core reset into the configuration
---------------------------------

Paths 1, 3, 4 and 5 carry the core reset to the configuration core side,
which is reset straight from the pin (Eisenach-WGU Specification,
Section 8.1). The ``rst_n`` pin stands on the north edge at x = 143.0 um,
``act_discard[7]`` at (254.8, 213.6) um and ``job_seeds[52]`` at
(268.2, 268.7) um. Of the 470.5 ps of the cycle that are left inside, the
data take 349 to 363 ps from the pin to the D pin. The reset tree takes 184
to 190 ps of it, and the last three or four cells before each D pin are
hold buffers, 88 to 127 ps::

                                  0.4705    0.9249 v input external delay
         1    2.7702    0.0218    0.0097    0.9346 v rst_n (in)
         1    0.7603    0.0155    0.0294    1.1995 v _68037_/Y (AO32x1_ASAP7_75t_SL)
         1    0.6073    0.0108    0.0301    1.2296 v hold39181/Y (BUFx2_ASAP7_75t_R)
         1    0.7927    0.0116    0.0289    1.2586 v hold39182/Y (BUFx2_ASAP7_75t_R)
         1    0.6956    0.0111    0.0289    1.2875 v hold42166/Y (BUFx2_ASAP7_75t_R)
                        0.0111    0.0001    1.2876 v u_config.u_cross.act_discard[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                            0.0111   slack (MET)

These hold buffers serve another path into the same D pin. The last gate
before them (an AO32 at ``act_discard[7]``, an AND2 at ``job_seeds[52]``)
joins the reset with data from a ``cfg_clk`` register of
``u_config.u_regs``, and the hold buffers stand between that gate and the
D pin, so the reset pays for them as well.
The hold slack that these D pins keep at FF is shown in the following table
(sign-off, worst path to each pin).

===================================  ==========  ===========================================
D pin                                Hold at FF  From
===================================  ==========  ===========================================
``u_config.u_cross.act_discard[7]``  +76.1 ps    ``u_config.u_regs.act_discard[7]``
``u_config.u_queue.job_seeds[197]``  +69.0 ps    ``u_config.u_regs.g_seed[6].seed_word[5]``
``u_config.u_queue.job_seeds[52]``   +65.7 ps    ``u_config.u_regs.g_seed[1].seed_word[20]``
``u_config.u_queue.job_seeds[161]``  +70.3 ps    ``u_config.u_regs.g_seed[5].seed_word[1]``
===================================  ==========  ===========================================

At FF the three buffers in front of ``act_discard[7]`` take 35 ps of its
hold path and the four in front of ``job_seeds[52]`` 51.5 ps, so both pins
would still hold more than the repair's 5 ps margin without them. Four of
these buffers (``hold39181``, ``hold39182``, ``hold42166`` and
``hold39548``) first appear after the clock tree stage. The global-route
stage's log reports 3,748 hold buffers, when the flow's timing on global
routes saw -51.7 ps of hold, and the ECO stage's log none. The crossing into
the core side needs some hold delay, because the ``u_regs`` registers are
reached 43 to 53 ps before the core-side registers at FF as timed (206.3 to
216.8 ps against 259.3 to 259.8 ps). Record 108 counts 1,129 hold buffers
in front of ``u_config`` registers.

These surplus hold buffers cost margin on the worst setup paths, but no
path fails, so the layout was left as signed off. The fix to try next is an ECO that takes them out of these D pins down
to the 5 ps margin at FF, or that moves the hold delay onto the
gate's input from ``u_regs``, which the reset does not pass. Either
gives back up to 88 to 127 ps on these four paths. Registering the reset
once more for the core side would also do, but it changes the reset timing
of Section 8.1.

Stream input
------------

Path 2 runs from ``s_act_tdata[191]``, which enters at (0.04, 145.8) um, to
its skid register 32 um away, at (16.7, 160.7) um. The port has two loads,
the skid multiplexers ``_54856_`` and ``_55115_`` (AO32), which stand just
above the streams region at y = 195 to 198 um (the region ends at
194.16 um). The net's repeaters stand just below the region (y = 108.5 um)
and east of it (x = 39 to 49 um), so the net goes round the region. From
cell to cell the route measures about 240 um, where the multiplexers stand
67 um from the pin::

                                  0.4230    0.8774 v input external delay
         1    5.5012    0.0283    0.0351    0.9357 v max_length23805/Y (BUFx2_ASAP7_75t_SL)
         1   22.2868    0.0153    0.0234    1.0043 v max_length44866/Y (BUFx12f_ASAP7_75t_SL)
                        0.0943    0.0309    1.0352 v max_length44867/A (BUFx2_ASAP7_75t_R)
         1    5.3679    0.0394    0.0676    1.1027 v max_length44867/Y (BUFx2_ASAP7_75t_R)
         1   17.0856    0.0215    0.0256    1.1318 v max_length30785/Y (BUFx12f_ASAP7_75t_SL)
         2    1.5642    0.0140    0.0325    1.1754 v max_length31916/Y (BUFx2_ASAP7_75t_L)
                        0.0296    0.0025    1.2520 v u_act_stream.skid_data[0][191]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_R)
                                            0.0184   slack (MET)

The streams group holds the skid registers and the gates that read only
region registers. A skid multiplexer also reads a port, so it stays out of
the group, and the legalizer keeps every cell outside the group out of the
region. A query on the final DEF (not committed) found all 1,030 first
gates behind the 516 stream input ports, and all 1,753 buffers on those
ports' nets, outside the streams region. 397 of the ports have three
buffers or more. This costs margin too, with no path failing. The fix to try next is to
let the group also take the gates that read only region registers and
stream input ports, and the buffers that such a port drives. Record 105
found the region full, so its fill must be checked with them.

Hold at FF
==========

The five worst hold paths at FF are listed in the following table. All five
are shift paths, from a scan flop's QN to the SI pin of the next flop in its
chain, over 0.1 to 0.2 ps of wire. The functional mode holds scan enable
low, but the SI pin's hold check does not depend on it, so these paths are
timed in both modes, with the same +7.1 ps in the shift mode.

==  ==============================================  ===============================================  =======  ===================================
No  Start (QN)                                      End (SI)                                         Slack    Limited by
==  ==============================================  ===============================================  =======  ===================================
1   ``u_grad_pipe.g_stochastic.round_product[90]``  ``u_grad_pipe.g_stochastic.round_product[93]``   +7.1 ps  clock to QN 24.9 ps (SDFHx1, SLVT),
                                                                                                              one leaf, ``clkbuf_leaf_532_clk``
2   ``u_grad_pipe.g_stochastic.round_product[75]``  ``u_grad_pipe.g_stochastic.round_product[144]``  +7.4 ps  clock to QN 25.4 ps (SDFHx1, SLVT),
                                                                                                              one leaf, ``clkbuf_leaf_509_clk``
3   ``u_act_pipe.unpack_exponent[56]``              ``u_act_buffer.capture_data[120]``               +7.4 ps  clock to QN 24.1 ps (SDFHx4, SLVT),
                                                                                                              one leaf, ``clkbuf_leaf_144_clk``
4   ``u_act_buffer.capture_data[183]``              ``u_act_buffer.capture_data[226]``               +7.7 ps  clock to QN 32.7 ps (SDFHx1, LVT),
                                                                                                              capture 7.6 ps late after credit
5   ``u_act_pipe.half_value[42]``                   ``u_act_pipe.half_value[43]``                    +7.9 ps  clock to QN 25.5 ps (SDFHx1, SLVT),
                                                                                                              one leaf, ``clkbuf_leaf_239_clk``
==  ==============================================  ===============================================  =======  ===================================

Four of the five pairs hang on one leaf buffer, and the common-path credit
(31 to 34 ps) takes back nearly all of the derated difference. What holds them is
the launching flop's clock-to-QN against 10 ps of uncertainty and 7 to 9 ps
of hold time. All five launching flops were synthesized as RVT or LVT,
and setup repair made four of them SLVT. Paths 1 and 4 read::

         2    1.3011    0.0133    0.0249    0.2404 v u_grad_pipe.g_stochastic.round_product[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0133    0.0001    0.2405 v u_grad_pipe.g_stochastic.round_product[93]$_DFF_P_/SI (SDFHx3_ASAP7_75t_L)
                                 -0.0332    0.2259   clock reconvergence pessimism
                                  0.0076    0.2334   library hold time
                                            0.0071   slack (MET)

         3    2.0252    0.0181    0.0327    0.2583 v u_act_buffer.capture_data[183]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0181    0.0001    0.2584 v u_act_buffer.capture_data[226]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                 -0.0165    0.2432   clock reconvergence pessimism
                                  0.0075    0.2507   library hold time
                                            0.0077   slack (MET)

The repair's 5 ps margin was met without a buffer, so none was added, and
nothing has to change. Where more margin is wanted, one hold buffer at an SI
pin costs no functional setup, since shift runs at 10 ns. 34 SI pins and 2
D pins of the top hold less than 10 ps at FF.

The worst functional hold is at a stream input, ``s_act_tdata[78]`` into
``u_act_stream.skid_data[1][78]`` (+7.9 ps). Its skid register is reached
37.4 ps after the reference pin at FF (256.3 against 218.9 ps), and one hold
buffer (``hold35905``, 21.4 ps) stands behind the pin. The project's flat
check across the hierarchy (``checks/flat_timing.tcl``) reports +3.1 ps at
the same D pin. The difference between the two was not analysed.

Buffer macros
=============

None of the ten paths above passes a buffer macro. The macro has a typical
view only, so the sign-off derates its cell delays by 10% (0.90 and 1.10)
against 5% elsewhere, and its 50 ps setup and hold requirements come from
that typical view at every corner. The margins that rest on this view are
shown in the following table. The paths into the macros are from the
sign-off's reports, and those from the macros' read data from the repeated
script, asked for paths from the macros' clock pins.

========================  ======  =========  ================================================
Check                     Corner  Slack      Worst path
========================  ======  =========  ================================================
Hold into a macro input   FF      +12.5 ps   ``u_act_buffer.pair_write_data[91]`` to
                                             ``u_act_pair_0.u_low/wd_in[91]``
Setup into a macro input  SS      +132.5 ps  ``u_grad_buffer.pair_write_data[136]`` to
                                             ``u_grad_pair_1.u_high/wd_in[8]``
Setup from read data      SS      +427.3 ps  ``u_act_pair_0.u_high/rd_out[33]`` (239.8 ps) to
                                             ``u_act_buffer.capture_data[161]``
Hold from read data       FF      +172.2 ps  ``u_act_pair_1.u_high/rd_out[31]`` (196.2 ps) to
                                             ``u_act_buffer.capture_data[159]``
========================  ======  =========  ================================================

Only the hold into the macro inputs is close. It rests on the typical view's
50 ps hold requirement, which the FF corner takes unchanged, so a real fast
view could move it either way.

Not checked
===========

Only the slacks of the repeated script were compared with the sign-off's
reports. The hold slack that the D pins of paths 1, 3, 4 and 5 would keep
without their hold buffers was estimated by subtracting the buffers'
delays, not timed. No layout, constraint or setting was changed.
