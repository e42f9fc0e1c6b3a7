# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 at 1.0625 GHz
(941 ps) as a feeder top `wgu` with eight buffer macros and eight identical
tiles `wgu_tile`.

<img src="runs/wgu.png" width="380" alt="Floorplan of the routed top (run 155, release 1.2): eight tiles and eight buffer macros named, cells coloured by unit, spare cells red, placement regions dashed, keep-out hatched">

The table gives every target of the specification and the project's own
release targets against the measured results of release 1.1 and release
1.2. Each figure names the run in `runs/runs.rst` that made it. Sign-off
figures are at SS (setup) and FF (hold) with 5% OCV on extracted wires.
Figures that depend on the buffer macro rest on its typical-only view and
are estimates. Cell figures say whether they count spare cells.

| Target | Specification | Release 1.1 (5ce91ec) | Release 1.2 | Runs |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | SIGNOFF PASS, 29 checks in a clean clone of f9c1589; release bars passed | 006, 007 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | SIGNOFF PASS, 31 checks in a clean clone of f9c1589; release bars passed | 154, 155 |
| Clock, tile | 941 ps at SS; at least +25 ps setup, +5 ps hold | setup +38.8 ps, hold +5.7 ps | setup +31.7 ps, hold +7.7 ps (met) | 006, 007 |
| Clock, top | 941 ps at SS; at least +25 ps setup, +5 ps hold | setup +44.1 ps, hold +6.1 ps | setup +39.3 ps, hold +5.9 ps (met) | 154, 155 |
| Flat timing, every path | met; at least +25 ps setup, +3 ps hold | setup +34.9 ps, hold +6.1 ps | setup +31.7 ps, hold +6.0 ps (met) | 154, 155, `make checks` |
| Flat timing, inside a tile and across its pins | met | inside +38.7 / +7.7 ps, pins +129.1 / +16.4 ps | inside +31.7 / +7.8 ps, pins +75.4 / +16.6 ps | `make checks` |
| Spare cells, reach | release 1.2: a spare of each kind within 20 um (tile), 30 um (top) of every cell | none | tile 144 in 12 clusters, within 14.7 um; top 943 in 78 clusters, within 25.4 um (met) | 007, 155, `make checks` |
| Spare cells, area | release 1.2: at most 2% of own cell area | none | tile 15.22 um2 (0.59%), top 100.98 um2 (1.12%) (met) | 007, 155 |
| Revision | release 1.2: metal-programmable, reads 0x01 | constant | eight tie pairs, reads 0x01 from the layout; 0x02 in the metal-only trial | 155, record 112 |
| Metal-only change stage | release 1.2: scripted, tried at both levels | none | tile and top trials, six sign-off checks passed each (record 112) | 007, 155 |
| Top's own cells, final | release 1.1: at most 56,000 | 60,285 (missed) | 63,018 without spares, 63,961 with (missed; `signoff/pending`, record 111) | 154, 155 |
| Top's own cell area | release 1.1: at most 8,400 um2 | 8,991.3 um2 (missed) | 9,002.9 um2 without spares, 9,103.9 um2 with (missed) | 154, 155 |
| Power, bench workload | -- | 154.1 mW, the top's own 43.3 mW | 155.3 mW, the top's own 43.4 mW (spares 0.1 mW) | 154, 155 |
| Clock skew, top | within the sign-off limits | port registers 38.0 ps at SS (limit 47.05) | port registers 33.1 ps at SS (limit 47.05) | 154, 155 |
| Buffer read to tile register | at most 14 cycles | 12 cycles | 12 cycles | `make checks` |
| Bench throughput | 256 per cycle | 256 multiply-accumulates per cycle | same | -- |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | same bench; RTL changed only by the revision cells; coverage check passed at both levels | -- |
| Mutants | 85% of 30, 70% of 20 in control | within the bars; eight survivors (`signoff/pending`) | mutants check passed at both levels (runs 007 and 155); the listed survivors stand in `signoff/pending` | -- |
| Tile utilization | 58% +/- 2 points after routing | 59.1% | 60.0% with spares (met, at the edge) | 006, 007 |
| SLVT share | at most 35% per level | tile 5.1%, top 14.1% | tile 6.5%, top 9.3% of all cells with spares | 007, 155 |
| Static drop | at most 3% per rail, levels summed | tile 0.15%, top 1.05%, summed 0.38% | tile 0.16%, top 1.03%, summed 0.39% | 007, 155, `make checks` |
| Cells, tile | planned 13,000, synthesis at most 26,000 | frozen RTL 12,890 synthesized, 14,848 routed | 12,890 synthesized; 15,043 routed without spares, 15,187 with | 006, 007 |
| Cells, top own, synthesis | planned 41,000, at most 82,000 | 40,799 | 40,781 (the revision byte no longer folded) | 154, 155 |
| Scan chains | at most 1,000 flops each | 45 chains, 358 to 964 flops, each flushed | same chains, each flushed; no spare flop in a chain | `make checks` |
| Outline, tile and die | 1:2; from the tile | 46.656 x 93.420 um; die 304.128 x 304.560 um | unchanged, with pins, pin order and floorplan boxes | 007, 155 |

## Release 1.2

Release 1.2 is commit f9c1589 (tag `release-1.2`). It adds spare
cells at both levels, a metal-programmable revision byte in the ID register
and a scripted metal-only change stage, and keeps release 1.1's function,
outlines, pins, pin order and floorplan boxes (Eisenach-WGU Specification,
Section 11.4; integration notes, Section 10). The one RTL change is the
revision cells in `wgu_cfg_regs`: the ID still reads 0x57475501, and the
bench, the model and the lock are unchanged.

- Spares: clusters of the control logic's kinds (two inverters, two
  buffers, NAND2, NOR2, AO21, OA21, XOR2, AO22 as the 2:1 multiplexer with
  an inverter, a D flip-flop on the clock around it) with their own tie-low
  cell, inputs tied and outputs open, placed after the first global
  placement; gates are dont_touch, flops are clock tree sinks outside the
  scan chains. Prefixes `spare_tile_` and `spare_top_`. `make check-spares`
  (part of `make checks`) measures reach, ties, share and the revision on
  the final DEFs (record 111).
- Revision: eight TIEHIx1 and TIELOx1 pairs beside the configuration
  registers, the read logic on one cell of each pair over M1 to M4.
- Metal-only stage: `flow/common/metal_eco.tcl` applies a patch file to a
  copy of a released routed database and reroutes only the touched nets;
  `make trial-tile` and `make trial-top` (and `-signoff`) run the trials of
  record 112 in their own build folders. The tile trial (a result request
  dropped after a reset, two spares) and the top trial (revision 0x02 and
  the interrupt held low in a core reset, three spares and two revision
  pairs) each passed frozen, equiv, slack, routing, drc and lvs
  (`runs/trial_wgu_tile.txt`, `runs/trial_wgu.txt`), with setup and hold at
  sign-off unchanged from the release. The top trial's configuration bench
  passed on the trial's RTL and failed on the release's.
- Port-register clocks: the first whole sign-off of the top with spares
  failed the clock check, two port registers 67.5 ps after the mean against
  47.05 ps. The routed repair stage now moves such a register's clock pin
  to a nearby leaf close to the mean before it repairs (record 111).

The whole top run with `--record` on the files of commit bbcc3c5 gave
SIGNOFF PASS with 30 checks (`runs/signoff_wgu.txt`) and the tile's on
cb28635 SIGNOFF PASS with 28 checks (`runs/signoff_wgu_tile.txt`);
`runs/signoff.csv` holds their figures. `make checks` on those layouts
passed all 11 own checks. `make signoff` in a clean clone of f9c1589 with
an empty build folder, the lock compared, rebuilt both levels and their
views in 70 minutes and gave SIGNOFF PASS at both levels (tile 29 checks,
top 31, the committed views compared with the rebuilt ones and the figures
with `runs/signoff.csv`), and all 11 own checks passed
(`runs/make_signoff.txt`). The release bars (`signoff run --release`) then
passed in the same clone, the tile's with 29 checks
(`runs/release_wgu_tile.txt`) and the top's with 31 (`runs/release_wgu.txt`). The figures of release 1.2
in the table are those of these runs. A dry run of `.ci/run` on f9c1589 in
a fresh clone with an empty HOME ran to its end in 876 s, with every
check and test passing and no failed make target.

Figures that moved from release 1.1, with their causes (record 111): the
tile's setup margin fell from +38.8 to +31.7 ps and its cells rose by 195
without spares, because the spares, legalized before repair, changed the
repair's choices; the top's setup fell from +44.1 to +39.3 ps, its worst
path now into the port register that the clock move took to an earlier
leaf; the top's own cells rose by 2,733 without spares (more rebuffering
and hold buffers, fewer slew and long-wire repeaters); the top's latest
`clk` sink at SS moved from 439 to 499 ps (integration notes, Section 5).

Closed: every release 1.1 bar kept at both levels (above); spare cells,
reach, share and utilization; the revision cells; the metal-only stage and
both trials with their sign-off results.

Open items and weaknesses:

- The top's own cells (63,018 without spares against 56,000) and cell area
  (9,002.9 um2 against 8,400 um2) still miss release 1.1's targets, and
  grew from release 1.1 with the spares' perturbation of the repairs; no
  single cause was isolated (record 111, `signoff/pending`).
- The tile's utilization is 60.0%, at the upper edge of 58% +/- 2 points.
- Hold at FF at the top is +5.9 ps at sign-off, within 1 ps of the +5 ps bar.
- Four revision nets use M4 as well as M1 to M3; the own check allows M1 to
  M4 and does not hold each net to fewer layers.
- The metal-only stage reroutes each touched net whole, so a net that gains
  a load is routed again on every layer it uses (record 112); only the
  changed branch is not kept apart. The trials changed M2 to M6 (tile) and
  M2 to M7 (top) with their vias.
- The sign-off's frozen check of the top trial counts two cells removed
  (the tie cells that the revision change leaves with no net) while its
  base_layers item, which compares cells and places, passed.
- Eight mutants survive the bench (tile 20, 26, 97 and 105; top 93, 94, 99
  and 106), within the sign-off's bars, and stand in `signoff/pending`.
  Formal proofs in `tests/formal` answer 26, 105, 94 and 106, and 99 as far
  as the tiles' activation bus; the reasons for 20, 93 and 97, and for the
  rest of 99, rest on reading alone. The proofs start from a state of
  zeros.
- The scan enable tree and the scan chain buffers were not reduced on their
  own; whether each is needed was not checked.
- The buffer macro has a typical-only timing view and no GDS, so every
  figure that depends on it is an estimate. The closest is hold into a
  macro input at FF, +14.5 ps in the layout flow's timing of run 155. The
  chip must supply the memory's own views (integration notes, Section 11).
- The kit's simulation model of the macro ORs a write into the old word, so
  benches that read macro data use the project's own model.
- The tile's Liberty views, with which the top was built and signed off,
  are timed on the layout flow's extraction, which gives about 12% more
  wire capacitance than the sign-off's.
- No chip-level run exists, so no halo figure has been checked.

To rebuild release 1.1, check out its commit and build it in an empty
build folder: `git checkout 5ce91ec && make signoff`. Release 1.0 the same
way: `git checkout 5951cc9 && make signoff`.

## Release 1.1

Release 1.1 is commit 5ce91ec (tag `release-1.1`). `make signoff` in a
clean clone of it with an empty build folder, the lock compared, rebuilt
both levels and their views in 57 minutes and gave SIGNOFF PASS at both
levels (tile 29 checks, top 31, the committed views compared with the
rebuilt ones and the figures with `runs/signoff.csv`), and all ten own
checks passed (`runs/make_signoff.txt` at commit 8b82ea0). The release bars
(`signoff run --release`) then passed at both levels in the same clone,
the tile's with 29 checks (`runs/release_wgu_tile.txt` at 8b82ea0) and the top's with
31 (`runs/release_wgu.txt` at 8b82ea0). The figures of release 1.1 in the table are
those of these runs. It keeps release 1.0's RTL,
function, outline, pins and tiles, and recovers area, hold buffers and setup
margin at the top (record 109): hold is repaired after the clock tree and on
the extracted routed wires, not on global routes, where the clock estimate
saw misses that the routed layout does not have; the placer's own buffers
are not kept; the repairs aim at setup margins; the stream inputs' gates
join the streams region; and clock clusters are smaller. The top's worst
paths are in record 110. The whole top run with `--record` on commit
982f330 gave SIGNOFF PASS with 30 checks (`runs/signoff_wgu.txt` at 8b82ea0), and
`runs/signoff.csv` at that commit holds its figures. The tile's layout and views are
unchanged, byte for byte, from release 1.0.

Its open items are carried into release 1.2's list above.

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
orders, the spare and revision cells with the metal-only change procedure
and the layers it may change, and the estimates that rest on the buffer
macro's typical-only view. The floorplan of the tile is drawn in `runs/wgu_tile.png`, and
`make pictures` draws both.

## RTL freeze

The RTL is frozen at commit 9443ffe. The frozen outlines are the tile's
46.656 x 93.420 um (4,358.6 um2, run 006) and the top die's
304.128 x 304.560 um (92,625.2 um2, run 127). After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
specification (Section 11.3) holds the same table. Release 1.2's revision cells in
`wgu_cfg_regs` are the one RTL change after the freeze; they change how the
ID's lowest byte is made, not its value.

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
| `make checks` | the own checks: scan shift, reset with unknowns, feeder latency, utilization, SLVT share, summed static drop, flat timing, the hand-off LEF against the layouts, spare reach and the revision |
| `make trial-tile`, `make trial-top` | the metal-only trials on copies of the released layouts, each in its own build folder; `make trial-tile-signoff` and `make trial-top-signoff` judge them |
| `make tests` | the reference model against its hand-worked cases, and the unit benches of the configuration block, the feeder pipelines, the tile (`COLUMNS` 2 and 1) and a two-job smoke run of the top, and the formal proofs that answer surviving mutants (`tests/formal`) |
| `make ci` | the test command, which CI runs through `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks at both levels, the flow through placement with its early sign-off, and `make tests` |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface specification, the design review and the
integration notes. Run records are in `runs/`, open items, the bench's
included, in `signoff/pending`.
