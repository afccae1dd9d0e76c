Port, whole sign-off run
========================

The first whole sign-off run of ``wmb_port`` on the routed layout of run 005 failed two checks besides the unrecorded figures:

.. code-block:: text

   FAIL  crossings    7 of 10 items passed
     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_channel_reset_sync.stage_second (ch_clk) to scan_out[0] (core_clk)
     fail qualified/u_ring_node.held_*: scan_out[3] takes u_ring_node.held_data with no select, enable or clock gate ...
     fail other/scan_clk: scan_clk: matches no crossing that an earlier entry has not taken
   FAIL  ir           1 of 2 items passed
     fail drop/VDD: 1.0063 % (at most 1), 7.04 mV at macro_clock3939 (51.138, 75.33)

The chains were cut from one sequence sorted by clock, so chain 0 ended on a channel-clock flip-flop (the channel reset synchronizer) and chain 3 on the ring node. In functional mode the scan outputs carry the scan budget against ``core_clk``, so the check took each as a crossing. Each clock group is now cut into one slice a chain, and every chain takes the core clock's slice last, so each scan output comes from a core flip-flop (the commits before 4550c63). The ``scan_clk`` entry of the crossing list matched nothing, because the constraints time ``scan_clk`` as a synchronous input in functional mode, and it was removed.

The port was then rebuilt from the new chains through routing and GDS with ``make gds-port``. The new layout no longer misses the IR limit: its worst drop is 0.81 % (5.64 mV). No change was made to the grid, so the earlier 1.006 % came from the cell placement around the valid macro's clock buffer. The margin is small, and a later layout can cross the limit again.

The second whole run, from commit 4550c63 with the IR row removed from the pending list, passed:

.. code-block:: text

   SIGNOFF PASS wmb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (timing and layout groups)
     - Run 006 (whole run)
   * - setup slack, both modes, SS
     - +77.6 ps
     - +53.6 ps
   * - hold slack, both modes, SS, TT and FF
     - +7.0 ps
     - +6.5 ps
   * - clock skew, insertion, port skew
     - 59 ps, 233 ps, 36 ps
     - 50 ps, 233 ps, 28 ps
   * - clock-pin slew at TT
     - 34.3 ps
     - 26.7 ps
   * - macro offsets after routing, SS and FF
     - 73.5 to 82.4 ps, 35.3 to 45.0 ps
     - 64.7 to 80.6 ps, 26.9 to 43.9 ps (plan 75 and 35)
   * - hold buffers, SLVT
     - 4.78 %, 0.31 %
     - 4.70 %, 0.37 %
   * - IR drop on VDD
     - 1.0164 %
     - 0.81 %
   * - power at TT on the workload
     - 70.6 mW
     - 70.7 mW (64.4 mW of it in the macros)
   * - utilization, placed cells
     - 60.48 %
     - 60.34 %, 22,514 cells
   * - coverage, lines and branches
     - not run
     - 98.8 %, 99.1 %
   * - mutants, all and control
     - not run
     - 96.7 %, 95.0 %

``runs/signoff.csv`` holds the figures of the first run of this pair, written by ``signoff run --record``; the second run's main figures equal them. DRC and LVS treat the register files as black boxes, and every timing figure that involves a macro rests on its typical-only view with a 10 % derate, so it is an estimate. The project's own checks (scan shift simulation, four-state start, skew and offsets as a separate script, flat timing) were not run.
