===============================================
102: top level, congestion at the stream region
===============================================

Run 102 met setup at placement, but a global route of its placed database
(M2 to M7, 25% layer adjustment) left 2,993 gcell edges short of free
tracks, up to 190% of capacity:

::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
    fill, up to 190% near (1.1, 194.9) um. With 28896 tracks over 115% and
    2993 gcell edges short of free tracks ...

The crowded edges lay in the west. Vertical ones filled the top and bottom
of the stream region, and horizontal ones ran along the strips between the
band and the tile rows and over the first activation macro (x = 30 to
47 um). Over a macro M1 to M4 are blocked, so M6 is the only horizontal
signal layer there, and wires that found no room on it climbed to the
strips. A count of the nets with pins on both sides of that macro gave
1,448, against some 530 that the stream outputs need (two 256-bit write
paths and their control). The read multiplexers of the skid buffers, which
have no register names and so no region, had been spread out of the full
region toward the write registers east of it, and each took its three
inputs across the macro.

Two changes followed. Run 103 halved the M6 straps (pitch 10.8 um), which
gave back some M6 tracks in the band. Run 104 put into each region the
gates that read only that region's registers, up to three levels deep
(2,770 gates in the stream region), so that the multiplexers stay with
their skid registers. The crossing count fell to 844.

============================  ==========  ==========  ==========
Figure                        Run 102     Run 103     Run 104
============================  ==========  ==========  ==========
Edges short of free tracks    2,993       2,656       0
Edges over adjusted capacity  --          --          178
Nets across the first macro   1,448       --          844
Setup WNS (ps)                +16.2       -6.5        -252.8
Setup TNS (ps)                0           -8.9        -2,399.1
Cells                         66,031      67,739      64,060
============================  ==========  ==========  ==========

In run 104 the 178 edges over the adjusted capacity all had free tracks.
Its worst path was a new one, the stream's status counter read by the
AXI4-Lite read register across the die, which the next record follows. The
global routes were run on the placed databases in a session of their own;
they are estimates, and no detailed route was made.
