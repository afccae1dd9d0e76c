Top, first placement
====================

The top was synthesized with the port as a black box (39,292 cells of its own logic, 10,645 flip-flops) and placed from commit e775809, with the eight ports read through the views of run 002: an abstract LEF and SS, TT and FF Liberty written from the placed port, each in its own session. Clocks are ideal.

Global placement first stopped on 26 unconstrained endpoints: the first stages of the top's own reset synchronizers and the reset pins of the eight ports. The ports' views carry no check on their reset pins. The top's constraints now end every reset path at the port's pin with a 150 ps bound, the wire of the spine that the port's own reset budgets assume, and clock the reset inputs at their own clocks (commit bc8008e).

.. code-block:: text

   timing placed: WNS -5235.3 ps, TNS -61017.9 ps, 32 setup endpoint(s) failing
   -5235.3   7  u_port3/scan_out[2] -> scan_out[14]
    -849.3   3  scan_in[12] -> u_port3/scan_in[0]
   area: 54439 cells of 7794.6 um2 (taps in), macros 83793.1 um2, core 126710.2 um2, utilization 72.28 %

Every failing endpoint is a scan pin of a port in functional mode. The port's functional view gives ``scan_out[2]`` a second arc from ``core_clk`` of 5,278 to 5,628 ps, while the same pin inside the placed port is reached 147 ps after the clock, and the view gives ``scan_in`` setup checks against the first flip-flop of each chain although ``scan_en`` is held low in that mode. The views are written in functional mode only, so the top's shift mode has no view of the ports either. Views by mode, without the scan arcs in functional mode, are the next step. The cause of the 5.3 ns arc was not found.

The functional paths of the top are met: the worst is +82.2 ps, from the tracker's line state to its request queue count, followed by the host response register into the tracker's OWN_WAIT count (+84.9 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, functional paths only
     - +82.2 ps
   * - WNS, all endpoints
     - -5,235.3 ps (scan pins of the port views)
   * - cells after placement (taps and repair in)
     - 54,439, 7,794.6 um2
   * - die utilization (macros and ports in)
     - 72.28 %

Hold, the clock tree, routing and parasitics were not run. The picture is ``images/wmb_top_place.png``.
