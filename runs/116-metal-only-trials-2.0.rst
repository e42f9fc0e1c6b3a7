=========================================================
116: the metal-only trials on release 2.0's layouts
=========================================================

The two trials of record 112, with the same RTL changes and patch files
(``trials/tile.diff``, ``trials/tile.eco``, ``trials/top.diff``,
``trials/top.eco``), were run on copies of release 2.0's routed databases,
the tile of run 009 and the top of run 158, by ``make trial-tile``,
``make trial-top`` and their ``-signoff`` targets, each in its own build
folder. The layout flow's timing and the trials' sign-off configurations
(``trials/tile.toml``, ``trials/top.toml``) are at the 1.2 GHz grade,
833 ps. The patch files name spares by cluster and kind, and the same
clusters stand on the same grid in release 2.0, so they were used as they
are. The top trial's configuration bench passed on the trial's RTL (96,396
checks, 0 failures).

=====================================  ===========================  ===========================
Figure                                 Tile trial                   Top trial
=====================================  ===========================  ===========================
Cells used                             2 spares (INVx1, AO21x1,     3 spares (NAND2x1, INVx1,
                                       cluster c02), the changed    NOR2x1, cluster c057), 4
                                       register                     revision cells, the
                                                                    changed register
Spares' distance from the register     10.9 and 11.1 um             10.3 to 11.0 um
Nets rerouted                          5                            9, and 2 removed
Layers changed                         M2 to M6, V1 to V5           M2 to M7, V1 to V6
Setup at SS, flow, before and after    +29.6, +22.3 ps              +21.1, +21.1 ps
Hold at FF, flow, before and after     +6.2, +6.2 ps                +9.1, +9.1 ps
Setup at SS, sign-off, release, trial  +35.9, +24.3 ps              not run to its end (below)
Hold at FF, sign-off, release, trial   +6.1, +6.1 ps                not run to its end
Stage run time (of which the router)   5 s (1 s)                    33 s (5 s)
Router markers, wiring faults          0, 0                         0, 0
Sign-off, six checks                   PASS (frozen, equiv, slack,  PASS (frozen, equiv, slack,
                                       routing, drc, lvs)           routing, drc, lvs)
=====================================  ===========================  ===========================

Beside record 112's trials on release 1.2 (tile: 5 nets, M2 to M6, 3 s;
top: 9 nets and 2 removed, M2 to M7, 14 s; the sign-off's slack unchanged
at both levels), the nets and layers are the same. The tile trial's new
path, from the reset register through the two spares to ``res_req_q``,
is now the tile's worst at 833 ps: +24.3 ps at sign-off against the
release's +35.9 ps, still above the grade's +10 ps. The tile's sign-off excerpt
is ``runs/trial_wgu_tile_g1200.txt``; record 112's excerpts of release
1.2 are kept as they were.

The top trial's sign-off (``make trial-top-signoff``) was first started
three times beside the release's whole sign-off runs of the top, and each
time the machine ran out of memory and killed it after its frozen check (4
of 4 items) and its equivalence check (6 of 6) had passed. Run again with
one other sign-off run beside it (the machine's memory in use peaked at
about 37 GB of 47 GB), the trial stage was redone from the same inputs
with the same figures (9 nets, 33 s, flow slack +21.1 / +9.1 ps,
configuration bench passed) and the six checks passed in 1,676 s: frozen,
equiv, slack, routing, drc and lvs. The trial's sign-off slack is that of
the release layout, +15.2 ps setup at SS and +7.8 ps hold at FF at 833 ps:
the patched paths are not the top's worst. The top's sign-off excerpt is
``runs/trial_wgu_g1200.txt``.
