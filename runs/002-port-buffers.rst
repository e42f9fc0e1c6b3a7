====================================================
002: port buffers and cells barred in layout
====================================================

The first placement of the tile met setup with 6.4 ps to spare (TNS 0). Two
faults showed in its reports. Repair left all 37 output ports on the
registers' own drive, with no buffer and no slew limit, and the slowest of
them (``res_pending``) had 196 ps of slew at the 4 fF load.

And the worst path held an ``OAI22xp33_ASAP7_75t_L``, one of the small cells
that synthesis bars for their pin access, because the layout steps had not
been given the same list of barred cells.

Every port now gets a buffer before repair (``buffer_ports``), so that the
top sees one known drive and load at each pin, and the layout steps bar the
same cells as synthesis, the scan flops excepted. The run after the change
is shown in the following table.

==================  ==========  ==========
Figure              Run 002     Run 003
==================  ==========  ==========
Setup WNS (ps)      +6.4        +7.0
Setup TNS (ps)      0           0
Cells               13,503      13,631
Port buffers        0           214
Cell area (um2)     2,415       2,435
SLVT share          6.3%        5.1%
==================  ==========  ==========

The worst path of run 003 is the product of the column's last stage
(``stage3_magnitude`` times ``stage3_scale_product`` into
``out_magnitude[17]`` of column 1): 858.2 ps against 865.2 ps required. Of the
data pins, 21 have less than 50 ps to spare, in the columns' product and the
accumulator's ``stage4_sum`` and ``stage2_shift``. Another 75 pins under
50 ps are scan enables, which the flow times at the functional clock because
it leaves scan enable free; sign-off holds it low in that mode. The worst
output path has 97.9 ps to spare against the top's 565 ps. A global route of the placed
tile (M2 to M6, 25% layer adjustment) ended without overflow, with 58.9 mm
of wire, a third of it on M3. Two runs of the placement from the same
floorplan wrote the same DEF byte for byte.

A static drop estimate of run 003 was made in a scratch session at TT (0.7 V),
on estimated wires and ideal clocks, with every signal toggling 0.1 times a
cycle (7.1 mW) and the M6 straps as sources. The worst drop was 0.65% on VDD
and 0.67% on VSS, against the tile's 0.5%, at four clock gates of the
gradient registers that stand side by side in one row at y = 3 um, midway
between two M5 straps; 4 of 14,544 supply pins were over 0.5%. Without a
clock tree each of these gates drives its 80 flops directly, so the figure
is not yet the tile's; the grid is left as it is until the drop is
computed after the clock tree with the workload's activity.
