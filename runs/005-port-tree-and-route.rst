Port, clock tree and routing
============================

The placed port (17,221 cells after synthesis, 5,571 flip-flops, 11 macros) was taken through the clock tree, global route, detailed route, fill and GDS merge with ``make gds-port``. Timing was repaired in both modes, functional and shift, at SS and FF. Signoff's timing and layout groups were then run on the final DEF and GDS.

Scheduled macro clocks
----------------------

The macro clock pins are taken off the core clock net before the tree is built. Afterwards each macro is hung on the root net behind a BUFx12f of its own, and one BUFx6f is put in front of the register branches. The first version hung each macro on the root net behind a BUFx4f and added nothing on the register side. The macros then came out between 17 ps late and 7 ps early, because the weak buffer drove 50 fF of macro clock pins with a slew of 77 ps at FF. With BUFx12f on both sides the routed offsets were 57 to 65 ps at SS, and one pin ended 20.1 ps short of its plan of 75 ps. The slower BUFx6f in front of the registers gives:

.. code-block:: text

   scheduled func_SS u_lookup.u_tag0.u_macro/rclk   offset   82.4 ps, planned  75.0 ps, pass
   scheduled func_FF u_merge.u_merge3.u_macro/wclk  offset   35.3 ps, planned  35.0 ps, pass
   scheduled offsets: 0 pin(s) outside 20 ps of plan or over 150 ps

After routing the 22 pins lie between 73.5 and 82.4 ps at SS and between 35.3 and 45.0 ps at FF. The tag macros sit nearest the root and are the earliest. The route stage fails when any pin is more than 20 ps off its plan.

Shift mode
----------

The first signoff timing run on the routed port failed hold in shift mode only:

.. code-block:: text

   fail hold/shift/SS: -0.066886 ns (at least 0), u_ring_node.access_request$_DFFE_PP_/QN to u_ring_node.u_sync_request.stage_first$_DFF_P_/D; 30 of 12552 endpoints miss
   fail output_hold/shift/SS: -0.024889 ns (at least 0), u_ring_node.ring_out_data[2]$_DFF_P_/QN to ring_out_data[2]; 52 of 681 endpoints miss

In shift mode ``scan_clk`` runs through all three trees, and the ring tree (about 100 ps at SS) was some 120 ps ahead of the core tree, while the flow had repaired the functional mode alone. The stages after the tree now time both modes. With the shift mode loaded while the tree was built, the tree builder delayed the channel tree to 277 ps to spare shift hold, which the channel inputs then paid for, so the shift mode joins only once the tree stands. The ring tree is then delayed by buffers behind its root until it is within 20 ps of the core mean (seven BUFx4f). Its ports and crossings count from its own registers, so this costs nothing in functional mode. Before the delay the worst skew between related registers in shift mode was about 150 ps at SS, and signoff reported 126 ps as ``clock_skew_ns``. It now reports 59 ps.

Without its own options (a skew bound of 40 ps and no cloning of clock gates, set in the tool settings) the installed tree builder delayed the channel tree to 275 ps, copied 25 gates of the clock network and left 12 macro pins off their plan. Those options come from the tool settings through ``TREE_OPTIONS``.

Electrical checks
-----------------

The same run failed ``port_buffers`` on 139 ports, so the tree stage first buffers every input and output. One leaf of the scan enable tree then stood at 333 ps of slew against 320 ps after extraction. The repair passes by nets under case analysis, so the global route stage lifts the case analysis on ``scan_en`` and ``scan_mode`` for its design repair, keeps 10 % of each slew limit in hand and reads the SDC again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - Final run
   * - setup WNS at SS (stage, extracted)
     - +159.3 ps
     - +76.3 ps
   * - hold WNS at FF (stage, extracted)
     - +6.4 ps
     - +7.7 ps
   * - signoff setup and hold
     - hold fails in shift mode
     - +77.6 ps and +7.0 ps, both modes at SS, TT and FF
   * - core insertion at SS, register spread
     - 213 to 221 ps, 8 ps
     - 229 to 237 ps, 8 ps
   * - signoff ``clock_skew_ns``, clock slew at TT
     - 126 ps (shift mode repaired, ring tree not yet delayed)
     - 59 ps, 34 ps
   * - macro offsets at SS and FF
     - 57 to 65 ps, 29 to 38 ps
     - 73.5 to 82.4 ps, 35.3 to 45.0 ps
   * - hold buffers
     - 4.85 % of cell area
     - 4.78 %
   * - SLVT cells
     - 1.73 %
     - 0.31 %
   * - global route
     - 1 gcell edge 1 track over the adjusted capacity
     - 3 gcell edges 3 tracks over the adjusted capacity
   * - router violations
     - 0
     - 0
   * - cell area, utilization
     - 3,502.5 um2, 59.81 %
     - 3,567.8 um2, 60.48 %

No gcell edge was over its real capacity in either run. The setup margin shrank because the shift-mode hold repair lengthened the scan input paths, which are now the worst functional paths (``scan_in[1]`` to its first flip-flop).

Open items
----------

Signoff's layout group passed placement, macros, grid, routing and power (70.6 mW), and failed static IR drop on VDD by a small margin:

.. code-block:: text

   fail drop/VDD: 1.0164 % (at most 1), 7.11 mV at macro_clock3939 (51.138, 75.33)

The worst point is the clock buffer of the valid macro in the middle of the port, fed over the 24 pin shapes on M6. The grid was not changed in this run.

DRC passed on 36 of the die's 117 windows, apart from 15,236 markers in 11 rules that stock blocks break too, and LVS passed. The register files keep their LEF abstract in the GDS, since the kit ships no layout for them, and both checks took them as black boxes. The equivalence of the routed netlist, the gate-level simulation and the other function and logic checks were not run.
