====
Runs
====

Every layout run that decided something is listed in the following table, with
the stage that it reached. Timing is setup and hold at the SS corner with 5%
derates and 28 ps (setup) and 10 ps (hold) of uncertainty, on ideal clocks
and estimated wires. Overflow is that of a global route of the placed
database. Area is the cell area with utilization of the core, taps
included; cells count standard cells without taps (for run 001, the
synthesized netlist).

Runs 008, 009 and 156 to 158 are timed at 833 ps (the 1.2 GHz grade,
release 2.0), the others at 941 ps.

===  =====  =========  ========  ========  =========  ========  ===  ================  ======
Run  Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2, util)  Cells
===  =====  =========  ========  ========  =========  ========  ===  ================  ======
001  tile   floorplan  --        --        --         --        --   2369, 58%         12,980
002  tile   placement  +6.4      0         -11.1      --        --   2415, 51%         13,503
003  tile   placement  +7.0      0         +3.2       0         --   2435, 52%         13,631
004  tile   tree       +34.4     0         +7.9       --        --   2505, 54%         14,312
005  tile   sign-off   +34.3     0         +7.8       0         0    2532, 54%         14,671
006  tile   sign-off   +38.8     0         +5.7       0         0    2549, 59%         14,848
007  tile   sign-off   +31.7     0         +7.7       0         0    2589, 60%         15,187
008  tile   final      -15.4     -6,472.3  +8.1       --        0    2582, 60%         14,953
009  tile   final      +29.6     0         +6.2       --        0    2567, 59.5%       15,155
101  top    placement  -26.8     -55.9     +24.6      --        --   58,859, 63%       66,799
102  top    placement  +16.2     0         +21.8      2,993     --   58,814, 63%       66,031
103  top    placement  -6.5      -8.9      +23.0      2,656     --   58,921, 63%       67,739
104  top    placement  -252.8    -2,399.1  +23.5      0         --   58,581, 62%       64,060
105  top    placement  -229.6    -737.5    +23.1      --        --   58,595, 62%       63,882
106  top    placement  -103.7    -548.7    +23.5      0         --   58,712, 63%       65,670
107  top    placement  -284.5    -2,067.8  +23.1      --        --   58,610, 63%       64,993
108  top    placement  +24.2     0         +21.0      0         --   58,648, 63%       65,346
110  top    placement  +20.4     0         +24.2      0         --   58,129, 62%       65,163
111  top    placement  +8.6      0         +22.1      --        --   58,102, 62%       63,573
112  top    placement  -9.3      -19.1     +24.5      0         --   58,079, 62%       63,391
113  top    placement  +28.5     0         +23.7      --        --   58,220, 62%       64,055
114  top    placement  +18.9     0         +23.3      --        --   58,378, 62%       65,156
116  top    placement  +0.3      0         +24.7      0         --   58,095, 62%       63,653
117  top    tree       -230      --        --         --        --   --                76,810
118  top    tree       -59       --        --         --        --   --                67,453
119  top    tree       -53       --        --         --        --   --                64,541
124  top    sign-off   +0.3      --        +6.5       --        --   --                --
125  top    eco        -191.8    --        -19.8      --        91   --                66,671
126  top    global rt  --        --        --         GRT-0232  --   55,173, 60%       62,102
127  top    final      +13.1     0         +6.9       0         0    55,895, 61%       68,578
128  top    global rt  -190.4    -450.1    +4.4       --        --   55,660, 60%       63,239
129  top    final      +5.7      0         -15.0      --        --   55,457, 60%       63,626
130  top    final      +2.1      0         +5.5       --        --   55,656, 60%       65,756
131  top    final      +11.4     0         +5.0       --        --   55,526, 60%       61,658
132  top    final      +29.0     0         +5.1       --        --   55,690, 61%       66,139
133  top    final      -12.2     -12.2     +5.0       --        --   55,432, 60%       60,700
134  top    final      +4.8      0         +5.2       --        --   55,431, 60%       61,612
135  top    final      +31.6     0         +5.2       --        --   55,635, 60%       66,840
136  top    final      +10.5     0         +5.2       --        --   55,431, 60%       61,612
137  top    final      +18.8     0         +5.0       --        --   55,526, 60%       61,658
138  top    final      -4.8      -4.8      +5.0       --        --   55,432, 60%       60,700
139  top    final      +7.0      0         +5.0       --        --   55,436, 60%       62,144
140  top    final      +19.9     0         +5.1       --        --   55,451, 60%       61,471
141  top    final      +29.6     0         +3.1       --        --   55,309, 60%       59,348
142  top    final      +29.6     0         +5.8       --        0    55,309, 60%       59,350
143  top    final      +24.9     0         +5.2       --        --   55,469, 60%       61,371
144  top    final      +32.3     0         +5.9       --        --   55,405, 60%       60,026
145  top    final      +29.6     0         +7.1       --        0    55,309, 60%       59,359
146  top    global rt  -415.7    -17,082   -61.3      468       --   55,101, 60%       58,444
147  top    global rt  -247.5    -6,821.1  -5.9       1,902     --   55,012, 60%       58,080
148  top    final      +30.9     0         +7.1       --        0    55,502, 60%       60,283
149  top    final      +29.6     0         +7.1       --        0    55,309, 60%       59,359
150  top    final      +29.6     0         +7.1       --        0    55,309, 60%       59,359
151  top    final      +29.6     0         +7.1       --        0    55,309, 60%       59,359
152  top    final      +44.4     0         +7.1       --        0    55,502, 60%       60,283
153  top    final      +48.3     0         +7.1       --        0    55,502, 60%       60,283
154  top    final      +59.2     0         +7.1       --        0    55,503, 60%       60,285
155  top    final      +49.0     0         +7.0       --        0    55,615, 60%       63,961
156  top    final      -24.3     -65.1     +5.9       --        0    55,750, 61%       64,403
157  top    final      +22.1     0         +7.0       --        0    55,866, 61%       65,549
158  top    final      +21.1     0         +9.1       --        0    55,874, 61%       65,660
===  =====  =========  ========  ========  =========  ========  ===  ================  ======

A dash marks a figure that the run did not produce. Hold at SS on ideal
clocks is shown for completeness only; hold is closed after the clock tree,
at the FF corner. From run 004 on, the tile's rows give timing after the
clock tree with propagated clocks and hold at FF: run 004 on estimated wires,
and runs 005 and 006 as the sign-off timed them on extracted wires. DRC
counts the router's checker and the sign-off's deck on the final database.
The top's rows from run 117 on give timing after the clock tree (runs 117
to 119, setup after repair, on estimated wires) and after the routed repair
on extracted wires (runs 124, 125 and 127), hold at FF. Run 125's figures
are on estimated wires, since extraction refused its shorts. Run 126 stopped
at global route (GRT-0232, congestion too high); its area and cells are
those of its placement.

Runs 128 to 154 recovered area, hold buffers and setup margin for release
1.1 (record 109). Their rows give the flow's figures on the extracted final
database (setup at SS, hold at FF), or on global routes after repair for
runs 128, 146 and 147, which were stopped there (146 and 147 with their
overflow after repair). Area is the cell area of the top's own cells, taps,
end caps, tiles and buffer macros. Runs 142, 144, 145 and 148 were also
timed by the sign-off's slack checks, run 148 also by a whole sign-off, and run 154, release 1.1's layout, by the whole sign-off.

Runs 007 and 155 are release 1.2's layouts, with spare cells at both levels
and the revision cells at the top (record 111); their cell counts include
the spares (144 in the tile, 943 at the top). Run 007's timing is the
sign-off's, run 155's the flow's on the extracted final database; both were
also signed off by whole runs. The metal-only trials on copies of them are
in record 112.

Records
=======

- `001 <001-outline-for-scan.rst>`_: tile outline sized for scan flops.
- `002 <002-port-buffers.rst>`_: port buffers and cells barred in layout.
- `003 <003-checks-seen-failing.rst>`_: the flow's checks seen to fail.
- `004 <004-tile-clock-tree-and-grid.rst>`_: tile clock tree and the M5 strap pitch.
- `005 <005-tile-routed-first-signoff.rst>`_: tile routed to GDS, first whole sign-off.
- `006 <006-tile-outline-and-signoff.rst>`_: tile outline at 58%, routed sign-off.
- `007 <007-own-checks-seen-failing.rst>`_: the own checks seen to fail.
- `008 <008-tile-worst-paths.rst>`_: tile, worst setup and hold paths at sign-off.

The routed tile of run 010 (release 2.1) is shown below (cells coloured by
unit, spare cells red, wires left out; ``make pictures`` draws it from the final DEF).

.. image:: wgu_tile.png

- `101 <101-top-regions.rst>`_: top level, first placements and regions (runs 101 and 102).
- `102 <102-top-congestion.rst>`_: top level, congestion at the stream region (runs 102 to 104).
- `103 <103-top-repair.rst>`_: top level, long wires and repair rounds (runs 105 to 110).
- `104 <104-top-grid-and-drop.rst>`_: top level, power grid density and static drop (runs 111 to 116).
- `105 <105-top-clock-tree.rst>`_: top level, clock tree and tile balancing (runs 117 to 119).
- `106 <106-top-routed.rst>`_: top level routed to GDS, regions and their buffers, whole sign-off (runs 124 to 127).
- `107 <107-top-worst-paths.rst>`_: top level, worst setup and hold paths at sign-off.
- `108 <108-top-cell-growth.rst>`_: top level, cells added after synthesis, by kind.
- `109 <109-top-recovery.rst>`_: top level, area, hold and margin recovered for release 1.1 (runs 128 to 154).
- `110 <110-top-worst-paths.rst>`_: top level of release 1.1, worst setup and hold paths at sign-off.
- `111 <111-spares-and-revision.rst>`_: release 1.2, spare cells, revision cells and port-register clocks (runs 007 and 155).
- `112 <112-metal-only-trials.rst>`_: release 1.2, metal-only change stage tried at both levels.
- `113 <113-grade-1200-release-1.2-timed.rst>`_: release 1.2's layouts timed at 833 ps, failing endpoints by class.
- `114 <114-grade-1200-closing.rst>`_: release 2.0, both levels closed at 833 ps (tile runs 008 and 009, top runs 156 to 158).
- `115 <115-grade-1200-worst-paths.rst>`_: release 2.0, worst setup and hold paths at sign-off at 833 ps.
- `116 <116-metal-only-trials-2.0.rst>`_: release 2.0, the metal-only trials on the new layouts.
- `117 <117-power-record-2.0.rst>`_: release 2.0's power by part, unit and kind, its windows, clock trees and gates, and the levers of release 2.1.
- `118 <118-power-recovery.rst>`_: release 2.1, power recovery attempts (tile run 010, top runs 159 to 162).
- `119 <119-release-2.1-paths-and-windows.rst>`_: release 2.1, worst paths at 833 ps, power windows and the tile's trial.
- `120 <120-release-2.1-release-runs.rst>`_: release 2.1, release bars, clean build, the top's windows at 941 ps, the top's metal-only trial and a metal-only hold trial.
- `121 <121-job-control-writes-and-layout.rst>`_: release 2.2, the job-control writes mended and the top laid out again (runs 163 to 168).

The routed top of run 168 (release 2.2) is shown below (tiles and buffer macros named,
cells coloured by unit, spare cells red, regions and keep-out drawn, wires left out;
``make pictures`` draws it from the final DEF).

.. image:: wgu.png
