Both levels, scan_clk held and balanced on the routes
====================================================

Run 009 left two faults open: ``scan_clk`` reached the ports about 300 ps later after routing than the tree stage had balanced it, and the ports' functional constraints timed scan hops between two asynchronous clocks. This run found the first one's cause, mended both, rebuilt the port and the top at commit 1048aa7, signed the port off again and ran the top's whole sign-off on the new layout.

Why scan_clk came late
----------------------

The clock path to port 7's ``scan_clk`` pin was traced on the layout of run 009 at three stages, in shift mode at SS (clock arrival at the pin, ps):

.. code-block:: text

   stage               port 0  port 1  port 2  port 3  port 4  port 5  port 6  port 7
   tree (placement)     409.8   399.5   390.7   393.8   397.8   393.9   394.8   392.8
   global route         398.7   387.0   378.0   491.3   390.3   429.8   649.3   933.9
   after the ECO        396.3   367.5   342.8   410.2   382.5   392.2   580.9   709.9

At the tree stage port 7's branch had three repeaters (``wire14855`` to ``wire14857``, BUFx3). After the global-route stage it had twelve stages: the repair there had strung ``load_slew*`` buffers (BUFx2 to BUFx5, RVT) between them. In functional mode the top holds ``scan_clk`` low, so the repair took its nets for constant data and mended their slew and wire length with the smallest buffers, and the tree stage's balance was lost. Keeping the branch buffers from being resized or removed (run 009) could not stop new buffers on the nets between them.

Fixes
-----

- The tree stage makes the ``scan_clk`` wire repeaters BUFx12f and, once the ports are balanced, marks every net and buffer of the distribution dont-touch (commit b7f2e99). The later repairs leave it alone.
- The ECO stage balances ``scan_clk`` again on the extracted routes: each port pin and the top's mux branch take whole delay buffers (16.5 ps at SS, the median of the chains on the clock) until their registers meet the latest (commit 1048aa7). The routed ports' registers had come out 459.5 to 506.8 ps against the top's 466.4 ps; 12 buffers were added.
- The port's functional constraints bound the four scan hops from ``ch_clk`` flip-flops into the ring node to one channel period and leave their hold to shift mode, where ``scan_clk`` clocks both ends (commit f295641). A first version declared the hops false paths; the port's sign-off refused it (``constrained``: a crossing needs a bound; ``exceptions``: the reverse direction matched no path).
- The ECO stage gives a clock leaf that leaves a pin over 62 ps at SS a BUFx16f driver (commit 1048aa7). One leaf of the line buffer read 63.9 ps at TT, against 60 ps, before it.

Routing
-------

With the rebuilt port the top's detailed route kept shorts at the mouth of the channel between ports 5 and 6, around (175 um, 135 um) where the spine meets port 6's corner. The route stage now takes every net of the cells near each violation in again once routing the violating nets alone has failed twice (commit fff475f):

.. code-block:: text

   route: 41 router violation(s), listed in .../7_route.check.rpt
   route: 17 router violation(s) after routing 46 net(s) again
   route: 25 router violation(s) after routing 27 net(s) again
   route: 0 router violation(s) after routing 1390 net(s) again
   timing routed: setup at SS WNS 52.9 ps, TNS 0.0 ps; hold at FF WNS 8.8 ps, at SS 19.7 ps; shift hold at FF -16.9 ps ...
   eco: 3 scheduled macro(s) delayed by one buffer
   eco: 1 clock leaf driver(s) made BUFx16f_ASAP7_75t_L
   eco: scan_clk at shift_SS, top registers 466.4 ps, port registers 495.2 481.2 468.6 459.5 499.0 488.5 506.8 496.2 ps, one buffer 16.5 ps
   eco: 12 scan_clk delay buffer(s) added
   route: 0 router violation(s) after the ECO
   timing after the ECO: setup at SS WNS 52.9 ps, TNS 0.0 ps; hold at FF WNS 10.6 ps, at SS 28.1 ps; shift hold at FF 10.6 ps ...
   cells: 71190 cells of 9576.5 um2, hold buffers 489.6 um2 (5.11 %), SLVT 8.42 % of cells

Global routing before its repair read setup -151.1 ps (197 endpoints) and after it -15.0 ps on one endpoint, which the extracted routes then met by 52.9 ps.

The layout picture is ``images/wmb_top_route_010.png``; run 009's is ``images/wmb_top_route_009.png``.

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009
     - This run
   * - top clocks
     - ``scan_clk`` in shift 559.9 to 656.1 ps at SS, over 600 ps
     - pass: ``core_clk`` 439.2 to 481.2 ps, ``scan_clk`` 486.6 to 534.7 ps, skew 48.1 ps
   * - clocks across the hierarchy
     - ``scan_clk`` skew 419.1 ps, insertion 962.9 ps
     - pass: ``scan_clk`` skew 73.9 ps, insertion 542.2 ps; ``core_clk`` skew 52.2 ps
   * - scheduled offsets
     - 83.1 to 92.7 ps at SS
     - pass, 72.3 to 90.3 ps at SS, 40.1 to 50.6 ps at FF
   * - clock pin slew at TT
     - 56.8 ps
     - pass, 47.1 ps
   * - hold buffers, SLVT
     - 7.60 %, 7.08 %
     - pass, 5.11 %, 8.42 %
   * - channels
     - 6.58 um
     - pass, 6.58 um
   * - flat timing, func
     - hold -138.9 ps at SS
     - pass: setup +58.1 ps at SS, hold +28.1 ps at SS, +15.7 ps at TT, +8.7 ps at FF
   * - flat timing, shift
     - hold -245.7 ps at SS
     - SS and TT pass; FF misses hold by 8.3 ps (below)
   * - scan shift, 36 chains through the routed ports
     - pass
     - pass

The port's own checks pass on its rebuilt layout: skew 54.8 ps, insertion 253.4 ps, clock pin slew 35.4 ps at TT, hold buffers 4.93 %, SLVT 0.27 %, utilization 55.79 % at the floorplan, flat hold +8.7 ps at FF, scan shift 4 of 4.

Flat shift hold at FF
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   flat_timing: shift_FF: setup WNS 4064.6 ps, TNS 0.0 ps; hold WNS -8.3 ps, TNS -14.1 ps
   flat_timing:   hold     -8.3 ps  ch7_rst_n -> u_port7/u_channel_reset_sync.stage_first$_DFF_P_/D
   flat_timing:   hold     -4.6 ps  ch3_rst_n -> u_port3/u_channel_reset_sync.stage_first$_DFF_P_/D
   flat_timing:   hold     -1.3 ps  ch6_rst_n -> u_port6/u_channel_reset_sync.stage_first$_DFF_P_/D

In shift mode every input counts from the top's mean register arrival. The ECO balances the ports at SS, where they meet the top's registers, but at FF port 7's reset synchronizer is clocked 44 ps after the top's mean (326.4 against 282.5 ps): the ports' branches are mostly wire and repeaters, which speed up less from SS to FF than the top's deeper tree. The ports' own runs meet this hold against their own registers. The top never sees it, because the port's views carry no hold arc on its reset inputs: the port's functional constraints leave reset hold out for every clock, and the views are written from them. The open item is ``flat_timing`` in ``signoff/pending`` and DR-35 in the design review.

Sign-off
--------

The port's whole run on its rebuilt layout (commit f295641, figures recorded in ``runs/signoff.csv``):

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  slack        36 of 36 items passed, 58 s
   PASS  ir           2 of 2 items passed, 335 s
   figures: ... setup_slack_ns=0.060932 hold_slack_ns=0.00871 ... exceptions=20 excepted_endpoints=424 ...
   SIGNOFF PASS wmb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its static IR drop is 0.82 %, setup +60.9 ps at SS and hold +8.7 ps at FF.

The top's whole run on this layout started at 13:30 on the tree of commit 1048aa7, with nothing else reading its build folder. At the close of the session it had passed every check that had ended except two:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 324 s
   PASS  bench        24 of 24 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  crossings    6 of 6 items passed, 1217 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2431 s
   PASS  power        13 of 13 items passed, 2821 s
   FAIL  ir           0 of 2 items passed, 3009 s
           fail drop/VDD: 3.3653 % (at most 2), 23.6 mV at u_line_buffer.u_buf2.u_macro (353.884, 162.72)
           error drop/VSS: power.sources: ['M9', 55.16, 354.0] lies on no wire of VSS
   FAIL  electrical   11 of 13 items passed, 3254 s
           fail slew/func/SS: 7 pins over; worst _49819_/B1 0.346 ns (at most 0.32), hold34382/A 0.3411 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 3256 s
   PASS  macros       11 of 11 items passed, 3257 s

The others that passed were lock, rebuilt, size, structure, design, rtl, coverage, placement, gatesim, grid and corners; frozen and antenna had nothing to judge. The slack check passed in both modes at every corner; its worst figures come only with the run's report, which a run writes at its end. The timing audit took 100 minutes in functional mode at SS, where it passes twice over the top's ports, and in shift mode at SS it had started at 16:06 and was near the end of its first pass 45 minutes later, when the run was stopped for the close of the session; clocks, constrained, sdc, exceptions, routing, parasitics, levels, goals and record waited for it.

- ``electrical``: the route stage's rerouting of the crowded spot left 9 slew violations, which the flow reported (``limits routed: 9 slew``) but did not stop on. Run 011 makes the ECO stage repair them and refuse any that are left.
- ``ir``: the five feed points of a bump at the die's top edge ran past the end of the VSS strap, which stopped the VSS analysis; run 011 keeps each point on its strap. The VDD drop of 3.37 % counts no power in the ports (the build folder held only the port's sign-off report of run 007, which the check did not take); it sits in the east column, around the line buffer.
