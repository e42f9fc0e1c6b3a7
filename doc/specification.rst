=====================================
Eisenach-WGU Specification
=====================================

1 Design
========

Eisenach-WGU computes a 16 x 16 patch of a weight gradient, summed over
tokens::

    dW[i][j] = sum over tokens t of G[t][i] * A[t][j]

Both operands arrive as BF16 on their own AXI4-Stream input. Each block of 16
tokens of one channel is rotated by a signed 16-point Walsh-Hadamard
transform, scaled by an E4M3 block scale and quantized to E2M1 (FP4).
Activations are rounded to nearest even, gradients stochastically. The
products are summed in FP32 with one rounding per block, and the 256 results
of a job leave on a 128-bit AXI4-Stream output. AXI4-Lite holds the
configuration.

The unit is built in the ASAP7 PDK at 1.0625 GHz (941 ps) and hardened at two
levels. The top level ``wgu`` contains eight 256 x 128 buffer macros, two
feeder pipelines, the issue sequencer, the result collector, the
configuration registers and eight instances (``u_tile_0`` to ``u_tile_7``)
of the tile ``wgu_tile``. Every tile is the same hardened block, placed as R0
in the north row and as MX in the south row.

Each cycle one quantized activation block is broadcast to all tiles, and each
tile multiplies it with its two resident gradient blocks in two dot-product
columns of 16 products. The sustained rate is 8 x 2 x 16 = 256 FP4
multiply-accumulates per cycle. The tile parameter ``COLUMNS`` (1 or 2,
default 2) sets the number of columns. With one column every activation
block is issued twice and the rate is 128 per cycle.

The reference model (``wgu_model_pkg``, a SystemVerilog package) defines
every result bit-exactly. Section 2 states the same arithmetic in words.

2 Formats and Arithmetic
========================

2.1 Lanes and Blocks
--------------------

A stream beat is 256 bits and holds one block of 16 BF16 lanes. Lane t is
bits [16t+15:16t] and is token t of the block. A lane has sign s (bit 15),
exponent e (bits 14:7) and fraction f (bits 6:0). Its value is
(-1)^s x 1.f x 2^(e-127), with the following exceptions:

* A lane with e = 0 is zero. Subnormals are flushed and the sign is dropped.
* A lane with e = 255 (infinity or NaN) is zero, and the block raises the
  NONFINITE event.

2.2 Feeder Arithmetic
---------------------

Both operands pass through the same steps. Only step 7 differs between them.

1. **Block exponent.** E is the largest exponent of the lanes that are not
   zero. A block whose lanes are all zero has E = 0.
2. **Alignment.** The significand {1, f} (8 bits) is shifted left by 3 and
   then right by E - e, giving an 11-bit magnitude x with 10 fraction bits.
   Bits shifted out are dropped (truncation), so a shift of 11 or more gives
   0. A zero lane gives 0.
3. **Signs.** The lane's sign is XORed with bit t of the job's sign vector.
   The signed value v is a 12-bit two's complement number (-2047 to 2047). A
   zero lane stays 0 whatever its sign.
4. **Transform.** Four butterfly stages run with lane distances 8, 4, 2 and 1
   in that order. For every pair (a, b = a + d) with a AND d = 0, a takes
   v_a + v_b and b takes v_a - v_b. Each stage adds one bit, so the results
   y_t are 16-bit signed values. Output t equals the sum over s of
   (-1)^popcount(t AND s) x v_s. The normalization by 1/4 only moves the binary
   point. y is in units of 2^-12 of 2^(E-127).
5. **Maximum.** M is the largest magnitude of the y_t. M = 0 only for a
   block whose lanes are all zero. Because the transform is orthogonal, any other block has
   M >= 1024 (a quarter of 2^(E-127)). The largest M that a block can reach is
   16 x 2040 = 32640.
6. **Scale.** The scale S is M x 2^-12 / 6 rounded to the nearest E4M3 value
   (8 + sm) x 2^(se-10), ties to even sm. A mantissa that rounds up to 16
   becomes sm = 0 with se + 1. For 1024 <= M <= 32752 the exponent se lies in
   2 to 7, so the scale is never subnormal and never saturates. M = 0 gives
   the scale byte 0x00. In units of 2^-12 the scale is the integer
   Su = (8 + sm) << (se + 2).
7. **Rounding to E2M1.** Each lane is rounded to the grid 0, 0.5, 1, 1.5, 2,
   3, 4, 6 (times S). In half units the grid is g2 = 0, 1, 2, 3, 4, 6, 8, 12
   for index 0 to 7. With Y the magnitude of y_t, the index is the number
   of k in 0 to 6 for which the test U_k holds:

   * Activations, round to nearest even, with midpoints in quarter units
     mid4 = 1, 3, 5, 7, 10, 14, 20:
     U_k = (4Y > mid4[k] x Su) or (4Y = mid4[k] x Su and k is odd).
   * Gradients, stochastic, with the lane's random byte R (Section 2.3) and
     the grid steps d = 1, 1, 1, 1, 2, 2, 4:
     U_k = 512Y > (256 x g2[k] + d[k] x R) x Su.

   The index saturates at 7 (the value 6). The code is {sign, index}, with
   sign = 1 when y_t < 0 and the index is not 0. A block with M = 0 gives all
   codes 0.
8. **Packing.** The quantized block has the 80-bit layout given in the
   following table.

   ========  ====================================================
   Bits      Field
   ========  ====================================================
   [63:0]    codes, lane t at [4t+3:4t]
   [71:64]   scale byte {0, se[3:0], sm[2:0]}, or 0x00 for M = 0
   [79:72]   block exponent E
   ========  ====================================================

The two scale examples below are worked from step 6.

* M = 1024: M / 24576 = 0.041667 = 1.3333 x 2^-5. The mantissa target is
  10.667, which rounds to 11, so se = 2, sm = 3, the byte is 0x13 and
  Su = 11 << 4 = 176.
* M = 32752: M / 24576 = 1.33268 x 2^0. The mantissa target is 10.661, which
  rounds to 11, so se = 7, sm = 3, the byte is 0x3B and Su = 11 << 9 = 5632.

As a full example, take a block whose lanes 0 to 3 are 1.0, 0.5, 0.25 and
-1.0 (0x3F80, 0x3F00, 0x3E80, 0xBF80), the other lanes 0 and the sign vector
0. Then E = 127, v = 1024, 512, 256, -1024, and y repeats every four lanes as
768, 1792, 2304, -768. M = 2304 gives the scale byte 0x1C and Su = 384. For
activations the lanes round to 2, 4, 6 and -2 (indices 4, 6, 7 and 4), so the
block is 0x7F_1C_C764C764C764C764. For gradients the lane of 1792 (4.67 x S)
rounds to 6 when R <= 85 and to 4 otherwise, because
512 x 1792 > (2048 + 4R) x 384 holds only there. The other lanes lie on the
grid and keep their value for every R.

2.3 Gradient LFSRs
------------------

Each of the 16 lanes has its own 16-bit LFSR for the gradient pipeline. One
step advances a register by eight shifts of
r <= {r[14:0], r[15] ^ r[14] ^ r[12] ^ r[3]} (x^16 + x^15 + x^13 + x^4 + 1).
The lane's random byte R is r[15:8] of the state before the step.

Every gradient block that is quantized, including an all-zero one, uses the
current states and then steps every lane once. When the first gradient block
of a job whose reseed bit is set is quantized, each lane takes its seed from
the job's own copy of the seed registers as the current state and steps from
there. A core reset sets lane l to 0x0001 + l. A state of zero stays zero, so
R is always 0 and every lane value between two grid points rounds away from
zero. Software must not write a zero seed where that is unwanted.

For example, from 0x0001 the states run 0x0111, 0x111A and 0x1A1A.

2.4 Tile Arithmetic
-------------------

For each lane t of an activation block a and a gradient block g, the tile
forms the product p_t = g2[a_t] x g2[g_t] in quarter units (0 to 144) with
the sign a_t[3] XOR g_t[3]. The signed sum D of the 16 products is a 13-bit
value (magnitude at most 2304). With the scale mantissas ma = 8 + sm_a and
mg = 8 + sm_g, the block contributes exactly::

    value = sign(D) * P * 2^X,   P = |D| * ma * mg,   X = se_a + se_g + E_a + E_g - 276

P has at most 19 bits (2304 x 225 = 518400). A block with the scale byte 0x00
has all codes 0, so D = 0 and the value is 0.

The accumulator takes acc' = round(acc + value) with one rounding to nearest
even, computed as if the exponent range were unbounded. X may lie far outside
the FP32 range, so the sum is exact before the rounding. The result is then
limited as follows:

* A result with magnitude below 2^-126, and an exact zero, becomes +0
  (0x00000000). A negative zero never appears.
* A result of 2^128 or more after rounding becomes +/-0x7F7FFFFF (the largest
  finite value, saturation).

The first token block of a job starts from +0, so acc' = round(value). An
accumulator therefore only holds +0 or a finite normal value. The following
examples show the rounding.

* 1.0 (0x3F800000) plus 2^-24 is a tie and stays 0x3F800000.
* 0x3F800001 plus 2^-24 is a tie from an odd fraction and becomes 0x3F800002.
* 0x7F7FFFFF plus 2^103 is a tie that rounds to 2^128 and saturates.
* Any value with X = -270 added to 1.0 leaves 0x3F800000, and alone it
  flushes to +0.

dW[i][j] is the accumulator of gradient row i and activation channel j after
the job's last token block. Token blocks k = 0 to 16 x passes - 1 are added
in order.

3 Buffers and Issue Schedule
============================

3.1 Streams and Buffers
-----------------------

Each operand has two buffer pairs, ping (pair 0) and pong (pair 1). A pair is
two ``fakeram_256x128`` macros behind the wrapper ``wgu_sram``. The low macro
holds lanes 0 to 7 (tdata[127:0]) and the high macro lanes 8 to 15. A pair
holds one pass of 256 blocks, which is 16 token blocks of 16 channels (256
tokens).

Beat b = 16k + c of a pass is channel c of token block k and is written to
address b. For the activation stream c is the channel j, for the gradient
stream the row i. TLAST is expected on beat 255. A TLAST on any other beat,
or none on beat 255, raises the framing event of that stream and is otherwise
ignored, because the address counter alone decides the pass boundary. Passes
alternate between the pairs, starting with pair 0 after a core reset. A pair
is either filling or being read and never both in one cycle.

Each pair does 256 writes and 256 reads in every 512 cycles, so neither
turnaround has a spare cycle. The stream's ``tready`` is raised from a credit
count ahead of the release of a pair, a short skid buffer sits in front of the
macros, and a pass is issued from the write counter in the cycle its last beat
is written.

After a core reset each stream is disarmed and holds ``tready`` low. Software
arms it with a count of passes to discard. The stream then accepts beats and
drops them until it has seen that many TLASTs, counts the dropped beats, and
fills pairs from the next beat on as the start of a pass. The interface
specification gives the registers.

3.2 Jobs and the Issue Sequencer
--------------------------------

A job consumes a number of passes (at least one) from each stream, in order.
The sequence index n = 256p + b counts the blocks of a job, so token block
k = n / 16 runs from 0 to 16 x passes - 1 and channel c = n mod 16.

One issue sequencer decides in each cycle. The gradient side issues gradient
block n of its job while the activation side issues activation block n - 16
of the same job, or one of the last 16 blocks of the previous job while the
gradient side already runs the next one. When both sides have a block to
issue they issue together or both stall. A side with nothing to issue lets
the other run alone. A side issues only when the pair of its block is full.
The activation side also stalls before the first block of a job's last token
block until every tile's result shadow has drained. There is no other stall.

Every block carries a bank bit, k mod 2. Gradient block (k, i) goes to tile
i / 2, slot i mod 2, bank k mod 2, and each tile has its own ``grad_valid``.
Activation block (k, j) carries ``act_index`` = j, ``act_bank`` = k mod 2,
``act_first`` = (k = 0) and ``act_last`` = (k = 16 x passes - 1). The
columns read the bank that the activation block names, so the gradient block
of token block k + 1 can be written while token block k is multiplied. This
works only when the gradient and activation paths from the issue to every
tile operand register have exactly the same number of register stages. An RTL
assertion states it.

3.3 Job Parameters
------------------

The sign vector, the pass count, the reseed bit and the 16 seeds belong to a
job. START copies the staged registers into a one-entry queue in the core
domain. The gradient side takes the set out of the queue when it issues the
job's first gradient block, and that copy travels with the job. The
activation side takes it over with the job's first activation block. A
register write therefore never splits a job between two sign vectors, and
blocks of two jobs in flight at a job boundary each use their own job's
values.

3.4 Throughput
--------------

With both streams always valid and the result stream always ready, only the
first pass after arming pays the 16-cycle lead of the gradient side. Every
later pass issues 256 blocks in 256 cycles, so the sustained rate is exactly
256 multiply-accumulates per cycle with two columns.

4 Feeder Pipeline
=================

Both pipelines have the same stages. The specification bounds the latency
from buffer read to tile operand register at 14 cycles. The plan uses 12 and
keeps 2 for timing closure. The stages are listed in the following table,
counted from the cycle in which the read address is registered.

=====  ===================================================  ===================
Cycle  Stage                                                Unit
=====  ===================================================  ===================
0      Read address and enable registered at the macros     buffer control
1      Macro read, ping or pong select, capture register    buffer control
2      Unpack, flush, largest exponent                      feeder pipeline
3      Align, truncate, apply signs                         feeder pipeline
4      Butterfly stages 1 and 2                             feeder pipeline
5      Butterfly stages 3 and 4                             feeder pipeline
6      Magnitudes and maximum tree                          feeder pipeline
7      Scale (M/6 to E4M3) and the decision thresholds      feeder pipeline
8      Compare and round (nearest even or stochastic)       feeder pipeline
9      Pack the 80-bit block, feeder output register        feeder pipeline
10     Repeater register under each tile column             top level
11     Tile operand register at the tile's pin edge         tile
=====  ===================================================  ===================

The feeder pipeline holds exactly 8 register stages, from the capture
register's output to the feeder output register. The first butterfly joins
lanes 8 apart, which span half of the 256-bit block, so the lanes of each
pipeline are placed in order along one axis and that stage carries the
longest wire of the feeder. The activation block fans out from the feeder
output register through one repeater register per tile column to all eight
tiles.

5 Tile
======

The tile registers every input at its pin edge (cycle 11). A gradient block
is written from the operand register into one of four 80-bit registers
(2 banks x 2 slots), each behind its own clock gate.

Column s (0 or 1) multiplies the activation block with slot s of the bank
that the activation block names. The 16 products are exact in quarter units
(8-bit magnitude and sign). They are summed to D in a delay-balanced
compressor tree of full and half adders, built by the three-greedy method of
the Three Dimensional Method ("MULLET, a parallel multiplier generator",
Section 2.2), which connects the earliest-arriving signals first. D times the
two scale mantissas is exact. With the exponents it is added to the FP32
accumulator as Section 2.4 states. With ``COLUMNS`` = 1 a single column serves
both slots. The feeder then issues every activation block twice (slot 0
first), and the tile alternates the slot on each valid activation block.

Each tile holds 32 FP32 accumulators in flops, acc[s][j] for two slots and
16 channels. Accumulator acc[s][j] is updated once in every 16 valid
activation blocks, so the add is pipelined over up to 16 cycles without
forwarding.

The accumulate result of the last token block (``act_last``) is written to a
32 x 32-bit result shadow behind a clock gate. ``res_pending`` is 1 from the
cycle in which the shadow holds the complete job until the 32nd ``res_req``
of that job has been taken. Each one-cycle ``res_req`` returns the next result
r = 16s + j (slot-major, r = 0 to 31) on ``res_data`` with ``res_valid``,
exactly 2 cycles after the request at the tile pins. A ``res_req`` while
``res_pending`` is 0 returns nothing. The shadow drains over 64 cycles while
the next job runs.

6 Result Stream
===============

The result collector starts to drain a job when all eight tiles report
``res_pending``. It sends requests against credits for its own output buffer,
so backpressure on ``m_res_tready`` never loses a result. Beat b (0 to 63)
takes result r = b / 2 from four tiles, from the north row (tiles 0 to 3) on
even beats and from the south row (tiles 4 to 7) on odd beats, so each tile
drains in 64 cycles. Field f (tdata[32f+31:32f]) comes from tile 4(b mod 2)
+ f, and result r of tile t is dW[2t + r/16][r mod 16]. ``m_res_tlast`` is 1
on beat 63.

The order is given in the following table, for j = 0 to 15.

==========  ==========  ==========  ==========  ==========
Beat        Field 0     Field 1     Field 2     Field 3
==========  ==========  ==========  ==========  ==========
2j          dW[0][j]    dW[2][j]    dW[4][j]    dW[6][j]
2j + 1      dW[8][j]    dW[10][j]   dW[12][j]   dW[14][j]
32 + 2j     dW[1][j]    dW[3][j]    dW[5][j]    dW[7][j]
33 + 2j     dW[9][j]    dW[11][j]   dW[13][j]   dW[15][j]
==========  ==========  ==========  ==========  ==========

7 Clocks
========

The block has two clocks, listed in the following table. Both enter on the
north edge. No clock is asynchronous to the other and no synchronizer is
used.

=========  =======  ====================================================
Clock      Period   Source
=========  =======  ====================================================
clk        941 ps   core clock, both levels
cfg_clk    1882 ps  clk divided by 2 outside the block, rising edges
                    aligned, top level only
=========  =======  ====================================================

The constraints declare ``cfg_clk`` as a clock generated from ``clk`` with a
division by 2. Every path between the two clocks is therefore timed as a
synchronous path of one ``clk`` period, and none carries an exception. In
scan shift both clock ports are driven by the tester at 100 MHz.

The ``clk`` side learns the phase of ``cfg_clk`` from a flop T that toggles
on every ``cfg_clk`` edge and is reset to 0 by ``cfg_rst_n``. On ``clk``, T is
sampled into s1 and s1 into s2, and cfg_phase = s1 XOR s2 is 1 exactly in the
``clk`` cycle that ends on a ``cfg_clk`` edge. While the configuration domain
is in reset cfg_phase stays 0, so nothing crosses. Events cross in the
following ways, and there are no toggle crossings.

* From ``cfg_clk`` to ``clk`` (START and ARM): the configuration side holds a
  request for one ``cfg_clk`` cycle, and the core side acts only in the cycle
  with cfg_phase = 1, so exactly once. The staged values are captured in that
  same cycle.
* From ``clk`` to ``cfg_clk`` (JOB_DONE, NONFINITE, OVERFLOW, ACT_FRAMING,
  GRAD_FRAMING): the core side holds each event in a pending flop until a
  cycle with cfg_phase = 1, when the configuration side samples it on the
  shared edge. An event raised while the configuration domain is in reset is
  dropped. The core side sees this from a flop that is 0 in that reset.
* Levels (core in reset, queue full, armed states, counters) are sampled on
  ``cfg_clk`` directly, because each stays stable for many cycles.

Clock gates (wrapper ``wgu_clock_gate`` around ICGx1_ASAP7_75t_R, test enable
on ``scan_en``) stop the gradient registers, the result shadow and the
configuration registers when they are not loaded. Every gate is enabled while
its domain's reset is asserted, so that every gated register sees its
synchronous reset.

The top's tree runs from the north clock pin down the channel between tiles 1
and 2 to the centre of the band, then along the band to the eight tile clock
pins, the macros and the top's registers. The tile's own insertion delay is
taken from its timing view, and its clock pin is reached earlier by that
amount, so that the registers on both sides of every tile port are balanced.

8 Resets
========

Both resets are synchronous and active low, and each acts on its own domain
alone. The following table lists what each does.

=============  =====================================================================
Reset          Effect
=============  =====================================================================
rst_n          Core domain at both levels. Discards the queued and running jobs,
               the buffer contents, pending results, pending events and counters,
               and returns the LFSRs to 0x0001 + lane. Both streams are disarmed
               and hold ``tready`` low, ``m_res_tvalid`` is low, and AXI4-Lite
               writes to CONTROL, ACT_STREAM and GRAD_STREAM are held off.
               STATUS.CORE_RESET reads 1. The configuration registers keep their
               values.
cfg_rst_n      Configuration domain (top only). Every register returns to its
               reset value, all AXI4-Lite ready and valid outputs and ``irq`` are
               low, and cfg_phase stays 0. A running or queued job holds its own
               copy of its parameters and runs on undisturbed. Its events during
               the reset are dropped.
=============  =====================================================================

No port accepts a transfer while the logic behind it is in reset. The
interface specification states what every port shows during each reset and
the outcome of the first access after it.

9 Scan
======

Every flop is a scan flop with a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Each chain stays in one clock domain. The chains are
listed in the following table.

==========  ======  ==========  ==============================================
Chains      Count   Clock       Contents
==========  ======  ==========  ==============================================
0 to 5      6       clk         top level flops, stitched by placement
6           1       cfg_clk     configuration flops
7 to 38     32      clk         tile t chain c is chain 7 + 4t + c
==========  ======  ==========  ==============================================

Each tile has four chains of its own. The top RTL connects
``scan_in[7+4t +: 4]`` and ``scan_out[7+4t +: 4]`` straight to ``u_tile_t``,
so the top has 39 chains at its ports. The scan outputs are tied to 0 in the
RTL, and the chains are stitched after placement. The plan holds a chain to
about 1,000 flops. With the planned 3,000 tile flops a tile chain holds about
750, and with the planned 5,500 top flops a top chain on ``clk`` about 900.
Shift runs at 100 MHz.

10 Power
========

Power enters from bumps above the block. Each rail has a bump on a 50 um
grid, and a bump is modelled as feed points over its pad on the M9 straps,
not as a single point. M8 lies below M9, and via stacks carry the supply down
to the tiles' M6 straps, the macros' M4 rails and the top's cell rails.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The tile has 0.5%, fed over its own M6 straps, and the top
has 2.5%. The buffer macros dominate the top. Each counts as 3 mW, so a pair
with its channel (45.44 x 84 um) draws 6 mW, about 1.6 W/mm2. With feeds over
the pads the planning estimate put the top's drop near 1.3%, where point feeds
gave 2.7%. A summation script adds the tile's worst drop to the top's drop at
the tile's pins and checks the 3%.

11 Floorplan
============

11.1 Tile
---------

The tile's outline is 1:2 (width to height) and its final utilization is 58%.
The plan estimates 24,000 cells of about 0.14 um2 each (3,360 um2), with the
extra area of the scan flops included in that mean. Adding 10% for repair
buffers and the clock tree gives 3,696 um2, and at 58% the core needs
6,372 um2. The outline is a whole number of sites (0.054 um) and rows
(0.270 um). Its width steps by 1.728 um, which is both whole sites and whole
steps of 0.576 um (the pitch common to M3, M5 and M7 at the top), and its
height steps by two rows, so that both edges carry the same rail. For the
estimate this gives a width of 33 x 1.728 = 57.024 um and a height of
212 x 0.540 = 114.480 um (56.6% at the estimated area). Synthesis figures
replace these estimates.

Every pin lies on the south edge of the tile's own frame, facing the feeder,
on M3 and M5 tracks at a 0.144 um slot pitch. The tile routes on M1 to M6
and carries M1 and M2 rails, M5 straps at a 5.76 um pitch and M6 straps
at a 5.4 um pitch. The M6 straps are the tile's supply pins.

11.2 Top
--------

The top follows the data flow from west to east. Its die is derived from the
tile outline and the macro size (16.72 x 84.0 um) as follows.

* Tile origins step by multiples of 0.576 um in x, so that every copy's pins
  lie on the top's M3, M5 and M7 tracks. The first tile starts at
  x = 5.184 um (the first step past a 5 um margin). A tile plus a 10 um
  channel, rounded up, gives a step of 67.392 um and a channel of 10.368 um.
* The south row (tiles 4 to 7, MX) starts at y = 5.13 um. The band of macros
  follows after a channel of at most 12 um, and the north row (tiles 0 to 3,
  R0) after another. Every tile's pin edge therefore faces the band.
* The band holds, from west to east, a 30 um strip for the stream inputs, two
  activation pairs, the two pipelines (about 60 um, activation west of
  gradient), two gradient pairs and a 30 um east strip for the result
  collector and output registers. Each pair is a low macro (MY, pins east)
  and a high macro (R0, pins west) facing a 12 um channel, which holds the
  write and capture registers and the hold buffers of the macro inputs. A
  pair is 2 x 16.72 + 12 = 45.44 um wide. Each macro then moves by less
  than one track, so that its pin column lies on an M5 track.
* The band sets the width: 30 + 4 x 45.44 + 60 + 30 + 2 = 303.76 um, rounded
  up to 0.576 um steps, is 304.128 um. The tile rows need only 296.4 um.

The planned floorplan for the estimated tile is given in the following
table, in um, with the origin at the south-west corner.

=============================  ==============================================
Region                         Place
=============================  ==============================================
Die                            304.128 x 345.060
North row, tiles 0 to 3, R0    x = 5.184 + 67.392 i, y = 225.450 to 339.930
South row, tiles 4 to 7, MX    same x, y = 5.130 to 119.610
Macro band                     y = 129.600 to 213.600
Activation pairs               x = 30.528 to 121.408
Pipelines                      x = 121.408 to 181.248
Gradient pairs                 x = 181.248 to 272.128
Result collector               east strip, x = 274.128 to 304.128, in the band
Configuration registers        north-east, by the AXI4-Lite pins
Keep-out                       x = 274.128 to 304.128, y = 0 to 30
=============================  ==============================================

The keep-out at the south-east corner is 30 x 30 um and holds no cell, macro,
pin, wire or via on any layer. It keeps clear of tile 7, whose east edge is at
264.384 um. The top routes signals on M1 to M7 (M7 also over the tiles), and
M8 and M9 carry power only.

The top's pins are placed by edge, as listed in the following table.

============  ===========================================================
Edge          Pins
============  ===========================================================
West          activation stream (south half of the band), gradient stream
              (north half)
East          result stream, at the band
North         ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n`` and ``scan_en``
              in the channel between tiles 1 and 2, ``scan_in`` and
              ``scan_out`` between tiles 2 and 3, AXI4-Lite and ``irq`` at
              the north-east corner
============  ===========================================================

12 Sizes and Budgets
====================

The planned sizes are listed in the following table. Synthesis figures
replace them.

==========  ================  ======  ==============================================
Level       Cells             Flops   Note
==========  ================  ======  ==============================================
wgu_tile    24,000            3,000   accumulators 1,024, result shadow 1,024,
                                      gradient registers 320
wgu own     25,000 to 30,000  5,500   two pipelines of about 2,200 flops, stream
                                      and skid registers, LFSRs, collector,
                                      configuration, repeaters
==========  ================  ======  ==============================================

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, 28 ps setup and 10 ps hold
uncertainty, and hold is also met at FF. The buffer macro has a typical view
only, so it carries a 10% derate and figures that depend on it are
estimates. At most 35% of the cells at each level are SLVT. The operand
streams have 423 ps outside the block, the result stream 376 ps, and
AXI4-Lite a full 941 ps.

13 Verification and Sign-off
============================

The reference model checks itself against hand-worked cases before any RTL
is compared with it. The self-checking top testbench is written from this
specification, apart from the RTL, and tests the tile where it stands
(``dut.u_tile_0``). Its sustained workload run measures the throughput at the
ports and gives the activity for power.

The project's own scripts cover the checks that the sign-off command does
not make: the scan shift through every chain, a short four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy, the feeder latency bound, utilization, the SLVT share and the
IR-drop summation. The installed command ``signoff`` is the sign-off, at both
levels, and only SIGNOFF PASS counts as signed off.
