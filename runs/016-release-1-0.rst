Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit c6fa78d (tag ``v1.0``). This run takes it from a clean checkout with an empty build folder through ``make signoff`` once, with both sign-off runs judged by the release bars (``SIGNOFF_FLAGS=--release``, ``SIGNOFF_JOBS=14``, ``THREADS=8``). An earlier attempt at commit 118a430 is recorded first, because it found the stale record that the release commit renews.

Both clean builds gave both levels' DEF and GDS byte for byte equal to run 014's, so the layouts judged here are those of run 014, whose pictures are ``images/wmb_top_route.png`` and ``images/wmb_port_route.png``.

First attempt, commit 118a430
-----------------------------

``make signoff SIGNOFF_JOBS=14`` ran from a fresh clone. The build took 12 minutes, and the port's sign-off run passed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wmb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run passed 26 checks, among them ``drc``, ``electrical``, ``parasitics``, ``corners`` and ``slack`` (36 of 36), and was then killed by the kernel for want of memory during its timing audits, 97 minutes in. Two DRC runs of further seeds, a second top sign-off run and the CI had been started beside it, and together they took more than the machine's 47 GB. The steps that read the top's sign-off run (the project's ``ir_drop_top`` and its bad case) failed with it. Every other project check passed: scan shift, four-state start, clock trees, clock slew, cell mix, channels, flat timing at SS, TT and FF, and the cell counts.

The top's synthesized cells had also moved from 40,104 (run 012) to 39,275 with run 014's RTL changes, 2.07 %, so the top's ``record`` check would have failed at the end of that run. Sign-off's own ``--record`` run of ``size``, ``placement`` and ``routing`` on run 014's layout wrote the new figures (commit c6fa78d):

.. list-table:: Figures that moved against runs/signoff.csv
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of ``wmb_top``
     - Run 012
     - Run 014's layout
   * - ``synth_cells``
     - 40,104
     - 39,275
   * - ``cell_area_um2``
     - 9,578.74
     - 9,554.07
   * - ``wire_length_um``
     - 1,407,120
     - 1,408,250

Release run, commit c6fa78d
---------------------------

The fresh clone of commit c6fa78d built both levels and their hand-off views in 12 minutes. Both sign-off runs, under the release bars, passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wmb_port: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        24 of 24 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  slack        36 of 36 items passed, 2462 s
   PASS  clocks       13 of 13 items passed, 12672 s
   PASS  ir           2 of 2 items passed, 13086 s
   PASS  routing      6 of 6 items passed, 13371 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.073444 hold_slack_ns=0.010052 timed_endpoints=50008 exceptions=19 ...
   SIGNOFF PASS wmb_top: 31 passed; not applicable: frozen, antenna, faults

The top's run took 3 hours and 43 minutes with 14 jobs, most of it in the timing audits of the two modes, which run one after the other on one thread. Its figures, against run 012's whole run where the record held them:

.. list-table:: Sign-off figures of ``wmb_top``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 012
     - Release 1.0
   * - setup slack, sign-off's timer
     - +75.9 ps
     - +73.4 ps
   * - hold slack, sign-off's timer
     - +10.3 ps
     - +10.1 ps
   * - worst static IR drop at 620.4 mW
     - 5.86 % (VSS)
     - 1.59 % (VSS)
   * - DRC violations, 303 windows
     - 0
     - 0
   * - router violations
     - 0
     - 0

The port's figures equal run 014's (setup +59.8 ps, hold +8.6 ps, IR 0.553 %).

The project's own steps of ``make signoff`` after both sign-off runs:

.. code-block:: text

   flat_timing: PASS, setup WNS 60.5 ps, hold WNS 26.3 ps at SS (floor 0.0 ps)
   flat_timing: PASS, setup WNS 298.0 ps, hold WNS 9.0 ps at FF (floor 0.0 ps)
   clock_tree_hierarchy: PASS, skew 69.4 ps (limit 100), insertion 543.0 ps (limit 600)
   ir_drop_top: PASS, drop at most 2.0 % on each rail at 168.4 mW
   from views: 8_final.gds equal
   signoff: views_timing_top failed, open in signoff/pending
   views timing: FAIL at SS
   cell counts: PASS, 39275 cells at synthesis, 70851 placed at 8_final
   layout checks: every bad case refused
   signoff: failed steps: none
   signoff: open steps: views_timing_top
   18 passed, 0 failed, 1 open

Every project check passed except the view timing check, whose SS miss (run 015) stands open in ``signoff/pending``. The whole ``make signoff`` took 4 hours and 32 minutes, from 04:54 to 09:26 on the machine's clock, beside other runs for part of it. A fresh clone of commit f606de0, whose design files equal the release's, ran ``.ci/run`` with an empty HOME to "18 passed, 0 failed, 0 open".

DRC coverage at the top
-----------------------

Each sign-off run checks 303 of the top's 1,512 DRC windows, and ``--seed`` draws others. The DRC check alone was run with further seeds on run 014's layout, each with its own output folder, and ``scripts/drc_windows.py`` counts the distinct windows among all draws:

.. list-table:: Distinct DRC windows of the top, run 014's layout
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw (``--seed``)
     - Windows
     - Not drawn before
     - Distinct so far
   * - whole run (run 014)
     - 303
     - 303
     - 303
   * - 2
     - 303
     - 118
     - 421
   * - 3
     - 303
     - 69
     - 490
   * - 4
     - 303
     - 66
     - 556
   * - 5
     - 303
     - 49
     - 605
   * - 6
     - 303
     - 51
     - 656
   * - 7
     - 303
     - 39
     - 695
   * - 8
     - 303
     - 41
     - 736
   * - 9
     - 303
     - 34
     - 770
   * - 10
     - 303
     - 35
     - 805
   * - 11
     - 303
     - 26
     - 831
   * - 12
     - 303
     - 34
     - 865
   * - 13
     - 303
     - 41
     - 906
   * - 14
     - 303
     - 30
     - 936

Every draw passed with 0 violations. Fourteen draws covered 936 of the 1,512 windows (61.9 %). The draws are not uniform: 126 windows were in each of the first four, and each later draw added fewer new windows, 26 to 41 in the last six. The remaining 576 windows have not been checked by the deck.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2081 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   drc windows: 936 of 1512 distinct windows checked (61.9 %)

``scripts/drc_windows.py`` tells the windows apart by each layer's shape count and extent in the window's layout, because a window keeps whole shapes that cross its edge and has no clean box. Every draw gave 303 distinct fingerprints, and the script fails on a folder without window layouts.

Not checked
-----------

The layouts were not rebuilt for the release, so the run judges run 014's layouts again. The first attempt's top run was killed by the machine, not by a check, and its ``ir_drop_top`` and the bad case that reads the same power file failed for want of it. The DRC draws beyond the whole run were made on a copy of the same layout (byte for byte equal), not inside the release run, and 576 windows remain undrawn. The view timing check fails at SS and TT and stands open.
