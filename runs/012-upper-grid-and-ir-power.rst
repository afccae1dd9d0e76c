Top, denser upper grid and the IR check's memory power
=======================================================

Run 011 left the top's static IR drop at 7.04 % on VDD and 9.49 % on VSS against 2 %. This run finds the main cause in the power that the sign-off check gives the register files, adds a project check that takes them at the specification's figure, doubles the M8 and M9 straps, and gives the top its first whole sign-off run that reached its end (commit f5f0dd1).

Cause
-----

Sign-off counted the top at 620 mW. The power report of the port's own run gives each register file 4.7 mW from the kit's typical view, almost all of it the internal energy of its clock pins (1.345 pJ an edge), and the check then adds the specification's 1.2 mW or 0.9 mW to it rather than taking that figure in its place. Each port counts at 70.7 mW, of which 64.4 mW are its eleven register files:

.. code-block:: text

   power_mw 70.714   macro_power_mw 64.391   logic (internal of cells, switching, leakage) 6.32
   u_merge.u_merge0.u_macro  fakeregfile_64x64  internal 4.577 mW  leakage 0.129 mW  total 4.706 mW

With every register file at the specification's figure, a port draws 18.9 mW and the top 168 mW. The specification asks for the drop at that power, which the sign-off command can't be given, so its IR items stay open as tool items and the project's own check judges the top's share.

The analysis puts a port's current on the middle of each of the port's M6 pin shapes, so the worst nodes lie along the port's centre line. VSS reads worse than VDD because the VSS bumps, offset by half a pitch, leave the west and south 50 um of the die without one, and port 4 sits in that corner.

Changes
-------

- The top's M8 and M9 straps are laid every 12.5 um a net instead of 25 um (commit f5f0dd1). The top routes signals only up to M7, so the straps take no routing from signals. The bump feed list follows the nearer straps and was written again from the floorplan.
- ``ir_drop_top`` solves the routed top's grid with the router's static IR analysis, fed at the committed bump points, with every instance's power from both levels' sign-off reports and each register file at 1.2 mW or 0.9 mW. It refuses a grid fed from one corner's bumps (``wmb_top_corner_bumps.toml``, 104.86 % and 76.43 %).
- The top bench's ``ring`` run feeds lines faster than ``TIMEOUT`` in both ways of a set, which catches the mutant with bit 4 of a port's effective timeout inverted. The mutant check at the top rose from 28 to 29 of 30 over all modules (19 of 20 in control logic), and sign-off's bench and netlist simulation pass with the new run. This tree's whole sign-off run below still ran the earlier bench.

Layout
------

The top was built again from its floorplan. The layout is the same as the scratch build of run 011 with the denser straps, byte for byte in its netlist:

.. code-block:: text

   power: 56 VDD bumps, 280 feed points on 33 M9 straps
   route: 0 router violation(s) after the ECO
   timing after the ECO: setup at SS WNS 64.7 ps, TNS 0.0 ps; hold at FF WNS 10.5 ps, at SS 28.0 ps; shift hold at FF 10.5 ps, at SS 28.0 ps
   limits after the ECO: 0 slew, 0 capacitance violation(s)
   cells: 71700 cells of 9578.7 um2, hold buffers 497.7 um2 (5.20 %), SLVT 10.23 % of cells

The layout picture is ``images/wmb_top_route_012.png``.

Project checks
--------------

.. code-block:: text

   ir_drop_top: top 168.38 mW, 8 ports and 8 top memories
   ir_drop_top: VDD drop 1.10 % (7.7 mV) at macro_clock14869 at (360.6660, 146.0700)
   ir_drop_top: VSS drop 1.61 % (11.3 mV) at u_port4 at (42.3360, 71.2530)
   ir_drop_top: PASS, drop at most 2.0 % on each rail at 168.4 mW
   clock_tree_top: PASS, skew 48.6 ps (limit 100), insertion 533.7 ps (limit 600), 16 scheduled pins within 20 ps of plan
   clock_tree_hierarchy: PASS, skew 75.4 ps (limit 100), insertion 540.1 ps (limit 600)
   clock_slew_top: PASS, worst clock pin slew 35.0 ps (limit 60 ps at TT), no clock network pin over its slew limit
   cell_mix_top: PASS, hold buffers 5.20 % of cell area (under 8.0 %), SLVT 10.23 % of cells (at most 32.0 %)
   channels_top: PASS, 6 channels in 2 rows, widest 6.58 um (at most 12.0 um)
   flat_timing: PASS, setup WNS 26.5 ps, hold WNS 28.0 ps at SS (floor 0.0 ps)
   flat_timing: PASS, setup WNS 169.7 ps, hold WNS 15.7 ps at TT (floor 0.0 ps)
   flat_timing: PASS, setup WNS 253.2 ps, hold WNS 8.7 ps at FF (floor 0.0 ps)
   SCAN SHIFT PASS, 36 of 36 chains

The top's scheduled line-buffer pins lie 71.7 to 88.7 ps early at SS against 80 ps, and 39.1 to 48.2 ps at FF against 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top IR drop
     - Run 011 (M8 and M9 every 25 um)
     - Run 012 (every 12.5 um)
   * - sign-off ``ir``, 620 mW
     - 7.04 % VDD, 9.49 % VSS
     - 4.97 % VDD, 5.86 % VSS
   * - ``ir_drop_top``, 168 mW
     - 1.36 % VDD, 2.81 % VSS
     - 1.10 % VDD, 1.61 % VSS

The run 011 figures of ``ir_drop_top`` were read on that layout with run 011's power report, before the check was committed.

Sign-off
--------

The whole run on this layout (commit f5f0dd1, ``signoff run signoff/wmb_top.toml -j 8 --record``) ran to its end in about three and a half hours. Every check passed except ``ir``, which stays open under the two tool items of ``signoff/pending``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3716 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  clocks       13 of 13 items passed, 11898 s
   PASS  exceptions   3 of 3 items passed, 11899 s
   PASS  constrained  19 of 19 items passed, 11902 s
   PASS  sdc          30 of 30 items passed, 11902 s
   OPEN  ir           0 of 2 items passed, 12056 s
           fail drop/VDD: 4.9724 % (at most 2), 34.8 mV at u_port0 (42.336, 282.333)
           fail drop/VSS: 5.861 % (at most 2), 41 mV at u_port4 (42.336, 71.253)
   PASS  routing      6 of 6 items passed, 12503 s
   figures: ... power_mw=620.34 period_ns=1.176 setup_slack_ns=0.075863 hold_slack_ns=0.010259 timed_endpoints=50008 exceptions=19 ...
   SIGNOFF OPEN wmb_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The ``ir`` lines above are shortened: each also quotes the pending row of run 011 that it was then open under. The DRC deck ran on a sample of 303 windows, as the command chooses, so the rest of the die was not checked by it in this run. The whole run used the bench before the paced-line case. That case was run afterwards with sign-off's ``gatesim`` alone on this layout's netlists (22 of 22 passed) and with its ``bench`` and ``mutants`` checks. The port's whole run of run 011 stands, since the port's layout and bench are unchanged.
