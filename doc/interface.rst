======================================
Eisenach-WGU Interface Specification
======================================

1 Ports
=======

1.1 Top Level
-------------

The top level ``wgu`` has two AXI4-Stream operand inputs, one AXI4-Stream
result output, an AXI4-Lite configuration slave, an interrupt and the scan
ports. Every port is registered inside the block, and no path runs from an
input port to an output port without a register. The ports are listed in the
following table. The last column gives the value of each output while the
reset of its own domain is asserted.

===================  ====  =====  =========  ==============================================  ========
Port                 Dir   Width  Clock      Function                                        In reset
===================  ====  =====  =========  ==============================================  ========
clk                  in    1                 core clock, 941 ps
cfg_clk              in    1                 configuration clock, clk / 2, edges aligned
rst_n                in    1      clk        core reset, synchronous, active low
cfg_rst_n            in    1      cfg_clk    configuration reset, synchronous, active low
s_act_tdata          in    256    clk        activation block, lane t at [16t+15:16t]
s_act_tvalid         in    1      clk        activation beat valid
s_act_tlast          in    1      clk        last beat of a pass (beat 255)
s_act_tready         out   1      clk        activation beat accepted                        0
s_grad_tdata         in    256    clk        gradient block, as s_act_tdata
s_grad_tvalid        in    1      clk        gradient beat valid
s_grad_tlast         in    1      clk        last beat of a pass (beat 255)
s_grad_tready        out   1      clk        gradient beat accepted                          0
m_res_tdata          out   128    clk        four FP32 results, field f at [32f+31:32f]
m_res_tvalid         out   1      clk        result beat valid                               0
m_res_tlast          out   1      clk        beat 63 of a job                                0
m_res_tready         in    1      clk        result beat accepted
s_axil_awaddr        in    12     cfg_clk    write byte address
s_axil_awvalid       in    1      cfg_clk    write address valid
s_axil_awready       out   1      cfg_clk    write address accepted                          0
s_axil_wdata         in    32     cfg_clk    write data
s_axil_wstrb         in    4      cfg_clk    write byte enables
s_axil_wvalid        in    1      cfg_clk    write data valid
s_axil_wready        out   1      cfg_clk    write data accepted                             0
s_axil_bresp         out   2      cfg_clk    write response, OKAY or SLVERR (Section 4.1)    00
s_axil_bvalid        out   1      cfg_clk    write response valid                            0
s_axil_bready        in    1      cfg_clk    write response accepted
s_axil_araddr        in    12     cfg_clk    read byte address
s_axil_arvalid       in    1      cfg_clk    read address valid
s_axil_arready       out   1      cfg_clk    read address accepted                           0
s_axil_rdata         out   32     cfg_clk    read data                                       0
s_axil_rresp         out   2      cfg_clk    read response, always OKAY                      00
s_axil_rvalid        out   1      cfg_clk    read data valid                                 0
s_axil_rready        in    1      cfg_clk    read data accepted
irq                  out   1      cfg_clk    interrupt, active high, from a register         0
scan_en              in    1      both       scan shift enable
scan_in              in    45     both       scan chain inputs
scan_out             out   45     both       scan chain outputs
===================  ====  =====  =========  ==============================================  ========

``m_res_tdata`` carries no meaning while ``m_res_tvalid`` is 0, and it is
unknown in a four-state simulation until the first result beat. The
AXI4-Lite address has no PROT signals. Scan chain 12 is on ``cfg_clk`` and
every other chain on ``clk``. Chain 13 + 4t + c is chain c of tile t.

1.2 Tile
--------

The tile ``wgu_tile`` has all its signal pins on the edge that faces the
feeder. Every input is registered at that edge and every output comes from a
register. Its ports are listed in the following table.

===========  ====  =====  ===========================================================
Port         Dir   Width  Function
===========  ====  =====  ===========================================================
clk          in    1      core clock
rst_n        in    1      core reset, synchronous, active low
act_valid    in    1      activation block valid
act_data     in    80     quantized activation block
act_index    in    4      activation channel j
act_bank     in    1      bank of the gradient blocks to use, k mod 2
act_first    in    1      first token block of the job, the sum starts from +0
act_last     in    1      last token block of the job, the sum goes to the shadow
grad_valid   in    1      gradient block for this tile
grad_slot    in    1      slot of the block, i mod 2
grad_bank    in    1      bank of the block, k mod 2
grad_data    in    80     quantized gradient block
res_req      in    1      request for the next result, one cycle
res_valid    out   1      result valid, exactly 2 cycles after res_req
res_data     out   32     FP32 result r = 16s + j, in order r = 0 to 31
res_pending  out   1      the shadow holds a complete job not yet drained
scan_en      in    1      scan shift enable
scan_in      in    4      scan chain inputs
scan_out     out   4      scan chain outputs
===========  ====  =====  ===========================================================

The tile's ``rst_n`` must be low for at least two cycles. Only the pin
registers take it directly, and the rest of the tile takes a registered
copy, so ``res_valid`` and ``res_pending`` are 0 from the second edge at which
``rst_n`` is sampled low. A transfer sampled on the first edge at which
``rst_n`` is sampled high is captured. Each cycle with ``res_req`` at 1 is one
request, and a ``res_req`` while ``res_pending`` is 0 returns nothing.
``res_pending`` rises in the first cycle in which the shadow holds all 32
results of a job, 12 cycles after the job's last activation block stood at
the pins, and falls in the cycle in which the 32nd result of that job is on
``res_data``. The block fields of ``act_data`` and ``grad_data`` are unknown
in a four-state simulation until the first valid block. The parameter
``COLUMNS`` (1 or 2) sets the number of dot-product columns and changes no
port. Each tile port leaves 376 ps of the cycle to the tile and 565 ps to the
top (Specification, Section 5.3).

The banks alternate from bank 0 in every job. After a job with an odd number
of token blocks, the next job's first gradient block must not reach the pins
before the cycle after that job's last activation block, since it is written
into the bank that the last token block still reads.

2 Operand Streams
=================

2.1 Beats and Passes
--------------------

A beat is transferred when ``tvalid`` and ``tready`` are both 1 on a ``clk``
edge. Beat b of a pass (0 to 255) is channel c = b mod 16 of token block
k = b / 16, where c is the activation channel j on ``s_act`` and the
gradient row i on ``s_grad``. The stream's address counter alone decides the
pass boundary. A TLAST on a beat other than 255, or none on beat 255, raises
the stream's framing event (ACT_FRAMING or GRAD_FRAMING) and changes nothing
else. A pass written into a buffer pair is issued in the cycle its last beat
is written.

With both streams always valid and ``m_res_tready`` always 1, the gradient
stream accepts a beat in every cycle once armed. The activation stream stalls
once, at the start of its third pass, because the first pass after arming
pays the gradient side's 16-cycle lead (Specification, Section 3.4). The
stall lasts 16 cycles less the number of ``clk`` cycles by which its ARM
handshake followed the gradient stream's (10 cycles when it came 6 cycles
later, 22 when it came 6 cycles earlier). ``tready`` is a registered output
and may fall while ``tvalid`` is 0. A beat presented while ``tready`` is 0 is
not taken and must be held as AXI4-Stream requires. ``tready`` is cleared
from the ``rst_n`` pin, so it is 0 from the first ``clk`` edge at which
``rst_n`` is sampled low. A beat accepted on that edge or earlier is
discarded with the buffers.

2.2 Fill and Read of the Buffer Pairs
-------------------------------------

Each operand has two buffer pairs. A stream fills one pair while the pipeline
reads the other, and passes alternate between the pairs starting with pair 0
after a core reset. The outcome where a fill and a read meet is fixed as
follows.

* A fill and a read of different pairs go on in the same cycle with no
  effect on each other.
* A pair is never written and read in one cycle. The fill of a pair starts
  only after its last read has been issued, and its first read starts only
  after its last beat has been written.
* When the stream reaches a pair that is still being read, its ``tready``
  falls once the skid buffer is committed, and no beat is lost. Writing
  resumes in the cycle the pair is released, and ``tready`` returns so that a
  stream that is always valid loses no cycle at the turnaround.

2.3 Arming and Discard
----------------------

After a core reset each stream is disarmed and holds ``tready`` at 0, so
nothing is accepted. Software arms it by writing ACT_STREAM or GRAD_STREAM
with ARM = 1 and DISCARD = N, with byte enables 3 (ARM) and 0 (DISCARD)
set. An ARM written with byte enable 0 off uses the DISCARD that the
register holds. The stream raises ``tready`` on the fourth ``clk`` edge after
the edge of the write handshake. It then accepts beats and drops them until
it has seen N beats with TLAST (N = 0 drops nothing), counts every dropped
beat in ACT_DISCARDED or GRAD_DISCARDED, and fills pair 0 from the next beat
on as beat 0 of a pass. Dropped beats raise no framing and no NONFINITE
event. A write with ARM = 1 to a stream that is already armed does not
change the stream. Nothing disarms a stream except ``rst_n``.

After power-up the sources start on a pass boundary, so software arms both
streams with N = 0. After a core reset in mid-traffic, N for each stream is
the number of passes whose beats its source will still send although the core
no longer expects them. It counts the pass that was cut by the reset and any
pass sent for a job that the reset discarded. The two streams can need
different counts. For example, after a reset at beat 100 of a pass on both
streams, each source finishes its pass, so both streams are armed with
DISCARD = 1. If the gradient source then also sends one more pass that
belonged to the discarded job, GRAD_STREAM is armed with DISCARD = 2.

3 Result Stream
===============

A job's 256 results leave as 64 beats, and ``m_res_tlast`` is 1 on beat 63.
Field f of beat b is dW[i][j] with tile t = 4(b mod 2) + f, r = b / 2,
i = 2t + r / 16 and j = r mod 16. The specification gives the order as a
table. The collector starts to drain a job when all eight tiles report
``res_pending``, and ``m_res_tvalid`` stays 1 with the data held while
``m_res_tready`` is 0. Backpressure never loses or reorders a result. A job's
drain can overlap the next job's computation, and the issue of a job's last
token block waits until every tile's shadow has drained.

4 Configuration
===============

4.1 AXI4-Lite
-------------

The slave is on ``cfg_clk``, with a 12-bit byte address and 32-bit data.
Accesses are word aligned (address bits 1:0 are ignored). One write and one
read can be outstanding at a time. AW and W can arrive in either order or
together, and the slave accepts both in the same cycle (``s_axil_awready``
and ``s_axil_wready`` are equal). The write response follows the accepted
write, and the read data follows the accepted read, each held until taken.
A write takes effect on its handshake edge. Every read response is OKAY, and
every write response is OKAY except that of a refused START (below). Byte
enables are honoured, so a field changes only where its byte is enabled.
Offsets that hold no register read 0 and ignore writes.

The slave raises ``s_axil_awready`` and ``s_axil_wready`` together for one
cycle, in the cycle after it has seen both valid with no response
outstanding. A write therefore takes at least 3 ``cfg_clk`` cycles, and the
next write is accepted 3 cycles later at the earliest when ``s_axil_bready``
is held at 1. ``s_axil_arready`` is 0 while a read is accepted or its data is
waiting, so reads are accepted at most every second cycle.

A write that is held off gets no handshake at all (``s_axil_awready`` and
``s_axil_wready`` stay 0) until the condition clears, and later writes wait
behind it. Reads go on while a write is held off. Each condition clears
without a later write. Three conditions hold writes off:

* A write to CONTROL, ACT_STREAM or GRAD_STREAM while STATUS.CORE_RESET is 1.
* A write of START = 1 (with byte enable 0 set) while STATUS.QUEUE_FULL is 1
  and both streams count as armed. A stream counts as armed from the
  handshake of its ARM write on, until a core reset that the ARM does not
  wait over (Section 6.1).
* A write to PASSES, SIGNS, JOB_FLAGS or a seed while a START accepted in a
  core reset waits for the core (Section 6.1).

A write of START = 1 while STATUS.QUEUE_FULL is 1 and a stream does not count
as armed is refused, since the queued job cannot start before a later ARM
write. It completes at once with SLVERR and queues nothing, and software
arms the stream and writes START again.

4.2 Register Map
----------------

The registers are listed in the following table. Every field resets to 0
unless the table says otherwise, and unused bits read 0.

======  ==============  ======  =======================================================
Offset  Name            Access  Fields
======  ==============  ======  =======================================================
0x000   ID              RO      [31:8] 0x574755, [7:0] REVISION 0x01
0x004   STATUS          RO      [0] CORE_RESET (reset value 1), [1] QUEUE_FULL,
                                [2] BUSY, [3] ACT_ARMED, [4] GRAD_ARMED
0x008   CONTROL         WO      [0] START, write 1 to queue the staged job, reads 0
0x00C   PASSES          RW      [15:0] passes of the job minus one
0x010   SIGNS           RW      [15:0] sign vector, bit t for lane t
0x014   JOB_FLAGS       RW      [0] RESEED
0x018   ACT_STREAM      RW      [7:0] DISCARD, [31] ARM (write 1 to arm, reads the
                                armed state)
0x01C   GRAD_STREAM     RW      as ACT_STREAM, for the gradient stream
0x020   IRQ_STATUS      RW1C    [0] JOB_DONE, [1] NONFINITE, [2] OVERFLOW,
                                [3] ACT_FRAMING, [4] GRAD_FRAMING
0x024   IRQ_ENABLE      RW      same bits as IRQ_STATUS
0x028   JOBS_DONE       RO      [15:0] jobs completed since the core reset, wraps
0x02C   ACT_DISCARDED   RO      [15:0] activation beats dropped since the core reset,
                                saturates at 0xFFFF
0x030   GRAD_DISCARDED  RO      [15:0] as ACT_DISCARDED, for the gradient stream
0x040   SEED0           RW      [15:0] seed of lane 0, [31:16] seed of lane 1
+4k     SEEDk           RW      [15:0] seed of lane 2k, [31:16] seed of lane 2k + 1,
                                k = 0 to 7
======  ==============  ======  =======================================================

ID reads 0x57475501 in this release. REVISION comes from metal-programmable
cells (Eisenach-WGU Specification, Section 11.4), so a revision made by a
change in metal only reads another value there.

The STATUS bits have the meanings given in the following table.

===========  ==================================================================
Bit          Set while
===========  ==================================================================
CORE_RESET   the core domain is in reset, or has not yet been seen out of it
             since this domain's own reset
QUEUE_FULL   the one-entry job queue holds a job, or a START is on its way to it
BUSY         a job is issuing, in the pipelines or draining
ACT_ARMED    the activation stream is armed
GRAD_ARMED   the gradient stream is armed
===========  ==================================================================

JOBS_DONE, ACT_DISCARDED, GRAD_DISCARDED and the BUSY and ARMED bits belong
to the core domain. They pass through one ``clk`` register beside the
configuration registers, so a read shows them one ``clk`` cycle late, and
they are cleared by ``rst_n`` and not by ``cfg_rst_n``. CORE_RESET and
QUEUE_FULL are read live, and QUEUE_FULL is 1 from the edge that accepts a
START. The other registers belong to the configuration domain. ARM in
ACT_STREAM and GRAD_STREAM reads the same armed state as STATUS.

4.3 Events and Interrupt
------------------------

The events that set IRQ_STATUS bits are listed in the following table. Each
bit stays set until software writes 1 to it.

=============  =====================================================================
Event          Raised when
=============  =====================================================================
JOB_DONE       beat 63 of a job is accepted on the result stream
NONFINITE      a block that leaves a feeder pipeline had a lane with exponent 255
OVERFLOW       a result beat that the collector receives from the tiles has a
               field equal to 0x7F7FFFFF or 0xFF7FFFFF
ACT_FRAMING    TLAST on the activation stream is missing on beat 255 or on another beat
GRAD_FRAMING   as ACT_FRAMING, on the gradient stream
=============  =====================================================================

The core registers each event for one ``clk`` cycle and holds it in a
pending flop until the next ``clk`` cycle that ends on a ``cfg_clk`` edge.
The IRQ_STATUS bit is therefore set on the first or the second ``cfg_clk``
edge after the event's edge, at most 3 ``clk`` cycles later. The event's edge
is the following.

* JOB_DONE: the edge that accepts beat 63 on ``m_res``.
* ACT_FRAMING, GRAD_FRAMING: the edge on which the beat leaves the stream's
  skid buffer, which is the edge after the beat is accepted when its buffer
  pair is free.
* OVERFLOW: the edge on which the beat enters the collector's output buffer,
  one edge or more before the beat is offered on ``m_res``.
* NONFINITE: the edge on which the block leaves the feeder pipeline, before
  the job's first result beat is offered.

``irq`` is the registered OR of IRQ_STATUS AND IRQ_ENABLE, and follows a
change of either register one ``cfg_clk`` cycle later. Events of one kind
that wait for the same ``cfg_clk`` edge set the bit once. Each event is
delivered exactly once, whichever ``clk`` cycle of a ``cfg_clk`` cycle it
came from. OVERFLOW is raised as the beat enters the collector's output
buffer, before it is offered on ``m_res``, and a result that equals the
largest finite value without saturation raises it as well. When software
sees JOB_DONE set, JOBS_DONE already counts that job.

4.4 Jobs
--------

A job is staged in PASSES, SIGNS, JOB_FLAGS and SEED0 to SEED7 and started
by writing CONTROL with START = 1. START copies the staged values, as they
stand when the START write completes, into a one-entry queue in the core
domain. The queue is empty again when the job issues its first gradient
block, so a second job can be queued while the first runs. A job needs
PASSES + 1 passes on each stream and gives one drain of 64 result beats.
Jobs finish in the order of their START writes.

5 Requests That Meet
====================

The outcome wherever two requests meet on one address or resource is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Read and write of one register accepted on the same ``cfg_clk`` edge
     - The read returns the value from before the write.
   * - An event and a W1C write of 1 to the same IRQ_STATUS bit on the same edge
     - The bit stays set. The event wins.
   * - A W1C write of 0 to a set bit
     - The bit stays set.
   * - A write to PASSES, SIGNS, JOB_FLAGS or a seed during a job
     - The register changes at once. The running job and a queued job keep their own copies, and the new value applies from the next START.
   * - START while QUEUE_FULL is 1 and both streams count as armed
     - The write is held off with no handshake until the queue empties, then completes and queues the job with the staged values at that time.
   * - START while QUEUE_FULL is 1 and a stream does not count as armed
     - Completes at once with SLVERR and queues nothing (Section 4.1).
   * - START while CORE_RESET is 1
     - Held off until CORE_RESET reads 0.
   * - START or ARM handshake on the edges where ``rst_n`` is first sampled low
     - Completes with OKAY and takes effect once the core has left reset (Section 6.1), unless it is a START refused under Section 4.1.
   * - Write to PASSES, SIGNS, JOB_FLAGS or a seed while a START waits over a core reset
     - Held off until the START has reached the core.
   * - Write of CONTROL with START = 0
     - Completes and does nothing.
   * - ARM write to a stream that is armed
     - Completes. DISCARD reads back as written, and the stream does not change.
   * - ARM write while CORE_RESET is 1
     - Held off until CORE_RESET reads 0.
   * - A stream fill against a read of the other pair of the same operand
     - Both go on in the same cycle. A fill never meets a read of its own pair (Section 2.2).
   * - START on either ``clk`` cycle of a ``cfg_clk`` cycle
     - Exactly one job starts.
   * - The same event in two ``clk`` cycles that wait for one ``cfg_clk`` edge
     - IRQ_STATUS is set once. JOBS_DONE counts every job.
   * - Write to a read-only register or an unused offset
     - Completes with OKAY and changes nothing.

6 Resets
========

6.1 Core Reset Alone
--------------------

``rst_n`` resets the core domain at both levels and leaves the configuration
domain running. The following table gives what stops and what keeps
running while it is asserted.

=================================  ===============================================
Item                               During ``rst_n``
=================================  ===============================================
Queued and running jobs            discarded, with their pending results and events
Buffer contents, LFSR states       discarded, LFSRs return to 0x0001 + lane
Operand streams                    disarmed, ``tready`` 0, nothing accepted
Result stream                      ``m_res_tvalid`` 0, ``m_res_tlast`` 0
JOBS_DONE, DISCARDED counters      0
AXI4-Lite reads                    go on, STATUS.CORE_RESET reads 1, the ARMED
                                   and BUSY bits read 0, QUEUE_FULL reads 1 only
                                   while a START waits for the core
AXI4-Lite writes                   CONTROL, ACT_STREAM and GRAD_STREAM held off,
                                   job parameters held off while a START
                                   waits, every other register written as usual
Configuration registers, ``irq``   keep their values
=================================  ===============================================

Let f be the first ``clk`` edge at which ``rst_n`` is sampled low. The
configuration side sees the core reset one ``clk`` edge after the pin, and a
write's ready is decided one ``cfg_clk`` cycle before its handshake. A write
to CONTROL, ACT_STREAM or GRAD_STREAM can therefore still complete with OKAY
on f, if that is a ``cfg_clk`` edge, or on the next ``cfg_clk`` edge after f.
A START or ARM whose handshake comes on f - 1 or later waits in the
configuration domain and takes effect exactly once, on the first edge at
which the core takes requests after the reset (Section 6.3). A START
refused under Section 4.1 gets SLVERR and queues nothing on these edges too.
A START keeps the values staged at its handshake, and an ARM the DISCARD
written with it. While a START waits, QUEUE_FULL reads 1 and writes to
PASSES, SIGNS, JOB_FLAGS and the seeds are held off. A START or ARM that
still waits from an earlier core reset and would take effect after f waits
over this one too. Any other START or ARM whose handshake came earlier has
reached the core by f and is discarded with the core state, as a queued job
is. No other write to CONTROL, ACT_STREAM or GRAD_STREAM completes
until the reset has ended.

An event raised on f - 1 or later is dropped. One raised earlier and not yet
delivered is delivered on f if f is a ``cfg_clk`` edge, and dropped
otherwise. ``rst_n`` must be low for at least three ``clk`` cycles
(Specification, Section 8.1).

6.2 Configuration Reset Alone
-----------------------------

``cfg_rst_n`` resets the configuration domain of the top level and leaves the
core domain running. The following table gives what stops and what keeps
running while it is asserted.

=================================  ===============================================
Item                               During ``cfg_rst_n``
=================================  ===============================================
AXI4-Lite                          every ready and valid output 0, nothing
                                   accepted, ``s_axil_rdata`` 0
``irq``                            0
Configuration registers            return to their reset values
Running and queued jobs            run on with their own copies of their
                                   parameters, results drain on the result stream
Operand streams                    run on in their armed state
Events                             raised during the reset are dropped, not held
START, ARM                         none can reach the core
=================================  ===============================================

A START or ARM whose handshake came before the reset takes effect, although
its response is lost. One that still waits over a core reset (Section 6.1)
is discarded with the configuration registers.

6.3 First Access After a Reset
------------------------------

After ``cfg_rst_n`` rises, counting the first ``cfg_clk`` edge at which it is
sampled high as the first, the slave accepts a read or a write on the second
edge at the earliest. The configuration domain resets its view of the core to
"in reset" and takes the core's state on that first edge. A write to
CONTROL, ACT_STREAM or GRAD_STREAM is therefore held off for one more cycle
and is accepted on the third edge at the earliest, while a read on the
second edge already shows CORE_RESET as 0 when the core is running. Every
other configuration register reads its reset value, and the core domain's
registers read their live values. An event raised before the first edge is
dropped, and an event raised on or after it is delivered as usual.

After ``rst_n`` rises, STATUS.CORE_RESET clears within 3 ``clk`` cycles of the
first ``clk`` edge at which ``rst_n`` is sampled high, and every core register
has left reset 3 ``clk`` cycles after that edge. The core side takes up the
phase of ``cfg_clk`` again one ``clk`` cycle after that edge, so a START or
ARM takes effect on the second ``clk`` edge after it at the earliest. A START
or ARM that waited over the reset takes effect on that second edge if it is a
``cfg_clk`` edge, and on the third otherwise. A write held off by the reset
completes after CORE_RESET clears. Both streams stay disarmed until an ARM
takes effect (Section 2.3), and software must arm both after every core
reset, where an ARM that waited over the reset counts. A START accepted in
the first cycle after the reset queues a job that waits for armed streams and
full buffer pairs, and a second START before both ARM writes is refused with
SLVERR (Section 4.1). Reads are not affected by the core reset.

7 Scan
======

With ``scan_en`` at 1, each of the 45 chains shifts from ``scan_in[n]`` to
``scan_out[n]`` on its own clock, at 100 MHz. Chain 12 uses ``cfg_clk`` and
the others ``clk``. Chains 0 to 11 and 12 hold the top's own flops, and chain
13 + 4t + c is chain c of tile t. Every clock gate passes its clock while
``scan_en`` is 1. In functional operation ``scan_en`` must be 0. The chain
lengths are given in the Specification, Section 9.
