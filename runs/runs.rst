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

===  =====  =========  ========  ========  =========  ========  ===  ================  ======
Run  Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2, util)  Cells
===  =====  =========  ========  ========  =========  ========  ===  ================  ======
001  tile   floorplan  --        --        --         --        --   2369, 58%         12,980
002  tile   placement  +6.4      0         -11.1      --        --   2415, 51%         13,503
003  tile   placement  +7.0      0         +3.2       0         --   2435, 52%         13,631
===  =====  =========  ========  ========  =========  ========  ===  ================  ======

A dash marks a figure that the run did not produce: no run has been routed
yet, so no DRC count exists. Hold at SS on ideal clocks is shown for
completeness only; hold is closed after the clock tree, at the FF corner.

Records
=======

- `001 <001-outline-for-scan.rst>`_: tile outline sized for scan flops.
- `002 <002-port-buffers.rst>`_: port buffers and cells barred in layout.
- `003 <003-checks-seen-failing.rst>`_: the flow's checks seen to fail.
