======================================================
110: top level of release 1.1, worst paths at sign-off
======================================================

Release 1.1's top (run 154, record 109) closes with +44.1 ps of setup slack
at SS and +6.1 ps of hold slack at FF. These figures and the paths below
come from the whole sign-off run with ``--record`` on commit 982f330, which
ended in SIGNOFF PASS with 30 checks passed (``runs/signoff_wgu.txt``;
reports ``build/signoff/wgu/timing/func/SS/setup.rpt`` and
``build/signoff/wgu/timing/func/FF/hold.rpt``). The reports list five paths
for each clock group. The tables below take the five worst of either group
in mode func; mode shift gives the same hold paths and more setup slack.
Register names are given without their synthesis suffix.

Setup at SS
===========

==  ========  =====================================  =========================================
No  Slack     Start                                  End
==  ========  =====================================  =========================================
1   +44.1 ps  ``rst_n``                              ``u_result_collect.m_res_tlast``
2   +54.2 ps  ``rst_n``                              ``u_config.u_queue.u_gate_entry.u_icg``
                                                     (clock-gate enable)
3   +59.8 ps  ``u_act_pipe.align_value[36]``         ``u_act_pipe.half_value[167]``
4   +65.0 ps  ``u_act_pipe.align_value[120]``        ``u_act_pipe.half_value[40]``
5   +66.2 ps  ``u_grad_pipe.half_value[183]``        ``u_grad_pipe.transform_value[254]``
==  ========  =====================================  =========================================

The worst ``cfg_clk`` path has +189.8 ps (``s_axil_araddr[3]`` to
``u_config.u_regs.s_axil_rdata[6]``). Paths 1 and 2 carry the core reset
from its pin, whose budget counts from the reference register that the
sign-off picks at the mean clock arrival. In run 148's report, path 1
spent 337.7 ps from the pin to the D pin through 13 stages, eight of them
repeaters of the reset tree behind the port buffer, and its capture
register in the collector was reached about 60 ps before the reference
register. Paths 3 to 5 are butterfly stages of the
feeder pipelines (record 103), with 42 to 44 stages each in the report. No
stream input path and no path with hold buffers at its end is among them.

Hold at FF
==========

==  ========  ============================================  ===============================================
No  Slack     Start                                         End
==  ========  ============================================  ===============================================
1   +6.1 ps   ``u_act_pipe.transform_value[91]``            ``u_grad_buffer.pair_write_data[68]`` (SI)
2   +6.8 ps   ``u_config.u_regs.g_seed[2].seed_word[8]``    ``u_config.u_regs.g_seed[0].seed_word[6]`` (SI)
3   +6.9 ps   ``u_config.u_regs.passes_m1[5]``              ``u_config.u_regs.g_seed[0].seed_word[1]`` (SI)
4   +7.0 ps   ``u_grad_stream.skid_data[1][126]``           ``u_grad_stream.skid_data[1][182]`` (SI)
5   +7.1 ps   ``u_act_pipe.align_value[13]``                ``u_act_pipe.align_value[129]`` (SI)
==  ========  ============================================  ===============================================

All five are scan shift paths, from a flop's QN to the next flop's SI,
which the layout times with scan enable free. Path 1 has one hold buffer
(``hold136186``) between the two flops, and the others none. They meet the
repair's 5 ps margin with 1 to 2 ps more, as the repair on extracted wires
aimed at 7 ps (record 109). The layout flow's timing of the same database
gives +14.6 ps for the closest hold into a buffer macro input
(``u_act_pair_0.u_low/wd_in[111]``), which rests on the macro's typical-only
view; the sign-off's reports do not list that path.

Flat timing
===========

``make checks`` on the sign-off's netlists and parasitics of both levels
gives +34.9 ps of setup at SS on every path (path 1 above, timed flat),
+38.7 ps inside a tile, +129.1 ps across the tile pins, and +6.1 ps of hold
at FF on every path (path 1 of the hold table), +7.7 ps inside a tile and
+16.4 ps across the tile pins.
