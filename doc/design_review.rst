Design review
=============

The plan was reviewed before design work by working concrete cases through it against the requirements: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every finding below has a failing case that can be shown, and every fix is now part of the Specification or Interface chapter. No requirement was eased for any of them.

A serious finding loses data, deadlocks the block or breaks a locked target. A minor one breaks a stated rule or a margin in a way that a test or a run would show.

Each row names the bench run, model or script that covers it, as the bench is called (for example ``wmb_top_tb +test=snoop``). Where a case is reached only by random traffic, or its run does not exist yet, the row says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A snoop that arrives before an entry's ``GO`` is held for that entry's write. The host withholds the ``GO`` until the snoop is answered, so both wait and the tracker fills.
     - serious
     - A snoop never waits for a D2H request. Before ``GO`` it is answered ``RspIHitI`` at once. After ``GO`` it waits only for the entry's H2D data and takes the merged line, and the entry's write is dropped.
     - host protocol model. ``wmb_top_tb +test=snoop``, snoops before ``GO``, between ``GO`` and data, and after the merge
   * - DR-2
     - Without a data credit, full line A is parked in a buffer line that the address compare does not see. A later partial line of A takes a tracker entry and issues ``RdOwn``, and whichever write leaves second loses the other's bytes.
     - serious
     - Every live buffer line, parked or tracked, has an address tag. Later lines and snoops compare against all 64 and merge into a match under their own mask.
     - host protocol model. ``wmb_top_tb +test=credit``, credit withheld with full then partial lines of one address and the reverse
   * - DR-3
     - A core reset alone clears the tracker and the credit counters while the host still holds requests, credits and a snoop. Credits are then over-counted and a late ``GO`` lands in a new entry.
     - serious
     - A core reset is always a link reset. The controller discards messages in flight and advertises its credits afresh.
     - ``wmb_top_tb +test=reset``, core reset in mid-traffic with the host model's link reset, an access in the first cycle after it and the controller's credits from the first edge that samples ``core_rst_n`` high (PF-1)
   * - DR-4
     - A missing beat stalls in L1 until its victim is read out by a bubble from F, which can never pass the stalled beat. ``ch_ready`` stays low at the first set conflict.
     - serious
     - The victim's address is in L1's tag data, and its mask and data are read through the stalled beat's own slot. The beat then allocates the freed way.
     - port pipeline model. ``wmb_port_tb +test=conflict`` (both ways in use and a third address, LRU checked) and ``wmb_top_tb +test=merge``
   * - DR-5
     - H2D data and a granted line need the line buffer's single write port in the same cycle, which is known only after the grant. One write is lost.
     - serious
     - Granted lines have the write port. H2D data waits in a holding register, and a waiting H2D beat stops the next grant.
     - ``wmb_top_tb +test=merge``, by traffic only, because a grant cannot be timed at the pins
   * - DR-6
     - CXL.cache sends write data only after the host's write pull, a round trip later. The plan freed every line at issue and held no data for the pull.
     - serious
     - The host port is the transaction interface of the abutting CXL.cache controller, whose write-data buffer, counted by the D2H data credits, answers the pull.
     - every ``wmb_top_tb`` run, whose controller model takes data only against credits, and ``+test=credit`` for long pulls
   * - DR-7
     - After a conflict allocates way 1 for C, the victim's next beat compares against tags read before C's tag write and still hits way 1 as the victim. Its bytes go into line C. An allocating beat that ORs the old occupant's byte-valid row fails the same way.
     - serious
     - An insert or invalidation in W or V replaces the macro's tag and valid bit for its ``{set, way}``. A bypassed byte-valid row replaces the macro's row, and an allocating beat takes zero.
     - port pipeline model. ``wmb_port_tb +test=conflict``, a conflict and the victim's next fragment at 1 GHz of channel clock
   * - DR-8
     - The macros' typical view gives 50 ps of input hold at FF against about 30 ps of flip-flop clock-to-output. Three hold buffers on each of the 1,486 macro inputs of a port and the 1,136 inputs of the line buffer take 6 to 9 % of the port's cell area and 6 to 12 % of the top's, depending on the average cell size, before any other hold repair. The cap is 8 %.
     - serious
     - Every macro clock pin at both levels is scheduled early, sized to meet hold at FF (about 35 ps at FF and 75 ps at SS), and listed with its planned offset at each corner.
     - ``make layout-checks-port`` and ``make layout-checks-top``: hold buffers 5.10 % of the port's cell area and 5.60 % of the top's, and every scheduled pin within 20 ps of plan after routing (run 014)
   * - DR-9
     - When ``core_rst_n`` falls, the FIFO's read side is in reset within a few core cycles but ``ch_ready`` falls 7 to 10 ns later, so two or three beats are taken while the logic behind the port is in reset.
     - minor
     - The channel side lowers ``ch_ready`` first, and the core logic enters reset when that handshake has come back. The round trip is part of the minimum reset length.
     - the ready bounds, asserted in every run of both benches
   * - DR-10
     - A flit sent in the first ``ring_clk`` cycle after ``ring_rst_n`` rises meets a node still in reset and is lost, because the ring has no flow control.
     - minor
     - The specification states the edge after release from which every node handles flits.
     - the first flit at edge ``k + 3``, in every run of both benches
   * - DR-11
     - A timeout eviction of line X reads the byte-valid row at the edge where a beat of X one cycle ahead writes it. The mask lacks that beat's bytes, and the H2D data overwrites them.
     - minor
     - A timeout eviction is held back while a beat for the same line is between L1 and V.
     - port pipeline model. ``wmb_port_tb +test=timeout``, a beat of the line in flight at its timeout
   * - DR-12
     - Request wires across the spine, the round robin, the grant's return and fan-out, four selection stages and the wire to the register add up to about 1,185 ps against the 1,176 ps period.
     - minor
     - The grant is computed from registered request and eligibility bits and is registered. Latency becomes 9 cycles of the allowed 10.
     - placed timing of ``wmb_top`` at SS, run 003 (functional paths met, +82.2 ps)
   * - DR-13
     - The ingress goal of 6.8 GB/s is one beat per core cycle, but one timeout bubble per 64 beats in the drain window gives 6.70 GB/s.
     - minor
     - Timeout evictions use only slots that the FIFO leaves empty. A set conflict is the one stall, and the measured window contains none.
     - ``wmb_port_tb +test=workload``, figure ``ingress_gbps`` 6.80
   * - DR-14
     - The top grid's drop is about 1.3 % with sources on the straps at a 50 um bump pitch and 2.7 % with one source per bump, while a port's own drop is about 0.2 %. An even 1.5 % split leaves the top no margin.
     - minor
     - The limit is split 1.0 % to the port and 2.0 % to the top, with bumps at most 50 um apart per rail and sources at strap level.
     - sign-off's ``ir`` check and ``make ir-drop-top``: port 0.55 %, top 1.45 % on VDD and 1.59 % on VSS at sign-off's power with 40 um bumps (run 014, design review DR-36)
   * - DR-15
     - Two 130 um port rows and a 40 to 70 um spine give a die 300 to 330 um high, not 350 um. A smaller measured cell area at 56 % would also give a port shorter than the 116 um that four stacked merge macros with halos need.
     - minor
     - The die is about 400 by 330 um. The port's long side has a 116 um floor, and the macro arrangement changes before the utilization does.
     - floorplan check in CI and ``make floorplan-check``

Second round
------------

A second set of cases came from reading the plan against the requirements, and nothing was run for it. All six held for the plan, and each is fixed in the Interface chapter.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - A merged line of an owned address is issued as a write and its buffer line is freed. A snoop that arrives before the host handles the write finds no match and is told ``RspIHitI``. The host serves the old line to another agent, and the late write then either overwrites that agent's byte or is dropped with the block's bytes.
     - serious
     - A written line stays in ``WRITE_PEND`` until the host completes the write. A snoop that matches it gets ``RspIFwdM`` with the line and ``d2h_rsp_void`` for its CQID, and the controller keeps the voided data from memory.
     - host protocol model. ``wmb_top_tb +test=snoop``, a snoop of an issued write with the void
   * - DR-17
     - Line A in set 5 way 0 becomes full and is invalidated, but waits in the eviction queue while the top holds the line bus. A beat of new line B in the same set sees way 0 as free through the bypass and writes into A's merge row. A then leaves as a full line carrying B's bytes.
     - serious
     - Each line slot has an eviction-pending state from its invalidation until its merge row is read. A pending slot neither hits nor is allocated, and a beat with no usable way stalls in lookup.
     - port pipeline model, eviction-pending slots. ``wmb_port_tb +test=random`` and ``+test=conflict`` with the line bus held, by traffic
   * - DR-18
     - A full line issued at once leaves no record of its address. A later fragment of the same address is evicted, issues ``RdOwn`` while the first write is outstanding, and the host may serve the read first. The merged write then restores bytes 8 to 63 to their old values, and two full writes of one address can also be reordered.
     - serious
     - Every issued write keeps its buffer line in ``WRITE_PEND`` until completion. For each address there is at most one older and one newer line, and the newer line makes no request until the older one is freed.
     - host protocol model, order check. One write per address asserted in every ``wmb_top_tb`` run, with answers out of order, and ``+test=merge``
   * - DR-19
     - Writes hold every D2H data credit until the host pulls them. The host snoops a line that has its ``GO`` and stops pulling until the snoop is answered, but the forwarded data needs a data credit. Neither side can move.
     - serious
     - A write is issued only while the block holds at least two data credits, so one is always left for snoop data. The controller must advertise at least two.
     - host protocol model, deadlock check. ``wmb_top_tb +test=snoop``, pulls withheld until the snoop is answered
   * - DR-20
     - A channel reset clears the FIFO's write pointer while the read side, whose reset synchronizer resolves one cycle later, still holds the old read pointer. The read side sees data, replays a beat from 16 beats before, and that beat's bytes are later written over current host memory. Simulation with equal synchronizer delays passes.
     - serious
     - The channel side lowers ``ch_ready`` and holds its write pointer until the read side reports that it is in reset. Only then is the pointer cleared. The handshake is part of the minimum reset length.
     - ``wmb_port_tb +test=reset_sweep``, each reset started over one period of the other clock
   * - DR-21
     - The ring has no flow control, so a node takes a flit while its core logic is in reset, or while an earlier access is still crossing to ``core_clk``. The access is lost or the node stays busy, and the ring master believes it was done.
     - serious
     - A node that cannot take an access replaces it with a retry flit, and the master sends it again. An access cut by a core reset ends with an error flit.
     - ``wmb_port_tb +test=ring``, ``+test=reset_each`` and ``+test=reset_sweep``, and ``wmb_top_tb +test=ring``

Review of the changes
---------------------

The fixes of the second round changed the architecture, so the changed design was reviewed again in the same way, by working cases through the Interface and Specification chapters. Nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-22
     - The host sends ``GO`` for line A and then snoops A. If the snoop reaches the block first, it is answered ``RspIHitI``, the host gives A to another agent, and the later ``DirtyEvict`` overwrites that agent's bytes. ``GO_WritePull`` overtaken by a snoop forwards stale data in the same way.
     - serious
     - The controller delivers every H2D response and data before any snoop that the host sent after it, and the block applies responses and data before a snoop of the same cycle.
     - host protocol model. ``wmb_top_tb +test=snoop``, by traffic only (no directed case yet)
   * - DR-23
     - A granted line merges into a ``MERGED`` line in the cycle in which that line is read for its write. The read returns the old row, and the granted bytes are lost when the line is freed.
     - serious
     - A line stops taking merges in the cycle in which it is read for a write or a snoop's data, and counts as ``WRITE_PEND`` from then on, so the granted line becomes the newer line.
     - ``wmb_top_tb +test=merge``, by traffic only (no directed case yet)
   * - DR-24
     - Eligibility registered one cycle ahead of the grant lets three grants see the last free buffer line. A full line then arrives with no line to hold it and is lost.
     - serious
     - The arbiter reserves a buffer line, and for a partial line a tracker entry, at the grant.
     - ``wmb_top_tb +test=credit``, every buffer line in use
   * - DR-25
     - Every write holds its buffer line until the host completes it, so the sustained rate is at most 64 lines per completion time plus 7 cycles, and one line per cycle needs completion within 57 core cycles.
     - serious
     - None in this release. The limit is stated in the Interface chapter, section Buffer lines, and in the integration notes, and the throughput figure is measured with a controller that completes writes within that time. A table of pending writes without their data, with the controller forwarding a pending write's data, is the change to make if the chip's host is slower.
     - ``wmb_top_tb +test=workload``, figure ``d2h_gbps`` with a controller that completes writes within 57 core cycles
   * - DR-26
     - A beat one cycle behind the beat that fills line A still hits A's slot and writes the merge row as it is read out. A beat two cycles behind ORs onto the full row and queues the line a second time, after which the slot's next occupant leaves as a false full line.
     - serious
     - The invalidation of a line that becomes full reaches the lookup one cycle behind in the same cycle, a beat already past lookup joins the full line, and a line is queued only in the cycle its row becomes all ones.
     - port pipeline model. ``wmb_port_tb +test=conflict``, the beat behind a completing beat
   * - DR-27
     - A queued line needs its address from the tag table and its mask from the valid table, whose read ports serve beats every cycle. Reading them for evictions either takes beat slots or blocks the sets.
     - serious
     - A line that can leave at once is read out directly. A queued line's address and mask are read again through a lookup slot that the FIFO leaves empty or that a stalled beat gives up, so no beat slot is taken and a stalled beat cannot block the line it waits for.
     - ``wmb_port_tb +test=random`` with the line bus held, by traffic only (no directed case yet)
   * - DR-28
     - A ring master that sends a flit every cycle and resends every retry at once leaves no empty slot, so a node's acknowledge never leaves and every later request to it is retried for ever.
     - serious
     - The master keeps at most one request open per node and leaves an empty slot in every 9 cycles. An acknowledge then leaves within 100 ``ring_clk`` cycles.
     - ``wmb_port_tb +test=ring``; the master's slot rule is kept by the bench and not yet tested against a breaking master
   * - DR-29
     - The top's own logic counts to about 25,000 cells (tags, masks, two 64-way compares, the spine selection), not 16,000.
     - minor
     - The estimate is raised in the Specification chapter, and the synthesized count is recorded at the first synthesis. The top later synthesized to 40,104 standard cells, over the 32,000 planned and within sign-off's size bar of 48,000, and placed at 71,700. The specification now carries these counts, by unit and by layout stage, in place of the estimate.
     - top synthesis cell count, 40,708 cells after the snoop fixes (39,292 in run 003), 40,120 at RTL freeze with macros and partitions; ``make cell-counts`` (run 013)

Findings of the full pass
-------------------------

The first layout of both levels to GDS, with the sign-off runs and the project's own checks, found these faults in the plan or its implementation (runs 008 to 010).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-30
     - Synthesis merges the line selection along the spine into one tree at the east end, so six line buses cross the middle of the spine, and a 56 um spine overflowed global routing.
     - major
     - The spine is 84.24 um, and the die 24 um taller than planned. Keeping the selection stages apart would let the spine shrink. Not done.
     - run 008, global route
   * - DR-31
     - A port's single timing view serves both of the top's modes, so a view from the functional constraints leaves the ports' clock pins without a clock in shift.
     - major
     - The view carries both modes' arcs, and each of the top's modes holds the other mode's clocks and scan pins low.
     - run 009 and the early check in CI
   * - DR-32
     - The far ports' scan outputs run 330 um to the west pins against half a core period in functional mode.
     - minor
     - The top gates the ports' chain outputs with ``scan_en`` (the last RTL change before freeze).
     - run 009, top timing after the ECO
   * - DR-33
     - The ports' scan links from ``ch_clk`` to ``ring_clk`` flip-flops are timed in functional mode, though the clocks are asynchronous there. Read flat at the top they miss hold by 139 ps.
     - minor
     - The port's functional constraints bound the four hops to one channel period and leave their hold to shift mode, where ``scan_clk`` clocks both ends; the flat constraints do the same for every channel clock.
     - flat timing, func hold +8.7 ps at FF (run 010); the port's sign-off (``constrained``, ``exceptions``)
   * - DR-34
     - ``scan_clk`` reaches the ports' registers about 300 ps later after routing than the tree stage balanced it, so the skew across the hierarchy in shift is 419 ps.
     - major
     - The cause was the repairs after the tree, which took the branches for constant data in functional mode and strung small slew buffers along them. The distribution is held from the tree on, with BUFx12f repeaters, and the ECO stage balances the ports' pins and the top's mux branch again on the extracted routes.
     - clock checks of the top and the hierarchy: skew 73.9 ps, insertion 542.2 ps (run 010)
   * - DR-35
     - The ports' views carry no hold arc on the reset inputs, because the port's functional constraints leave reset hold out for every clock. In shift mode a channel reset reaches its port's synchronizer against ``scan_clk``, and balanced at SS the ports' registers come about 44 ps after the top's at FF, so flat timing misses hold there by 8.3 ps where the top's repair cannot see it.
     - minor
     - The port's constraints leave each reset's hold out only against its own functional clock, so the views carry the ``scan_clk`` hold and the top's repair pads it (commit c52dd5c; the port's layout is unchanged). Shift mode never captures these D inputs, since ``scan_en`` selects the scan input, but they are timed like every other.
     - flat timing, shift hold +8.7 ps at FF (run 011)
   * - DR-36
     - Sign-off's static IR check reads 7.04 % on VDD and 9.49 % on VSS at the top against 2 % (run 011). It counts the top at 620 mW, against 168 mW with the specification's memory power, because it adds the specification's power of each register file to that of the kit's typical view, whose clock pins alone draw 4.6 mW at 850 MHz. The worst nodes are the ports' centres, where the analysis puts a port's current at the middle of each of its M6 pins, about 5 um from the nearest M7 strap of the top's 10.8 um grid.
     - major
     - The top's grid is designed to meet 2 % at the command's own 620 mW (run 014): M8 and M9 straps of 1.8 um every 6.25 um a net, M7 straps every 2.7 um over each port, and a 40 um bump array of 16 um pads for each rail, the VSS array offset by half a pitch in both directions so that no edge lacks a VSS bump. The project's IR check runs the analysis that sign-off runs, and on run 012's layout at 620 mW it gave sign-off's 4.97 % and 5.86 % exactly. The port's M5 straps are denser (every 3.6 um, and 1.08 um over the register files), which takes the port's own drop from 0.82 % to 0.55 %.
     - ``ir_drop_top`` and ``make ir-drop-top-added``; sign-off ``ir`` at both levels (run 014)

Findings of the closure runs
----------------------------

These faults were found while the design was taken to sign-off at both levels. The change to the read-out was reviewed as the rounds above, by working the cases below through the Specification chapter and the port's RTL, and then run on both benches.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - With DR-27's rule a queued line waits for a lookup slot that the FIFO leaves empty. A port whose line bus was held has queued lines, and once the bus is free its full FIFO delivers a beat in every cycle, so no queued line leaves until a set conflict stalls a beat. The top's workload run then shows empty cycles on the D2H channel (seeds 6 and 7), and a port that streams whole lines at one beat a cycle stops taking beats once its 64 slots are pending.
     - serious
     - A queued read-out takes the next lookup slot ahead of the FIFO's beat. The beat enters L1 without its tag data and reads its set again in the next cycle, which the held-beat refresh already does, so the insert bypass and the hit decision are unchanged. One read-out is in flight at a time and waits for R to empty, so a beat loses at most one slot in five while the queue drains and none once it is empty. Timeouts still take only empty slots. The port pipeline model leaves the lookup slots out, so it is unchanged.
     - ``wmb_port_tb`` sustained-line runs with the line bus free and held; ``wmb_top_tb +test=workload``, ``FIGURE d2h_gbps`` for seeds 1 to 12
   * - DR-38
     - A snoop waits in the host interface's queue while the snoop ahead of it waits for another line's H2D data. A line that the second snoop met after its ``GO`` and before its data merges its data meanwhile and issues its DirtyEvict, and the snoop then voids it. The Interface chapter's table asks for the merged line without a write, and the top bench's ``reset`` run with seed 6 failed on it once the ports sent lines at full rate (DR-37).
     - serious
     - A line that turns ``MERGED`` notes which snoop queue slots hold a snoop, and issues no write until each of those snoops is answered, compared or not. Every snoop that arrives before a line's data is in the queue by then, so it holds that line's write, and snoops that arrive later do not (PF-2). The head snoop itself waits only for H2D data, a line in the decision stage or credits, none of which waits for a merged write, so no deadlock follows. Full lines (``ItoMWr``) are not held.
     - ``wmb_top_tb +test=reset +seed=6`` and ``+test=snoop_stream``. The host protocol model takes each address's snoop on its own, without the block's queue, so it does not reach this case


Findings of the hand-off review
-------------------------------

Release 1.0's hand-off was read as the chip's integrator reads it, and these faults were found. A major finding leaves a hand-off view wrong by more than its own check allows. The fixes went into release 1.1, whose top is a scripted ECO on release 1.0's routed top.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-6
     - The hand-off constraints of both levels source the sign-off command's helper by its install path and find the reference register of the host, ring and scan budgets at run time, so they do not read in a timer without that install.
     - serious
     - ``make handoff`` writes stand-alone copies of both levels' constraints (``scripts/write_handoff_sdc.tcl``). Each budget counts from the clock pin of a named register, chosen from one session a corner at SS, TT and FF as the register whose offset from each corner's register nearest the mean arrival is steadiest, and is moved by that offset. A comment gives its arrivals and offsets. The working constraints keep the helper.
     - ``make handoff-sdc-check`` at SS and FF in both modes, with the sign-off install hidden from the timer, and ``make handoff-sdc-fails`` (run 017)
   * - RV-7
     - The top's Liberty views were 7.1 ps more pessimistic than flat timing on host input setup at SS and 5.6 ps on ring output setup, against 5.0 ps. A view lumps the routed net from an input pin to its first cell into one pin capacitance (up to 18.7 fF, with the first cell 81 um from its pin), and the port's own view, inside the top's, added 3.2 ps on the ring outputs.
     - major
     - The boundary ECO puts a buffer at each host and ring data pin whose first or last cell stood more than 9 um away (115 host inputs), and the top's timing views are written from both levels' netlists and extractions. The worst difference is now 4.4 ps (host output setup at SS, as before).
     - ``make views-timing-top`` and ``views-timing-top-TT``, passing at SS, TT and FF (run 017)
   * - RV-8
     - A sign-off run that ends SIGNOFF OPEN exits 0, and ``make signoff`` counted it as passed.
     - minor
     - The step counter reads the run's verdict line and counts SIGNOFF OPEN as open, naming the open checks.
     - ``scripts/test_steps.sh`` in CI, which fails with the old counter
   * - RV-9
     - The committed abstracts began with the router's own generated-by line.
     - minor
     - ``make handoff`` writes the abstract and the timing views under a header that names it and ``make views`` as their generators.
     - sign-off's ``rebuilt`` check on the committed views (run 017)
   * - RV-10
     - The README's picture of the routed top was covered by the M8 and M9 mesh, so the floorplan did not show.
     - minor
     - ``make pictures-routed`` also draws the top with M4 to M9 left out, and the README shows that picture. The full picture stays in ``runs/images/``.
     - README, run 017
   * - RV-11
     - No run record after run 001 showed a path.
     - minor
     - ``scripts/worst_paths.py`` prints the worst setup and hold path of each group at SS and FF from sign-off's own reports, and the run records give them.
     - runs 017 and later
   * - RV-12
     - Sign-off's DRC draw favours windows with many signal wires, so the windows over the ports, where the top routes no signal, are seldom drawn, and 576 of the top's windows had not been drawn.
     - minor
     - ``scripts/drc_windows.py`` maps the windows drawn. The port's check was drawn with further seeds, and the top's with further seeds on the ECO's layout until every changed cell's window was drawn.
     - run 017

Findings at the pins
--------------------

Release 1.1's RTL was simulated at the block's pins against the Interface chapter, and these faults were found. The fixes changed the top's RTL and both levels' constraints, and both levels were laid out again (run 018).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PF-1
     - The D2H credit input flip-flops and counters were held in the synchronized core reset, which ends two edges after ``core_rst_n`` is sampled high, so credits returned at those two edges were lost. With the least 2 data credits advertised there, no write was issued again.
     - serious
     - The credit input flip-flops have no reset, and while in reset each counter holds only the credit registered at the edge before. Counting therefore starts with the credits sampled at the first edge that samples ``core_rst_n`` high.
     - ``wmb_top_tb +test=reset``, whose last cases return the credits from that edge and from the next (also alone as ``+test=reset_credit``)
   * - PF-2
     - A ``MERGED`` line waited while any snoop was in the block. A host that sends a snoop whenever it holds a snoop credit keeps the queue from emptying, so no ``DirtyEvict`` went out, all 64 buffer lines filled and every channel stalled.
     - serious
     - A line waits only for the snoops queued when it turned ``MERGED``, at most 4 (DR-38).
     - ``wmb_top_tb +test=snoop_stream``
   * - PF-3
     - The pointer over ``MERGED`` lines moved on in every cycle, so a request credit went to whichever line it held at the time. Under load a merged line waited while hundreds of later lines were written.
     - minor
     - The pointer stays on its line until that line writes or leaves ``MERGED``, so ``DirtyEvict`` requests rotate over the CQIDs and at most 63 others go ahead of a waiting line.
     - ``wmb_top_tb +test=credit``, whose last case writes twelve merged lines one credit at a time (also alone as ``+test=evict_turns``)
   * - PF-4
     - The top's bound on the reset wires to the ports' pins was outranked by the whole-period bounds from the reset pins, so neither level's sign-off held its share of a reset path. ``core_rst_n`` reached ``u_port0`` with about 730 ps of wire, where the port's bound leaves the top 150 ps.
     - minor
     - The top bounds each reset from its die pin to the ports' pins by the arrival that the port takes as its reset input delay: 400 ps for ``core_rst_n`` and ``ring_rst_n``, and 150 ps after the locked 1.25 ns for a channel reset (Specification, section Port budgets).
     - ``make reset-budget-top`` on the routed top, and ``make reset-budget-fails`` with the old bound
