# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 at 1.0625 GHz
(941 ps) as a feeder top `wgu` with eight buffer macros and eight identical
tiles `wgu_tile`.

<img src="runs/wgu.png" width="380" alt="Floorplan of the routed top (run 154, release 1.1): eight tiles and eight buffer macros named, cells coloured by unit, placement regions dashed, keep-out hatched">

The table gives every target of the specification, and release 1.1's own
targets for the top, against the measured results of release 1.0 and
release 1.1. Each figure names the run in `runs/runs.rst` that made it.
Sign-off figures are at SS (setup) and FF (hold) with 5% OCV on extracted
wires. Figures that depend on the buffer macro rest on its typical-only
view and are estimates. The tile is the same in both releases.

| Target | Specification | Release 1.0 (5951cc9) | Release 1.1 | Runs |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | same tile; see Release 1.1 | 006 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | SIGNOFF PASS, 30 checks with `--record` on 982f330; see Release 1.1 | 127, 154 |
| Clock, tile | 941 ps at SS | setup +38.8 ps at SS, hold +5.7 ps at FF | unchanged | 006 |
| Clock, top | 941 ps at SS; release 1.1: setup at least +25 ps, hold at least +5 ps | setup +11.1 ps, hold +7.1 ps | setup +44.1 ps, hold +6.1 ps (met) | 127, 154 |
| Flat timing, every path | met; release 1.1: setup at least +25 ps, hold at least +3 ps | setup +18.6 ps, hold +3.1 ps | setup +34.9 ps, hold +6.1 ps (met) | 127, 154, `make checks` |
| Flat timing, inside a tile and across its pins | met | inside +38.7 / +7.7 ps, pins +54.8 / +27.5 ps | inside +38.7 / +7.7 ps, pins +129.1 / +16.4 ps | `make checks` |
| Top's own cells, final database | release 1.1: at most 56,000 | 68,578 | 60,285 (missed; `signoff/pending`, record 109) | 127, 154 |
| Top's own cell area | release 1.1: at most 8,400 um2 | 9,383.1 um2 | 8,991.3 um2 (missed; `signoff/pending`, record 109) | 127, 154 |
| Power, bench workload | release 1.1: lower | 154.7 mW, the top's own 43.8 mW | 154.1 mW, the top's own 43.3 mW (met) | 127, 154 |
| Clock skew, top | within the sign-off limits | port registers 28.1 ps | port registers 38.0 ps at SS (limit 47.05) | 127, 154 |
| Buffer read to tile register | at most 14 cycles | 12 cycles | 12 cycles | `make checks` |
| Bench throughput | 256 per cycle | 256 multiply-accumulates per cycle | same | -- |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | same RTL and bench | -- |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 90%, top 100% and 80%; four survivors proven, one in part, three on reading (`signoff/pending`) | same | -- |
| Tile utilization | 58% after routing | 59.1% | unchanged | 006 |
| SLVT share | at most 35% per level | tile 5.1%, top 12.3% | tile 5.1%, top 14.1% | 006, 154 |
| Static drop | at most 3% per rail, levels summed | tile 0.15%, top 1.19%, summed 0.38% | tile 0.15%, top 1.05%, summed 0.38% | 006, 154, `make checks` |
| Cells, tile | planned 13,000, synthesis at most 26,000 | first synthesis 12,980 (run 001); frozen RTL 12,890 synthesized, 14,848 routed | unchanged | 006 |
| Cells, top own, synthesis | planned 41,000, at most 82,000 | first synthesis 41,652 (run 101); frozen RTL 40,799 | unchanged | 101, 127 |
| Scan chains | at most 1,000 flops each | 45 chains, 358 to 964 flops, each flushed | same chains, each flushed | `make checks` |
| Outline, tile and die | 1:2; from the tile | 46.656 x 93.420 um; die 304.128 x 304.560 um | unchanged | 006, 154 |

## Release 1.1

Release 1.1 is commit 5ce91ec (tag `release-1.1`). `make signoff` in a
clean clone of it with an empty build folder, the lock compared, rebuilt
both levels and their views in 57 minutes and gave SIGNOFF PASS at both
levels (tile 29 checks, top 31, the committed views compared with the
rebuilt ones and the figures with `runs/signoff.csv`), and all ten own
checks passed (`runs/make_signoff.txt`). The release bars
(`signoff run --release`) then passed at both levels in the same clone,
the tile's with 29 checks (`runs/release_wgu_tile.txt`) and the top's with
31 (`runs/release_wgu.txt`). The figures of release 1.1 in the table are
those of these runs. It keeps release 1.0's RTL,
function, outline, pins and tiles, and recovers area, hold buffers and setup
margin at the top (record 109): hold is repaired after the clock tree and on
the extracted routed wires, not on global routes, where the clock estimate
saw misses that the routed layout does not have; the placer's own buffers
are not kept; the repairs aim at setup margins; the stream inputs' gates
join the streams region; and clock clusters are smaller. The top's worst
paths are in record 110. The whole top run with `--record` on commit
982f330 gave SIGNOFF PASS with 30 checks (`runs/signoff_wgu.txt`), and
`runs/signoff.csv` holds its figures. The tile's layout and views are
unchanged, byte for byte, from release 1.0.

Closed: every release 1.0 item below, on the new layout; setup, flat setup,
hold and power targets of release 1.1.

Open items and weaknesses:

- The top's own cells (60,285 against 56,000) and cell area (8,991.3 um2
  against 8,400 um2) miss release 1.1's targets. Record 109 gives the
  attempts (no placer buffers kept, a longer wire bound, hold padding only
  where it misses, a denser placement) and what limits them: design repair
  at the placement puts 7,338 slew repeaters on the buffer macros' write
  data and the tiles' operand pins. Both stand in `signoff/pending`.
- The scan enable tree (685 cells) and the scan chain buffers (1,524) were
  not reduced on their own; whether each is needed was not checked.
- Eight mutants survive the bench (tile 20, 26, 97 and 105; top 93, 94, 99
  and 106), within the sign-off's bars, and stand in `signoff/pending`
  under the project's own keys. Formal proofs in `tests/formal` show that
  no allowed stimulus reveals 26, 105, 94 and 106, and prove 99 as far as
  the tiles' activation bus. The reasons for 20, 93 and 97, and for the
  rest of 99, rest on reading alone. The proofs start from a state of
  zeros.
- The buffer macro has a typical-only timing view and no GDS, so every
  figure that depends on it is an estimate. The closest is hold into a
  macro input at FF, +14.6 ps in the layout flow's timing of run 154. The
  chip must supply the memory's own views (integration notes, Section 10).
- The kit's simulation model of the macro ORs a write into the old word, so
  benches that read macro data use the project's own model.
- The tile's Liberty views, with which the top was built and signed off,
  are timed on the layout flow's extraction, which gives about 12% more
  wire capacitance than the sign-off's.
- No chip-level run exists, so no halo figure has been checked.
- The flow's own timing reads the core reset's port paths about 13.5 ps
  better than the sign-off, so the repair on extracted wires aims at 55 ps
  (record 109).

A dry run of `.ci/run` on release 1.1 in a fresh clone with an empty HOME
exited 0 in 841 s.

To rebuild release 1.0, check out its commit and build it in an empty
build folder: `git checkout 5951cc9 && make signoff`.

## Release 1.0

Release 1.0 is commit 5951cc9. `make signoff` in a clean clone of 5951cc9
with an empty build folder, the lock compared, rebuilt both levels and
their views in 68 minutes and gave SIGNOFF PASS at both levels (tile 29
checks, top 31), and all ten own checks passed. The release bars
(`signoff run --release`) then passed at both levels in the same clone.
Those runs' excerpts are in the history of `runs/` at commit b67ac39.

## Views

`make views` builds the hand-off views of each level into
`build/wgu_tile/views/` and `build/wgu/views/`: the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the final netlist, the SPEF and the SDC
of each mode. `make signoff` builds them before the sign-off runs, which
compare the committed LEF and Liberty views in `views/` with the ones just
built. The integration notes (`doc/integration.rst`) describe each view, the
outline and keep-out, supply, clocks, resets, port timing, scan and pin
orders, and the estimates that rest on the buffer macro's typical-only
view. The floorplan of the tile is drawn in `runs/wgu_tile.png`, and
`make pictures` draws both.

## RTL freeze

The RTL is frozen at commit 9443ffe. The frozen outlines are the tile's
46.656 x 93.420 um (4,358.6 um2, run 006) and the top die's
304.128 x 304.560 um (92,625.2 um2, run 127). After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
specification (Section 11.3) holds the same table.

## Tools

The sign-off is the installed `signoff` command. Synthesis, layout,
simulation and equivalence use the tools named, with their versions and the
step that each one runs, in `tools/README.rst`. The flow also needs GNU make,
Python 3 with the KLayout module (pictures and the GDS merge), Verilator and
the ASAP7 platform files of the installed OpenROAD flow.

## Build and test

| Command | Result |
|---|---|
| `make` | both levels to GDS, with their views and pictures |
| `make tile` | the tile with its checks, early sign-off and hand-off views |
| `make top` | the top to GDS on the tile's views |
| `make views` | the hand-off views of both levels (Views) |
| `make pictures` | the floorplan pictures of both levels, copied to `runs/` |
| `make signoff` | every level from a clean checkout to GDS with its views, then `signoff` on the tile and the top, then the own checks |
| `make checks` | the own checks: scan shift, reset with unknowns, feeder latency, utilization, SLVT share, summed static drop, flat timing, the hand-off LEF against the layouts |
| `make tests` | the reference model against its hand-worked cases, and the unit benches of the configuration block, the feeder pipelines, the tile (`COLUMNS` 2 and 1) and a two-job smoke run of the top, and the formal proofs that answer surviving mutants (`tests/formal`) |
| `make ci` | the test command, which CI runs through `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks at both levels, the flow through placement with its early sign-off, and `make tests` |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface specification, the design review and the
integration notes. Run records are in `runs/`, open items, the bench's
included, in `signoff/pending`.
