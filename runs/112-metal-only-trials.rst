=====================================================
112: metal-only change stage tried at both levels
=====================================================

The metal-only change stage (``flow/common/metal_eco.tcl``, integration
notes, Section 10.3) was tried on copies of release 1.2's routed databases:
the tile of run 007 and the top of run 155. Each trial is one make target
that writes only into its own folder, ``build/trial_wgu_tile/`` and
``build/trial_wgu/``:

- ``make trial-tile`` and ``make trial-top`` copy the release's DEF as the
  start, copy ``rtl/`` and the unit benches and apply the trial's committed
  RTL change (``trials/tile.diff``, ``trials/top.diff``), synthesize the
  changed RTL with the level's settings, list the registers whose next state
  changed (``flow/common/cone_diff.py``), apply the committed patch
  (``trials/tile.eco``, ``trials/top.eco``) to the released database, and
  write the final database, DEF, netlist, parasitics, GDS and views; the top
  trial also runs the configuration unit bench on the trial's RTL;
- ``make trial-tile-signoff`` and ``make trial-top-signoff`` run
  ``signoff run trials/NAME.toml --only frozen,equiv,slack,routing,drc,lvs``
  with ``--out`` in the trial's folder. Each configuration's ``[frozen]``
  section starts from the release's DEF and keeps base_layers, pins,
  pin_order and outline; ``files.synth`` is the trial's resynthesized RTL,
  so equivalence proves the patched layout against the changed RTL.

Neither trial is released: the top's ID differs from what the locked bench
checks.

Tile trial: result request dropped in the cycle after a reset
=============================================================

Change: ``res_req_q <= res_req && reset_n`` in ``wgu_tile``, so that a
result request in the first cycle after ``rst_n`` rises, while the
registered reset ``reset_n`` is still low, is dropped. ``cone_diff.py``
found one register input with a changed next state, ``res_req_q``, whose
new cone is an AND of ``res_req``, ``rst_n`` and the registered reset. The
patch keeps the old next state and ANDs it with ``reset_n``: the reset flop
holds its value inverted (QN), so a spare INVx1 gives ``reset_n``, and a
spare AO21x1 with B left on its tie net is the AND.

Top trial: revision 0x02 and the interrupt held low in a core reset
===================================================================

Change: ``ID_VALUE`` 0x57475502, and ``irq <= |(irq_status & irq_enable) &
~core_reset_view``, so that the interrupt is held low while the core is in
reset. The patch moves revision bit 0 from the tie-high to the tie-low cell
of its pair and bit 1 from the tie-low to the tie-high cell (the verb
``redrive``), and builds the new next state of ``irq`` from three spares
4 to 6 um from the register: a NAND2x1 of the QN outputs of the two
registers whose OR is ``core_reset_view``, an INVx1 of the old next state,
and a NOR2x1 of the two. ``cone_diff.py`` found one register input with a
changed next state, ``irq``; the ID's read register bits 0 and 1 take the
revision nets, whose names and loads did not change.

The configuration unit bench with the trial's own test (an enabled event
raises ``irq``, a core reset holds it low with the status kept, and the
release brings it back) and the ID 0x57475502 passed on the trial's RTL:
96,396 checks, 0 failures (``build/trial_wgu/logs/config_bench.log``). Run
on the release's RTL, the same bench failed with 79 failures: the ID read
0x57475501 at every ID check, and ``irq`` stayed high in the core reset.
``checks/spare_check.py`` reads the revision 0x02 from the trial's DEF.

Results
=======

=====================================  ===========================  ===========================
Figure                                 Tile trial                   Top trial
=====================================  ===========================  ===========================
Cells used                             2 spares (INVx1, AO21x1),    3 spares (NAND2x1, INVx1,
                                       the changed register         NOR2x1), 4 revision cells,
                                                                    the changed register
Nets rerouted (stage, sign-off)        5, 5                         9 and 2 removed, 9
Cells added, removed, moved, resized   0, 2 (see below), 0, 0
Layers changed                         M2 to M6, V1 to V5           M2 to M7, V1 to V6
Setup at SS, flow, before and after    +16.9, +16.9 ps              +49.0, +46.3 ps
Hold at FF, flow, before and after     +8.1, +8.1 ps                +7.0, +7.0 ps
Setup at SS, sign-off, release, trial  +39.3, +39.3 ps
Hold at FF, sign-off, release, trial   +5.9, +5.9 ps
Stage run time (of which the router)   3 s (0 s)                    14 s (3 s)
Router markers, wiring faults          0, 0                         0, 0
Sign-off, six checks                   PASS (frozen, equiv, slack,  PASS (frozen, equiv, slack,
                                       routing, drc, lvs)           routing, drc, lvs)
=====================================  ===========================  ===========================

The sign-off's excerpts are ``runs/trial_wgu_tile.txt`` and
``runs/trial_wgu.txt``; the release's sign-off figures are those of
``runs/signoff_wgu_tile.txt`` and ``runs/signoff_wgu.txt``. At the top the
frozen check gives cells_removed = 2 while its base_layers item passed:
the two cells are the tie cells that the revision change leaves with no net
(bit 0's tie-high and bit 1's tie-low), which its netlist of the trial
lists with no pin joined and the DEF still holds in their places. The
sign-off's worst setup path at SS, ``rst_n`` to
``u_config.u_cross.act_discard[1]``, and its worst hold path at FF are the
release's, so its slack figures did not move.

Nothing stopped the router in either trial. The flow's slack in the table
is its own extraction of the whole database before and after the change
(``reports/start_slack.txt`` and ``reports/eco.txt`` in each folder). At
the top the worst setup path after the change runs from
``u_config.u_cross.core_in_reset`` to ``u_config.u_cross.act_discard[1]``:
the register's QN net gained the NAND2's input and was routed again as a
whole, over M2 to M7, so its other loads moved too. The stage destroys and
reroutes each touched net entirely; splicing only the new branch would keep
the rest of such a net as released, and was not tried.

Every layer from M2 up to the level's top signal layer changed in some
net, so a metal-only change of this stage needs new masks for those
layers and their vias. The base layers (cells, fill, M1 in the cells), the
supply straps and the pins stayed as released, as the frozen check and
``flow/common/def_diff.py`` (``reports/def_diff.txt``: 0 faults) found.
