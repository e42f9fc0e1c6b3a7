# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 at 1.0625 GHz
(941 ps) as a feeder top `wgu` with eight buffer macros and eight identical
tiles `wgu_tile`.

<img src="runs/wgu.png" width="380" alt="Floorplan of the routed top (run 127): eight tiles and eight buffer macros named, cells coloured by unit, placement regions dashed, keep-out hatched">

The table gives every target of the specification against the measured
result. Each figure names the run in `runs/runs.rst` that made it and the
commit that the run was made on. Sign-off figures are at SS (setup) and FF
(hold) with 5% OCV on extracted wires. Figures that depend on the buffer
macro rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | run 006, 5951cc9 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | run 127, 5951cc9 |
| Clock, tile | 941 ps at SS | setup +38.8 ps at SS, hold +5.7 ps at FF | run 006, 5951cc9 |
| Clock, top | 941 ps at SS | setup +11.1 ps at SS, hold +7.1 ps at FF | run 127, 5951cc9 |
| Flat timing across the tile pins | met | setup +54.8 ps at SS, hold +27.5 ps at FF (both modes) | runs 006 and 127, `make checks` |
| Flat timing, every path and inside a tile | met | every path +18.6 ps setup, +3.1 ps hold (an input port under the project's constraints); inside a tile +38.7 ps setup, +7.7 ps hold | runs 006 and 127, `make checks` on 525993d |
| Clock skew, top | within the sign-off limits | 51.6 ps, port registers 28.1 ps, slew 46.9 ps | run 127 |
| Buffer read to tile register | at most 14 cycles | 12 cycles | run 127, `make checks` |
| Bench throughput | 256 per cycle | 256 multiply-accumulates per cycle | 5951cc9 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | 5951cc9 |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 90%, top 100% and 80%; four survivors proven, one in part, three on reading (`signoff/pending`) | 5951cc9 |
| Tile utilization | 58% after routing | 59.1% | run 006 |
| SLVT share | at most 35% per level | tile 5.1%, top 12.3% | runs 006 and 127 |
| Static drop | at most 3% per rail, levels summed | tile 0.15%, top 1.19%, summed at the tile pins 0.38% | runs 006 and 127, `make checks` |
| Power, bench workload | none stated | tile 7.8 mW, top with tiles and macros 154.7 mW | runs 006 and 127 |
| Cells, tile | planned 13,000, synthesis at most 26,000 | first synthesis 12,980 (run 001); frozen RTL 12,890 synthesized, 14,848 routed | run 006 |
| Cells, top own | planned 41,000, synthesis at most 82,000 | first synthesis 41,652 (run 101); frozen RTL 40,799 synthesized, 68,578 routed | run 127 |
| Scan chains | at most 1,000 flops each | 45 chains, 358 to 964 flops, each flushed by `make checks` | runs 006 and 127 |
| Outline, tile | 1:2 | 46.656 x 93.420 um (4,358.6 um2) | run 006 |
| Die, top | from the tile | 304.128 x 304.560 um (92,625.2 um2) | run 127 |

## Release 1.0

Release 1.0 is commit 5951cc9. It hands both levels to chip integration:
their GDS, LEF, Liberty at three corners, netlists, parasitics and
constraints, the specification and model, the pin orders and the
integration notes. `make signoff` in a clean clone of 5951cc9 with an empty
build folder, the lock compared, rebuilt both levels and their views in 68
minutes and gave SIGNOFF PASS from the installed `signoff` command at both
levels (tile 29 checks, top 31, the committed views compared with the
rebuilt ones), and all ten own checks passed (`runs/make_signoff.txt`).
The release bars (`signoff run --release`) then passed at both levels in
the same clone (`runs/release_wgu_tile.txt`, `runs/release_wgu.txt`). The
figures in the table are those of these runs. They equal the whole runs on
the current limits with `--record`, the tile's on commit 57bb37f and the
top's on commit 04522cb (`runs/signoff_wgu_tile.txt`,
`runs/signoff_wgu.txt`). The RTL and the layouts are unchanged since
commit 986a217.

Closed: RTL, bench, coverage and mutants in CI, with the reference model's
hand-worked cases, the unit benches and the formal proofs (`make tests`);
both levels routed to GDS with no router or DRC marker; setup and hold in
both modes at every corner; clocks, port skew, static drop, power, LVS
(metal and vias traced to pins, as the kit has no device deck), the levels
check, flat timing across the hierarchy, the summed static drop, and the
hand-off views with the sign-off's rebuilt check and the LEF check.

Open items and weaknesses:

- Eight mutants survive the bench (tile 20, 26, 97 and 105; top 93, 94, 99
  and 106), within the sign-off's bars, and stand in `signoff/pending`
  under the project's own keys. Formal proofs in `tests/formal` show that
  no allowed stimulus reveals 26, 105, 94 and 106, and prove 99 as far as
  the tiles' activation bus. The reasons for 20, 93 and 97, and for the
  rest of 99, rest on reading alone. Mutant 20 shows at `m_res_tdata` while
  `m_res_tvalid` is 0, where the interface specification gives the data no
  meaning. The proofs start from a state of zeros.
- The buffer macro has a typical-only timing view and no GDS, so every
  figure that depends on it is an estimate. The closest is hold into a
  macro input at FF, +12.5 ps. The chip must supply the memory's own views
  (integration notes, Section 10).
- The kit's simulation model of the macro ORs a write into the old word, so
  benches that read macro data use the project's own model.
- The top's margins are thin (+11.1 ps setup, +7.1 ps hold). Record 107
  finds hold buffers on four worst setup paths that are not needed there,
  and stream input gates left outside their region, and names the ECO to
  try for each. The top's cells grow by 68% from synthesis to routing
  (record 108), a finding for later area recovery.
- The tile's Liberty views, with which the top was built and signed off,
  are timed on the layout flow's extraction, which gives about 12% more
  wire capacitance than the sign-off's.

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
