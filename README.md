# Eisenach-WGU

Eisenach-WGU is the weight-gradient unit of a training accelerator. It
rotates BF16 activation and gradient blocks by a 16-point Hadamard transform,
quantizes them to block-scaled FP4 (E2M1 with an E4M3 scale) and sums their
products into a 16 x 16 FP32 patch of the weight gradient at 256
multiply-accumulates per cycle. It is hardened in ASAP7 as a feeder top
`wgu` with eight buffer macros and eight identical tiles `wgu_tile`, in two
speed grades on the same layouts: 1.2 GHz (833 ps) and 1.0625 GHz (941 ps).

<img src="runs/wgu.png" width="380" alt="Floorplan of the routed top (run 168, release 2.2): eight tiles and eight buffer macros named, cells coloured by unit, spare cells red, placement regions dashed, keep-out hatched">

The table gives every target of the specification and of release 2.1
against the measured results of release 2.1 and release 2.2 at each speed
grade. Each figure names the run in `runs/runs.rst` that made it. Sign-off
figures are at SS (setup) and FF (hold) with 5% OCV on extracted wires.
Figures that depend on the buffer macro rest on its typical-only view and
are estimates. Release 2.1's layouts are tile run 010 and top run 160,
release 2.2's tile run 010 and top run 168; each release's sign-off figures
come from its four whole runs with `--record` (`runs/signoff_*.txt` and
`runs/signoff.csv` hold release 2.2's, made on the files of commit 3fb5c53
for the top and 534beab for the tile; release 2.1's are in their history
at dc04efb, release 2.0's at 335ed1e). Power is the sign-off's on the
testbench's workload at TT; each buffer macro counts with its model's
clock-pin energy and the limits' 3 mW (record 117).

| Target | Specification or release 2.1 target | Release 2.1, 833 ps | Release 2.1, 941 ps | Release 2.2, 833 ps | Release 2.2, 941 ps | Runs |
|---|---|---|---|---|---|---|
| Power, whole workload | 2.1: at most 155.8 mW (833 ps), 140.5 mW (941 ps) | 157.4 mW (-9.1%; target missed, `signoff/pending`) | 142.2 mW (-8.9%; target missed) | 158.0 mW (-8.7%; target missed, `signoff/pending`) | 142.8 mW (-8.5%; target missed) | 160, 168, records 118, 121 |
| Power, steady state (passes 3 to 7) | 2.1: at least 5% below 2.0 | 179.6 mW (-5.2%, met) | 161.9 mW (-5.1%, met) | 180.4 mW (-4.8%; target missed, `signoff/pending`) | 162.6 mW (-4.7%; target missed) | records 119, 120, 121 |
| Power, idle (clocks running, no job) | given | 82.3 mW (-31%): macro clocks stopped | 75.7 mW (-30%) | 82.4 mW (-31%) | 75.8 mW (-30%) | records 119, 120, 121 |
| Power by part: top's own, 8 tiles, macros (model + fixed) | adds up to the total within 1% | 49.7, 62.1, 21.6 + 24.0 mW | 44.0, 54.9, 19.3 + 24.0 mW | 50.3, 62.1, 21.6 + 24.0 mW | 44.6, 54.9, 19.3 + 24.0 mW | `runs/power_*.txt` |
| Sign-off, tile | SIGNOFF PASS, release bars | PASS (28, `wgu_tile_g1200`); release bars passed (29) | PASS (28, `wgu_tile`); release bars passed (29) | PASS (28, `wgu_tile_g1200`); release bars of run 010 passed in 2.1 (29) | PASS (28, `wgu_tile`); release bars of run 010 passed in 2.1 (29) | 010, record 121 |
| Sign-off, top | SIGNOFF PASS, release bars | PASS (30, `wgu_g1200`); release bars passed (31) | PASS (30, `wgu`); release bars not run | PASS (30, `wgu_g1200`); release bars passed (31) | PASS (30, `wgu`); release bars passed (31) | 160, 168, record 121 |
| Setup at SS, tile | 833 ps: +10 ps; 941 ps: +25 ps | +31.2 ps | +139.2 ps | +31.2 ps | +139.2 ps | 010 |
| Setup at SS, top | 833 ps: +10 ps; 941 ps: +25 ps | +17.1 ps | +71.1 ps | +20.1 ps | +74.1 ps | 160, 168 |
| Hold at FF | +5 ps at each level | tile +5.7, top +3.8 ps (missed; sign-off passes; a metal-only hold trial reached +4.5 ps, record 120) | tile +5.7, top +3.8 ps (missed) | tile +5.7, top +6.6 ps (met) | tile +5.7, top +6.6 ps (met) | 010, 168 |
| Flat timing, every path | setup as above; hold +3 ps | setup +15.3, hold +7.1 ps (met) | setup +69.3, hold +7.1 ps (met) | setup +31.1, hold +4.8 ps (met) | setup +85.7, hold +4.8 ps (met) | `make checks` |
| Port registers' clock spread, top | within the sign-off's bound | 23.6 ps | 23.6 ps | 36.1 ps (41.65) | 36.1 ps (47.05) | 160, 168 |
| Leakage and SLVT share | 2.1: at most release 2.0's | leakage own 0.16 mW, tile 0.013 mW; SLVT tile 4.6%, top 19.4% | same layouts | leakage own 0.15 mW, tile 0.012 mW; SLVT tile 4.6%, top 19.1% | same layouts | 010, 168 |
| Buffer read to tile register | at most 14 cycles | 12 cycles | 12 | 12 cycles | 12 | `make checks` |
| Static drop, summed | at most 3% per rail | 0.42% (top 1.15%, tile 0.21%) | 0.37% (top 1.02%, tile 0.19%) | 0.42% (top 1.19%, tile 0.21%) | 0.37% (top 1.06%, tile 0.19%) | `make checks` |
| Tile utilization | 58% +/- 2 points with spares | 56.3% | same | 56.3% | same | 010 |
| Cells, top own, without spares | release 1.1: at most 56,000 and 8,400 um2 | 62,588, 9,126.6 um2 (missed; `signoff/pending`) | same | 65,153, 9,271.2 um2 (missed; `signoff/pending`) | same | 168 |
| Cells, tile, with spares | synthesis at most 26,000 | 10,848 synthesized; 13,001 routed | same | 10,848 synthesized; 13,001 routed | same | 010 |
| Spare cells | a spare of each kind within 20 um (tile), 30 um (top) | tile 336 within 10.0 um (1.48%); top 942 within 25.7 um (1.10%) | same | tile 336 within 10.0 um (1.48%); top 943 within 26.0 um (1.09%) | same | `make checks` |
| Revision | metal-programmable, reads 0x01 | 0x01; two nets on M4 | same | 0x01; nets on M1 to M3 | same | 168 |
| Metal-only trials at 833 ps | six sign-off checks each | tile passed, setup +24.9 ps (`runs/trial_wgu_tile_g1200.txt`); top passed, +17.1 / +3.8 ps unchanged (`runs/trial_wgu_g1200.txt`) | -- | tile: run 010's (record 119); top: patch applied to run 168 and its bench passed (`make trial-top`), sign-off not run | -- | records 119, 121 |
| Die, outlines, pins, pin order | frozen | unchanged (LEF check) | same | die, outlines and pin order unchanged; 69 AXI4-Lite and `irq` pins at other places or layers within their group (integration notes, Section 9.1) | same | 010, 168 |
| Bench throughput | 256 per cycle | 256 | 256 | 256 | 256 | -- |
| Scan chains | at most 1,000 flops each, flushed | 45 chains flushed | same | 45 chains flushed | same | `make checks` |

## Release 2.2

Release 2.2 mends two faults of the configuration block in one RTL change,
laid out into a new top (run 168); the tile is release 2.1's (run 010). The function,
latencies, throughput, outlines, pins, pin order, the eight identical
tiles, the lock, the locked bench and the model are unchanged, and the ID
still reads 0x57475501.

- A START or ARM whose write completed with OKAY on the second or third
  `clk` edge of a core reset, after its ready had been decided, was lost.
  Such a request now waits in the configuration domain and takes effect
  once the core has left reset, and writes to the job parameters wait
  behind a START that does so.
- A START while the queue was full was held off with no handshake; with a
  stream not armed, the ARM writes behind it could never come and the write
  channel hung. Such a START is now answered SLVERR and queues nothing; a
  START on a full queue with both streams armed is held off as before
  (Eisenach-WGU Interface Specification, Sections 4.1, 5 and 6).

The configuration unit bench gained the cases of both faults and fails 100
checks on release 2.1's RTL; the locked testbench, coverage and mutants
pass on the new RTL (record 121). The top's first layout of the new RTL
(run 163) missed at 833 ps at sign-off: it exposed that every layout stage
after the clock tree took the port budgets' reference register before its
wires existed, 22 ps earlier than the sign-off's on that tree. The flow now
reads the constraints again on the wires, gives the job queue's entry gate
plain clock-gate cells in place of DC cells (77 against 45 ps of enable
setup at SS) before the detailed route, and keeps port registers behind
clock gates near the mean as well (runs 165 to 168, record 121).

The four whole sign-off runs with `--record` gave SIGNOFF PASS:
`wgu_g1200` and `wgu` with 30 checks each on run 168 (the files of commit
3fb5c53), and `wgu_tile_g1200` and `wgu_tile` with 28 checks each on run
010 (commit 534beab), whose figures equal release 2.1's
(`runs/signoff_*.txt`, `runs/signoff.csv`). `make checks` on these runs
passed all 11 own checks: flat timing with +31.1 / +85.7 ps of setup and
+4.8 ps of hold, the summed drop at 0.42% / 0.37%, the port registers
within 36.1 ps of their mean (bound 41.65 ps at 833 ps), feeder latency 12
cycles, utilization 56.3%, SLVT 4.6% and 19.1%, spares, the hand-off LEF,
the scan shift of the 45 chains and the reset with unknowns. `make tests`
passed (7 runs and 6 proofs). The eight power windows ran again with the
power check alone, and `make power-tables` wrote `runs/power_2.2_*.txt`
(record 121). The top's release bars (`signoff run --release`, own
folders) passed at both grades with 31 checks each, the record compared
(`runs/release_wgu_g1200.txt`, `runs/release_wgu.txt`). A dry run of
`.ci/run` on commit 953b78d in a fresh clone with an
empty HOME passed (exit 0) in 1,293 s, beside the power windows and the
release runs.

Closed: both faults of the configuration block, with the unit bench's
cases; both levels signed off at 833 ps and 941 ps on release 2.2's
layouts (top setup +20.1 / +74.1 ps); the top's +5 ps hold target, which
release 2.1 missed (+6.6 ps at both grades); release 2.1's other timing,
drop, spread, latency, utilization, spare, revision, leakage, SLVT and
outline bars on the new layout.

Open items and weaknesses (release 2.2):

- The whole-workload power targets of release 2.1 stay missed: 158.0 mW
  at 833 ps and 142.8 mW at 941 ps (`signoff/pending`), a little above
  release 2.1's 157.4 and 142.2 mW.
- Release 2.1's steady-state target (at least 5% below release 2.0), which
  release 2.1 met, is missed: 180.4 mW at 833 ps (-4.8%, 0.36 mW over) and
  162.6 mW at 941 ps (-4.7%, 0.46 mW over), from the 2,565 own cells that
  run 168 adds to meet the sign-off's port budgets and the hold target
  (`signoff/pending`). The idle block is 82.4 and 75.8 mW.
- The top's own cells (65,153) and area (9,271.2 um2) miss release 1.1's
  targets by more than release 2.1 did (62,588, 9,126.6 um2): with the
  port budgets read on the wires the flow repairs more (against run 160:
  hold +851 cells, rebuffering +714, scan chain +565;
  `runs/cells_2.2_top.txt`).
- Not run for release 2.2: `make signoff` in a clean clone, the tile's
  release bars (they passed on the same tile layout in release 2.1), and
  the top trial's sign-off checks.
- Two new survivors of the top's mutant draw (13 and 102) lie in the
  mended logic, where the locked testbench never goes; the configuration
  unit bench fails on each (`signoff/pending`).
- A START or ARM still waiting over a core reset is discarded if
  `cfg_rst_n` is asserted before the core takes it (Interface
  Specification, Section 6.2), and while a START waits over a long core
  reset, a parameter write behind it holds the write channel until the
  reset ends.
- Flat hold across the tile pins is +4.8 ps (bar +3 ps), against +7.1 ps
  in release 2.1.
- The pin placer keeps each pin group's edge, region and order but not its
  exact places: 69 of the 107 AXI4-Lite and `irq` pins lie at other places
  or layers than in release 2.1 (x from 247.1 to 254.0 um on the north
  edge), so the chip must take release 2.2's LEF (integration notes,
  Section 9.1). Earlier releases moved pins the same way (298 from release
  2.0 to 2.1), which their "unchanged" rows did not say.
- Carried over from release 2.1: the rtl check's 24 compare points on
  random simulation; mutants 20, 93, 97 and part of 99 rest on reading; the
  buffer macro's typical-only view and missing GDS; the tile's Liberty views
  on the flow's extraction; no chip-level run.

The trials: the tile's metal-only trial ran on run 010, which release 2.2
keeps (record 119). `make trial-top` applies the top trial's patch and RTL
change to a copy of run 168 (revision 0x02, and the interrupt held low in a core reset): the patch
applies with offsets, the trial's configuration bench passes, and the
metal-only stage rerouted 9 nets and used 8 cells with the flow's slack
unchanged; its six sign-off checks were not run. The top's hold trial (`trials/hold.eco`,
record 120) was made for run 160 and is no longer in the build; it runs at
release 2.1's commit dc04efb (`make trial-hold-signoff`).

To rebuild release 2.1, check out its commit and build it in an empty
build folder: `git checkout dc04efb && make signoff`; release 2.0 with
`git checkout a8d6c5c`, 1.2 with `git checkout f9c1589`, 1.1 with
`git checkout 5ce91ec` and 1.0 with `git checkout 5951cc9`.

## Release 2.1

Release 2.1 is tagged `release-2.1`, on the commit that adds record 120
and these figures; the design, flow, constraint and view files are those
of commit 25bcb5c, on which its recorded sign-off runs were made.

Release 2.1 takes power out at both speed grades with the same function,
latencies, throughput, outlines, pins, pin order and eight identical tiles.
Record 117 split release 2.0's power first: the clock (register clock pins
and trees) is about 60% of a tile and 40% of the top's own cells, and the
sign-off counts each buffer macro's clock-pin energy (3.42 mW at 833 ps)
beside the limits' 3 mW. Two clock gates came out of it (Eisenach-WGU
Specification, Sections 7 and 10.1):

- each tile accumulator word behind its own gate, opened in the cycle of
  its write, in place of 1,024 enable multiplexers (tile power at 833 ps
  from 8.90 to 7.76 mW, run 010);
- each buffer pair's macros behind a gate opened by the registered macro
  enable, so their clocks stop in the cycles without an access.

The tile keeps its frozen outline; its spare grid went from 3 x 4 to 4 x 7
clusters, which keeps utilization in the band at 56.3%. The top's routed
ECO gives the job queue's entry gate and its copies their SLVT cell. The
collector's entries, the job copy and the gradient repeater's data were
also tried behind gates or enables (runs 159, 161, 162): their trees grew
by as much as they saved, or the routed top missed at 833 ps, and they are
not in the release (record 118). The windowed power configurations
(`signoff/*_steady.toml`, `signoff/*_idle.toml`) and `checks/power_record.py`
give the steady-state and idle figures and the parts; the sign-off counts a
windowed top's tiles at zero, so the script adds them.

The four whole sign-off runs with `--record` on the design, flow and view
files of commit 25bcb5c gave SIGNOFF PASS: `wgu_tile_g1200` and `wgu_tile`
with 28 checks each (tile run 010), `wgu_g1200` and `wgu` with 30 each (top
run 160) (`runs/signoff_*.txt`, `runs/signoff.csv`). `make checks` parts
were run on them: flat timing and the summed drop at both grades,
utilization, SLVT, spares, LEF, feeder latency, scan shift and the reset
checks all passed. The tile's metal-only trial passed its six sign-off
checks at 833 ps. The power record of release 2.1 is
`runs/power_2.1_*.txt`, its attempts record 118 and its paths record 119.

Release runs (record 120, on commit a5f2fb0, whose design, flow and view
files are those of 25bcb5c): `signoff run --release` passed for
`wgu_tile_g1200` and `wgu_tile` (29 checks each) and `wgu_g1200` (31
checks) (`runs/release_wgu_tile*.txt`, and the top's in the history of
`runs/` at dc04efb); the top's release bars at 941 ps (`wgu`) were not run
for release 2.1. In a fresh clone of a5f2fb0 with an empty build folder, `make signoff`
rebuilt both levels and gave SIGNOFF PASS `wgu_tile` and `wgu_tile_g1200`
(29 checks each) and `wgu` and `wgu_g1200` (31 each, record included),
with figures equal to the recorded runs, and the power windows; and its own
checks gave CHECKS PASS for all 11, in 5 h 31 min beside the release runs and trials (`runs/make_signoff.txt`).
All eight windows of the clone equal those of the recorded layouts. The top's metal-only trial on run 160 passed
its six sign-off checks at 833 ps with setup and hold unchanged (+17.1,
+3.8 ps; `runs/trial_wgu_g1200.txt`), and the tile's in record 119.
The top's windows at 941 ps (from the clone) give 161.9 mW in the steady
state (-5.1% against 170.6 mW) and 75.7 mW idle (-30%); record 120 has
the parts.

Closed: both levels signed off at 833 ps and 941 ps on the new layouts
(setup +31.2 / +139.2 ps tile, +17.1 / +71.1 ps top, flat +15.3 / +69.3 ps);
release bars of the tile at both grades and of the top at 833 ps; the
steady-state target at 833 ps (179.6 against 189.5 mW, -5.2%) and at 941 ps (161.9 against 170.6 mW, -5.1%);
the power record with its parts within 1%; leakage and SLVT share at or
under release 2.0's; port-register spread, feeder latency, drop,
utilization, spares, revision, outlines, pins and chains; both metal-only
trials on the new layouts, six sign-off checks each; `make signoff` whole in a clean clone with an empty build folder.

Open items and weaknesses (release 2.1):

- The whole-workload power targets are missed: 157.4 mW at 833 ps (-9.1%,
  target 155.8) and 142.2 mW at 941 ps (-8.9%, target 140.5), after four
  further attempts (record 118; `signoff/pending`). The gradient
  repeater's held data would save 1.6 mW more (0.19 mW a tile) but its run
  did not converge at 833 ps in the time given. No goal on power_mw was
  added, since the target is not met.
- Hold at FF at the top is +3.8 ps at sign-off, under the +5 ps target
  (the sign-off passes): the gradient stream's skid entries from
  `s_grad_tdata` (flat timing reads +7.1 ps on the same path). A
  metal-only hold trial with spare cells beside seven of those entries
  (record 120, `runs/trial_wgu_hold_g1200.txt`; its six sign-off checks
  passed in three runs) raised them by 20 to 37 ps but the top only to +4.5 ps, with the
  next entries at +4.5 to +5.7 ps and no free spares near them; it is not
  in the release.
- Not run for lack of time: the top's release bars at 941 ps (`wgu
  --release`; the clean clone's whole run of `wgu` on the same files passed
  the same 31 checks without the flag), and a CI dry run.
- The first release run of `wgu_g1200` and the first sign-off of the top's
  trial were killed by the machine running out of memory beside other top
  runs: two top sign-offs at a time is the most that 47 GB holds.
- The tile's clock tree grew from 152 to 226 buffers with the accumulator
  gates; hold kinds and scan-enable buffers were not isolated (scan enable
  -37%, scan chain -23%, rebuffering -18% against release 2.0,
  `runs/cells_2.1_top.txt`).
- Unchanged from release 2.0: the top's own cells and area miss release
  1.1's targets (62,588, 9,126.6 um2); the rtl check's 24 compare points on
  random simulation; the carried-over items listed below.

To rebuild release 2.0, check out its tag and build it in an empty build
folder: `git checkout release-2.0 && make signoff` (commit a8d6c5c); release 1.2 likewise
with `git checkout f9c1589`, 1.1 with `git checkout 5ce91ec` and 1.0 with
`git checkout 5951cc9`.

## Release 2.0

Release 2.0 is commit a8d6c5c (tag `release-2.0`). It adds the 1.2 GHz
speed grade: both levels are closed with the core clock at 833 ps
(`cfg_clk` 1,666 ps) and each level's one layout is signed off at 833 ps
and at 941 ps, with the same function, latencies, outlines, pins, pin order,
eight identical tiles, spares, revision cells and metal-only stage as
release 1.2 (Eisenach-WGU Specification, Section 7.1; integration notes,
Section 12). The RTL, the bench, the model and the lock are unchanged.

- Grades: one constraint file per mode serves both grades; the period
  comes from `WGU_CLK_PERIOD_PS`, which each grade's sign-off configuration
  sets and which the layout flow takes from `flow/common/grades.mk` (the
  layouts close at 833 ps). The configurations are `wgu_tile` and `wgu`
  (941 ps) and `wgu_tile_g1200` and `wgu_g1200` (833 ps, with a goal of
  period_ns at most 0.833), each with its own design file, sign-off folder
  and rows in `runs/signoff.csv`; the top's tile macro names the tile run
  of its own grade. The port budgets of the streams, the results and
  AXI4-Lite stay absolute; the resets and scan ports keep their share of
  the period. The hand-off views give each grade's functional SDC.
- Release 1.2's layouts timed at 833 ps missed by 76.3 ps (tile) and
  87.5 ps (top) at sign-off (record 113). The tile closed with synthesis at
  833 ps once its flow constraints gave `scan_en` ten cycles, as the top's
  do: at 833 ps the scan enable's one-cycle budget had made 3,754 scan
  pins the repair's work (run 009). The top closed with synthesis at
  833 ps, SLVT on the cells of the worst paths before each repair, a copy of
  the job queue's entry clock gate, which the core reset opens from its pin,
  and a routed hold aim of 9 ps (runs 156 to 158, record 114). No RTL
  change was needed; the first-edge reset endpoints close in the layout.
  The worst paths at 833 ps are in record 115.
- The summed static drop with each buffer macro at 3.39 mW, its
  specification's 3 mW scaled to 833 ps, is about 0.47% (1.20% at the top's worst point), each drop scaled with the block's total power, 176.2 against 173.1 mW; no run was made with the scaled figure (an estimate).
  Record 117 later found that the sign-off adds the limits' 3 mW to each
  macro's own model (3.42 mW at 833 ps), so its drop already counts each
  macro at 6.42 mW.

The four whole sign-off runs with `--record` on the design, flow and view
files of commit f162696 gave SIGNOFF PASS: `wgu_tile_g1200` and `wgu_tile`
with 28 checks each, `wgu_g1200` and `wgu` with 30 each
(`runs/signoff_*.txt`); `runs/signoff.csv` holds their figures, each
grade under its own name. `make checks` on those runs passed all 11 own
checks, flat timing and the summed drop at both grades. The figures of
release 2.0 in the table are those of these runs.

After the release commit: `signoff run --release` passed for the tile at
both grades on release 2.0's files, `wgu_tile_g1200` and `wgu_tile` with
29 checks each, and for the top at both grades, `wgu_g1200` and `wgu` with
31 checks each, the record compared with `runs/signoff.csv`
(`runs/release_wgu_tile_g1200.txt`, `runs/release_wgu_tile.txt`,
`runs/release_wgu_g1200.txt`, `runs/release_wgu.txt` in the history of
`runs/` at 17d6bd1; release 1.2's at 1338f3a).

In a clean clone of a8d6c5c with an empty build folder, the lock compared,
`make signoff` ran whole in 3 h 33 min (beside the top's release-bar run):
it rebuilt both levels and their views and gave SIGNOFF PASS `wgu_tile`
and `wgu_tile_g1200` (29 checks each), `wgu` and `wgu_g1200` (31 checks
each, levels, goals and record included), and CHECKS PASS for all 11 own
checks, flat timing and the summed drop at both grades
(`runs/make_signoff.txt` in the history of `runs/` at 17d6bd1). An earlier clone's run, cut in two by the end
of a session, passed the same way (history of that file at 3f6aedd). A dry run of `.ci/run` on
a8d6c5c in a fresh clone with an empty HOME ran to its end with every
check, test and proof passing, in 2,706 s beside three sign-off runs of
the top (about 15 minutes alone for release 1.2).

The metal-only trials ran on copies of release 2.0's layouts, judged at
833 ps (record 116): each passed its six sign-off checks (frozen, equiv,
slack, routing, drc, lvs; `runs/trial_wgu_tile_g1200.txt` and
`runs/trial_wgu_g1200.txt` in the history of `runs/` at 17d6bd1). The top trial's sign-off was killed three
times by the machine running out of memory beside the release's top runs,
and passed when run with one other sign-off beside it.

Closed: both levels at both grades with SIGNOFF PASS and release bars; setup, hold and flat
timing bars of both grades; port-register clock spread; feeder latency;
power and drop given per grade; SLVT share, utilization, spares and
revision on the new layouts; the metal-only trials on the new layouts, six
sign-off checks each; `make signoff` of the release commit in a clean
clone with an empty build folder.

Open items and weaknesses:

- The top's own cells (64,716 without spares against 56,000) and cell area
  (9,261.1 um2 against 8,400 um2) miss release 1.1's targets further than
  release 1.2 did: synthesis at 833 ps gave 1,345 cells more, and the
  layout some 350 more (`signoff/pending`, record 114).
- The sign-off's rtl check passed at both tile grades, but 24 of 11,596
  compare points (column out_magnitude bits) rest on 20,000 random cycles,
  not on a proof; the equiv check and the flow's equivalence check proved
  the tile.
- Hold at FF is +7.8 ps at the top and +6.1 ps in the tile at sign-off; the tile's closest hold paths are at its input ports, with 0 ps of hold budget.
- The SLVT share of the top rose from 9.3% to 19.7% and the tile's and
  top's power rose with the faster clock and the faster cells (integration
  notes, Section 12).
- The metal-only tile trial took the tile's worst setup at sign-off from
  +35.9 to +24.3 ps at 833 ps: its spares stand 11 um from the register.
- Unchanged from release 1.2: the metal-only stage reroutes each touched
  net whole; the top trial's frozen check counts the revision tie cells left
  without a net as removed; mutants 20, 93 and 97 and the tile side of 99
  rest on reading; the buffer macro has a typical-only view and no GDS and
  its simulation model ORs writes; the tile's Liberty views are timed on the
  flow's extraction; no chip-level run exists.

To rebuild release 1.2, check out its commit and build it in an empty
build folder: `git checkout f9c1589 && make signoff`. Releases 1.1 and 1.0
the same way: `git checkout 5ce91ec && make signoff`, `git checkout 5951cc9
&& make signoff`.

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
(`runs/make_signoff.txt` at 1338f3a). The release bars (`signoff run --release`) then
passed in the same clone, the tile's with 29 checks
(`runs/release_wgu_tile.txt`) and the top's with 31 (`runs/release_wgu.txt`), both in the history of `runs/` at 1338f3a. The figures of release 1.2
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
| `make signoff` | every level from a clean checkout to GDS with its views, then `signoff` on the tile at both grades (`wgu_tile`, `wgu_tile_g1200`), the top at both grades (`wgu`, `wgu_g1200`), the eight power windows with the power check alone (`signoff/*_steady.toml`, `signoff/*_idle.toml`; the tile's beside the top's whole runs), then the own checks |
| `make power-tables` | the power record's tables of each grade and window, `runs/power_<release>_<grade>[_<window>].txt`, from the runs in `build/signoff` (`POWER_RELEASE`, `POWER_RUNS`) |
| `make power-windows` | the windows' start and end at each grade, from a probe run of the workload, written into the windowed configurations |
| `make checks` | the own checks: scan shift, reset with unknowns, feeder latency, utilization, SLVT share, summed static drop and flat timing at each grade, the hand-off LEF against the layouts, spare reach and the revision |
| `make tile-endpoints`, `make top-endpoints` | every setup endpoint of a level's final database under `ENDPOINT_SLACK_PS`, timed in the flow at the layout grade, sorted into classes of paths (records 113 and 114) |
| `make trial-tile`, `make trial-top` | the metal-only trials on copies of the released layouts, each in its own build folder; `make trial-tile-signoff` and `make trial-top-signoff` judge them (the top's hold trial of record 120 runs at commit dc04efb) |
| `make tests` | the reference model against its hand-worked cases, and the unit benches of the configuration block, the feeder pipelines, the tile (`COLUMNS` 2 and 1) and a two-job smoke run of the top, and the formal proofs that answer surviving mutants (`tests/formal`) |
| `make ci` | the test command, which CI runs through `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks at both levels, the lock, design and bench checks of the 1.2 GHz grade's configurations, the flow through placement with its early sign-off, and `make tests` |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface specification, the design review and the
integration notes. Run records are in `runs/`, open items, the bench's
included, in `signoff/pending`.
