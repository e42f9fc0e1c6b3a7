===============================
003: the flow's checks failing
===============================

Each check that the flow itself makes was seen to fail once.

Constraints that match nothing. The first placement that wrote the
functional netlist named the tap cells by a Liberty pattern, which matched
no cell; the stage's log check stopped the build::

    [WARNING STA-0354] cell 'TAPCELL*' not found.
    log_check: build/wgu_tile/logs/3_place.log: a constraint matches nothing

Unconstrained endpoints. With the output delay of ``res_valid`` removed in a
scratch session, ``check_setup`` returned 0 and printed::

    Warning: There is 1 unconstrained endpoint.
      res_valid

Floorplan and scan targets. A copy of the placed tile was damaged in a
scratch session: the SI pin of the 101st flop of chain 2 was opened, and the
pin ``res_valid`` was moved to the north edge. ``flow/check_floorplan.tcl``
on that copy ended with exit code 1::

    MISS: pin res_valid is on the north edge
    MISS: pins do not follow the order in flow/tile/pins.order
    MISS: chain 2 breaks after 100 flops (0 next flops)
    MISS: 866 of 3864 scan flops are on no chain
    FLOORPLAN CHECK FAIL: 4 misses in build/flow_tile/bad/bad.odb

Supplies. In a scratch session on a copy of the placed tile, the VDD pin of
one flop was opened and the M5 straps of VSS were removed. The stage checks
then stopped with an error::

    [ERROR PSM-0069] Check connectivity failed on VSS.
    FAULT: 1 supply pins are unconnected
    FAULT: power grid VSS: PSM-0069

The macro check (fixed, inside the die, no overlap) has not been seen to
fail: the tile has no macro. It will be at the top.

Keep-out, macro orientations and channels. These checks of the top were run
on the top's placed database with wrong targets: a keep-out at the
south-west corner, every tile required in R0, and channels of at most 10 um.
The check ended with exit code 1 and named, among others::

    MISS: instance u_tile_4 lies in the keep-out
    MISS: macro u_tile_4 is MX, not R0
    MISS: channel of 10.37 um between u_tile_0 and u_tile_1

With the specification's targets (keep-out x 274.128 to 304.128, y 0 to 30;
north tiles R0 and south tiles MX; buffer macros R0 and MY; channels of at
most 12 um) the same database passed.
