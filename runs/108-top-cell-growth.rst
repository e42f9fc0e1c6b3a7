==============================================
108: top level, cells added after synthesis
==============================================

The top's own logic has 40,799 cells in its synthesized netlist and 68,578
in its final database, counted as standard cells without taps, end caps,
fill, decap, buffer macros and tiles. Both are the netlist and layout of
run 127 as rebuilt for the whole sign-off run on commit 336f2df, the design
unchanged since (``build/wgu/1_synth.v`` and ``build/wgu/6_final.def``).
The 27,779 extra cells are 27,841 cells added by placement, the clock tree
and repair, less 62 synthesized cells that were removed. The cell area
grows from 5,983.7 um2 to 9,383.1 um2.

Every cell was classified by ``flow/top/cell_growth.py``, which compares the
instance names and masters of the two netlists, dates each added cell by the
first of ``3_place.def`` and ``4_cts.def`` that holds it, and follows the
nets of the final DEF to see what each added buffer drives. The tables of
this record were made by the following command::

    python3 flow/top/cell_growth.py --synth build/wgu/1_synth.v \
        --final build/wgu/6_final.def \
        --stage place=build/wgu/3_place.def --stage tree=build/wgu/4_cts.def \
        --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
              $PLATFORM_DIR/lef/fakeram_256x128.lef build/wgu/wgu_tile_abstract.lef

Added cells
===========

Each layout step names the cells that it inserts, and the script sorts the
added cells by these names. A buffer whose loads, through any further added
buffers, are all SI or SE pins and scan ports is counted as a scan buffer
whatever its name. The added cells are listed in the following table, with
the stage after which each first appears (routing covers global routing,
the detailed route and the repair on extracted wires).

==============================  ========================  ======  ==========  =========  =====  =======
Kind                            Instance names            Cells   Area (um2)  Placement  Tree   Routing
==============================  ========================  ======  ==========  =========  =====  =======
Rebuffering for timing          ``rebuffer*``             14,277  1,234.7     13,674     603    0
Long-wire repeaters             ``max_length*``           4,656   444.9       3,137      1,492  27
Hold buffers, functional paths  ``hold*``                 3,881   318.2       0          1,135  2,746
Scan chain buffers              ``hold*`` and others      2,234   188.9       593        636    1,005
Scan enable tree                ``rebuffer*`` and others  1,197   130.6       852        345    0
Clock tree                      ``clkbuf_*``              724     96.8        0          724    0
Port buffers                    ``input*``, ``output*``   446     33.8        446        0      0
Slew and load repeaters         ``load_slew*``            374     36.3        305        5      64
Repeaters on routed wires       ``wire*``                 29      6.1         0          0      29
Tie cells                       load's name and a number  16      0.7         16         0      0
cfg_clk delay buffers           ``cfg_clk_delay*``        7       0.7         0          7      0
Added                           --                        27,841  2,491.5     19,023     4,947  3,871
==============================  ========================  ======  ==========  =========  =====  =======

Rebuffering is the largest kind. The two timing repairs at placement
inserted only 814 and 685 buffers (and took out 3,736 and 504), so at least
12,175 of the 13,674 rebuffering cells at placement come from the repair
inside the timing-driven global placement, which keeps its buffers and
sizes (+1,587 um2, 29%, in ``3_place.log``). After the tree, design repair
inserted 3,332 buffers for 2,834 long wires, and timing repair inserted
1,679 and took out 6,032. The long-wire repeaters come from the 80 um bound
on unbuffered wire, which the nets across the macro band and the tiles
need.

What the buffers of the four largest functional kinds serve is shown in the
following table, by the loads past them. Buffers that drive several kinds of
load are counted once, under the first of macro inputs, tile inputs,
output ports and logic.

==============================  ======  ===========  ============  ============
Kind                            Logic   Tile inputs  Macro inputs  Output ports
==============================  ======  ===========  ============  ============
Rebuffering for timing          11,046  1,727        1,366         138
Long-wire repeaters             2,950   640          1,005         61
Hold buffers, functional paths  3,744   0            137           0
Slew and load repeaters         270     70           34            0
==============================  ======  ===========  ============  ============

The operands reach the eight tiles in two hops, and both are long. From
the pipelines to the four column repeaters, 1,150 buffers have a repeater
register as their main load (594 for the activation, 556 for the
gradients, 323 of them hold buffers). From each column repeater to its two
tiles, 2,437 buffers drive tile inputs, 1,616 of them rebuffering with the
tiles' ``act_data`` and ``grad_data`` pins as their main loads. The buffer
macros' write data and address take 2,542 buffers, nearly all of them for
setup and wire length. The macros' 50 ps hold requirement accounts for 137
hold buffers only.

The hold buffers come in two steps. After the tree, hold repair at both
corners added 1,667 buffers, with a margin of 5 ps. On global routes the
flow's timing saw hold at -51.7 ps on 356 endpoints, and that stage added
3,748 more, 3,689 of them in its last hold repair. By main load, 1,129
functional hold buffers stand in front of ``u_config`` registers (the
crossings between ``cfg_clk`` and ``clk`` and the job queue), 608 in front
of the response repeaters that capture the tiles' results, and 773 in front
of the stream registers, whose data inputs have 0 ps of hold budget. Record
107 shows that some of the ``u_config`` ones now stand on the worst setup
paths with far more hold slack than the margin.

Scan adds 3,431 buffers. The scan enable tree (1,197 cells, 1,053 of them
named as rebuffering) spreads ``scan_en`` to 10,042 SE pins and the eight
tiles, although the flow gives scan enable ten cycles of setup. The 2,234
scan chain buffers are mostly hold buffers on shift paths (1,534), which
the flow repairs with scan enable free.

The tree builder made 724 clock buffers in its two runs (683 and 41), with
612 leaf buffers named after ``clk``, 20 after ``cfg_clk`` and 32 behind
clock gates, for clusters of at most 16 sinks within 30 um. Seven more
buffers at the root of ``cfg_clk`` bring its registers' mean arrival to 16.3
ps after that of ``clk`` at SS on the tree stage's estimated wires (record
105). Placement put buffers on 242 input and 215 output ports, and 11 of the
input buffers were taken out after the tree. Design repair gave each of 16
tied register inputs a tie cell of its own, named after the register (the
constant bits ``data_out[78]`` and ``[79]`` of each column's
``u_act_repeater`` and ``data_out[74]`` and ``[75]`` of each
``u_grad_repeater``).

Removed cells
=============

The 62 synthesized cells that the final database no longer holds are all
buffers, listed in the following table. The scan stitching rewires
``scan_out[0]`` to ``scan_out[12]`` to the chains' last flops and removes
the cells that drove them.

=================================================================  =====  ==========
Removed cells                                                      Cells  Area (um2)
=================================================================  =====  ==========
BUFx2 that drove the constant ``scan_out[0]`` to ``scan_out[12]``  13     0.9
Buffers taken out by timing repair at placement                    49     13.7
Removed                                                            62     14.7
=================================================================  =====  ==========

Cells with another master
=========================

Another 22,736 synthesized cells keep their names under another master, as
listed in the following table. Flavour is the threshold voltage of the
ASAP7 cell (R, L or SL). Every one of the 10,042 flops became a scan flop
after the floorplan.

==================================================  =====  =================
Change                                              Cells  Area change (um2)
==================================================  =====  =================
Scan swap (DFFHQN to SDFH, same drive and flavour)  7,106  +518.0
Scan swap, then resized                             2,936  +302.8
Resized, flavour only                               7,528  0.0
Resized, drive only                                 3,599  +72.5
Resized, drive and flavour                          1,567  +29.2
==================================================  =====  =================

The area of the top's cells thus grows by 3,399.3 um2: 2,491.5 um2 added,
14.7 um2 removed and 922.5 um2 from other masters, 820.8 um2 of it from the
scan swap.

Cells set apart
===============

The cells that the count leaves out are listed in the following table.

================================  =========  ==========
Cells set apart                   Cells      Area (um2)
================================  =========  ==========
Buffer macros and tiles           16         46,104.7
Taps                              2,314      67.5
End caps (tap cells at row ends)  11,640     339.4
Fill                              1,106,212  31,906.8
Decap                             0          0.0
================================  =========  ==========

Candidates for area recovery
============================

No change was made. The kinds that look largest against their need are the
following:

- the hold buffers added on global routes (3,748), where the extracted
  timing of the final database leaves tens of ps of hold slack at some of
  their pins (record 107),
- the scan enable tree (1,197 buffers, 130.6 um2) on a net that is given
  ten cycles,
- the buffers on the stream input nets, which run round the streams region
  (record 107), and
- the rebuffering kept from the timing-driven global placement.

Checks and limits
=================

The script stops with a message and exit code 1 on a file that it cannot
read, on an unreadable line of the synthesized netlist, and on an added cell
that it cannot classify, and it checks that the kinds add up to the final
count. It was seen to fail on a copy of the final DEF in which
``rebuffer12979`` was renamed ``spare12979``::

    cell_growth: cannot classify spare12979 (BUFx6f_ASAP7_75t_SL): no known name pattern

and on a DEF path that does not exist (``cannot read build/wgu/6_final.dfe:
No such file or directory``), both with exit code 1.

The kinds follow the names that each step gives its cells, so a cell
renamed by a later step would be counted under its new name. The split
between global routing, the detailed route and the repair on extracted
wires, and the counts of inserted and removed buffers within a stage, are
taken from the stage logs, since only the placement and tree databases have
a DEF. Whether each hold buffer is still needed was not checked.
