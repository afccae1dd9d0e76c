Top, first full pass
====================

The top was taken for the first time through its clock tree, global and detailed routing, a timing ECO, fill and the GDS merge, with the port's views written from the routed port, and then through a whole run of the sign-off command.

Port views
----------

The views come from the routed port (``8_final`` with its extracted parasitics and propagated clocks), one session a corner, from the functional constraints without their driving cells. Sign-off takes one view a corner for both of the top's modes, so the view carries the arcs of both: ``scan_clk`` is a clock beside the functional clocks and the clock muxes are left free. The top holds ``scan_clk`` and the scan inputs low in func, and the functional clocks low in shift. The placed views of run 003 had a 5.3 ns ``core_clk`` to ``scan_out`` arc, which the routed views no longer show. Each view session also writes the port's register latency per clock, measured with the muxes held on that clock.

Clock tree
----------

The first tree failed in several ways, each seen in the stage reports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Finding
     - Before
     - After
   * - top muxes behind the tree that reaches all eight ports
     - insertion 546 to 625 ps at SS
     - 433 to 465 ps, muxes moved to the first root buffer
   * - port registers against top registers
     - ports about 170 ps early
     - pins delayed until within 20 ps at SS
   * - ``scan_clk`` to the ports, one star net
     - pins 138 to 543 ps at SS
     - root buffer, one buffer a port, repeaters, balanced
   * - line buffer offsets with the port's single buffer
     - 102 to 144 ps at SS
     - 74 to 89 ps (plan 80), settled per macro
   * - hold buffers after the tree
     - 11.4 % of cell area
     - 3.5 %

Global routing
--------------

With a 56 um spine the router counted 4,951 nets across the middle cut of the die against 3,919 tracks. Synthesis merges the line selection into one tree at the east end, so the line buses of six ports cross that cut. The spine grew to 84.24 um. The channel pins' buffers had been legalized in the spine, far from their pins on the die edge, and their wires overflowed along the edge. A 5.4 um strip of rows now runs along the north and south die edges, and each channel pin stands straight over its port's pin.

The first routed top had 0 router violations, and a scripted ECO on the routed database (``flow/top/eco.tcl``: repair on the extracted routes, unroute the nets of changed cells, route again) cleared its last 4 setup and 2 shift hold misses:

.. code-block:: text

   timing routed: setup at SS WNS -18.2 ps, ... shift hold at FF -1.6 ps ...; 4 setup and 2 hold endpoint(s) failing
   timing after the ECO: setup at SS WNS 10.7 ps, TNS 0.0 ps; hold at FF WNS 10.1 ps, at SS 27.9 ps; shift hold at FF 6.4 ps ...
   cells: 71439 cells of 9578.2 um2, hold buffers 556.4 um2 (5.81 %), SLVT 7.64 % of cells

Whole sign-off run
------------------

The whole run at commit ab54ad1 passed 17 checks and failed 3 before it was stopped. The timing audit of the main mode at SS runs one query per port, about 40 ports a minute against the top's 2,356, and had not ended after 58 minutes. The checks routing, power, ir, clocks, constrained, sdc, exceptions, levels, goals and record were still waiting for it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2176 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 1746 s
   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": h2d_req_opcode[0], h2d_req_opcode[1]
   FAIL  crossings    3 of 5 items passed, 746 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: ch0_rst_n (asynchronous) to u_port0.ch_rst_n (ch0_clk) ...
           fail reset/core_rst_n: core_rst_n reaches u_port0.core_rst_n, which is no flip-flop ...
   FAIL  electrical   12 of 13 items passed, 2175 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The other passing checks were lock, rebuilt, size, design, bench (23 runs), coverage (99.5 % of lines, 99.1 % of branches), equiv, rtl, gatesim, placement, grid, macros, parasitics and corners. The snoop opcode is unread by design and went under [[allow]]. The resets into the ports are taken by the ports' own synchronizers, which the port's run checks, and went in as crossings of scheme other. Setup repair had taken out the buffer behind ``ring_rst_n``, and the ECO now gives such an input its buffer back.

The project's own checks on this layout found two more faults. The top's ``scan_clk`` skew in shift mode was 135.1 ps at SS against 100 ps, because the ring node's short tree led the core tree, and flat timing stopped on the unread snoop opcode. Among the mutants, the tracker's ``check_onehot[36]`` still survived, which the bench's new ``owned`` run now kills (commit 86aaeef).

.. image:: images/wmb_top_route_008.png
   :width: 420
   :alt: wmb_top routed, run 008
