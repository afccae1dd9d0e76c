Read-out ahead of the FIFO, top grid for sign-off's power, and the port rebuilt
===============================================================================

This run changes the port's read-out of queued lines, strengthens the power grids of both levels, moves the top's IR check onto the analysis that sign-off runs, and rebuilds both levels from synthesis (the port at commit 4a92bb4, the top at commit 95c6a2b, whose port is the same).

Read-out of queued lines
------------------------

The port bench's new ``stream`` run streams whole lines from a full FIFO. With the line bus always ready, lines left at one per eight core cycles and the port took a beat in every cycle. With the line bus held until 16 finished lines waited, the port then took a beat in only two cycles of three (``backlog_ingress_gbps`` 4.35, ``backlog_egress_gbps`` 5.88), because a queued line was read out only through a lookup slot that the FIFO left empty. The top's workload run showed the same limit as one empty D2H cycle in seeds 6 and 7. A queued read-out now takes the next lookup slot ahead of the FIFO's beat (design review DR-37):

.. code-block:: text

   FIGURE stream_egress_gbps 6.80     FIGURE stream_ingress_gbps 6.80
   backlog: lines 156 to 283 of the stream left over 1016 core cycles, at most 8 apart
   FIGURE backlog_egress_gbps 6.80    FIGURE backlog_ingress_gbps 6.80
   top workload, seeds 1 to 12: FIGURE d2h_gbps 54.40, no cycle of the window without a write

The top's d2h window now runs to the last whole line that a port held at the release. The figures below are Verilator's, and the "before" column is the longer window on the RTL before the read-out change.

.. list-table:: ``FIGURE d2h_gbps`` of the top's workload run
   :header-rows: 1
   :widths: 10 26 30 17 17

   * - Seed
     - Whole lines held per port
     - Window after the change
     - Before
     - After
   * - 1
     - 8 to 35
     - 64 writes in 64 cycles
     - 54.40
     - 54.40
   * - 2
     - 12 to 35
     - 91 writes in 91 cycles
     - 54.40
     - 54.40
   * - 3
     - 10 to 36
     - 75 writes in 75 cycles
     - 54.40
     - 54.40
   * - 4
     - 22 to 33
     - 173 writes in 173 cycles
     - 54.40
     - 54.40
   * - 5
     - 9 to 36
     - 65 writes in 65 cycles
     - 54.40
     - 54.40
   * - 6
     - 12 to 28
     - 91 writes in 91 cycles
     - 53.83
     - 54.40
   * - 7
     - 15 to 41
     - 118 writes in 118 cycles
     - 53.95
     - 54.40
   * - 8
     - 11 to 36
     - 82 writes in 82 cycles
     - 54.40
     - 54.40
   * - 9
     - 17 to 39
     - 129 writes in 129 cycles
     - 54.40
     - 54.40
   * - 10
     - 13 to 34
     - 97 writes in 97 cycles
     - 54.40
     - 54.40
   * - 11
     - 12 to 30
     - 90 writes in 90 cycles
     - 54.40
     - 54.40
   * - 12
     - 10 to 43
     - 79 writes in 79 cycles
     - 54.40
     - 54.40

The windows are those of the RTL with the read-out change. With the tracker change below as well, every seed again gave 54.40. The ports hold 8 to 43 whole lines each, not 64, because a set's third line stalls a port while the grants are off. A variant of the traffic that fills both ways of every set was tried and not kept, since it changes the traffic rather than the window.

Top IR drop
-----------

The analysis that sign-off runs was repeated in OpenROAD on run 012's routed top with sign-off's 620 mW and its feed squares, by a scratch script that is not kept, changing one part at a time. Setting a layer's resistance to 1 % of the kit's showed where the drop is taken, and the grid variants were laid on the same placement:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run 012's layout at 620 mW
     - VDD
     - VSS
   * - as signed off (M8 and M9 every 12.5 um, 5 points a bump)
     - 4.97 %
     - 5.86 %
   * - M8 and M9 at 1 % of their resistance
     - 2.67 %
     - 2.63 %
   * - M6 at 1 % (the ports' supply pins)
     - 1.40 %
     - 1.67 %
   * - M7 at 1 %
     - 4.16 %
     - 4.51 %
   * - M8 and M9 at 1.8 um every 6.25 um, 16 um pads on a symmetric 50 um array
     - 3.03 %
     - 3.12 %
   * - as above, with M7 every 2.7 um over each port
     - 1.62 %
     - 1.81 %
   * - as above, with the bumps every 40 um
     - 1.29 %
     - 1.54 %

The analysis puts each port's current at the middle of each of the port's M6 pins, and from there it ran about 5 um along the 0.288 um pin to the nearest M7 strap of the top's 10.8 um grid. Crossing each port with M7 every 2.7 um, widening M8 and M9 to 1.8 um every 6.25 um, and a 40 um bump array with 16 um pads landed on every strap under them take the drop under 2 % at the command's own power. The VSS array's half-pitch offset now runs in both directions, so no edge lacks a VSS bump.

The router's own analysis read 2.82 % and 6.04 % on the same inputs, so ``ir_drop_top`` now runs in OpenROAD, reads the DEF, and draws each feed square as a pin of its rail. With the memories counted as sign-off counts them (``make ir-drop-top-added``), it gave 4.97 % at u_port0 and 5.86 % at u_port4 on run 012's layout, sign-off's figures.

Port grid
---------

On run 011's layout, analysed the same way, the port's drop at sign-off's power was 0.76 % and 0.81 %, taken mostly in the single-cut stacks from the M2 rails to M5 and in the register files' M4 bars. M5 straps every 3.6 um in the logic and every 1.08 um over the register files gave 0.50 % and 0.55 % there, and the rebuilt port reads 0.55 % at sign-off.

Top tracker
-----------

With the ports sending lines at full rate, the top bench's ``reset`` run of seed 6 failed: a snoop queued behind another snoop, which waited for a different line's H2D data, while the line that the second snoop had met after its ``GO`` merged its data and issued its DirtyEvict. A merged line now issues no write while any snoop is in the tracker (design review DR-38). Every top bench run then passes, with the ``reset`` run for seeds 1 to 12.

ECO
---

The first top layout with the new grids routed with setup at -31.7 ps on the line buses from port 4, and its ECO left 56 router markers and then, with the markers routed again, 7 slew violations and -27.3 ps. The ECO stage now routes the nets at its markers again through the global router, at most twice, and runs a second repair round on the extracted routes while a limit or setup is missed. A 50 ps setup margin at the ECO left 1,335 markers, and routing marked nets again on their old guides, without the global router, took them to 10,581, so neither was kept. A variant with 0.8 um M7 straps every 5.4 um over the ports was also routed: its hold buffers came to 7.59 % of cell area at global route and its ECO left 36 markers, so it was dropped. On the layout below, built after the tracker change, one round was enough.

Layout
------

Both levels were built with ``make handoff`` from synthesis. A fresh clone of commit ebf1e30 with an empty build folder gave the same DEF, GDS and SPEF of both levels, byte for byte, in 9 minutes. The port:

.. code-block:: text

   route: 0 router violation(s)
   timing routed: setup at SS WNS 58.0 ps, TNS 0.0 ps; hold at FF WNS 9.0 ps, at SS 33.2 ps; shift hold at FF 9.0 ps, at SS 31.8 ps
   cells: 22329 cells of 3565.3 um2, hold buffers 181.7 um2 (5.10 %), SLVT 0.17 % of cells

The top:

.. code-block:: text

   power: 90 VDD bumps, 1728 feed points on 65 M9 straps
   power: 80 VSS bumps, 1408 feed points on 65 M9 straps
   timing routed: setup at SS WNS 60.5 ps, TNS 0.0 ps; hold at FF WNS 8.2 ps, at SS 26.3 ps; shift hold at FF 1.7 ps, at SS 18.4 ps
   eco: 568 net(s) of changed cells unrouted
   route: 0 router violation(s) after the ECO
   timing after the ECO: setup at SS WNS 60.5 ps, TNS 0.0 ps; hold at FF WNS 10.5 ps, at SS 26.3 ps; shift hold at FF 10.5 ps, at SS 26.3 ps
   limits after the ECO: 0 slew, 0 capacitance violation(s)
   cells: 70851 cells of 9554.1 um2, hold buffers 535.1 um2 (5.60 %), SLVT 7.86 % of cells

The layout pictures are ``images/wmb_top_route.png`` and ``images/wmb_port_route.png``. With the denser M8 and M9 mesh the top's picture shows mostly the grid.

Sign-off
--------

The port's whole run (tree of commit f5023d7, whose figures commit 4a92bb4 records, ``signoff run signoff/wmb_port.toml -j 8 --record``, 6.6 minutes):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 316 s
   PASS  drc          3 of 3 items passed, 337 s
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 394 s
   figures: ... power_mw=70.731 period_ns=1.176 setup_slack_ns=0.059815 hold_slack_ns=0.008613 ...
   SIGNOFF PASS wmb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its IR drop is 0.553 % (3.87 mV) against 1.0 %, and its mutants 96.7 % and 95.0 %. On the top, ``rebuilt``, ``power`` and ``ir`` were run alone on this layout (commit 95c6a2b, ``--only rebuilt,power,ir --record``, with its own output folder):

.. code-block:: text

   PASS  power        13 of 13 items passed, 591 s
           note: each wmb_port counts with the 70.73 mW of its own run
   PASS  ir           2 of 2 items passed, 1155 s
           note: static, with ideal supplies: VDD at the 1728 points of power.sources; VSS at the 1408 points of power.sources
   figures: power_mw=620.4 ir_drop_pct=1.593 ir_drop_mv=11.148

VDD read 1.45 % (10.2 mV) and VSS 1.59 % (11.1 mV) at 620.4 mW, so sign-off's own check now passes at its own power, and the two tool items are removed from ``signoff/pending``.

``routing`` was run alone as well (``--only routing``, 645 s): ``PASS routing 6 of 6 items passed``, 1.408 m of signal wire. ``drc`` was run alone with ``--seed 2``, which draws another 303 of the 1,512 windows, and passed in 17 minutes with 12 jobs. How many windows the two draws share was not counted.

A whole run of the top on this layout (commit 2fca8f1, the same layout, ``-j 14 --record``) passed every check that it finished, and was stopped at the end of the session. The timing audit of shift mode had ended and that of functional mode was still running, so ``clocks``, ``exceptions``, ``constrained``, ``sdc`` and its own ``routing`` have no verdict from it:

.. code-block:: text

   PASS  bench        24 of 24 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  gatesim      22 of 22 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1352 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  power        13 of 13 items passed, 2088 s
   PASS  slack        36 of 36 items passed, 2291 s
   PASS  corners      11 of 11 items passed, 2291 s
   PASS  ir           2 of 2 items passed, 6839 s

The other checks that ended (lock, rebuilt, size, structure, design, equiv, rtl, coverage, grid, placement, crossings, macros, parasitics and electrical) passed too. With 14 jobs the DRC deck took 22 minutes, against 62 at 8 in run 012. The shift-mode audit took about 80 minutes, as in run 012, and the functional one, started at 114 minutes, had covered about half of its endpoints after 10 minutes. Because the run did not end, it recorded no figures, and ``runs/signoff.csv`` holds the top's figures of run 012 except ``power_mw``.

Project checks
--------------

.. code-block:: text

   clock_tree_port: PASS, skew 55.9 ps (limit 80), insertion 259.4 ps (limit 350), 22 scheduled pins within 20 ps of plan
   clock_slew_port: PASS, worst clock pin slew 35.4 ps (limit 60 ps at TT), no clock network pin over its slew limit
   cell_mix_port: PASS, hold buffers 5.10 % of cell area (under 8.0 %), SLVT 0.17 % of cells (at most 32.0 %)
   utilization_port: PASS, floorplan utilization 55.74 % (at most 56.0 %), 60.46 % at the final stage
   flat_timing_port: PASS, setup WNS 58.5 ps, hold WNS 31.8 ps at SS; TT hold 16.7 ps; FF hold 7.7 ps
   SCAN SHIFT PASS, 4 of 4 chains                  X CHECK PASS, 5 of 5 control outputs
   channels_top: PASS, 6 channels in 2 rows, widest 6.58 um (at most 12.0 um)
   clock_tree_top: PASS, skew 51.1 ps (limit 100), insertion 535.2 ps (limit 600), 16 scheduled pins within 20 ps of plan
   clock_tree_hierarchy: PASS, skew 69.4 ps (limit 100), insertion 543.0 ps (limit 600)
   clock_slew_top: PASS, worst clock pin slew 40.0 ps (limit 60 ps at TT), no clock network pin over its slew limit
   cell_mix_top: PASS, hold buffers 5.60 % of cell area (under 8.0 %), SLVT 7.86 % of cells (at most 32.0 %)
   flat_timing: PASS, setup WNS 60.5 ps, hold WNS 26.3 ps at SS; TT hold 17.6 ps; FF hold 9.0 ps
   ir_drop_top: VDD drop 0.77 % (5.4 mV) at macro_clock14657 at (360.6660, 175.2300)
   ir_drop_top: VSS drop 0.72 % (5.0 mV) at FILLER_847_6636 at (360.5580, 231.1200)
   ir_drop_top: PASS, drop at most 2.0 % on each rail at 168.4 mW
   bad case wmb_top_corner_bumps.toml: refused as expected (VDD 35.86 %, VSS 27.71 % from one bump of each rail)
   SCAN SHIFT PASS, 36 of 36 chains                X CHECK PASS, 20 of 20 control outputs

The flat timing lines are shortened from one line a corner. The scheduled offsets lie at 75.5 to 84.9 ps at SS against 75 in the port, and at 77.5 to 83.5 ps at SS against 80 and 44.6 to 50.7 ps at FF against 50 at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 012
     - Run 014
   * - top IR drop at sign-off, 620 mW
     - 4.97 % VDD, 5.86 % VSS
     - 1.45 % VDD, 1.59 % VSS
   * - top IR drop, ``ir_drop_top`` at the specification's power
     - 1.10 % VDD, 1.61 % VSS (router's analysis)
     - 0.77 % VDD, 0.72 % VSS (the analysis that sign-off runs)
   * - port IR drop at sign-off
     - 0.82 % (run 011)
     - 0.55 %
   * - top setup and hold after the ECO
     - +64.7 ps, +10.5 ps
     - +60.5 ps, +10.5 ps
   * - top cells, hold buffers, SLVT
     - 71,700, 5.20 %, 10.23 %
     - 70,851, 5.60 %, 7.86 %
   * - ``bench_d2h_gbps``, seeds 1 to 12 at 54.40
     - 10 of 12
     - 12 of 12

