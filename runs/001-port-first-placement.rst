Port, first placement
=====================

The first full-size port netlist (FIFO_DEPTH 16, 17,258 cells, 5,571 flip-flops) was floorplanned, given its grid and scan flip-flops, and placed with timing repair at the SS corner, ideal clocks, 5 % derates and the setup uncertainty in. The working tree was that of commit 1fc5a3c with the reset change below.

Global placement first stopped on three unconstrained endpoints, the first stages of the three reset synchronizers. The reset inputs had only a maximum delay, which leaves the synchronizer's D pin without a check in the placer's timer. Each reset input now also has an input delay at its own clock, and the maximum delay still bounds it.

Placement then reached a single failing endpoint:

.. code-block:: text

   -187.3   0  scan_clk -> _17949_/C1
   Endpoint: _17949_ (falling clock gating-check end-point clocked by core_clk)
   _17949_ OA222x2_ASAP7_75t_L (.A1(_06256_), .A2(net2613), .B1(scan_mode),
                                .B2(core_clk), .C1(scan_clk), .C2(core_clk))

Synthesis had merged the behavioural clock mux of ``core_clk`` with other logic into one OA222 cell. With ``scan_mode`` held at 0, the cell still depends on ``scan_clk`` through its C term, so the timer inferred a clock-gating check between ``core_clk`` and ``scan_clk``, which carries the scan budget as an input delay in functional mode. The fix builds the clock mux from an instantiated inverter and AO22 cell, which synthesis keeps as they are, so case analysis on the select leaves one live clock arc (run 002).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement (taps and repair in)
     - 21,299, 3,337.1 um2
   * - core
     - 78.19 x 125.28 um, utilization 57.66 %
   * - WNS, TNS at SS
     - -187.3 ps, -187.3 ps (one gating check)

Hold, clock tree, routing and parasitics were not run.
