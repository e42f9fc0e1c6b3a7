=================================================
101: top level, first placements and regions
=================================================

The first placements of the top were made before the tile flow wrote its
own views, on a LEF and slow Liberty view written from the placed tile
(build/wgu_tile/3_place.odb) by a scratch script, and with the top's RTL of
that hour (41,652 cells, 11,035 flops). They are not results of the design,
but they decided the regions and the treatment of scan enable, and are
kept here for that reason.

Without regions the worst path after global placement and design repair
ran from the gradient stream's control register to its own skid buffer,
637 ps short:

::

    u_grad_stream.discarding -> u_grad_stream.skid_data[0][222]
    slack -637.1, 23 buffers, distance 172.6 um, wire 705.4 um

The placer had pulled the stream's control registers (``armed``,
``discarding``, ``discard_left``, ``discarded``) 230 um to the north-east,
next to the configuration registers that arm them, while the skid buffer
stayed by the stream pins in the west. Every skid enable then crossed the
die. The stream registers were given an inclusive region in the west of
the band, beside their pins, the result collector one at the east end of
the band and the configuration registers one in the north-east. The first
attempt had no effect, because the scan swap makes every flop anew and the
members were taken before it; they are now taken after the swap.

The next run showed that scan enable, free in the layout flow so that
shift paths get hold repair, was timed at the core clock from its 40%
port budget into 11,000 SE pins and the tiles. It only switches in scan
shift at 10 ns, so the constraints' layout-flow branch now gives it ten core
cycles of setup (signoff's modes never execute that branch). A trial timing
repair on that placement then closed every path.

The first run on the tile flow's own views (run 101) added timing repair to
the top's placement stage, and missed by 26.8 ps on the arm and discard
values that cross from the configuration block to the streams:

::

    u_config.u_cross.grad_discard[6] -> u_grad_stream.discard_left[6]
    slack -26.8, distance 305 um, wire 612 um

The region had held all of ``u_config``, so the core-side crossing and job
queue sat in the north-east corner too. The region now holds only the
AXI4-Lite registers on cfg_clk, and the core side is placed freely between
the streams and the sequencer.

=========================  ==========  ==========
Figure                     Run 101     Run 102
=========================  ==========  ==========
Setup WNS, design (ps)     -396.3      -518.2
Setup WNS (ps)             -26.8       +16.2
Setup TNS (ps)             -55.9       0
Hold WNS (ps)              +24.6       +21.8
Cells                      66,799      66,031
SLVT share                 6.8%        8.0%
=========================  ==========  ==========

The first row is the slack after design repair alone, before timing repair.
The area in the runs table is that of the placement report, which at the
top includes the eight tiles and the eight buffer macros (49,332 um2).
Both runs used a copy of the common flow scripts in which the scan swap
skips the macros and tiles (one changed line); the committed swap stops
at the first macro, since a macro is sequential and has no scan twin.
Chains hold 1,780 flops each against the specification's 1,000, which the
floorplan check reports; hold on ideal clocks is shown for completeness
only.
