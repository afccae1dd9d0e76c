Runs
====

Each run that decided something has a short record beside this page. The layout pictures in ``images/`` are written by ``make pictures`` from the placed DEF of each level, and the routed ones by ``make pictures-routed`` from ``8_final.def``. ``signoff.csv`` is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 12 12 14 8 10 6 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - wmb_port
     - 1fc5a3c
     - placement
     - -187.3
     - -187.3
     - not run
     - not routed
     - not run
     - 3,337.1
   * - 002
     - wmb_port
     - 5ccf556
     - placement
     - +98.5
     - 0
     - not run
     - not routed
     - not run
     - 3,318.5
   * - 003
     - wmb_top
     - e775809
     - placement
     - -5,235.3 (+82.2 functional)
     - -61,017.9
     - not run
     - not routed
     - not run
     - 7,794.6
   * - 004
     - wmb_port
     - 69de2f8
     - placement
     - +89.2
     - 0
     - not run
     - not routed
     - not run
     - 3,751.3
   * - 005
     - wmb_port
     - 879fbbe
     - GDS
     - +76.3 (+77.6 at sign-off)
     - 0
     - +7.7 at FF (+7.0 at sign-off)
     - none over real capacity
     - 0
     - 3,567.8
   * - 006
     - wmb_port
     - 4550c63
     - sign-off
     - +53.6
     - 0
     - +6.5
     - 0 router violations
     - pass
     - 3,553.7
   * - 007
     - wmb_port
     - 0b56756
     - sign-off
     - +53.6
     - 0
     - +6.5
     - 0 router violations
     - pass
     - 3,553.7
   * - 008
     - wmb_top
     - ab54ad1
     - GDS, sign-off stopped
     - +10.7 after the ECO (slack check passed)
     - 0
     - +6.4 shift at FF
     - 0 router violations
     - pass
     - 9,578.2
   * - 009
     - wmb_top
     - db1670b
     - GDS, sign-off run
     - +39.0 after the ECO (flat +40.0)
     - 0
     - +10.8 at FF, both modes (flat hold misses)
     - 0 router violations
     - see record
     - 9,786.8
   * - 010
     - wmb_port
     - f295641
     - sign-off
     - +60.9
     - 0
     - +8.7
     - 0 router violations
     - pass
     - 3,554.2
   * - 010
     - wmb_top
     - 1048aa7
     - GDS, sign-off run
     - +52.9 after the ECO (flat +58.1)
     - 0
     - +10.6 at FF, both modes (flat shift hold -8.3 at FF)
     - 0 router violations
     - see record
     - 9,576.5
   * - 011
     - wmb_top
     - efb89d2
     - GDS, sign-off checks run alone
     - +66.3 after the ECO (+77.2 at sign-off, flat +30.2)
     - 0
     - +10.5 at FF, both modes (+10.3 at sign-off, flat +8.7)
     - 0 router violations
     - not run
     - 9,577.8
   * - 012
     - wmb_top
     - f5f0dd1
     - GDS, whole sign-off run (ir open)
     - +64.7 after the ECO (+75.9 at sign-off, flat +26.5)
     - 0
     - +10.5 at FF, both modes (+10.3 at sign-off, flat +8.7)
     - 0 router violations
     - pass
     - 9,578.7
   * - 013
     - wmb_port
     - 717b48a
     - routing, at each FIFO depth from 8 to 24
     - +38.1 to +111.0 (+58.8 at 16)
     - 0
     - +7.9 to +10.3 at FF (shift +0.6 at depth 22)
     - 0 router violations
     - not run
     - 3,083.0 to 4,050.2
   * - 014
     - wmb_port
     - 4a92bb4
     - GDS, whole sign-off run (pass)
     - +58.0 (+59.8 at sign-off, flat +58.5)
     - 0
     - +9.0 at FF, both modes (+8.6 at sign-off)
     - 0 router violations
     - pass
     - 3,565.3
   * - 014
     - wmb_top
     - 95c6a2b
     - GDS, sign-off's rebuilt, power and ir run alone
     - +60.5 after the ECO (flat +60.5)
     - 0
     - +10.5 at FF, both modes (flat +9.0)
     - 0 router violations
     - not run
     - 9,554.1
   * - 015
     - wmb_top
     - 3ccdbee
     - hand-off views; the top built again from the port's views, byte for byte equal to run 014
     - +60.5 (layout of run 014)
     - 0
     - +10.5 at FF, both modes
     - 0 router violations
     - not run
     - 9,554.1
   * - 016
     - wmb_port
     - c6fa78d
     - GDS, ``make signoff`` under the release bars: SIGNOFF PASS (release 1.0)
     - +59.8 at sign-off
     - 0
     - +8.6 at sign-off
     - 0 router violations
     - pass
     - 3,565.3
   * - 016
     - wmb_top
     - c6fa78d
     - GDS, ``make signoff`` under the release bars: SIGNOFF PASS (release 1.0)
     - +73.4 at sign-off (flat +60.5)
     - 0
     - +10.1 at sign-off (flat +9.0 at FF)
     - 0 router violations
     - pass, 936 of 1,512 windows in 14 draws
     - 9,554.1
   * - 017
     - wmb_port
     - d78d50a
     - whole sign-off run: SIGNOFF PASS, with the rebuilt hand-off views
     - +59.8 at sign-off
     - 0
     - +8.6 at sign-off
     - 0 router violations
     - pass, 90 of 117 windows in 11 draws
     - 3,565.3
   * - 017
     - wmb_top (boundary ECO)
     - d78d50a
     - GDS by the boundary ECO on run 014's top; whole sign-off run stopped before its end, 24 checks passed
     - +73.4 at sign-off (flat +60.5)
     - 0
     - +10.1 at sign-off (flat +9.0 at FF)
     - 0 router violations
     - pass, 605 of 1,512 windows in 5 draws
     - 9,567.5
   * - 018
     - wmb_port
     - 3cdc009
     - whole sign-off run: SIGNOFF PASS, laid out again for the new reset budgets
     - +51.2 at sign-off
     - 0
     - +8.6 at sign-off
     - 0 router violations
     - pass, 36 of 117 windows
     - 3,575.2
   * - 018
     - wmb_top (boundary ECO)
     - 3cdc009
     - laid out again from the RTL of PF-1 to PF-3, timing ECO and boundary ECO; whole sign-off run: SIGNOFF PASS, 31 checks, 5 h 33 min
     - +67.8 at sign-off (flat +51.9)
     - 0
     - +8.8 at sign-off (flat +8.9 at FF)
     - 0 router violations
     - pass, 303 of 1,512 windows
     - 10,003.8

All setup figures up to run 004 are at the SS corner with ideal clocks, 5 % derates and the setup uncertainty, on placement estimates. Runs 005 to 018 are timed on the built tree and extracted routes, in both modes at SS and FF. The top's cell area counts its own cells, not the ports or the macros. Run 001 was made from the tree of commit 1fc5a3c with the reset-input change of run 002's commit.

Review findings
---------------

The findings of the review of release 1.0's hand-off stand in the design review, section Findings of the hand-off review, and these runs cover them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Finding
     - Subject
     - Run
   * - RV-6
     - hand-off constraints that stand alone
     - 017 (``make handoff-sdc-check``, ``make handoff-sdc-fails``)
   * - RV-7
     - the top's timing views against flat timing
     - 017 (boundary ECO, views from both levels' netlists, ``make views-timing-top`` and ``views-timing-top-TT``)
   * - RV-8
     - the verdict of ``make signoff`` on SIGNOFF OPEN
     - CI's ``steps-count`` step from commit c6a840f on
   * - RV-9
     - the router's line in the committed views
     - 017 (``rebuilt``, 6 of 6)
   * - RV-10
     - the README's picture of the routed top
     - 017 (``images/wmb_top_floorplan.png``)
   * - RV-11
     - worst paths in the run records
     - 017 (``scripts/worst_paths.py``)
   * - RV-12
     - DRC coverage of the top and the port
     - 017 (port 11 draws, top 5 draws on the ECO)

The findings at the pins stand in the design review, section Findings at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Finding
     - Subject
     - Run
   * - PF-1
     - D2H credits from the first edge after a core reset
     - 018 (top bench ``reset``)
   * - PF-2
     - merged writes under a stream of snoops
     - 018 (top bench ``snoop_stream``)
   * - PF-3
     - ``DirtyEvict`` requests in turn
     - 018 (top bench ``credit``)
   * - PF-4
     - the top's share of each reset path
     - 018 (``make reset-budget-top``, ``make reset-budget-fails``)
