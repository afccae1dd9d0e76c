Four faults at the pins, and both levels laid out again
=======================================================

The RTL of release 1.1 was simulated at the block's pins against the Interface chapter, and four faults were found (design review, section Findings at the pins). Three are in the top's RTL and one in the top's constraints. The fixes changed the top's netlist and both levels' reset constraints, so both levels were laid out again with the same flow, and the boundary ECO of run 017 ran as a stage on the new routed top. This run records the fixes, the layouts and one ``make signoff`` of commit 3cdc009 with ``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8`` and ``THREADS=8``, in a build folder that held the layouts already.

.. image:: images/wmb_top_floorplan.png
   :width: 420
   :alt: the routed top with M4 to M9 left out

The picture shows the routed top with the boundary buffers, drawn with M4 to M9 left out. The full picture is ``images/wmb_top_route.png``.

Faults in the RTL
-----------------

Each fault has a case in the top bench that failed on the RTL of release 1.1 (commit b7364a2) and passes now. Sign-off allows 12 bench runs, so two cases end existing runs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - Finding
     - Case
     - Release 1.1's RTL
     - Current RTL
   * - PF-1
     - ``reset``: after a core reset the controller advertises 4 request, 2 data and 2 response credits, one per cycle, from edge k and, in a second reset, from edge k + 1
     - ``CREDITS`` reads 2/0/0 and 3/1/1, and no line is written again
     - ``CREDITS`` reads 4/2/2 after both, and each whole line leaves as an ``ItoMWr``
   * - PF-2
     - ``snoop_stream``: a snoop in every cycle with a snoop credit for 5,000 core cycles
     - 64 ``ItoMWr`` and no ``DirtyEvict`` in the stream, every ``chN_ready`` low
     - 573 ``DirtyEvict`` in the stream, at most 3 others ahead of a merged line
   * - PF-3
     - ``credit``: twelve merged lines, one request credit every 60 to 70 cycles
     - CQID order 3 8 6 0 5 1 4 10 11 9 7 2
     - CQID order 3 4 5 6 7 8 9 10 11 0 1 2

The credit input flip-flops and counters were held in the synchronized core reset, which ends two edges after ``core_rst_n`` is first sampled high. The flip-flops now have no reset, and while in reset each counter holds only the credit registered at the edge before, so counting starts with the first edge that samples the pin high. A merged line waited while any snoop was in the block. It now notes which of the 4 snoop queue slots hold a snoop when it turns ``MERGED`` and waits only for those. The pointer over merged lines moved in every cycle. It now stays on its line until that line writes or leaves ``MERGED``.

Each of the 64 buffer lines gains 4 flip-flops for the snoop slots, and the top's synthesized netlist has 40,975 cells (11,033 flip-flops).

Reset budgets
-------------

The top's constraints bounded the reset wires with ``set_max_delay 150 -to`` the ports' reset pins, but the whole-period bounds ``-from`` each reset's die pin outrank a ``-to`` bound, so the timer held those paths to a whole period. The new check ``reset_budget_top`` reads the bound that the timer applies, and it refuses the old constraints:

.. code-block:: text

   reset_budget_top: miss, core_rst_n -> u_port0/core_rst_n required 1176.0 ps, not the top's share of 400.0 ps
   reset_budget_top: miss, ring_rst_n -> u_port0/ring_rst_n required 10000.0 ps, not the top's share of 400.0 ps
   reset_budget_top: miss, ch0_rst_n -> u_port0/ch_rst_n required 2500.0 ps, not the top's share of 1400.0 ps

The split is now in the Specification (section Port budgets): the top brings ``core_rst_n`` and ``ring_rst_n`` to every port's pin within 400 ps and each channel reset within 1,400 ps of its clock's edge (the locked 1,250 ps outside and 150 ps of wire), and the port takes those arrivals as its reset input delays. The port's own bound from ``ch_rst_n`` had allowed 2,450 ps from its pin, although the channel reset reaches the pin more than 1,250 ps after the edge.

Two smaller shares were tried first. With 150 ps along the spine, placement left ``core_rst_n`` to ``u_port4`` at -102.8 ps after seven BUFx6f stages over about 400 um. With 50 ps on a channel reset, the route met it by 7.3 ps with a hold buffer of shift mode already on the short wire (``ch7_rst_n``: an input buffer of 29.9 ps and the hold buffer of 40.0 ps at SS), and after the ECO stage's hold repair ``ch6_rst_n`` missed it by 4.5 ps. On the new layout every reset pin meets its share:

.. code-block:: text

   reset_budget_top: u_port4 core_rst_n bound   400.0 ps, share  400.0 ps, arrival  349.6 ps, slack   77.1 ps
   reset_budget_top: u_port3 ring_rst_n bound   400.0 ps, share  400.0 ps, arrival  196.5 ps, slack  283.1 ps
   reset_budget_top: u_port6 ch_rst_n   bound  1400.0 ps, share 1400.0 ps, arrival 1338.9 ps, slack   79.9 ps
   reset_budget_top: PASS, 24 port reset pins held to the top's share at SS

Layouts
-------

The port's RTL is unchanged, but its reset constraints changed, so its layout was made again from synthesis. The top was laid out from its new netlist with the same scripts. Its timing ECO stage then failed twice:

- Its repairs left 149 router markers in one spot, 15 by 20 um of the spine's selection logic at ``u_port6``'s ``line_data`` pins, and unrouting the marked nets left 209. The stage's second marker pass now also unroutes every net with a pin within 3 um of a marker, which cleared them (1,664 nets, 0 markers).
- It passed with one scan hop in the line buffer at -1.2 ps of hold at FF, because it judged only markers, offsets and slew. It now takes its second round for negative hold too, and fails on negative setup or hold. The second round cleared it.

The first of these runs also had the 50 ps channel share, whose hold buffers and detours left setup at -57.7 ps after the second round. With the final shares the stage ran clean:

.. code-block:: text

   timing before the ECO: setup at SS WNS 51.8 ps, TNS 0.0 ps; hold at FF WNS 4.4 ps, at SS 14.3 ps; shift hold at FF -8.5 ps, at SS 6.3 ps; 0 setup and 8 hold endpoint(s) failing
   eco: second round for 0 slew or load violation(s), setup WNS 51.7 ps and hold WNS -1.2 ps
   route: 0 router violation(s) after the ECO
   timing after the ECO: setup at SS WNS 51.9 ps, TNS 0.0 ps; hold at FF WNS 9.9 ps, at SS 23.8 ps; shift hold at FF 9.9 ps, at SS 23.8 ps; 0 setup and 0 hold endpoint(s) failing
   boundary: 103 pin(s) beyond 9.0 um of their first or last cell, the farthest at 80.7 um; 1199 within
   boundary: 74 earlier cell(s) moved, 338 net(s) unrouted
   route: 0 router violation(s) after the boundary ECO

The host pins on the east edge stand in a new order, because the pin placer orders them by the new netlist's connections. The outline, the ports' places and every other pin are as before.

.. list-table:: Layouts before and after, the router's timer on extracted routes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (runs 014 and 017)
     - This run
   * - port setup at SS, hold at FF
     - +58.0 ps, +9.0 ps
     - +47.4 ps, +8.9 ps
   * - port cells after routing
     - 22,329
     - 22,760
   * - top setup at SS, hold at FF, after both ECO stages
     - +60.5 ps, +10.5 ps
     - +51.9 ps, +9.9 ps
   * - top cells after the boundary ECO
     - 70,966
     - 75,206
   * - top cell area, hold buffers, SLVT
     - 9,567.5 um2, 5.60 %, 7.86 %
     - 10,003.8 um2, 6.82 %, 11.24 %
   * - boundary buffers, cells moved
     - 115, 172
     - 103, 74

Sign-off
--------

``make signoff`` started at 06:55 and built nothing, since every stage was current. The port's sign-off took 10 minutes:

.. code-block:: text

   PASS  slack        (setup +51.2 ps, scan_in[1] to u_fifo.g_entry[8].entry_word[103]; hold +8.6 ps)
   PASS  ir           drop/VDD 0.499 %, drop/VSS 0.553 % (at most 1)
   PASS  mutants      96.667 % all, 95 % control
   SIGNOFF PASS wmb_port: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's steps, each with its start and end:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Time
     - Result
   * - port sign-off
     - 06:55 to 07:05
     - SIGNOFF PASS
   * - port scan shift, four-state start, layout checks
     - 07:05 to 07:06
     - pass: 4 chains, 5 outputs, skew 50.4 ps, insertion 256.6 ps, flat setup +47.9 ps at SS, hold +8.9 ps at FF
   * - top scan shift, four-state start, clock tree, slew, cell mix, channels
     - 07:06 to 07:09
     - pass: 36 chains, 20 outputs, skew 68.4 ps and 91.6 ps across the hierarchy, insertion 579.3 ps, clock pin slew 54.7 ps at TT, hold buffers 6.82 %, SLVT 11.24 %
   * - flat timing
     - 07:09 to 07:10
     - pass: setup +51.9 ps at SS, hold +23.8 ps at SS, +16.0 ps at TT, +8.9 ps at FF
   * - reset budgets
     - 07:10
     - pass, 24 port pins
   * - top from the port's views
     - 07:10 to 07:30
     - failed, see below
   * - views against flat timing
     - 07:30 to 07:32
     - pass: within 4.2 ps at SS, 3.8 ps at TT, 2.4 ps at FF
   * - hand-off constraints
     - 07:32 to 07:53
     - failed, see below
   * - cell counts
     - 07:53 to 07:54
     - pass: port 17,110 at synthesis and 22,760 placed, top 40,959 and 75,206
   * - bad cases
     - 07:54 to 07:57
     - every one refused, the reset budget's among them

Two steps failed, and both were mended by commits after 3cdc009:

- ``make top-from-views`` found the rebuilt top's GDS, abstract, latency and skew lists and Liberty views different from ``build/wmb_top``'s, while its DEF, SPEF and every file of the boundary ECO were equal. The files in ``build/wmb_top`` stood from the timing ECO's first pass, because ``make handoff`` reads only the ECO's. Commit 953dee1 makes the target build them first, and ``make top-from-views`` then found every file of the top and the ECO equal.
- ``make handoff-sdc-check`` failed in the top's shift mode, with every group 1.2 ps off the working constraints at SS and 1.1 ps at FF. The hand-off file named the ``scan_clk`` register that stayed closest to each corner's register nearest the mean, 1.22 ps away, and no register came within 1.0 ps at SS and FF alone (1.11 ps at best). Commit 9fdaa3c moves each budget by its register's mean offset and picks the register whose offset spreads least. The top's ``scan_clk`` then counts from ``u_arbiter.line_data[385]`` with -9.75 ps and -7.76 ps of offset and 0.63 ps left. ``make handoff`` and ``make handoff-sdc-check handoff-sdc-fails`` were run again: every group of both levels in both modes within 0.6 ps at SS and FF, and both bad cases refused.

The top's run started at 06:55, beside the steps above, and ended at 12:28 with SIGNOFF PASS (seconds from the start):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 536 s
   PASS  lvs          7 of 7 items passed, 865 s
   PASS  equiv        6 of 6 items passed, 958 s
   PASS  rtl          6 of 6 items passed, 2937 s
   PASS  bench        25 of 25 items passed, 3010 s
   PASS  gatesim      24 of 24 items passed, 3566 s
   PASS  mutants      2 of 2 items passed, 4631 s
   PASS  drc          3 of 3 items passed, 5046 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  power        13 of 13 items passed, 5382 s
   PASS  slack        36 of 36 items passed, 5913 s
   PASS  exceptions   3 of 3 items passed, 18895 s
   PASS  clocks       13 of 13 items passed, 18895 s
   PASS  constrained  19 of 19 items passed, 18899 s
   PASS  sdc          30 of 30 items passed, 18900 s
   PASS  ir           2 of 2 items passed, 19554 s   (VDD 1.45 %, VSS 1.59 % at 621 mW)
   PASS  routing      6 of 6 items passed, 19959 s
   SIGNOFF PASS wmb_top: 31 passed; not applicable: antenna, faults, record

Besides these, ``lock``, ``rebuilt``, ``size``, ``design``, ``structure``, ``coverage``, ``crossings``, ``placement``, ``grid``, ``parasitics``, ``electrical`` and ``corners`` passed, as well as ``macros``, ``levels`` and ``goals``, 31 in all, with ``antenna``, ``faults`` and ``record`` not applicable. The boundary ECO's ``frozen`` check kept pins, outline, clock tree and logic against the routed top. The timing sessions of the six scenes ended 1 h 39 min into the run. The shift-mode audit then ran from 08:34 to 10:15 and the functional audit from 10:15 to 12:10, each on one thread, tracing each of the top's ports by itself, once before and once after the exceptions, at 20 to 100 ports a minute. The functional audit waited for the shift audit, although the machine was otherwise idle. The worst paths of sign-off's own reports (``scripts/worst_paths.py``):

.. code-block:: text

   func   SS     setup  core_clk          67.8  u_host_if.response_read[0]$_SDFFE_PP0P_ -> u_tracker.own_wait_count[5]$_SDFF_PP0_
   func   SS     setup  path delay        75.5  core_rst_n -> u_port5
   func   SS     hold   core_clk          23.1  u_tracker.state_flat[148]$_SDFFE_PP0P_ -> u_tracker.mask_update_lines[49]$_SDFF_PP0_
   func   FF     hold   core_clk           8.8  u_line_buffer.slot_data_1[336]$_DFF_P_ -> u_line_buffer.slot_data_0[336]$_DFF_P_
   shift  SS     setup  scan_clk        3426.8  u_port7 -> ring_out_data[27]
   shift  FF     hold   scan_clk           8.8  u_line_buffer.slot_data_1[336]$_DFF_P_ -> u_line_buffer.slot_data_0[336]$_DFF_P_

The mutant check drew three survivors in the top's run. Two are known and explained in the Testbenches guide (section Mutants that survive). The third inverts ``r_valid`` in the port's read-out request (``wmb_evict``, in ``u_port7``), which the port's own draw does not reach. It deadlocks the port at the pins and the port bench's ``conflict`` run catches it, but the top bench never reached the condition. Commit d96759b adds a case to the top's ``merge`` run that fails on it, with port 7 mutated in a copy of the RTL, and to the port's ``conflict`` run. Both benches pass on the design (25 of 25 and 18 of 18 items in sign-off's bench check), and sign-off's mutant check has not been run again.



What was not run
----------------

- No release run was made: this ``make signoff`` ran with ``--record`` in a build folder that held the layouts, not from a clean checkout under the release bars.
- DRC: only sign-off's own draw, 303 of the top's 1,512 windows and 36 of the port's 117. No further seeds were drawn on these layouts.
- The new bench cases ran in Verilator only, in sign-off's bench, gate-level and mutant checks. The four-state simulator has not run them. ``bench_d2h_gbps`` was measured for seed 1 only.
- The top's IR drop with the memories at the specification's power reads the top's sign-off power, so it ran after that run and had not ended when this record landed.
- The ECO stage's new second marker pass, which also unroutes the nets near a marker, ran only on the first attempt, which still had the 50 ps channel share. On the final layout the ECO's first round left no marker, so that pass did not run.
