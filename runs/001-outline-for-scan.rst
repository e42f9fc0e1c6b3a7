=================================
001: tile outline sized for scan
=================================

The first synthesis of the tile gave 12,980 cells, 3,864 flops and 36 clock
gates, for 2,062.9 um2 of cells. The plan had estimated 24,000 cells and
about 3,000 flops, so the tile has about half the cells and a third more
flops than planned. SLVT cells are 2.8% of the netlist.

The outline was first sized with 10% of the synthesized area for scan,
repair and the clock tree, at 58% utilization, which gave 44.928 x 90.180 um.
After the scan flops were swapped in, the floorplan stage reported::

    Design area 2369 um^2 58% utilization.

Each SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1, and a third of the
tile's cells are flops, so scan alone added 281.7 um2 (13.7%). Nothing was
left for repair buffers and the clock tree.

The outline is now sized from the synthesized area, the exact area that the
scan twins add, and 10% of the synthesized area for repair and the clock
tree, at 58%. That gives 48.384 x 97.200 um (28 steps of 1.728 um by 360
rows), and 50% utilization after the scan swap.

The result is shown in the following table.

==================  ===============  ===============
Figure              Before           After
==================  ===============  ===============
Outline (um)        44.928 x 90.180  48.384 x 97.200
Core (um2)          4,051.6          4,702.9
Utilization, scan   58%              50%
==================  ===============  ===============

The final utilization is not known until the tile is routed.

The synthesis that runs 002 and 003 placed gave 12,945 cells (2,061.8 um2,
2.3% SLVT) with the same 3,864 flops and 36 clock gates, and the same
outline.
