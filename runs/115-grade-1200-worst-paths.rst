==========================================================
115: release 2.0, worst paths at sign-off at 833 ps
==========================================================

The paths below come from the whole sign-off runs with ``--record`` of the
1.2 GHz grade on the files of commit f162696: ``wgu_tile_g1200`` (tile run
009, SIGNOFF PASS with 28 checks) and ``wgu_g1200`` (top run 158, SIGNOFF
PASS with 30 checks), reports ``build/signoff/NAME/timing/func/SS/setup.rpt``
and ``build/signoff/NAME/timing/func/FF/hold.rpt``. Register names are given
without their synthesis suffix. Hold does not depend on the period, and the
1.0625 GHz grade's runs (``wgu_tile``, ``wgu``) give the same hold paths
and slacks.

Tile, setup at SS
=================

==  ========  ================================================  ============================================
No  Slack     Start                                             End
==  ========  ================================================  ============================================
1   +35.9 ps  ``column[0].u_column.stage1_negative[4]``         ``column[0].u_column.stage2_carry_row[5]``
2   +36.8 ps  ``column[0].u_column.stage3_scale_product[1]``    ``column[0].u_column.out_magnitude[15]``
3   +37.7 ps  ``grad_data[39]`` (port)                          ``grad_data_q[39]``
4   +38.9 ps  ``act_first`` (port)                              ``act_first_q``
5   +39.2 ps  ``act_data[26]`` (port)                           ``act_data_q[26]``
==  ========  ================================================  ============================================

Paths 1 and 2 are the compressor rows and the scaled product of record 008,
now synthesized for 833 ps. Paths 3 to 5 are input ports of the tile: at
833 ps its port budget of 565 ps leaves it 268 ps for the port buffer, a
short wire and setup. At 941 ps the same layout keeps +143.9 ps.

Tile, hold at FF
================

==  =======  ==========================================  ==========================================
No  Slack    Start                                       End
==  =======  ==========================================  ==========================================
1   +6.1 ps  ``grad_data[79]`` (port)                    ``grad_data_q[79]``
2   +7.1 ps  ``u_shadow.shadow_entry[13].value[14]``     ``u_shadow.shadow_entry[25].value[16]`` (SI)
3   +7.2 ps  ``u_shadow.shadow_entry[16].value[29]``     ``u_shadow.shadow_entry[28].value[12]`` (SI)
4   +7.4 ps  ``u_shadow.shadow_entry[1].value[9]``       ``u_shadow.shadow_entry[9].value[9]`` (SI)
5   +8.3 ps  ``grad_data[78]`` (port)                    ``grad_data_q[78]``
==  =======  ==========================================  ==========================================

As in record 008, the port paths are held to 0 ps of hold budget from the
registers' mean arrival, and the others are scan shift paths.

Top, setup at SS
================

==  ========  =====================  ==================================================
No  Slack     Start                  End
==  ========  =====================  ==================================================
1   +15.2 ps  ``rst_n``              ``u_config.u_queue.u_gate_entry.u_icg`` (enable)
2   +15.9 ps  ``rst_n``              its copy ``clone_1_u_config_u_queue_u_gate_entry_u_icg``
3   +26.7 ps  ``rst_n``              ``u_result_collect.m_res_tlast``
4   +31.7 ps  ``rst_n``              ``u_config.u_queue.job_valid``
5   +32.9 ps  ``rst_n``              ``u_config.u_cross.act_discard[6]``
==  ========  =====================  ==================================================

The worst ``cfg_clk`` path has +185.1 ps (``u_config.status_busy`` to
``u_config.u_regs.s_axil_rdata[2]``). All five worst paths are the core
reset's first-edge endpoints (Eisenach-WGU Specification, Section 8.1),
from the pin with no register added. Path 1 reads: the budget's reference
register is reached at 451.4 ps, the input delay of 416.5 ps (half the
period) follows, and the pin reaches the gate's enable in 145.4 ps through
the port buffer, an inverter, the AO21 of ``load | ~rst_n`` and four BUFx12f
repeaters, all SLVT. The gate's clock pin is reached at 309.2 ps, 142 ps
before the reference, because it roots the tree of its registers::

                              0.4165    0.8679 v input external delay
     3    7.3619    0.0158    0.0209    0.8936 v input110446/Y (BUFx6f_ASAP7_75t_SL)
     1    2.4308    0.0183    0.0189    0.9206 ^ _46958_/Y (AO21x2_ASAP7_75t_SL)
     1   12.0751    0.0179    0.0227    1.0075 ^ load_slew128071/Y (BUFx12f_ASAP7_75t_SL)
                    0.0241    0.0057    1.0133 ^ u_config.u_queue.u_gate_entry.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                    0.0250    0.0002    1.1422 ^ u_config.u_queue.u_gate_entry.u_icg/CLK (ICGx8DC_ASAP7_75t_L)

Before the gate was copied (run 156) its clock pin was reached 197 ps
before the mean (record 114). The butterfly stages, which missed by up to
55.7 ps in record 113, are not among the five worst.

Top, hold at FF
===============

==  =======  ============================================  ============================================
No  Slack    Start                                         End
==  =======  ============================================  ============================================
1   +7.8 ps  ``u_act_pipe.half_value[175]``                ``u_act_pipe.half_value[173]`` (SI)
2   +8.1 ps  ``u_act_pipe.half_value[211]``                ``u_act_pipe.transform_value[196]`` (SI)
3   +8.2 ps  ``u_act_buffer.pair_write_data[141]``         ``u_act_pair_0.u_high`` (macro input)
4   +8.4 ps  ``u_issue_seq.act_passes_left[12]``           ``u_grad_pipe.g_stochastic.round_product[55]``
5   +8.5 ps  ``u_act_pipe.unpack_exponent[105]``           ``u_act_buffer.capture_data[242]``
==  =======  ============================================  ============================================

Path 1 is a scan shift path from a flop's QN straight to the next flop's
SI. Path 3 ends at a buffer macro input and rests on the macro's
typical-only view. The routed repair's hold aim of 9 ps (run 158) left the
sign-off's hold at +7.8 ps, against +4.7 ps in run 157.

Not checked
===========

The paths were read from the sign-off's reports as written; its timing
script was not run again with more fields, as record 008 did. Whether path
4's start and end meet on a scan chain was not looked up.
