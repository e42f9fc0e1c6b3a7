# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 at 1.0625 GHz
(941 ps) as a feeder top `wgu` with eight buffer macros and eight identical
tiles `wgu_tile`.

![Routed tile](runs/wgu_tile.png)

## Targets and results

The figures come from the runs listed in `runs/runs.rst` and from the
commits named in the table. Placement figures are at SS with OCV on ideal
clocks. The top's timing rests on the buffer macro's typical-only view and is
an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, tile | 941 ps | setup slack +7.0 ps at placement | run 003, ce3a592 |
| Clock at SS, top | 941 ps | setup slack +0.3 ps at placement | run 116, c817526 |
| Buffer read to tile register | at most 14 cycles | 12 cycles, stated by RTL assertions; own check not run | 883174f |
| Bench throughput | 256 per cycle | not measured by the top testbench (it does not build yet); 256.00 in the top smoke testbench | 883174f |
| Tile utilization | 58% after routing | 52% at placement | run 003, ce3a592 |
| SLVT share | at most 35% per level | tile 5.1%, top 6.0% | runs 003 and 116 |
| Cells, tile | estimate 24,000 | 12,980 synthesized, 13,631 placed | runs 001 and 003 |
| Cells, top own | estimate 18,000 | 40,732 synthesized, 63,653 placed | run 116, c817526 |
| Scan chains | at most 1,000 flops each | 45 chains, longest 966 (tile), top 807 | run 003, 93768f5 |
| Static IR drop | at most 3% per rail | not measured by sign-off; estimates tile 0.67%, top 2.7% | runs 003 and 116 |
| Sign-off, tile | SIGNOFF PASS | not run; early checks only (PARTIAL) | ce3a592 |
| Sign-off, top | SIGNOFF PASS | not run; early checks only (PARTIAL) | run 116, c817526 |

## State

The design is not signed off. It is signed off only when the installed
`signoff` command gives SIGNOFF PASS at both levels and the project's own
checks pass. The figures below come from commit ad2c297.

Closed: the tile is routed to GDS with its views, and its whole sign-off run
(runs/signoff.csv) passes every check but gatesim: setup +38.8 ps at SS,
hold +5.7 ps at FF, 14,848 cells on a 46.656 x 93.420 um outline (59.1%),
power 7.8 mW, static drop and DRC clean. The top testbench passes with 256
multiply-accumulates per cycle, and mutants and coverage run in CI.

Open, each with its figure in `signoff/pending`: gate-level runs from a
random start fail on RTL assertions evaluated before reset; the routed top
(run 125) keeps 91 router markers at the west end of the stream region and
misses setup by 191.8 ps on the stream inputs, so it has no final database,
GDS or whole sign-off run; the summed static drop and flat timing wait for
that database.

## Tools

The sign-off is the installed `signoff` command. Synthesis, layout,
simulation and equivalence use the tools named, with their versions and the
step that each one runs, in `tools/README.rst`. The flow also needs GNU make,
Python 3, KLayout for the pictures and the ASAP7 platform files of the
installed OpenROAD flow.

## Build and test

| Command | Result |
|---|---|
| `make` | every level as far as the flow reaches |
| `make tile` | the tile with its checks, early sign-off and hand-off views |
| `make top-place` | top synthesis, floorplan and placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the own checks |
| `make ci` | the test command, which CI runs through `.ci/run` |

The documents are in `doc/`: the specification, the interface
specification, the design review and the integration notes.
