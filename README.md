# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 at 1.0625 GHz
(941 ps) as a feeder top `wgu` with eight buffer macros and eight identical
tiles `wgu_tile`.

| Top `wgu` (run 127): tiles and buffer macros named, cells coloured by unit, regions dashed, keep-out hatched | Tile `wgu_tile` (run 006): columns, accumulators, result shadow and operand registers by colour |
|---|---|
| ![Routed top](runs/wgu.png) | ![Routed tile](runs/wgu_tile.png) |

## State

The design is signed off at commit 336f2df. `make signoff`, run on that
commit with an empty build folder, rebuilt both levels to GDS in 55 minutes
and gave SIGNOFF PASS from the installed `signoff` command at both levels
(tile 27 checks, top 30 checks, the lock comparison, the check of the levels
and the comparison with `runs/signoff.csv` included), and all nine own
checks passed (`runs/make_signoff.txt`). Every sign-off figure of that run
equals the recorded runs' (the tile on commit cd5a375, the top on commit
1936971; `runs/signoff_wgu_tile.txt`, `runs/signoff_wgu.txt`). The RTL and
the layout have not changed since commit 986a217, which a fresh clone also
signed off at both levels.

Closed: RTL, bench, coverage and mutants in CI, with the reference model's
hand-worked cases and the unit benches (`make tests`); both levels routed to GDS
with no router or DRC marker; setup and hold in both modes at every corner;
clocks, port skew, static drop, power, LVS (metal and vias traced to pins,
as the kit has no device deck), the levels check, flat timing across the
hierarchy and the summed static drop.

Open items, in `signoff/pending`:

- The eight surviving mutants, under the project's own keys (`mutant_tile_*`,
  `mutant_top_*`), each with the reason, found by reading the RTL and the
  specification, that no allowed stimulus shows it: reset values of data
  held behind a valid flag, clock-gate enables during reset, loads that are
  overwritten before use, and a flag whose reset differs only under a reset
  of one edge, which the specification forbids.

The buffer macro has a typical-only timing view, so every figure that
depends on it is an estimate.

## Targets and results

Each figure names the run in `runs/runs.rst` that made it and the commit
that the run was made on. Sign-off figures are at SS (setup) and FF (hold)
with 5% OCV on extracted wires. Figures that depend on the buffer macro rest
on its typical-only view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; again in `make signoff` | run 006, cd5a375 and 986a217 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; again in `make signoff` | run 127, 1936971 and 986a217 |
| Clock, tile | 941 ps at SS | setup +38.8 ps at SS, hold +5.7 ps at FF | run 006, cd5a375 |
| Clock, top | 941 ps at SS | setup +11.1 ps at SS, hold +7.1 ps at FF | run 127, 1936971 |
| Flat timing across the tile pins | met | setup +54.8 ps at SS, hold +27.5 ps at FF (both modes) | runs 006 and 127, `make checks` |
| Flat timing, every path and inside a tile | met | every path +18.6 ps setup, +3.1 ps hold (an input port under the project's constraints); inside a tile +38.7 ps setup, +7.7 ps hold | runs 006 and 127, `make checks` on 525993d |
| Clock skew, top | within the sign-off limits | 51.6 ps, port registers 28.1 ps, slew 46.9 ps | run 127, 1936971 |
| Buffer read to tile register | at most 14 cycles | 12 cycles | run 127, `make checks` |
| Bench throughput | 256 per cycle | 256 multiply-accumulates per cycle | 1936971 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | cd5a375, 1936971 |
| Mutants | survivors answered | tile 93.3%, top 100% (control 90% and 80%), survivors in `signoff/pending` | cd5a375, 1936971 |
| Tile utilization | 58% after routing | 59.1% | run 006 |
| SLVT share | at most 35% per level | tile 5.1%, top 12.3% | runs 006 and 127 |
| Static drop | at most 3% per rail, levels summed | tile 0.15%, top 1.19%, summed at the tile pins 0.38% | runs 006 and 127, `make checks` |
| Power, bench workload | none stated | tile 7.8 mW, top with tiles and macros 154.7 mW | runs 006 and 127 |
| Cells, tile | planned 13,000, synthesis at most 26,000 | first synthesis 12,980 (run 001); frozen RTL 12,890 synthesized, 14,848 routed | run 006 |
| Cells, top own | planned 41,000, synthesis at most 82,000 | first synthesis 41,652 (run 101); frozen RTL 40,799 synthesized, 68,578 routed | run 127 |
| Scan chains | at most 1,000 flops each | 45 chains, 358 to 964 flops, each flushed by `make checks` | runs 006 and 127 |
| Outline, tile | 1:2 | 46.656 x 93.420 um (4,358.6 um2) | run 006 |
| Die, top | from the tile | 304.128 x 304.560 um (92,625.2 um2) | run 127 |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on the tile and the top, then the own checks |
| `make checks` | the own checks: scan shift, reset with unknowns, feeder latency, utilization, SLVT share, summed static drop, flat timing |
| `make tests` | the reference model against its hand-worked cases, and the unit benches of the configuration block, the feeder pipelines, the tile (`COLUMNS` 2 and 1) and a two-job smoke run of the top |
| `make ci` | the test command, which CI runs through `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks at both levels, the flow through placement with its early sign-off, and `make tests` |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface specification, the design review and the
integration notes. Run records are in `runs/`, open items, the bench's
included, in `signoff/pending`.
