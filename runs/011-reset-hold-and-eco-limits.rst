Top, reset hold in the views and limits in the ECO
==================================================

Run 010 left two misses on the top's layout of commit 1048aa7: flat timing missed hold by 8.3 ps at FF in shift on the channel resets into the ports' synchronizers, and sign-off's electrical check found 7 pins over the 320 ps slew limit at SS. This run mends both and rebuilds the top at commit efb89d2.

Changes
-------

- The port's functional constraints leave each reset input's hold out only against that reset's own clock (commit c52dd5c). The port's layout is unchanged, byte for byte in DEF and GDS; its views gain a hold arc on each reset pin against ``scan_clk``, so the top's repair now sees that hold in shift mode. The port's whole sign-off passes again: SIGNOFF PASS, 28 checks, setup +60.9 ps, hold +8.7 ps.
- The ECO stage repairs slew and load where the extracted routes break a limit, and fails when any such violation is left after its routing (commit efb89d2). Its first version ran the repair unconditionally: the repair buffered a long wire with a buffer that then sat 410 ps behind its input net once routed, and the stage refused the layout:

  .. code-block:: text

     limits after the ECO: 1 slew, 0 capacitance violation(s)
     eco: FAIL, 0 router violation(s), 0 scheduled pin(s) off plan, 1 slew or load violation(s)

  The repair now runs only where the routes break a limit.

Layout
------

With the port's new views the top's placement and tree came out differently, and routing needed no second pass:

.. code-block:: text

   timing after repair: setup at SS WNS -40.3 ps, TNS -141.4 ps; hold at FF WNS 10.1 ps ... (global route)
   route: 0 router violation(s), listed in .../7_route.check.rpt
   timing routed: setup at SS WNS 66.3 ps, TNS 0.0 ps; hold at FF WNS 8.7 ps, at SS 26.0 ps; shift hold at FF -13.8 ps ...
   limits before the ECO: 0 slew, 0 capacitance violation(s)
   route: 0 router violation(s) after the ECO
   timing after the ECO: setup at SS WNS 66.3 ps, TNS 0.0 ps; hold at FF WNS 10.5 ps, at SS 28.0 ps; shift hold at FF 10.5 ps ...
   limits after the ECO: 0 slew, 0 capacitance violation(s)
   cells: 71689 cells of 9577.8 um2, hold buffers 496.8 um2 (5.19 %), SLVT 10.24 % of cells

The same changes built at 4 threads gave the same figures.

Project checks
--------------

Every project check passes on this layout:

.. code-block:: text

   clock_tree_top: PASS, skew 48.9 ps (limit 100), insertion 532.0 ps (limit 600), 16 scheduled pins within 20 ps of plan
   clock_tree_hierarchy: PASS, skew 74.8 ps (limit 100), insertion 538.9 ps (limit 600)
   clock_slew_top: PASS, worst clock pin slew 34.9 ps (limit 60 ps at TT), no clock network pin over its slew limit
   cell_mix_top: PASS, hold buffers 5.19 % of cell area (under 8.0 %), SLVT 10.24 % of cells (at most 32.0 %)
   channels_top: PASS, 6 channels in 2 rows, widest 6.58 um (at most 12.0 um)
   flat_timing: PASS, setup WNS 30.2 ps, hold WNS 28.0 ps at SS (floor 0.0 ps)
   flat_timing: PASS, setup WNS 172.3 ps, hold WNS 15.7 ps at TT (floor 0.0 ps)
   flat_timing: PASS, setup WNS 255.2 ps, hold WNS 8.7 ps at FF (floor 0.0 ps)
   SCAN SHIFT PASS, 36 of 36 chains

Flat setup at SS is least on the gated scan outputs in functional mode (``scan_out[34]``, +30.2 ps), which flat timing counts from the mean of every register of the hierarchy rather than the top's own.

Sign-off
--------

The port's whole run with the changed constraints (commit c52dd5c):

.. code-block:: text

   figures: ... setup_slack_ns=0.060932 hold_slack_ns=0.00871 ... exceptions=20 excepted_endpoints=424 ...
   SIGNOFF PASS wmb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout picture is ``images/wmb_top_route_011.png``.

On the top, only some checks were run alone on this layout, each with its own output folder, because the whole run of run 010 was still reading the build folder and a whole run takes about four and a half hours:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1562 s
   PASS  slack        36 of 36 items passed, 1566 s
   PASS  corners      11 of 11 items passed, 1567 s
   figures: period_ns=1.176 setup_slack_ns=0.077198 hold_slack_ns=0.01026
   SIGNOFF PARTIAL wmb_top (not signed off): 3 passed; not run: ...

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  power        13 of 13 items passed, 734 s
           note: each wmb_port counts with the 70.71 mW of its own run
   FAIL  ir           0 of 2 items passed, 1322 s
           fail drop/VDD: 7.036 % (at most 2), 49.3 mV at u_port3 (303.024, 282.333)
           fail drop/VSS: 9.487 % (at most 2), 66.4 mV at u_port4 (42.336, 71.253)
   figures: power_mw=620.34

The IR run is the first to count the ports' power: the run reads each port's figure from the port's own sign-off report in the build folder, and run 010's build folder held only the report of the port's earlier layout (run 007), which that run did not take. The worst nodes are the ports' centres, where the check puts each port's whole current (design review DR-36). The two drops stand in ``signoff/pending``. The remaining checks (drc, lvs, routing, the timing audit and those that wait for it) were not run on this layout.

A scratch build of this tree with the M8 and M9 straps every 12.5 um a net instead of 25 um (``add_pdn_stripe ... -pitch 12.5`` in ``flow/top/power.tcl``, not committed) routed clean and met timing after its ECO (setup +64.7 ps, hold +10.5 ps), and its IR check read 4.97 % on VDD (34.8 mV at u_port0) and 5.86 % on VSS (41.0 mV at u_port4). Denser upper straps take off about a third of the drop; they alone do not reach 2 %.
