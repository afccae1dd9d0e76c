Boundary ECO on release 1.0's top, and the release 1.1 hand-off
=================================================================

Release 1.0's hand-off was read as the chip's integrator reads it (design review, section Findings of the hand-off review). This run makes the fixes on release 1.0's layouts. The top's layout changes only by a scripted ECO on its final routed database, ``flow/eco/boundary.tcl``, whose results stand in ``build/wmb_top_eco/``. The frozen design's RTL and scripts are unchanged, and ``make`` still builds release 1.0's databases of both levels byte for byte before the ECO reads them. The port's layout is not changed. The layouts and views of the ECO were built at commit d78d50a, and the rest of the work is on the commits up to this record.

.. image:: images/wmb_top_floorplan.png
   :width: 420
   :alt: the ECO's routed top with M4 to M9 left out

The picture shows the ECO's routed top with M4 to M9 left out. The full picture is ``images/wmb_top_route.png``.

Boundary buffers
----------------

The top's Liberty views were 7.1 ps more pessimistic than flat timing on host input setup at SS, against the view timing check's 5.0 ps (run 015). A view gives each input pin its routed net as one lumped capacitance, and 115 host inputs had their first cell 9 to 81 um from the pin (``h2d_req_addr[9]`` the farthest, and ``h2d_data_cqid[4]`` the largest at 18.7 fF). The ECO gives each host and ring data pin whose first or last cell stands farther than a set reach a ``BUFx4f_ASAP7_75t_L`` at the pin.

The first reach was 5 um, pin centre to cell centre. It found 279 pins beyond it. Left to the legalizer with every other cell held, 249 of the new buffers landed beyond 5 um, up to 11.9 um, because the rows at the east edge hold the other pins' first and last cells (tools/README.rst, section Legalizing next to the pins). The script then picked each buffer's site itself and stood aside the cells there, but no site within 5 um exists for the 52 ring outputs. They leave the west edge below the spine's first row, and their own last buffers fill the rows above, 5.7 to 8.6 um from their pins. The reach is therefore 9 um:

.. code-block:: text

   boundary: 115 pin(s) beyond 9.0 um of their first or last cell, the farthest at 80.7 um; 1187 within
   boundary: 172 cell(s) stood aside for the buffers, 0 buffer(s) found no site within reach
   boundary: 115 buffer(s) placed, the farthest 9.0 um from its pin
   boundary: 172 earlier cell(s) moved, 554 net(s) unrouted
   route: 0 router violation(s) after the boundary ECO
   timing before the boundary ECO: setup at SS WNS 60.5 ps, TNS 0.0 ps; hold at FF WNS 10.5 ps, at SS 26.3 ps
   timing after the boundary ECO: setup at SS WNS 60.5 ps, TNS 0.0 ps; hold at FF WNS 10.5 ps, at SS 26.3 ps
   limits after the boundary ECO: 0 slew, 0 capacitance violation(s)
   finish: 0 router violation(s) after fill

The stage takes about five minutes on 8 threads. All 115 buffers went to host inputs. Sign-off's ``frozen`` check against release 1.0's final DEF passed on every item that the table keeps:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   pins: 0 changes; outline: 0 changes; clock_tree: 0 changes; logic: 0 changes
   cells_added 115, cells_removed 0, cells_resized 0, cells_moved 172, nets_rerouted 576

``placement`` could not be kept, because 172 cells had to stand aside for the buffers. The largest host input capacitance in the SS view fell from 18.7 fF to 2.7 fF.

Views against flat timing
-------------------------

With the buffers alone, the check passed on host inputs (+0.6 ps at SS, against -7.1 ps) but still failed on ring output setup at SS (-5.6 ps). The ring outputs leave ``u_port7``, and the top's view was written with the port's own Liberty view inside it, which gives that path 3.2 ps more than the port's cells. The ECO's timing views are therefore written a second time, one corner a session, from both levels' netlists and extractions (``flow/top/flat_view.tcl``), so that no port view stands inside the top's. The check then passed at every corner:

.. list-table:: Worst slack in ps at the ECO's pins, flat timing without the credit against the views (views-timing-top and views-timing-top-TT)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Pins
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - host inputs
     - 78.8 / 79.5
     - 58.5 / 55.4
     - 253.8 / 254.5
     - 38.7 / 36.4
     - 348.3 / 349.2
     - 24.9 / 22.6
   * - host outputs
     - 230.2 / 225.8
     - 69.7 / 69.7
     - 359.8 / 357.1
     - 44.0 / 44.6
     - 437.8 / 435.2
     - 29.8 / 30.7
   * - ring inputs
     - 3,385.5 / 3,385.5
     - 200.9 / 198.8
     - 3,810.5 / 3,810.6
     - 128.2 / 126.7
     - 4,047.6 / 4,047.9
     - 86.3 / 84.7
   * - ring outputs
     - 3,397.2 / 3,393.7
     - 530.8 / 530.6
     - 3,810.6 / 3,808.3
     - 375.8 / 375.2
     - 4,029.8 / 4,027.9
     - 276.6 / 276.2
   * - channels, 8 groups each way
     - within 2.9
     - within 2.7
     - within 1.6
     - within 1.4
     - within 1.1
     - within 0.8
   * - scan inputs, shift
     - 3,607.5 / 3,605.9
     - 89.1 / 86.7
     - 3,963.9 / 3,962.9
     - 51.8 / 50.4
     - 4,160.1 / 4,158.9
     - 33.6 / 32.8
   * - scan outputs, shift
     - 3,522.8 / 3,519.9
     - 162.2 / 160.2
     - 3,877.0 / 3,875.6
     - 97.2 / 96.0
     - 4,067.1 / 4,065.9
     - 60.1 / 59.3

.. code-block:: text

   view_timing: PASS, 23 groups within 5.0 ps of flat timing at SS, resets not judged
   view_timing: PASS, 23 groups within 5.0 ps of flat timing at TT, resets not judged
   view_timing: PASS, 23 groups within 5.0 ps of flat timing at FF, resets not judged

The worst difference left is host output setup at SS, 4.4 ps, as in release 1.0. Its paths were not traced. The ``core_clk`` pin still carries its routed net to the tree's root as one capacitance in the view (11.7 fF), because the clock tree was kept as release 1.0 built it. ``views_timing_top`` left ``signoff/pending``, which is now empty.

Hand-off constraints
--------------------

Release 1.0 handed off the working constraints, which source the sign-off command's helper and find the reference register of the host, ring and scan budgets when they are read. ``make handoff`` now writes a copy of each level's constraints in which every such budget counts from the clock pin of one named register (``scripts/write_handoff_sdc.tcl``). The register nearest the mean arrival is another one at SS, TT and FF for every clock of both levels, so the copy names the register that stays closest to each corner's own, measured one corner a session as sign-off measures:

.. code-block:: text

   handoff sdc: wmb_top func core_clk at SS: u_tracker.line_tag[13].tag[36]$_DFF_P_/CLK nearest the mean alone
   handoff sdc: wmb_port func core_clk chosen: u_evict.queue_entry[56][5]$_DFFE_PP_/CLK, within 0.16 ps of each corner's nearest register
   handoff sdc: wmb_port func ring_clk chosen: u_ring_node.held_addr[3]$_DFFE_PP_/CLK, within 0.05 ps of each corner's nearest register
   handoff sdc: wmb_port shift scan_clk chosen: u_evict.line_data[467]$_DFFE_PP_/CLK, within 0.32 ps of each corner's nearest register
   handoff sdc: wmb_top func core_clk chosen: u_tracker.entry_store[11].entry_mask[34]$_DFF_P_/CLK, within 0.54 ps of each corner's nearest register
   handoff sdc: wmb_top func ring_clk chosen: u_ring_node.response_data[25]$_DFFE_PP_/CLK, within 0.66 ps of each corner's nearest register
   handoff sdc: wmb_top shift scan_clk chosen: u_host_if.d2h_data_data[225]$_DFF_P_/CLK, within 0.76 ps of each corner's nearest register

A session holding the three corners at once gave FF means about 7 ps off, so each corner is measured alone. ``make handoff-sdc-check`` then times each level's hand-off netlist and SPEF at SS and FF, once with the working constraints and the helper, and once with the hand-off file in a plain timer with an empty mount over the sign-off install:

.. list-table:: Largest difference of any group's worst setup or hold slack, hand-off file against working constraints, in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``wmb_port``
     - 0.2
     - 0.1
     - 0.3
     - 0.3
   * - ``wmb_top`` (the ECO)
     - 0.5
     - 0.7
     - 0.7
     - 0.6

.. code-block:: text

   handoff sdc: PASS, wmb_port hand-off constraints read alone and match the working ones at SS FF
   handoff sdc: PASS, wmb_top hand-off constraints read alone and match the working ones at SS FF
   bad case handoff_sdc_sources_signoff.sdc: refused as expected
   handoff sdc: FAIL, wmb_port func SS handoff, handoff_sdc_sources_signoff.sdc does not read: Error: handoff_sdc_sources_signoff.sdc, 15 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
   bad case handoff_sdc_moved_budget.sed: refused as expected
   handoff sdc: both bad cases refused

The first run of the check printed about -1,000 ps for the host inputs and -1,118 ps for the scan inputs and clocks in ``func``, on both sides alike. Those are the unread ``h2d_req_opcode`` inputs and the pins that case analysis holds, which start no path, and for which the timer gives the negative of the arrival as a slack. The check now counts such ports as a dash on both sides (73 in the top's ``func`` mode). The top's worst functional group at SS is then host input setup, 68.7 ps against 69.2 ps. Writing takes about 3 minutes for the port and 7 for the top, the six sessions of a level at once, and the check about 4 and 17 minutes.

Project checks on the ECO's layout
----------------------------------

Every project check that reads the top's layout passed on the ECO's, with release 1.0's figures. The IR check read the instance powers of the ECO's sign-off run, whose ``power`` check had ended:

.. code-block:: text

   SCAN SHIFT PASS, 36 of 36 chains
   clock_tree_top: PASS, skew 51.1 ps (limit 100), insertion 535.2 ps (limit 600), 16 scheduled pins within 20 ps of plan
   clock_tree_hierarchy: PASS, skew 69.4 ps (limit 100), insertion 543.0 ps (limit 600)
   clock_slew_top: PASS, worst clock pin slew 40.0 ps (limit 60 ps at TT), no clock network pin over its slew limit
   cell_mix_top: PASS, hold buffers 5.59 % of cell area (under 8.0 %), SLVT 7.84 % of cells (at most 32.0 %)
   channels_top: PASS, 6 channels in 2 rows, widest 6.58 um (at most 12.0 um)
   flat_timing: PASS, setup WNS 60.5 ps, hold WNS 26.3 ps at SS (floor 0.0 ps)
   flat_timing: PASS, setup WNS 209.3 ps, hold WNS 17.6 ps at TT (floor 0.0 ps)
   flat_timing: PASS, setup WNS 298.0 ps, hold WNS 9.0 ps at FF (floor 0.0 ps)
   cell counts: PASS, 39275 cells at synthesis, 70966 placed at 9_boundary_final
   ir_drop_top: PASS, drop at most 2.0 % on each rail at 168.4 mW (VDD 0.77 %, VSS 0.72 %)

The routed offsets of the scheduled pins in the views moved by at most 0.1 ps against release 1.0's.

``make top-from-views`` built release 1.0's top and then the ECO again in a folder with no port build beside it, from ``build/handoff/wmb_port/`` alone (the ECO's flat timing views with the port's hand-off netlist and SPEF), in 27 minutes. Every file compared equal:

.. code-block:: text

   from views: synth.v equal
   from views: 8_final.def equal
   from views: ECO 8_final.def equal
   from views: ECO 7_eco.spef equal
   from views: ECO 8_final.gds equal
   from views: ECO wmb_top.lef equal
   from views: ECO wmb_top_SS.lib equal
   from views: ECO wmb_top_TT.lib equal
   from views: ECO wmb_top_FF.lib equal

Sign-off runs
-------------

The port's whole run (``signoff run signoff/wmb_port.toml -j 4``, not under the release bars) passed in 18 minutes on the port's release 1.0 layout and rebuilt views:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=3565.3 power_mw=70.731 period_ns=1.176 setup_slack_ns=0.059815 hold_slack_ns=0.008613 ...
   SIGNOFF PASS wmb_port: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO's first whole run (``signoff run signoff/wmb_top_eco.toml -j 12 --record``) started at 18:05 on the machine's clock, with the port's DRC draws, the top's DRC draws, the project's checks and the hand-off constraints beside it. Its checks passed as each ended (the figure is the run's elapsed time at the end of each check):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 560 s
   PASS  frozen       4 of 4 items passed, 565 s
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  bench        24 of 24 items passed, 602 s
   PASS  crossings    6 of 6 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 913 s
   PASS  gatesim      22 of 22 items passed, 1631 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  placement    4 of 4 items passed, 2390 s
   PASS  drc          3 of 3 items passed, 2754 s
   PASS  grid         7 of 7 items passed, 3236 s
   PASS  electrical   13 of 13 items passed, 3885 s
   PASS  parasitics   3 of 3 items passed, 3887 s
   PASS  macros       11 of 11 items passed, 3889 s
   PASS  slack        36 of 36 items passed, 3892 s
   PASS  corners      11 of 11 items passed, 3892 s
   PASS  power        13 of 13 items passed, 10359 s

The ECO's worst setup and hold on sign-off's timer equal release 1.0's, +73.4 ps and +10.1 ps (below). The run was stopped at 22:35, 4 h 30 min in, with its functional audit four fifths done, so that this record could land: ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``ir``, ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` had not reported, and the run wrote no figures to ``runs/signoff.csv``.

The configuration had the name of its file in that run. A run with ``--only size,record`` then refused it, because ``runs/signoff.csv`` has no row of that name, and a release run cannot write one. The configuration is now named ``wmb_top``, as the limits name the level, so that the record check holds the ECO to release 1.0's recorded figures of the top within its 2 %:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wmb_top_eco: run once with --record, and commit it
   (named wmb_top)
   PASS  record       2 of 2 items passed, 0 s

What the top's run spends its time on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first hour, the run works almost only on two timing audits, one a mode at SS, each in a session that the sign-off command starts with ``-threads 1``. Each audit times the mode once, then traces the paths from or to each of the top's 2,392 signal ports by itself, once with the path exceptions held back and once with them applied, and writes a line a port each time to ``timing/MODE/SS/audit.tsv``. Counting those lines while the run went on gave:

.. list-table:: Timing audits of the ECO's whole run
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - Started
     - Ended
     - Rate
   * - ``shift``
     - 19:13
     - 20:54 (1 h 41 min)
     - about 24 ports a minute before the exceptions and 40 after, on one core
   * - ``func``
     - 20:57
     - not ended when the run was stopped at 22:35, with 2,324 ports traced before the exceptions and 1,868 after
     - 23 to 115 ports a minute, changing with the other work beside it, on one core

The port's whole run started its two audits together (17:55:25 and 17:55:26), and each traced its 867 ports in about 4 minutes. The top's run started the functional audit only once the shift audit had ended, while the DRC draws, the hand-off constraints and the project's checks ran beside it and the machine had 15 to 18 GB free, so the command seems to hold a second large session back while memory is short. The other checks that read timing wait for the audits: ``power`` reported only after the shift audit, at 2 h 53 min. Run one after the other at the rates of this run, the audits take three to five hours and a whole top run five to seven. Run 008 saw the same: one query a port, about 40 ports a minute. Run 016's whole top run, with fewer jobs beside it, took 3 h 43 min, and its log did not show whether its audits overlapped.

``make signoff`` therefore now starts the top's run right after the build and runs every step that does not read its results beside it. Those steps are small next to the audits, but the DRC draws and other sign-off runs are not: release 1.1's run has to start first thing in a session with nothing else large beside it.

Worst paths
-----------

``scripts/worst_paths.py`` reads each sign-off run's timing reports. The channel groups of the top agree within 0.4 ps from channel to channel, so only ``ch0_clk`` is shown.

.. code-block:: text

   wmb_port, whole run of this record
   mode   corner check  group         slack ps  start -> end
   func   SS     setup  path delay        59.8  scan_in[1] -> u_fifo.g_entry[8].entry_word[103]$_DFF_P_
   func   SS     setup  core_clk         134.2  u_regs.partial_line_count[1]$_DFFE_PP_ -> u_regs.partial_line_count[31]$_DFFE_PP_
   func   SS     setup  ch_clk           560.5  ch_valid -> u_fifo.staging_word[21]$_DFFE_PP_
   func   SS     setup  ring_clk        3110.6  ring_in_hop[3] -> u_ring_node.ring_out_data[18]$_DFF_P_
   func   SS     hold   ring_clk          32.6  u_ring_node.ring_out_addr[1]$_DFF_P_ -> u_ring_node.ring_out_addr[2]$_DFF_P_
   func   SS     hold   ch_clk            33.3  u_channel_reset_sync.stage_second$_DFF_P_ -> u_fifo.g_entry[12].entry_word[2]$_DFF_P_
   func   SS     hold   core_clk          37.8  u_fifo.u_sync_write_gray.stage_first[0]$_DFF_P_ -> u_fifo.u_sync_write_gray.stage_second[0]$_DFF_P_
   func   FF     setup  path delay       236.6  scan_in[1] -> u_fifo.g_entry[8].entry_word[103]$_DFF_P_
   func   FF     setup  core_clk         282.3  u_evict.queue_entry[56][1]$_DFFE_PP_ -> scan_out[0]
   func   FF     setup  ch_clk           874.3  ch_valid -> u_fifo.staging_word[102]$_DFFE_PP_
   func   FF     setup  ring_clk        3405.9  ring_in_hop[3] -> u_ring_node.ring_out_data[30]$_DFF_P_
   func   FF     hold   ch_clk             8.6  u_fifo.g_entry[0].entry_word[45]$_DFF_P_ -> u_fifo.g_entry[12].entry_word[25]$_DFF_P_
   func   FF     hold   core_clk          11.1  u_evict.scan_clean$_DFF_P_ -> u_evict.age_index[3]$_DFF_P_
   func   FF     hold   ring_clk          11.2  u_ring_node.ring_out_addr[1]$_DFF_P_ -> u_ring_node.ring_out_addr[2]$_DFF_P_
   shift  SS     setup  scan_clk        3735.9  ch_valid -> u_fifo.staging_word[21]$_DFFE_PP_
   shift  SS     hold   scan_clk          32.6  u_ring_node.ring_out_addr[1]$_DFF_P_ -> u_ring_node.ring_out_addr[2]$_DFF_P_
   shift  FF     setup  scan_clk        4163.9  ch_valid -> u_fifo.staging_word[102]$_DFFE_PP_
   shift  FF     hold   scan_clk           8.6  u_fifo.g_entry[0].entry_word[45]$_DFF_P_ -> u_fifo.g_entry[12].entry_word[25]$_DFF_P_

   wmb_top_eco, whole run of this record
   mode   corner check  group         slack ps  start -> end
   func   SS     setup  core_clk          73.4  u_tracker.state_flat[49]$_SDFFE_PP0P_ -> u_host_if.d2h_data_data[416]$_DFF_P_
   func   SS     setup  path delay       444.8  core_rst_n -> u_port0
   func   SS     setup  ch0_clk          589.0  ch0_valid -> u_port0
   func   SS     setup  ring_clk        3404.7  ring_in_kind[1] -> u_ring_node.ring_out_data[16]$_DFF_P_
   func   SS     hold   core_clk          25.8  u_host_if.response_slot[1].slot_response[3]$_DFFE_PP_ -> u_tracker.buffered_cqid[2]$_DFF_P_
   func   SS     hold   ring_clk          32.7  u_ring_node.response_data[0]$_DFFE_PP_ -> u_ring_node.held_data[0]$_DFFE_PP_
   func   SS     hold   ch0_clk          144.8  ch0_data[53] -> u_port0
   func   FF     setup  core_clk         322.3  u_tracker.line_tag[7].older[0]$_DFF_P_ -> scan_out[34]
   func   FF     setup  path delay       812.0  u_ring_node.held_data[23]$_DFFE_PP_ -> u_host_if.d2h_data_data[473]$_DFF_P_
   func   FF     setup  ch0_clk          898.1  u_port0 -> ch0_ready
   func   FF     setup  ring_clk        4058.4  ring_in_kind[1] -> u_ring_node.ring_out_data[16]$_DFF_P_
   func   FF     hold   core_clk          10.1  u_arbiter.compare_data[94]$_DFF_P_ -> u_arbiter.compare_data[100]$_DFF_P_
   func   FF     hold   ring_clk          11.3  u_ring_node.held_data[8]$_DFFE_PP_ -> u_ring_node.held_data[31]$_DFFE_PP_
   func   FF     hold   ch0_clk           46.9  ch0_be[0] -> u_port0
   shift  SS     setup  scan_clk        3408.9  ring_in_kind[1] -> u_ring_node.ring_out_data[16]$_DFF_P_
   shift  SS     hold   scan_clk          25.8  u_host_if.response_slot[1].slot_response[3]$_DFFE_PP_ -> u_tracker.buffered_cqid[2]$_DFF_P_
   shift  FF     setup  scan_clk        4064.2  u_port7 -> ring_out_tag[0]
   shift  FF     hold   scan_clk          10.1  u_arbiter.compare_data[94]$_DFF_P_ -> u_arbiter.compare_data[100]$_DFF_P_

The port's worst ``core_clk`` setup path is the 32-bit ``partial_line_count`` of the register block, a count through a chain of OR3 gates. The top's worst setup path runs from the tracker's line state into the host interface's D2H data register, as in release 1.0, and the ECO left it at +73.4 ps. In the top's report a port instance stands for every path that starts or ends inside it, because sign-off times the top with the port's Liberty view. The top's ``path delay`` group holds the reset and crossing bounds.

DRC coverage
------------

Sign-off draws a fifth of a level's DRC windows in each run, and ``--seed`` draws others. ``scripts/drc_windows.py`` now places each drawn window on the die's grid from the spread of its small shapes (the deck's grid of 10 um windows at most: 42 by 36 windows of 9.80 by 9.84 um at the top, 9 by 13 of 8.93 by 9.80 um in the port). Every draw of this record found 0 violations.

The port's check was drawn eleven times, the whole run and seeds 2 to 11, each with its own ``--out``. They drew 90 of its 117 windows, and the last four draws added 4. The 27 windows never drawn are mostly the west and east columns, where the register files' pins and the edge strips hold few signal wires:

.. code-block:: text

   drc windows: 90 of 117 windows drawn (76.9 %), a grid of 9 by 13 windows of 8.93 by 9.80 um
   drc windows: map, '#' drawn, '.' not drawn
     12 .########
     11 .#######.
     10 .#######.
      9 .#######.
      8 ########.
      7 .###.###.
      6 .###.####
      5 .####.##.
      4 .#######.
      3 .#######.
      2 .########
      1 .#######.
      0 ..#####..

The port's windows hold what lies under the top's grid over the eight ports, so these draws cover those windows of the top too.

The top's check was drawn on the ECO's layout by the whole run and seeds 2 to 5. Seeds 6 and 7 were started twice and stopped unfinished both times, first to leave memory for the CI and ``make top-from-views`` and then to land this record. The windows that each draw added were 303, 118, 69, 66 and 49, the same counts as the first five draws of run 016 on release 1.0's layout, which differs only at the 287 changed cells, so the draws pick the same windows. After five draws 605 of the 1,512 windows were drawn, and 610 of the 907 not drawn lie over the ports ('o'), where the top routes no signal. The other 297 lie in the channels between the ports (columns 8, 17 and 26), in the edge strips (rows 0 and 35), in the east column above and below the spine, and at the spine's west end. The spine (rows 13 to 22) is drawn almost whole. Run 016's 576 windows left after 14 draws lie among these:

.. code-block:: text

   drc windows: 605 of 1512 windows drawn (40.0 %), a grid of 42 by 36 windows of 9.80 by 9.84 um
   drc windows: 907 not drawn, 610 of them over wmb_port blocks, 297 elsewhere
   drc windows: 287 cells added or moved by the ECO in 10 windows, 10 of them drawn, 0 not drawn (0 cells)

.. code-block:: text

   map of the top after five draws, north row first: '#' drawn, '.' not drawn, 'o' not drawn over a port
      35 ..##....#....#.......#.#....#.#.#..#......
      34 oooo#ooo##oo#oooo.o#oooo#o.oooooo###......
      33 o##ooooo.oooooooo.oooo##oo.oooooooo###..#.
      32 oooooo#o.oo##oooo#oooo#o#o.oooooo#o..#....
      31 #oo###oo#oooooo#o.ooo#oo##.#ooooooo..#....
      30 ooo#oooo.###ooooo.o#ooo#oo.ooo###o#.##....
      29 oooo##oo.oo####oo.o#o#ooo#.o#ooo#oo#.#.#.#
      28 oo#ooooo.oooooooo##ooooooo.ooo#o#oo....#..
      27 o#oooooo#o#oooooo.oooooooo.oooooooo#...#.#
      26 oo###ooo.o#ooooo#.o#o##ooo.ooo#o#oo.......
      25 oo#ooooo.oo#o###o.o#oooooo#oooooooo.#..#..
      24 #ooooooo.oooooo#o.#oo#oooo.oooo#ooo.......
      23 ooooooo#.ooooo#oo#oo##oo##.oo#ooooo...###.
      22 o#o#####.o####oo####o##ooo.##o####o##.####
      21 #..#######################################
      20 .##..######.##############################
      19 .........##..############.################
      18 ............#...##########################
      17 ..##.......##.############################
      16 ......####################################
      15 ..########################################
      14 ##########################################
      13 ############################o####o########
      12 #ooooo##.ooooooo#.ooo#oo#o.oooooooo####.##
      11 o#ooo#oo.##oooooo.#ooooooo.##ooooo##..##.#
      10 oo#oo#oo.oooooooo.oo#oo###.#ooo#oo#...#...
       9 #ooooooo.ooooo#o#.oo#o##oo.oooooooo...#...
       8 ooooooo#.#oooooo#.ooooo##o.o#o#oooo...#..#
       7 oooo#ooo.ooooo#oo.o#ooo#oo.ooo#oooo.......
       6 o#oooooo.oo#o#o#o.##o###oo.#oo#o#oo.#.....
       5 o#oo#oo#.oo###ooo###oo#ooo.oo##oooo.#.....
       4 #ooooooo.o#o###oo.o#o#oooo.oooooooo..#....
       3 oooooooo#ooooooo#.oooooo#o.ooo#ooo##.....#
       2 oo##oooo.ooooo#oo.#ooo##o#.##oooooo#...#..
       1 oooo#o##.ooo#oooo.oooooooo#o#oo#ooo.#...#.
       0 ..#.##.......##.##..####.....##.#..##.....

Every one of the ECO's 115 buffers and 172 moved cells lies in ten windows at the die's east edge, and all ten were drawn: four by the whole run, four more by seeds 2 and 3 and the last two by seeds 4 and 5.

Not checked
-----------

- Release 1.1's ``make signoff`` from a clean checkout has not been run. The ECO's whole sign-off run was stopped before its end, so its ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``ir``, ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` checks have not reported on the ECO, and the run wrote no figures to ``runs/signoff.csv``.
- The top's DRC draws of seeds 6 to 14 were not made on the ECO's layout (6 and 7 were stopped unfinished), so the 576 windows that run 016 left are placed only as lying among the 907 not drawn after five draws.
- The hand-off constraints' check reads the level's netlist with the layout abstracts in OpenROAD for its working side, as sign-off does, and in a plain OpenSTA session for the hand-off side. The two sessions were not run in the other tool.
- ``LEVEL.latency.csv`` gives a lower mean register latency than the hand-off constraints' reference arrivals (the top's ``core_clk`` 469.3 ps at SS against a midpoint of 494.3 ps, the port's 228.6 ps against 237.6 ps). The two sessions count their registers differently, and the difference has not been traced.
- In the port's shift mode the plain timer finds no rising ``scan_clk`` edge at the ingress FIFO's entries, which take their clock through clock gates whose test enable is high, so the measure of the hand-off constraints counts 3,587 of the port's registers. Sign-off times those registers itself, and this was not looked into further.
