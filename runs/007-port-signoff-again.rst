Port, whole sign-off on a repeatable GDS
========================================

The GDS merge wrote a time stamp into every file, so a rebuilt port GDS differed from the one that run 006 passed, although the layout was the same. The merge now writes no time stamps (commit 0b56756). Two merges of the same DEF then gave the same file, and a rebuild of the port from its netlist gave the same DEF as run 006.

The whole sign-off run on the new GDS, at commit 0b56756, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=70.716 period_ns=1.176 setup_slack_ns=0.053622 hold_slack_ns=0.006457 ...
   SIGNOFF PASS wmb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 006. The views for the top are now written from this routed port at each corner (commit bbfcf9d), and each carries the arcs of both modes.

The project's own checks ran on this port for the first time (commit 282b69d and b7d4223):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 4 chains of 1,391 to 1,394 flip-flops
     - pass
   * - four-state start, 5 control outputs
     - pass
   * - skew and insertion per clock, mode and corner
     - pass, worst skew 52.1 ps (``scan_clk``, shift, SS), worst insertion 254.9 ps
   * - scheduled offsets after routing
     - pass, 64.7 to 80.6 ps at SS, 26.9 to 43.9 ps at FF
   * - clock pin slew
     - pass, 36.6 ps at TT
   * - hold buffers, SLVT
     - pass, 4.70 %, 0.37 %
   * - utilization at floorplan
     - pass, 55.79 %
   * - flat timing of the port alone
     - pass, setup +53.3 ps at SS, hold +7.1 ps at FF

The flat hold of +7.1 ps is the port's margin inside the top, where the machine's notes expect flat hold 4 to 6 ps worse than the block alone. Flat timing across the whole hierarchy is in run 009.
