=================================================================================
114: closing both levels at 833 ps (tile runs 008 and 009, top runs 156 to 158)
=================================================================================

Every run of this record was built by ``make`` on 8 threads (tile) and 4
threads (top) with the layout flow at the 1.2 GHz grade (``LAYOUT_GRADE``
g1200 in ``flow/common/grades.mk``), from the floorplan, pins, regions and
spare grid of release 1.2. Flow figures are the flow's own
(``build/*/reports/*_summary.txt``), on its own extraction; sign-off figures
name the run that made them. Record 113 gives the starting point.

Tile
====

Run 008: synthesis and layout at 833 ps, nothing else changed. Synthesis
met its estimate with 1 ps to spare (12,957 cells against 12,890 at
941 ps). The routed tile reached -15.4 ps of setup at SS in the flow, with
6.5 ns of negative slack in all, 60.2% utilization after the tree and 59.8%
at the end. The repair's log showed why: 3,754 of its failing endpoints
were scan-enable pins of scan flops and clock gates. In the flow the
tile's constraints leave ``scan_en`` free, so that the shift paths get hold
repair, and at 833 ps its port budget of 565 ps left 268 ps for a tree to
3,866 pins. The top's constraints give ``scan_en`` ten cycles in the flow
for this reason (it switches only in scan shift at 10 ns); the tile's had
not, because at 941 ps its 376 ps had sufficed. A sign-off slack check of
run 008 (``--only slack,clocks``, own ``--out``) gave +0.6 ps, on the
compressor rows and the scaled product.

Run 009: the tile's flow constraints give ``scan_en`` the same ten cycles
(timing views excepted, which keep the one-cycle arcs). The repair then
works on the data paths: +26.6 ps after the tree, +23.0 ps on global
routes, +29.6 ps routed, hold +6.2 ps at FF, 15,155 cells with spares, SLVT
5.2%, utilization 59.5%. Its whole sign-off runs passed at both grades
(runs of commit f162696's files, ``runs/signoff_wgu_tile_g1200.txt`` and
``runs/signoff_wgu_tile.txt``): setup +35.9 ps at 833 ps and +143.9 ps at
941 ps, hold +6.1 ps at FF. The tile's slow view asks a minimum period of
803.6 ps, against 924.1 ps in release 1.2. No SLVT step, clock or
placement change was needed in the tile.

Top
===

========  =====================================  =========  ========  =======  ======  ========
Run       Change                                 Setup SS   Hold FF   Cells    SLVT    Area
========  =====================================  =========  ========  =======  ======  ========
155       release 1.2, at 941 ps                 +49.0      +7.0      63,961   9.3%    9,103.9
156       synthesis and layout at 833 ps         -24.3      +5.9      64,403   13.5%   9,238.6
157       SLVT on late paths; gate copies        +22.1      +7.0      65,549   19.8%   9,355.3
158       routed hold aim 9 ps                   +21.1      +9.1      65,660   19.7%   9,362.4
========  =====================================  =========  ========  =======  ======  ========

Setup and hold in ps, in the flow, routed; cells with the 943 spares; area
in um2 of the top's own cells with spares.

Run 156 synthesized the top at 833 ps (42,142 cells against 40,797) and
ran the flow unchanged. After the tree one path missed, by 12.6 ps: the
core reset from its pin to the enable of the job queue's entry clock gate
(``u_config.u_queue.u_gate_entry``). On global routes it missed by
50.9 ps, with butterfly stages (-21.3 ps), the activation unpack
(-7.8 ps) and a scan input behind it. Routed and repaired it ended at
-24.3 ps on that reset path and -12.6 ps on a gradient butterfly stage.
The reset path's report showed the cause: the gate's clock pin was reached
at 251.6 ps, 197 ps before the registers' mean of 448.5 ps that the
reset's budget counts from, because the gate drives a tree of three levels
to its 289 registers; at 833 ps the budget leaves 416.5 ps, and the path
from the pin (about 200 um, six stages) and the gate's setup of 46 ps did
not fit. The butterfly path was a chain of ten full adders and four majority
gates with inverters between, eight of the full adders low threshold, each
full adder followed by a repair buffer, with a launch leaf 61 ps after the
capture leaf.

Run 157 made two changes, each from those reports. The logic cells on the
worst paths to every endpoint under 40 ps after the tree and under 60 ps
on the routed database are made SLVT before each repair
(``flow/common/vt_upgrade.tcl``; 2,511 cells after the tree and 1,017
routed); the kit's three flavours of a cell share footprint and pins, so
nothing moves. And the top's tree builder may copy clock gates: it made
one copy of the entry gate, and each copy now roots a smaller tree, so the
gates are reached 151 and 168 ps before the mean. Nothing missed on global
routes but a high-fanout product path (-22.5 ps), and the routed repair
ended at +22.1 ps, hold +7.0 ps. A sign-off check of run 157
(``--only slack,clocks,electrical,equiv``) passed slack and equivalence
(the gate copy included) with setup +18.6 ps at SS, on the same reset path
to both gates, and +29.8 ps to ``m_res_tlast``; its hold was +4.7 ps at FF,
on the scan path from ``u_act_pipe.align_value[86]`` (an SLVT register
after repair, 25.4 ps from clock to output) to
``u_act_buffer.capture_tag[21]``, under the +5 ps target.

Run 158 aims the routed repair's hold at 9 ps instead of 7 ps, since the
sign-off read that path 2.3 ps below the flow. Its figures up to global
routing are run 157's. The repair ended at +21.1 ps of
setup and +9.1 ps of hold, with 111 cells more. Its whole sign-off runs at
both grades are given in the README and ``runs/signoff_wgu_g1200.txt`` and
``runs/signoff_wgu.txt``.

Cells by kind
=============

The top's added cells by kind (``flow/top/cell_growth.py`` on the final
databases, with the dates of ``3_place.def`` and ``4_cts.def``, as in record
108), release 1.2's run 155 against run 158, spares and ties apart:

====================  =========  =========  ======  ==========================================
Kind                  Run 155    Run 158    Change  Cause, from the stage columns and logs
====================  =========  =========  ======  ==========================================
Slew repeaters        6,479      6,322      -2%
Rebuffering           4,668      5,316      +14%    setup repair at 833 ps: 4,312 at the
                                                    placement against 3,709, and 473 routed
                                                    against 4
Long-wire repeaters   2,510      2,845      +13%    1,508 after the tree against 1,317;
                                                    not isolated further
Hold buffers          3,803      2,751      -28%    routed repair: 243 against 1,170, after
                                                    the tree 2,508 against 2,633; which of
                                                    run 155's routed rounds padded more was
                                                    not isolated
Scan enable           1,221      1,950      +60%    buffers whose loads are all scan-enable
                                                    pins: 1,024 at the placement against 715,
                                                    810 after the tree against 491; not
                                                    isolated further
Scan chain            1,718      1,678      -2%
Clock tree            998        934        -6%
Port buffers          841        801        -5%
Clock-gate copies     0          1          --      the tree builder's copy of the entry gate
====================  =========  =========  ======  ==========================================

The added cells total 22,625 (2,092.9 um2) against 22,262 (2,017.7 um2).
Synthesis at 833 ps gave 42,142 cells against 40,797. The tile's cells
moved by less than 1% (15,155 against 15,187 with spares).

Not tried
=========

No RTL change was made: no class needed one. The compressor rows closed
with synthesis at 833 ps alone, and the butterfly stages and the core
reset's port paths in the layout. Splitting the entry gate among more
groups of its registers by a script of the flow's own was drafted and
dropped unrun, since the tree builder's copy sufficed. Clock skew bounds were left as
in release 1.2.
