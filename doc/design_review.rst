===========================
Eisenach-WGU Design Review
===========================

1 Findings
==========

The plan was reviewed before any design work by working concrete cases
through it step by step: the schedule and data path, limits and mode
changes, and the budgets. Only faults shown by a failing case were kept, and
the plan was corrected for each. A second review covered the plan as
corrected, and its three cases follow the first review's twelve findings.

The findings are listed in the following table. Runs named +test=... are
runs of the top testbench, and the unit benches are the testbenches of the
feeder pipeline, the configuration block and the tile. The model cases run is
the reference model's own testbench against the hand-worked cases. The project's
own checks are the scan shift simulation, the four-state reset simulation,
the feeder latency check, the utilization and SLVT checks, the summed static
drop and flat timing. Whether a run passes is recorded with the runs and in
the list of open items, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two back-to-back jobs. The gradient pipeline took the sign vector when
       job n+1 started, 16 cycles before the activation pipeline took its
       own copy. A write in that window gave the two operands different
       vectors, and all 256 results were wrong.
     - high
     - The sign vector, pass count and reseed bit are taken once per job,
       with its first gradient block, and travel with the job.
     - +test=jobs (next vector written at every offset of the 16-cycle
       window)
   * - R2
     - Gradient block (0, k+1) reached tile 0 on the same edge as the
       activation block (0, k) that carried the swap pulse, so token block k
       was multiplied with the gradients of token block k+1.
     - high
     - Every block carries a bank bit (k mod 2) and the columns read the
       bank that the activation block names. No swap pulse. Both paths have
       equal depth to every column.
     - RTL assertions of the 12-cycle issue-to-tile depth of both operands
       at every tile, +test=rows, tile unit bench
   * - R3
     - Each pipeline started a pass when its own pair was full. One idle
       activation beat made the lead 17 cycles and row 0 was wrong for the
       pass. Waiting for both pairs instead cost 16 cycles a pass (241 per
       cycle).
     - high
     - One issue sequencer issues activation block n with gradient block
       n + 16, and both pipelines stall together.
     - +test=stalls (two seeds), sequencer assertion of the lead bound
   * - R4
     - A pair does 256 reads and 256 writes in 512 cycles. A registered full
       flag and a late ``tready`` lost one to three cycles per pass (254 to
       255.5 per cycle).
     - medium
     - ``tready`` from a credit count ahead of the release, a skid buffer in
       front of the macros, and the pass issued from the write counter.
     - +test=workload (macs_per_cycle of exactly 256 over several passes),
       top smoke testbench
   * - R5
     - Configuration registers behind clock gates that opened only on a
       write saw no edge during ``cfg_rst_n``. They stayed unknown, so
       ``irq`` was unknown after reset, and a configuration reset alone kept
       the old values.
     - high
     - Every clock gate is enabled while its domain's reset is asserted.
     - four-state reset simulation, +test=cfg_reset (every register read
       after the reset), configuration unit bench
   * - R6
     - The ``clk`` side did not know the phase of ``cfg_clk``. A one-cycle
       status strobe on the wrong ``clk`` edge was never seen, and a start
       strobe was seen on two ``clk`` edges and started two jobs.
     - high
     - The phase comes from a ``cfg_clk`` toggle flop sampled on ``clk``,
       and every event crosses as a phase-qualified pulse or a held level.
     - +test=phase (START and NONFINITE at both alignments), configuration
       unit bench, RTL assertions of one phase cycle and one START request
   * - R7
     - ``rst_n`` alone in mid-traffic. A START write completed while the job
       control was in reset and was lost. The stream's write counter
       restarted inside a pass, so every later pass was shifted.
     - medium
     - AXI4-Lite writes to job control are held off while the core is in
       reset. A START or ARM whose handshake falls on the first edges of the
       reset, after its ready was decided, waits in the configuration domain
       and takes effect once the core has left reset. The restart on a pass
       boundary is now made by arming (second review, case 1).
     - +test=core_reset (reset at beat 100 with a START pending, access in
       the first cycle after it), configuration unit bench (START and ARM
       handshakes on the second and third edge of a reset at both
       alignments)
   * - R8
     - The buffer macros at about 1.6 W/mm2 dropped 2.7% with point feeds on
       50 um bumps, against a 2.0% share for the top, while a block fed over
       its own straps dropped about 0.2%.
     - medium
     - The 3% is shared as 0.5% in the tile and 2.5% at the top, and bumps
       are modelled as feeds over their pads.
     - static drop in sign-off at both levels, summed static drop
   * - R9
     - The stage widths give 5,000 to 6,500 flops and 25,000 to 30,000
       cells for the top, against 3,500 flops in the plan. The macros' 50 ps
       hold on about 1,100 inputs needs hold buffers in every macro channel.
     - low
     - The estimate was recounted, and every macro channel keeps room for
       hold buffers. The planned sizes are now those of the first synthesis
       with two columns: 13,000 cells for the tile (12,980 in run 001) and
       41,000 for the top's own logic (41,652 in run 101), with a synthesis
       ceiling of twice each. The frozen RTL gives 12,890 (run 006) and
       40,799 (run 127). The top's 10,042 flops took twelve chains on
       ``clk`` instead of the six planned.
     - first synthesis of both levels (runs 001 and 116), floorplan check
       (chain count and length), scan shift simulation
   * - R10
     - A 57 x 114 um tile is not a whole number of rows and sites, and
       columns 67 um apart put six of the eight copies' pins off the top's
       M3, M5 and M7 tracks.
     - low
     - The outline is whole rows and sites, and tile origins step by
       multiples of 0.576 um.
     - top floorplan stage (tile origins and pins on tracks), floorplan
       check
   * - R11
     - "The north row, then the south row" could be read as 32 beats from
       each row in turn, which drains a tile in 32 cycles instead of 64.
     - low
     - Beats alternate between the rows, and the specification gives the
       order as a table.
     - +test=rows (every field of every beat against the model), model
       cases run (result order cases)
   * - R12
     - The plan allowed M/6 to round to a zero scale, which cannot occur,
       because a nonzero block has M of at least 1024.
     - low
     - The case was removed. Only an all-zero block has a zero scale.
     - +test=limits, model cases run (all-zero block, M = 1024), feeder unit
       bench
   * - Second review, case 1
     - After a core reset, the two operand streams, which run 16 beats
       apart, could resume one pass apart under the rule that discards beats
       to the next TLAST. With the gradient input at beat 5 of pass p+1 and
       the activation input at beat 245 of pass p, each stream dropped the
       rest of a different pass, and every later product paired the wrong
       passes with no error. The same rule discarded the whole first pass
       after power-up.
     - high
     - After ``rst_n`` neither stream accepts a beat until software arms it
       with the number of passes to discard (zero after power-up), so both
       resume on the same pass.
     - +test=core_reset (streams one pass apart, re-armed with their
       discard counts, next job bit-exact)
   * - Second review, case 2
     - A job could start before software had written its parameters. The
       sequencer took the parameter registers when it started a job's first
       gradient block, so a write that arrived one cycle late ran the next
       job with the previous job's vector and pass count. After a
       configuration reset alone, the next job started by itself with reset
       values.
     - high
     - START copies a complete parameter set, seeds included, into a
       one-entry queue. A job starts only from a queued set, and a START
       while the queue is full is held off. With a stream not armed it is
       refused with SLVERR instead, because the ARM writes behind it would
       wait for it and the write channel would hang.
     - +test=jobs (START queue and held-off START), +test=cfg_reset,
       configuration unit bench (two STARTs before arming)
   * - Second review, case 3
     - Toggle crossings combined with a reset of one domain alone create
       false events after an odd number of earlier events. A core reset after
       one completed job reported a second completion, and a configuration
       reset sent the core a false command.
     - high
     - No event crosses as a toggle. Events cross as phase-qualified pulses
       or held levels, and events raised while the configuration domain is in
       reset are dropped.
     - +test=cfg_reset, +test=core_reset, configuration unit bench (each
       reset after odd and even event counts)

2 Release 2.0: the 1.2 GHz Grade
================================

The plan of release 2.0 (each level closed at 833 ps and signed off at
833 ps and 941 ps on one layout) was read against the specification's
limits, the sign-off's rules and release 1.2's run records, looking for
faults at limits, budgets and mode changes. The findings and the runs that
answer them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Run or test
   * - G1
     - Two grades under one configuration name would share one sign-off
       folder and one set of recorded figures, so the record comparison
       (2%) fails one grade on its period alone (0.833 against 0.941 ns),
       and the top's check of its levels reads whichever tile run came
       last.
     - high
     - Each grade has configurations of its own (``wgu_tile``,
       ``wgu_tile_g1200``, ``wgu``, ``wgu_g1200``), and the top's tile macro
       names the tile run of its own grade.
     - The four whole sign-offs with ``--record``
       (``runs/signoff_*.txt``)
   * - G2
     - The period is stated in the design files too, and the sign-off runs
       the bench and the power workload at the design file's period, so at
       833 ps the power and the summed drop would come from the slower
       clock.
     - high
     - A design file for each grade with its clocks (``designs/*_g1200.json``:
       clk 0.833 ns, cfg_clk 1.666 ns).
     - The 1.2 GHz grade's power check and the summed drop per grade
       (``make checks``)
   * - G3
     - The reset's budget is half the period, 416.5 ps at 833 ps, and
       ``rst_n`` to ``m_res_tlast`` came to about -10 ps. The specification
       resets the streams' ``tready``, ``m_res_tvalid``, ``m_res_tlast`` and
       the configuration's core side from the pin at the first low edge,
       and the bench checks them at the second, so a register added at the
       pin would fail the bench.
     - high
     - These endpoints close in the layout; no register is added on them.
     - The 1.2 GHz grade's setup report lists the reset paths (run record
       115)
   * - G4
     - The specification counts 3 mW per buffer macro at 1.0625 GHz, about
       3.39 mW at 833 ps, so the faster grade's drop is understated by
       about 3.1 mW where it is worst.
     - low
     - The sign-off keeps the specification's 3 mW at both grades, and the
       summed drop is also given with the scaled figure, as an estimate.
     - The summed drop at both figures (README)

3 Release 2.1: Power Recovery
=============================

The plan of release 2.1 (at least 10% less power on the testbench's
workload at both grades, on the same outlines and pins) was read against the
limits, the sign-off's rules on power and mutants, the reset scheme of
Section 8 of the specification and release 2.0's run records. The findings
and the runs that answer them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Run or test
   * - P1
     - Every new gate held open in reset from ``rst_n`` would take the pin's
       416.5 ps budget at 833 ps to gates far from the north edge, while the
       one gate on the pin (the job queue entry) closes only with a copy
       and SLVT cells, and the registers that the new gates serve mostly
       have no reset.
     - high
     - A new gate takes the reset of its registers, or none where they have
       none. All new gates of release 2.1 are of the second kind; the job
       queue entry gate keeps its copy and SLVT cells.
     - The first-edge paths counted in each attempt (run record 118)
   * - P2
     - The whole-run figure includes the reset, the fill before the first
       issue and the drain and checks after the last job, so gating idle
       units can meet the whole-run target while a busy unit saves nothing.
     - medium
     - A steady-state window (activation passes 3 to 7, the testbench's own
       rate window) and an idle window, in configurations of the project's
       own at both levels and grades, measured on releases 2.0 and 2.1 alike.
     - ``--only power`` on the windowed configurations (run record 117)
   * - P3
     - A windowed top figure counts each tile copy with its own run's power
       and each buffer macro with the fixed 3 mW, so a top window alone
       would carry the whole run's tile power.
     - medium
     - Each windowed top configuration names the tile run of the same window
       and grade. The parts are reconciled with the sign-off's total.
     - The part tables of run record 117, within 1% of the total
   * - P4
     - A gate on the tile's ``grad_data_q`` fits neither its input share at
       833 ps nor its port hold path (0 ps of hold budget), and moving its
       clock shifts the port registers against the mean.
     - medium
     - Port registers stay ungated at both levels. Invalid gradient data is
       held at the top's column repeater instead.
     - The tile's port paths in the setup and hold reports; flat timing
   * - P5
     - The testbench is locked, an added bench does not count at a release,
       and each level carries four mutant survivors within the bars, so a
       new enable that its survivors cannot be caught for fails the level.
     - medium
     - ``--only mutants,coverage`` at both levels after each RTL change and
       before layout; enables written so that a forced-open gate changes the
       function or only a macro's idle pins.
     - The mutants check of each level (run record 118)
