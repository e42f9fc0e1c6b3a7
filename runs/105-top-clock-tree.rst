=============================================
105: top level, clock tree and tile balancing
=============================================

The clock tree of the top is built after placement at the slow corner, with
clock wires estimated on M5. The tile's timing view gives its own insertion
delay as a table over the slew at its clock pin, and the tree builder
reaches each tile's clock pin earlier by that amount. Insertion delay and
skew are measured by ``flow/top/clock_report.tcl`` for four groups of
sinks: the top's registers, the buffer macros, the tiles (pin arrival plus
the view's insertion delay at the pin's slew) and the registers on the data
ports' paths.

Run 117 used the tile views written from the placed tile. Their clock pin
carried the tile's whole unbuffered clock net, 1.2 pF, so the tree grew to
30 levels, 0.92 to 1.0 ns of insertion delay, and 1.7 ns of slew at the
leaves that drove the tiles. Hold missed by 674 ps before repair and
13,500 cells were added. The figures of this run say nothing about the
design and only showed that the top needs the routed tile's views.

Run 118 used the views of the routed tile (6.4 fF at the clock pin, 159
to 162 ps of insertion delay at SS). The tiles then came within 17 ps of
the registers' mean, and the buffer macros sat on the register tree
(428 ps against 432 ps), so no separate macro tree had to be undone. Two
faults remained:

- cfg_clk enters on its own port and its small tree (358 registers) came
  out at 297 ps, 136 ps ahead of the core tree, although every path
  between the two clocks is timed within one core cycle.
- The registers spread over 90 ps. The late ones were the stream inputs'
  skid registers at the west end of the band, whose region is full, so
  their leaf buffers stood 35 to 45 um away and drove 25 sinks each with
  up to 90 ps of slew.

Run 119 added delay buffers at the root of cfg_clk, one at a time, until
the mean arrival of its registers came within 12 ps of clk's (five
BUFx4), cut the leaf clusters from 24 sinks and 40 um to 16 sinks and
30 um, and evened the tree once after it was built. The builder was also
told a skew limit of 70 ps: at 20 ps its own reserve for legalizing and
routing (59 ps) exceeded the limit and it balanced less, as its message
CTS-0911 said.

====================================  ==========  ==========  ==========
Figure (SS, estimated wires)          Run 117     Run 118     Run 119
====================================  ==========  ==========  ==========
Tile insertion delay (view)           0           159-162     159-162
Registers, min to max (ps)            933-974     417-508     368-418
Registers on port paths (ps)          264-974     289-508     368-408
cfg_clk registers, mean (ps)          270         297         385
Tiles, pin plus view (ps)             821-849     406-428     383-402
Hold before repair, FF (ps)           -674        -105        -33
Setup WNS after repair (ps)           -230        -59         -53
Cells after repair                    76,810      67,453      64,541
====================================  ==========  ==========  ==========

After run 119 only two paths missed, both scan chains of the south tiles
passing through the top: ``scan_in[30]`` to ``u_tile_4/scan_in[1]``
(-53 ps) and ``u_tile_4/scan_out`` to ``scan_out[30]`` (-30 ps). Their
pins stood between tiles 2 and 3, 371 um of wire from tile 4, and the tile
pin's clock, early by the tile's insertion delay, takes 160 ps more from
such a path. Each tile's chains now enter and leave above its own column
(``flow/top/wgu.pins``) and reach a south tile over the north tile on M7,
about 210 um, after which no scan path misses.

The tile outline then changed to 46.656 x 93.420 um (insertion delay 184
to 186 ps at SS), and the top was rebuilt from the floorplan. Its tree is
recorded with the routed runs (record 106).
