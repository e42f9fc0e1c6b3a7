======================================================================
118: power recovery at both grades (tile run 010, top runs 159 to 162)
======================================================================

Every run of this record was built by ``make`` on 8 threads (tile) and 4
threads (top) at the 1.2 GHz grade, from release 2.0's floorplans, pins,
regions and spare grids. Flow figures are the flow's own
(``build/*/reports/*_summary.txt``), on its own extraction; power figures
are the sign-off's (``--only power`` on an own output folder, or the whole
runs), at 833 ps, and the levers are those of record 117.

Tile
====

Run 010 gates each accumulator word (32 bits) behind its own clock gate,
opened by the accumulate stage's registered valid and address in the cycle
of the write, in place of 1,024 enable multiplexers that saw the adder's
result in every cycle. Synthesis came out 1,024 multiplexers smaller, and
the outline, derived from the synthesized area, shrank to 44.928 x
89.640 um: the outline is frozen, so the floorplan now keeps 46.656 x
93.420 um whatever synthesis gives. On it utilization fell to 55.7%, under
the band of 58 +/- 2, and the spare grid was made 4 x 7 clusters instead of
3 x 4, which brings a spare of each kind within 8.8 um of every place and
utilization to 56.3%.

=====  =========================================  ========  =======  =======  =====  =====
Run    Change                                     Setup SS  Hold FF  Cells    SLVT   Util
=====  =========================================  ========  =======  =======  =====  =====
009    release 2.0                                +29.6     +6.2     15,155   5.2%   59.5%
010a   accumulator gates, outline from synthesis  +16.5     +8.2     12,679   4.4%   60.1%
010b   outline frozen, spares 3 x 4               +19.2     +7.7     12,855   4.5%   55.7%
010    spares 4 x 7                               +24.0     +6.9     13,001   4.6%   56.3%
=====  =========================================  ========  =======  =======  =====  =====

Setup and hold in ps, in the flow, routed; cells with spares. The tile's
clock tree grew from 152 to 226 buffers and from 6.1 to 8.5 mm of wire,
because each gated word's 32 registers lie across the column's datapath,
but the gated part toggles in one cycle of sixteen. A tile's power depends
on the top that drives it: at 833 ps run 010 draws 7.56 mW with the
gradient data held at the column repeaters (run 159's and 162's RTL) and
7.76 mW without (run 160's), against 8.90 mW in release 2.0.

Top
===

=====  ===============================================  =========  ==========  ==============  =======  ======  =======
Run    Change                                           Tree       After tree  Routed          Hold FF  Cells   SLVT
=====  ===============================================  =========  ==========  ==============  =======  ======  =======
158    release 2.0                                      868, 20.3  -24.2       +21.1           +9.1     65,660  19.7%
159    macros, collector entries, job copy and          1,007,     -65.7       -8.0,           +5.2     63,395  17.7%
       gradient repeater behind gates                   26.4                   +3.2
160    buffer pairs' gates only                         800, 19.8  -9.8        +13.0           +8.9     63,530  19.4%
160r   run 160 and power recovery on the routed top     800, 19.8  -9.8        +11.4           +9.0     63,568  19.3%
161    run 160, collector entries and job copy behind   956, 23.9  -66.5       -30.3           +5.5     63,402  19.3%
       gates, gradient repeater data held by an enable
162    run 160, gradient repeater data held by an       863, 20.1  -11.5       -1.0 (stopped)  --       --      --
       enable
=====  ===============================================  =========  ==========  ==============  =======  ======  =======

Tree: clock buffers of ``clk`` and wire in mm after the tree builder;
setup and hold in ps in the flow; cells with spares.

Run 159 put behind gates all five levers that record 117 ranked as worth
their risk. Its tree grew by 139 buffers and 6.1 mm of wire: the
collector's entries, the job copy and the repeater's data bits lie across
their units, interleaved by bit, so each gated net spans its unit, and the
tree builder copies gates. The tiles' clock pins came 36 ps early and the
port registers spread to 74 ps after the tree. Routed it missed by 8.0 ps,
on the core reset to the job queue's entry gate, now a regular cell
(ICGx6p67DC, enable setup 113.6 ps at SS, against 85.6 ps for release
2.0's ICGx8DC_L). The routed ECO therefore gives that gate and its copies
the SLVT cell of their size (enable setup 72.6 ps), which gave +3.2 ps;
still short of the +10 ps bar with the sign-off's usual 6 ps below the
flow. Its power run was stopped to free the machine.

Run 160 kept only the buffer pairs' gates at the top. The tree came out
smaller than release 2.0's, the routed slack +13.0 ps and the sign-off's
own slack check +17.1 ps (``--only slack``), on the core reset to the
entry gate's second copy. Its power at 833 ps was 155.8 mW with the tile
of run 010 as driven by run 159's RTL, 157.3 mW as driven by its own:
holding the gradient data at the column repeaters saves 0.19 mW in each
tile.

Run 160r tried the router's power recovery on the routed top
(``repair_timing -recover_power`` with a 60 ps margin). It resized no cell
down and ran as a setup repair; it is not kept.

Run 161 added the collector's entry gates and the job copy's gate to run
160, and held the gradient repeater's data with an enable rather than a
gate. The tree grew by 156 buffers and 4.1 mm, and the routed top missed by
30.3 ps on the core reset to the configuration crossing's discard counts,
first-edge endpoints. These two gates would save about 2.4 mW of clock
pins, about as much as their tree costs, so they are not taken.

Run 162 is run 160 with the gradient repeater's data held by an enable.
Its tree stayed near run 160's, but the routed top came out at
-1.0 ps, and the routed ECO did not converge: over six rounds of
extraction the slack on the new wires swung between -133 ps and -34 ps
while the router's checker left shorts on each pass, and after 40 minutes
it was stopped (``5_3_eco.log`` excerpt below). With the 0.19 mW per tile
that the held data saves, run 162 would have reached about 155.8 mW at
833 ps and 140.8 mW at 941 ps, still at or over the targets, so it was
not tried again in the time left.

::

  [INFO RCX-0921] With the new wires: setup slack -133.277, total -14475.866, hold slack 6.629
  [INFO RCX-0921] With the new wires: setup slack -34.421, total -983.550, hold slack 6.629
  [INFO RCX-0990] For the slack that the round took, 1402 cell(s) are put back as they were; 1345 stay changed.

Release 2.1 is therefore run 010 and run 160, with run 160's RTL: the
tile's accumulator gates and the buffer pairs' gates.

First-edge paths
================

The core reset's paths from the ``rst_n`` pin at SS in each attempt, from
the flow's routed report (the worst few ends):

=====  ============================================================
Run    Worst first-edge ends
=====  ============================================================
158    entry gate +21.1 ps
159    entry gate -8.0 ps (+3.2 ps with the SLVT gate)
160    entry gate copy 2 +13.0 ps; sign-off +17.1 ps, copies 3 and 4
       and ``m_res_tlast`` +30.4 ps
161    configuration crossing's discard counts -30.3 ps
162    not reached (routed -1.0 ps, on the feeder stages)
=====  ============================================================

No register was added on a first-edge endpoint.
