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

The unit is built in the ASAP7 PDK in two speed grades on the same layouts,
1.2 GHz (833 ps) and 1.0625 GHz (941 ps) (Section 7.1), and hardened at two
levels. The top level ``wgu`` contains eight 256 x 128 buffer macros, two
feeder pipelines, the issue sequencer, the result collector, the
configuration registers and eight instances (``u_tile_0`` to ``u_tile_7``)
of the tile ``wgu_tile``. Every tile is the same hardened block, placed as R0
in the north row and as MX in the south row.

Each cycle one quantized activation block is broadcast to all tiles, and each
tile multiplies it with its two resident gradient blocks in two dot-product
columns of 16 products. The sustained rate is 8 x 2 x 16 = 256 FP4
multiply-accumulates per cycle.

The tile parameter ``COLUMNS`` (1 or 2) sets the number of columns and stays
at its default of 2. One column was the fallback for a tile that came out too
large. The first synthesis put the two-column tile at 12,980 cells (run 001),
about half of the 24,000-cell estimate made before synthesis, so two columns
stay and the rate stays at 256 per cycle. The tile's planned size is taken
from that synthesis as 13,000 cells, and Section 12 lists the sizes of the
current release. With one column every activation block is issued twice and
the rate is 128 per cycle.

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
there. A core reset sets lane l to 0x0001 + l. A state of zero stays zero.
R is then always 0, so every lane value that lies between two grid points
rounds up in magnitude, away from zero (U_k holds for every grid point below
the value). Software must not write a zero seed where this is unwanted.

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
block (block 240 of the last pass) while any tile's result shadow still holds
results of the previous job. There is no other stall.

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
job. START copies the complete staged set into a one-entry queue in the core
domain, and a job starts only from a queued set. A START while the queue is
full is held off until the queue empties if both streams are armed, and is
refused otherwise, since the queued job could not start before a later ARM
write (Interface Specification, Section 4.1). The gradient side takes the set out
of the queue when it issues the job's first gradient block, and that copy
travels with the job. The activation side takes it over with the job's first
activation block. A register write therefore never splits a job between two
sign vectors, and blocks of two jobs in flight at a job boundary each use
their own job's values. Nothing but a START fills the queue, so no job starts
by itself after a reset of either domain.

3.4 Throughput
--------------

With both streams always valid and the result stream always ready, only the
first pass after arming pays the 16-cycle lead of the gradient side. Every
later pass issues 256 blocks in 256 cycles, so the sustained rate is exactly
256 multiply-accumulates per cycle with two columns and 128 with one.

4 Feeder Pipeline
=================

Both pipelines have the same stages. The specification bounds the latency
from buffer read to tile operand register at 14 cycles. The design uses 12
and keeps 2 for timing closure. The stages are listed in the following
table. Cycle 0 is the cycle in which the registered read address and enable
stand at the macros, and each stage's register loads at the end of its
cycle.

=====  ========================================================  ===============
Cycle  Stage                                                     Unit
=====  ========================================================  ===============
0      Read address, enable and write data at the macros         buffer control
1      Macro read, ping or pong select, capture register         buffer control
2      Unpack, flush, largest exponent                           feeder pipeline
3      Align, truncate, apply signs                              feeder pipeline
4      Butterfly stages 1 and 2 (lanes 8 and 4 apart)            feeder pipeline
5      Butterfly stages 3 and 4 (lanes 2 and 1 apart)            feeder pipeline
6      Magnitudes, largest magnitude of each group of four       feeder pipeline
7      Block maximum, E4M3 scale                                 feeder pipeline
8      Magnitudes shifted to threshold units, random products    feeder pipeline
9      Threshold compares, codes, pack, feeder output register   feeder pipeline
10     Column repeater register                                  top level
11     Tile operand register at the tile's pin edge              tile
=====  ========================================================  ===============

The feeder pipeline holds exactly 8 register stages, from the capture
register's output to the feeder output register. The issue decision is made
in the cycle before cycle 0, so a block reaches every tile's ports 12 cycles
after it is issued, and its tile operand register loads at the end of
cycle 11. Assertions in the top level state both figures for every tile and
both operands: a block issued reaches the tile's ports exactly 12 cycles
later, and a buffer read in cycle 0 is at the tile's ports in cycle 11, and
in neither direction does a block appear without its cause. The same
assertions state that the gradient and activation paths have equal depth.

The first butterfly joins lanes 8 apart, which span half of the 256-bit
block, so the lanes of each pipeline are placed in order along one axis and
that stage carries the longest wire of the feeder. The activation block fans
out from the feeder output register through one repeater register per tile
column to the two tiles of that column. The gradient block takes the same
path, and its one-hot ``grad_valid`` is decoded before the repeater.

Only the valid bits of the pipeline are reset. The data registers carry no
reset, so every block field at the tile ports is unknown in a four-state
simulation until the first valid block has passed. Bits [71:70] of every
block are 0, because the scale exponent never exceeds 7. The gradient
pipeline reads the job's seeds in cycle 8, six cycles after the reseed block
leaves the capture register, and the issue sequencer holds its copy of the
seeds unchanged while that job issues.

5 Tile
======

5.1 Pipeline
------------

The tile registers every input at its pin edge. A gradient block is written
from the operand register into one of four 80-bit registers (2 banks x 2
slots), each behind its own clock gate. Column s (0 or 1) multiplies the
activation block with slot s of the bank that the activation block names.
The 16 products are exact in quarter units (8-bit magnitude and sign). They
are summed to D in a delay-balanced compressor tree of full and half adders,
built by the three-greedy method of the Three Dimensional Method ("MULLET, a
parallel multiplier generator", Section 2.2), which connects the
earliest-arriving signals first. D times the two scale mantissas is exact,
and with the exponents it is added to the FP32 accumulator as Section 2.4
states.

The stages of one column are listed in the following table, in the cycle
numbering of Section 4.

=====  ====================  ==================================================
Cycle  Stage                 Contents
=====  ====================  ==================================================
11     Operand registers     every input, at the pin edge
12     Column stage 1        lane products, scale mantissa product, exponent
13     Column stage 2        compressor tree
14     Column stage 3        carry-propagate adder, sign and magnitude of D
15     Column stage 4        D times the scale mantissas (19 bits)
16     Accumulate stage 1    accumulator read, unpack and normalize
17     Accumulate stage 2    order the operands by magnitude
18     Accumulate stage 3    align, with guard, round and sticky bits
19     Accumulate stage 4    add or subtract
20     Accumulate stage 5    normalize
21     Accumulate stage 6    round, flush and saturate
22     Write                 accumulator, and for ``act_last`` the shadow entry
=====  ====================  ==================================================

Each tile holds 32 FP32 accumulators in flops, acc[s][j] for two slots and
16 channels. An accumulator is read in cycle 16 and written at the end of
cycle 22, and nothing is forwarded, so a second update of the same
accumulator must not enter within 7 cycles. The schedule spaces the updates
of one accumulator 16 cycles apart (32 with one column), and an assertion in
the accumulator states the rule.

With ``COLUMNS`` = 1 a single column serves both slots. The feeder then
issues every activation block twice (slot 0 first), and the tile alternates
the slot on each valid activation block.

5.2 Result Shadow
-----------------

The accumulate result of the last token block (``act_last``) is written to a
32 x 32-bit result shadow, one clock gate per entry. Entry r = 16s + j holds
slot s and channel j, and entry 31 is written last. ``res_pending`` rises in
the first cycle in which the shadow holds all 32 results, which is 12 cycles
after the last activation block of the job stood at the tile's ports. It
stays 1 until the 32nd ``res_req`` of that job is taken, and falls in the
cycle in which the 32nd result appears on ``res_data``.

Each one-cycle ``res_req`` at the tile's pins returns the next result, in
order r = 0 to 31, on ``res_data`` with ``res_valid`` exactly 2 cycles later.
A ``res_req`` while ``res_pending`` is 0 returns nothing. The shadow drains
over 64 cycles while the next job runs. A new job's results must not reach
the shadow while it is pending. The issue stall of Section 3.2 ensures this,
and an assertion in the shadow states it.

5.3 Port Budgets
----------------

Every tile input comes from a column repeater register of the top (cycle 10)
and every output goes to one, so each tile port is a register-to-register
path that crosses the tile boundary. The top gets 565 ps of the cycle for
clock to output, the channel wire and its buffers at both speed grades (60%
of 941 ps), and the tile keeps the rest for its port buffer, a short wire and
setup: 376 ps at 941 ps and 268 ps at 833 ps. The tile's constraints state
565 ps as the input and output delay of every port except ``clk``, and its
sign-off configurations of both grades hold the same budget.

6 Result Stream
===============

The result collector starts to drain a job when all eight tiles report
``res_pending`` through their column registers. It sends requests against
credits for its 8-entry output buffer. A request and its response are 5
cycles apart (the collector's request register, the request repeater, the
tile's 2 cycles and the response repeater), and the buffer covers that
round trip, so the drain runs at one beat per cycle while ``m_res_tready`` is
1 and backpressure never loses a result.

Beat b (0 to 63) takes result r = b / 2 from four tiles, from the north row
(tiles 0 to 3) on even beats and from the south row (tiles 4 to 7) on odd
beats, so each tile drains in 64 cycles. Field f (tdata[32f+31:32f]) comes
from tile 4(b mod 2) + f, and result r of tile t is dW[2t + r/16][r mod 16].
``m_res_tlast`` is 1 on beat 63. The order is given in the following table,
for j = 0 to 15.

==========  ==========  ==========  ==========  ==========
Beat        Field 0     Field 1     Field 2     Field 3
==========  ==========  ==========  ==========  ==========
2j          dW[0][j]    dW[2][j]    dW[4][j]    dW[6][j]
2j + 1      dW[8][j]    dW[10][j]   dW[12][j]   dW[14][j]
32 + 2j     dW[1][j]    dW[3][j]    dW[5][j]    dW[7][j]
33 + 2j     dW[9][j]    dW[11][j]   dW[13][j]   dW[15][j]
==========  ==========  ==========  ==========  ==========

The tile has no overflow port. The collector raises the OVERFLOW event for a
beat that it receives from the tiles with any field equal to 0x7F7FFFFF or
0xFF7FFFFF. The event is raised when the beat enters the output buffer, so it
does not wait for ``m_res_tready``. A result that equals the largest finite
value without saturation raises it as well, because the two cannot be told
apart. JOB_DONE is raised when beat 63 is accepted (``m_res_tvalid`` and
``m_res_tready`` both 1).

7 Clocks
========

The block has two clocks, listed in the following table with their periods
at each speed grade (Section 7.1). Both enter on the north edge. No clock is
asynchronous to the other and no synchronizer is used.

=========  ===========  ===========  ==========================================
Clock      1.2 GHz      1.0625 GHz   Source
=========  ===========  ===========  ==========================================
clk        833 ps       941 ps       core clock, both levels
cfg_clk    1,666 ps     1,882 ps     clk divided by 2 outside the block, rising
                                     edges aligned, top level only
=========  ===========  ===========  ==========================================

The constraints declare ``cfg_clk`` as a clock generated from ``clk`` with a
division by 2. Every path between the two clocks is therefore timed as a
synchronous path of one ``clk`` period, and none carries an exception. In
scan shift both clock ports are driven by the tester at 100 MHz.

The ``clk`` side learns the phase of ``cfg_clk`` from a flop T that toggles
on every ``cfg_clk`` edge and is reset to 0 by ``cfg_rst_n``. On ``clk``, T is
sampled into s1 and s1 into s2, and cfg_phase = s1 XOR s2 is 1 exactly in the
``clk`` cycle that ends on a ``cfg_clk`` edge. cfg_phase stays 0 while the
configuration domain is in reset and until the core side has left its own
reset, so nothing crosses then. Events cross in the following ways, and there
are no toggle crossings.

* From ``cfg_clk`` to ``clk`` (START and ARM): the configuration side holds a
  request for one ``cfg_clk`` cycle, and the core side acts only in the cycle
  with cfg_phase = 1, so exactly once. The staged values are captured in that
  same cycle.
* From ``clk`` to ``cfg_clk`` (JOB_DONE, NONFINITE, OVERFLOW, ACT_FRAMING,
  GRAD_FRAMING): the core side holds each event in a pending flop until a
  cycle with cfg_phase = 1, when the configuration side samples it on the
  shared edge. Events of one kind that wait together are delivered once. An
  event raised while the configuration domain is in reset is dropped. The
  core side sees this from a flop that is 0 in that reset.
* Levels (core in reset, queue full) are sampled on ``cfg_clk`` directly. The
  busy and armed states and the three counters pass through one ``clk``
  register placed beside the configuration registers, so that the long wires
  from the stream inputs and the collector end on ``clk`` and only a short
  path enters the ``cfg_clk`` read register. They read one ``clk`` cycle late.

Clock gates (wrapper ``wgu_clock_gate`` around ICGx1_ASAP7_75t_R, test enable
on ``scan_en``) stop registers and macros in the cycles in which they keep
their value. They are listed in the following table. The last two rows are
added in release 2.1, where the clock of registers and macros that change
in few of their cycles took most of the power (Section 10.1).

======================================  =====  ================================  ===========
Gated registers or macros               Gates  Open in the cycle that            Reset term
======================================  =====  ================================  ===========
Tile gradient registers (bank, slot)    4      loads the slot                    tile reset
Tile result shadow entry                32     writes the entry                  tile reset
Job queue entry                         1      takes a job                       ``rst_n``
Configuration registers                 12     software writes them              ``cfg_rst_n``
Tile accumulator (32 bits)              32     writes the accumulator            none
Buffer pair (both macros)               4      reads or writes the pair          none
======================================  =====  ================================  ===========

A gate over registers with a reset is enabled while the reset that those
registers take is asserted, so that every gated register sees its
synchronous reset: the tile's registered reset in the tile, ``rst_n`` only
at the job queue entry, which belongs to the first-edge group (Section 8.1),
and ``cfg_rst_n`` in the configuration domain. The accumulators and the
macros have no reset, and their gates no reset term. An accumulator's gate
opens from the accumulate stage's registered valid and address, in the
cycle of the write that the accumulator took before as an enable, so every
latency stays. A buffer pair's gate opens from the registered macro enable,
so a macro's clock runs exactly in the cycles in which its enable is
sampled high, and in no other, and the macro behaves as before.

The top's tree runs from the north clock pin down the channel between tiles 1
and 2 to the centre of the band, then along the band to the eight tile clock
pins, the macros and the top's registers. The tile's own insertion delay is
taken from its timing view, and its clock pin is reached earlier by that
amount, so that the registers on both sides of every tile port are balanced.

7.1 Speed Grades
----------------

The block has two speed grades, with the same function, latencies, outlines,
pins and pin order, and one layout per level that serves both:

=====================  ==================  ==================
                       1.2 GHz grade       1.0625 GHz grade
=====================  ==================  ==================
``clk`` period         833 ps              941 ps
``cfg_clk`` period     1,666 ps            1,882 ps
Setup uncertainty      28 ps               28 ps
Hold uncertainty       10 ps               10 ps
On-chip variation      5%                  5%
Scan shift             100 MHz             100 MHz
=====================  ==================  ==================

Both levels are closed at 833 ps and signed off at both periods. The
constraints of each mode are one file for both grades; they take the core
clock's period in ps from ``WGU_CLK_PERIOD_PS``, which each grade's sign-off
configuration and the layout flow set.

The port budgets of the operand streams (423 ps), the result stream (376 ps)
and AXI4-Lite with ``irq`` (941 ps each way, on ``cfg_clk``) are absolute and
the same at both grades: they are the delays of the cluster network and of
the controller outside the block, which do not shrink when the core clock
does. At 833 ps the block therefore keeps 410 ps for an operand stream port
path, 457 ps for a result port path and 725 ps for an AXI4-Lite path, where
it kept 518, 565 and 941 ps at 941 ps. The resets keep 50% of their clock's
period and the scan ports 40% at either grade. The tile's port budget of
565 ps (Section 5.3) is absolute as well.

8 Resets
========

8.1 Distribution
----------------

Both resets are synchronous and active low, and each acts on its own domain
alone. The core reset leaves the ``rst_n`` port with half of its cycle already
spent outside (470.5 ps at 941 ps, 416.5 ps at 833 ps), which cannot cross
the die to some 10,000 flops. It
therefore reaches the feeder through one register and the tiles through a
further register in each tile column, and each tile registers it once more
behind its pin registers. The handshakes at the ports are cleared straight
from the pin. The following table gives each group, counted from edge f, the
first ``clk`` edge at which ``rst_n`` is sampled low, and edge r, the first
at which it is sampled high again.

==========================================================================  ===========  ============
Logic                                                                       First reset  Runs from
==========================================================================  ===========  ============
Stream ``tready`` and ``m_res_tvalid``, ``m_res_tlast``                     f            armed stream
Configuration core side (crossings, job queue, status registers)            f            r
Stream inputs, buffers, issue sequencer, pipelines, repeaters, collector    f + 1        r + 1
Tile pin registers                                                          f + 2        r + 2
Rest of each tile                                                           f + 3        r + 3
==========================================================================  ===========  ============

``rst_n`` must be held low for at least three ``clk`` cycles (sampled low on
three successive edges). The inside of a tile first sees the reset at f + 3,
and the feeder leaves reset at r + 1. With a shorter reset the collector
would leave reset while a tile still drives a result or ``res_pending`` from
before it, and could send a stale beat or start a drain that never ends. All
core logic has left reset at edge r + 3. No transfer can reach a tile before
that, because a stream must first be armed and a buffer pair filled.

8.2 Effects
-----------

The following table lists what each reset does.

=============  =====================================================================
Reset          Effect
=============  =====================================================================
rst_n          Core domain at both levels. Discards the queued and running jobs,
               the buffer contents, pending results, pending events and counters,
               and returns the LFSRs to 0x0001 + lane. Both streams are disarmed
               and hold ``tready`` low, ``m_res_tvalid`` is low, and AXI4-Lite
               writes to CONTROL, ACT_STREAM and GRAD_STREAM are held off. A
               START or ARM accepted as the reset starts waits and takes
               effect after it.
               STATUS.CORE_RESET reads 1. The configuration registers keep their
               values.
cfg_rst_n      Configuration domain (top only). Every register returns to its
               reset value, all AXI4-Lite ready and valid outputs and ``irq`` are
               low, and cfg_phase stays 0. A running or queued job holds its own
               copy of its parameters and runs on undisturbed. Its events during
               the reset are dropped, and no job starts by itself afterwards.
=============  =====================================================================

No port accepts a transfer while the logic behind it is in reset. After every
core reset software must arm both streams again, each with the number of
passes that it has to discard, so that both resume on the same pass. The
Interface Specification (Sections 2.3 and 6) states what every port shows
during each reset, the arming rule and the outcome of the first access after
each reset.

9 Scan
======

Every flop is a scan flop with a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Each chain stays in one clock domain and holds at
most 1,000 flops. The buffer macros and the tiles are not part of the top's
own chains. The chains are listed in the following table.

==========  ======  ==========  =================================================
Chains      Count   Clock       Contents
==========  ======  ==========  =================================================
0 to 11     12      clk         top level flops, stitched by placement
12          1       cfg_clk     AXI4-Lite and configuration registers
13 to 44    32      clk         chain c of tile t is chain 13 + 4t + c
==========  ======  ==========  =================================================

The top has 45 chains at its ports. Its RTL connects ``scan_in[13+4t +: 4]``
and ``scan_out[13+4t +: 4]`` straight to ``u_tile_t`` and ties
``scan_out[12:0]`` to 0. The chains are stitched after the first placement.
The top's own 10,047 flops (9,684 on ``clk``, 363 on ``cfg_clk``, run 168)
need at least ten chains of 1,000 on ``clk``. Twelve are used, of 807 flops
each in run 168. Each tile stitches its 3,854 flops into four chains of 963
and 964 (run 010). Shift runs at 100 MHz on both clocks.

10 Power
========

Power enters from bumps above the block. Each rail has a bump on a 50 um
grid, with VSS offset from VDD by half a pitch in x and y, and a bump is
modelled as feed points over its 20 um pad on the M9 straps, not as a single
point. The top carries M1 and M2 rails, M5 and M6 straps, M7 straps over
the tiles onto their M6 straps, and M8 and M9 straps over the whole die. Via stacks carry the supply down to the tiles' M6 straps, the
macros' M4 rails and the top's cell rails.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The tile has 0.5%, fed over its own M6 straps, and the top
has 2.5%. The buffer macros dominate the top. Each counts as 3 mW, so a pair
with its channel (45.44 x 84 um) draws 6 mW, about 1.6 W/mm2. A summation
script adds the tile's worst drop to the top's drop at the tile's pins and
checks the 3%.

The sign-off's static drop at TT, with the activity of the bench's
workload, is listed in the following table for both grades.

=======================================  ================  ================  ====================
Figure                                   833 ps            941 ps            Source
=======================================  ================  ================  ====================
Tile, worst drop, VDD and VSS            1.50, 1.31 mV     1.33, 1.16 mV     run 010, sign-off
Top, worst drop of either rail           8.34 mV (1.19%)   7.40 mV (1.06%)   run 168, sign-off
Top at a tile's pins, VDD and VSS        1.44, 1.63 mV     1.28, 1.45 mV     ``make checks``
Summed at a tile's pins                  2.94 mV (0.42%)   2.61 mV (0.37%)   ``make checks``
=======================================  ================  ================  ====================

Both levels are within their shares, and the largest sum, 0.42% of 0.7 V
at 833 ps, is well inside the 3% limit. The summation reads the top's drop
at each tile's pins from the sign-off of run 168 and the tile's worst drop
from that of run 010. The buffer macros' power comes from their
typical-only view, so the top's figures are estimates.

10.1 Power Consumption
----------------------

The block's power is the sign-off's figure on the testbench's workload at
TT, at each grade's period. It is given for the whole workload run, for its
steady state (activation passes 3 to 7, the testbench's own rate window,
1,024 cycles) and for its idle tail (both clocks running, no job in
flight). The steady-state figure is what the chip should expect of a busy
unit, the idle figure what it should expect of an idle one.

The parts of release 2.2 (top run 168, tile run 010) are listed in the
following table (mW). The sign-off counts a windowed top's tiles at zero,
so each window's tile figure is the tile's own run of that window, added
by the power record.

==================  =======  =======  =======  =======  =======  =======
Part                833 ps                     941 ps
------------------  -------------------------  -------------------------
                    Whole    Steady   Idle     Whole    Steady   Idle
==================  =======  =======  =======  =======  =======  =======
Top's own cells     50.32    58.64    22.38    44.56    51.92    19.84
Tiles (8)           62.05    70.14    34.94    54.94    62.10    30.95
Macros, model       21.62    27.59    1.03     19.26    24.54    1.03
Macros, fixed       24.00    24.00    24.00    24.00    24.00    24.00
Block               157.99   180.37   82.36    142.76   162.57   75.82
==================  =======  =======  =======  =======  =======  =======

The sign-off adds the specification's 3 mW per buffer macro to the
macro's own model, whose power is its clock-pin energy, so each macro
counts twice in part. In release 2.0 most of the power was clock, since
register clock pins and clock trees took about 60% of a tile and 40% of the
top's own cells (run record 117). The clock gates of Section 7 therefore
stop the tile's accumulator words, each written in one valid cycle of
sixteen, and the buffer macros' clocks in the cycles without an access. An
idle block still runs its clocks into the ungated registers of the feeder,
the tiles' pipelines and the top's tree.

11 Floorplan
============

11.1 Tile
---------

The tile's outline is 1:2 (width to height) and its final utilization after
routing is 58%. The outline is derived from the first synthesis (run 001),
which gave 12,980 cells and 3,864 flops in 2,062.9 um2, as follows.

* The scan flops add 0.27 um of width over a row of 0.27 um to each flop
  (SDFHx1 against DFFHQNx1), which is 3,864 x 0.0729 = 281.7 um2.
* Repair buffers and the clock tree get 10% of the synthesized area,
  206.3 um2.
* The sum of 2,550.9 um2 at 58% needs a core of 4,398 um2, which is 46.9 x
  93.8 um at 1:2.
* The width steps by 1.728 um, which is both whole sites (0.054 um) and
  whole steps of 0.576 um (the pitch common to M3, M5 and M7 at the top), and
  46.9 um rounds up to 28 steps, 48.384 um.
* The height steps by two rows (0.540 um), so that both edges carry the same
  rail, and twice the width rounds up to 180 steps, 97.200 um.

Rounded up, this gave 48.384 x 97.200 um (4,702.9 um2), and the routed
tile ended at 54.4% (run 005). The width is therefore rounded to the
nearest step instead: 27 steps and 173 row pairs give an outline of
46.656 x 93.420 um (4,358.6 um2, height over width 2.002). The routed tile
of run 006 filled it to 59.1%, within two points of the target, and Section
12 gives the current release's figure.

Every pin lies on the south edge of the tile's own frame, facing the feeder,
on M3 and M5 tracks at a 0.144 um slot pitch, in the order that the
Integration Notes (Section 3) give. The tile routes on M1 to M6 and carries
M1 and M2 rails, M5 straps at a 2.88 um pitch (five top-level track steps)
and M6 straps at a 5.4 um pitch. The M6 straps are the tile's supply pins.

11.2 Top
--------

The top follows the data flow from west to east. Its die is derived from the
tile outline and the macro size (16.72 x 84.0 um) as follows.

* Tile origins step by multiples of 0.576 um in x, so that every copy's pins
  lie on the top's M3, M5 and M7 tracks. A tile plus a 10 um channel,
  rounded up to that grid, gives a step of 57.024 um and a channel of
  10.368 um, within the 12 um limit.
* The band holds, from west to east, a 30 um strip for the stream inputs,
  two activation pairs, the two pipelines (at least 58.8 um, activation
  west of gradient), two gradient pairs and a 30 um east strip for the
  result collector and output registers. Each pair is a low macro (MY, pins
  east) and a high macro (R0, pins west) facing a 12 um channel, which holds
  the write and capture registers and the hold buffers of the macro inputs.
  A pair is 2 x 16.72 + 12 = 45.44 um wide, and the two pairs of an operand
  stand 0.576 um apart, since backed onto each other their M4 blockages were
  closer than the router's spacing rule. Each macro then moves by less than
  one track, so that its pin column lies on an M5 track.
* The band sets the width: 30 + 2 x 46.016 + 2 x 45.44 + 58.8 + 30 + 2 =
  303.712 um, rounded up to 0.576 um steps, is 304.128 um. The tile rows
  need only 254.912 um (a 5.184 um margin, four tiles at the step of
  57.024 um, 2 um and the 30 um strip), so they are centred between the
  west edge and the collector strip, from x = 29.376 um.
* The height is the two tile rows, the band and two channels. The south row
  starts at y = 5.130 um (the first row past a 5 um margin). The band starts
  at the highest multiple of 2.16 um (eight rows, where rows and M4 tracks
  coincide) that keeps the channel above the south row within 12 um,
  y = 110.160 um, a channel of 11.61 um. It is 84 um high, the macro's
  height. The north row starts on the highest row that keeps the channel
  above the band within 12 um, y = 206.010 um, a channel of 11.85 um. With
  the same 5.13 um margin at the north edge the die is 304.560 um high.

The die is 304.128 x 304.560 um (92,625.2 um2). The floorplan is given in
the following table, in um, with the origin at the south-west corner.

=============================  ==============================================
Region                         Place
=============================  ==============================================
Die                            304.128 x 304.560
North row, tiles 0 to 3, R0    x = 29.376 + 57.024 i, y = 206.010 to 299.430
South row, tiles 4 to 7, MX    same x, y = 5.130 to 98.550
Macro band                     y = 110.160 to 194.160
Stream inputs                  west strip of the band, x = 0.540 to 29.536
Activation pairs               x = 30.536 to 121.984
Pipelines                      x = 121.984 to 180.680
Gradient pairs                 x = 180.680 to 272.128
Result collector               east strip of the band, x = 274.128 to 303.588
Configuration registers        north-east, x = 274.128 to 303.588, north of
                               the band
Keep-out                       x = 274.128 to 304.128, y = 0 to 30
=============================  ==============================================

The stream, collector and configuration registers are held in their strips
by placement regions at the band's height. Buffers that serve only a
region's cells (leaf clock buffers, port buffers, hold buffers) join the
region before each legalization. A region that reached into the channels
above and below the band crowded the mouth of the north channel next to
tile 0 and did not route (runs 125 and 126).

The keep-out at the south-east corner is 30 x 30 um and holds no cell, macro,
pin, wire or via on any layer. It lies 27.0 um clear of tile 7, whose east
edge is at 247.104 um, and 80.16 um below the band. The top routes signals on
M1 to M7 (M7 also over the tiles), and M8 and M9 carry power only.

The top's pins are placed by edge, as listed in the following table.

============  ===========================================================
Edge          Pins
============  ===========================================================
West          activation stream (south half of the band), gradient stream
              (north half), y = 110.16 to 194.16
East          result stream, at the band
North         ``rst_n``, ``clk``, ``scan_en``, ``cfg_clk`` and ``cfg_rst_n``
              in the channel between tiles 1 and 2, the top's own
              ``scan_in`` and ``scan_out`` (chains 0 to 12) between tiles 2
              and 3, each tile's chains above its column, AXI4-Lite and
              ``irq`` east of tile 3 (x = 247.10 to 304.13)
============  ===========================================================

11.3 RTL Freeze
---------------

The RTL is frozen at commit 9443ffe, the last commit that changed ``rtl/``,
with the outlines in the following table. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it.

=============  ==========================  ============  =================
Level          Outline (um)                Area (um2)    Commit
=============  ==========================  ============  =================
``wgu_tile``   46.656 x 93.420             4,358.6       fc6f907 (run 006)
``wgu``        304.128 x 304.560           92,625.2      eb0d5ae (run 127)
=============  ==========================  ============  =================

Three RTL changes were made after the freeze, as listed below.

* Release 1.2 makes the ID register's lowest byte, the revision (0x01), from
  eight metal-programmable bit cells in ``wgu_cfg_regs`` instead of a
  constant, so that a later change in metal only can set the revision
  (Section 11.4). The value read is unchanged.
* Release 2.1 clocks each tile accumulator word and each buffer pair's
  macros through their own clock gates (Section 7).
* Release 2.2 mends the configuration block. A START or ARM accepted as a
  core reset starts takes effect after it (Section 8.2), and a START on a
  full queue while a stream is not armed is refused (Section 3.3).

11.4 Spare and Revision Cells
-----------------------------

Both levels carry spare cells from release 1.2, so that a fix after the
base layers are made needs a change in metal only. Spares stand in
clusters. Each cluster holds the kinds that the control logic already uses,
listed in the following table, and its own tie-low cell, which ties every
gate input. Outputs stay open. The kit has no multiplexer cell, so a 2:1
multiplexer is an AO22x1 with a spare inverter on its select.

==========  =================  =====  ==========================================
Kind        Cell               Count  Use
==========  =================  =====  ==========================================
inv1, inv2  INVx1, INVx2       1, 1   inverters of two drives
buf2, buf4  BUFx2, BUFx4       1, 1   buffers of two drives
nand2       NAND2x1            1      NAND2
nor2        NOR2x1             1      NOR2
ao21        AO21x1             1      AND-OR
oa21        OA21x2             1      OR-AND
xor2        XOR2x2             1      XOR
ao22        AO22x1             1      2:1 multiplexer with an inverter
dff         DFFHQNx1           1      D flip-flop on the clock of the logic
                                      around the cluster
tielo       TIELOx1            1      ties the cluster's inputs
==========  =================  =====  ==========================================

Every standard cell of a level has a spare of each kind within 30 um at the
top and 20 um in the tile, measured between cell centres on the final
database. The top's clusters cover every part of the core where cells can
stand, and every unit's area holds at least one. The tile's clusters stand
on a regular grid over its whole area. Spare gates are kept by every
repair. Spare flops are left free, so that the clock tree builder takes
them as sinks, and they sit in no scan chain. A cluster holds a flop for
each clock whose registers stand near it, so at the top a cluster beside
``cfg_clk`` logic holds a flop on ``cfg_clk``. Spares take at most 2%
of a level's own cell area, and cell figures say whether they count
spares. Top spares are named ``spare_top_*`` and tile spares
``spare_tile_*``.

The revision bits are eight pairs of a tie-high and a tie-low cell
(``u_config.u_regs.g_revision[b].u_high`` and ``.u_low``), placed beside the
configuration registers. The read logic takes each bit from the net of one
cell of its pair, joined in the lowest metal layers, and the other cell stays
open. A change of revision moves a bit's net to the other cell of its pair.

12 Sizes and Budgets
====================

The planned size of each level is that of its first synthesis with two
columns, rounded. Synthesis is held to a ceiling of twice the planned size,
because synthesis settings alone can move the count by half. The measured
sizes are listed in the following table against the planned sizes. Cells
are standard cells without taps.

=============================  =====================  ================================
Figure                         Planned (ceiling)      Measured
=============================  =====================  ================================
wgu_tile, first synthesis      13,000 cells           12,980 cells, 3,864 flops
                               (26,000)               (run 001)
wgu_tile, synthesis                                   10,848 cells, 3,854 flops
                                                      (run 010)
wgu_tile, routed                                      13,001 cells with 336 spares,
                                                      12,665 without, 56.3%, SLVT
                                                      4.6% (run 010)
wgu own, first synthesis       41,000 cells           41,652 cells, 11,035 flops
                               (82,000)               (run 101, RTL before the freeze)
wgu own, synthesis                                    42,613 cells, 10,047 flops
                                                      (run 168)
wgu own, routed                                       66,096 cells with 943 spares,
                                                      65,153 without, 60.8% of the
                                                      core with tiles and macros,
                                                      SLVT 19.1% (run 168)
=============================  =====================  ================================

The estimates made before synthesis were 24,000 cells and about 3,000 flops
for the tile, and 18,000 cells and about 5,500 flops for the top's own logic
(25,000 to 30,000 cells from the stage widths). The tile came out at about
half of its estimate with a third more flops, and the top's own logic at
more than twice its estimate, with some 10,000 flops. Placement, the clock
tree and repair add some 1,800 cells to the tile (run 010) and some 22,500
cells of port, repair, clock and hold buffers to the top (run 168), spares
not counted. At the top they added some 28,000 in release 1.0 (run 127)
and between 19,500 and 22,500 in releases 1.1 to 2.0 (run records 109, 111
and 114). Spares take 1.48% of the tile's own cell area and 1.09% of the
top's (Section 11.4). The sign-off's size check judges each level's current
synthesis against the ceiling.

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, 28 ps setup and 10 ps hold
uncertainty, and hold is also met at FF. Both levels are closed at 833 ps,
and each layout is signed off at 833 ps and 941 ps (Section 7.1). The
targets are a setup slack at SS of at least +10 ps at 833 ps and +25 ps at
941 ps at each level and on every flat path, and a hold slack at FF of at
least +5 ps at each level and +3 ps flat. The buffer macro has a typical
view only, so it carries a 10% derate and figures that depend on it are
estimates. At most 35% of the cells at each level are SLVT. The port budgets
are listed in the following table, as delay outside the block, at both
speed grades.

==================================  ===========  =================================
Ports                               Clock        Outside the block
==================================  ===========  =================================
Operand streams, in and ``tready``  clk          423 ps
Result stream, out and ``tready``   clk          376 ps
AXI4-Lite and ``irq``               cfg_clk      941 ps
``rst_n``, ``cfg_rst_n``            own clock    50% of the period
Scan ports in functional mode       own clock    40% of the period
Every port in scan shift            10 ns        40% of the period
Tile ports except ``clk``           clk          565 ps (the tile keeps 376 ps at
                                                 941 ps, 268 ps at 833 ps)
==================================  ===========  =================================

13 Verification and Sign-off
============================

The reference model checks itself against hand-worked cases before any RTL
is compared with it. Unit testbenches check the feeder pipelines, the
configuration block and the tile (with ``COLUMNS`` at 2 and at 1) against
the model, and a smoke testbench runs two jobs through the top with a
behavioral model of the buffer macro. These six runs are four-state
simulations with a fixed seed, and each passes only on its verdict line. The self-checking top testbench is written
from this specification, apart from the RTL, and tests the tile where it
stands (``dut.u_tile_0``). Its runs are listed in the following table.

====================  =========================================================
Run                   Contents
====================  =========================================================
+test=workload        back-to-back jobs over several passes, prints
                      ``FIGURE macs_per_cycle N`` and gives the activity for
                      power
+test=stalls          random idle beats on both streams and random result
                      backpressure (two seeds)
+test=limits          all-zero and cancelling blocks, extreme exponents,
                      infinity and NaN lanes, accumulator saturation, a job of
                      one pass
+test=jobs            parameter writes during a job, the START queue and a
                      held-off START, back-to-back jobs, reseed
+test=rows            data that differs in every token block, first and last
                      rows and channels, every field of every beat
+test=core_reset      ``rst_n`` alone in mid-traffic with the streams one pass
                      apart, re-arming, first access after the reset
+test=cfg_reset       ``cfg_rst_n`` alone in mid-job after odd and even event
                      counts, every register read, first access after the reset
+test=phase           START and events at both alignments of ``cfg_clk``
====================  =========================================================

The project's own scripts cover the checks that the sign-off command does
not make: the scan shift through every chain, a short four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy, the feeder latency bound, utilization, the SLVT share, the
summed static drop and the hand-off LEF views against the layouts. Formal
proofs by k-induction (``tests/formal``) show that no allowed stimulus
reveals four of the mutants that survive the testbench, and a fifth as far
as the tiles' activation bus. The installed command ``signoff`` is the sign-off at both
levels, and only SIGNOFF PASS counts as signed off.
