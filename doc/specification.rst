Specification
=============

Citadelle-WMB is the host write-merge buffer of an eight-channel CXL storage controller. Flash-channel DMA returns read data to host memory as fragments that arrive out of order and are rarely aligned to a cache line. The block collects these fragments into whole 64-byte lines and writes them to host memory over CXL.cache. A line whose 64 bytes have all arrived is written with a full-line invalidating write. A line that stays incomplete past a programmable timeout is read for ownership (RdOwn), the host's data is merged under the missing bytes, and the merged line is written back.

The block is built in ASAP7 at 850 MHz as two levels. The port partition ``wmb_port`` takes one flash channel and is hardened once and placed eight times (``u_port0`` to ``u_port7``). The top level ``wmb_top`` holds the eight ports, the port arbiter, the RdOwn tracker, the shared line buffer, the host interface and its own node of the register ring. Everything seen at the pins and registers is defined in the Interface chapter, which is the reference for verification. This chapter explains how the design meets it.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 16 28 18

   * - Level
     - Copies
     - Cells at synthesis
     - Placed cells after routing
     - Macros
     - Planned cells (locked)
   * - ``wmb_port``
     - 8
     - 17,110 each
     - 22,329 each (run 014)
     - 2 tag (``fakeregfile_32x46``), 8 merge and 1 byte-valid (``fakeregfile_64x64``)
     - 44,000
   * - ``wmb_top`` (own logic)
     - 1
     - 39,275
     - 70,851 (run 014)
     - 8 line buffer (``fakeregfile_64x64``)
     - 32,000
   * - whole block
     -
     - 176,155
     - 249,483
     - 96
     -

Cells are counted as in section Cell counts, without macros, partitions, taps or fill. The requirements estimate about 22,000 placed cells a port and 16,000 at the top. The port comes within 3 % of its estimate. The top's own logic places at about four and a half times its estimate, so the measured counts above take the place of the estimate. The locked sign-off limits carry the planned counts, and sign-off's size check holds the synthesized cells, buffers and ties aside, to 1.5 times them (66,000 in the port and 48,000 at the top). The port passed it with 17,204 cells and the top with 40,099 in runs 011 and 012. No limit applies to the placed count. The tables of section Cell counts come from the layouts of run 014.

Every macro is reached through the wrappers ``wmb_sram_64x64`` and ``wmb_sram_32x46``, which read synchronously (data valid in the cycle after the read edge) and return the old contents when a row is read and written at the same edge.

.. list-table:: Units of the port partition
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - ingress FIFO
     - ``wmb_ingress_fifo``
     - ``FIFO_DEPTH`` beats in flip-flops, written on ``ch_clk`` and read on ``core_clk``, with Gray pointers through ``wmb_sync``
   * - aligner
     - ``wmb_align``
     - rotates a beat's data and enables onto the two 8-byte lanes it touches, giving a 512-bit write image and a 64-bit byte mask
   * - lookup
     - ``wmb_lookup``
     - hashes the line address to a 5-bit set, reads the two tag macros (one per way), compares, selects the way and inserts, with valid and LRU bits in flip-flops
   * - merge
     - ``wmb_merge``
     - masked write into the eight merge macros (one per 8-byte lane), byte-valid update in the valid macro, full detection
   * - eviction
     - ``wmb_evict``
     - idle timers, conflict victims, the eviction queue, line read-out and the line bus register
   * - ring node
     - ``wmb_ring_node``
     - ring flits on ``ring_clk`` and the register access handshake to ``core_clk``
   * - registers
     - ``wmb_port_regs``
     - timeout, enables, counters and error status on ``core_clk``

.. list-table:: Units of the top level
   :header-rows: 1
   :widths: 18 28 54

   * - Unit
     - Module
     - Function
   * - arbiter
     - ``wmb_arbiter``
     - round-robin grant over the eight ports and the line selection along the spine
   * - tracker
     - ``wmb_tracker``
     - 32 RdOwn entries, and an address tag and state for each of the 64 buffer lines, compared with every granted line and every snoop
   * - line buffer
     - ``wmb_line_buffer``
     - eight ``fakeregfile_64x64`` macros used as 64 lines of 512 bits, free list, masked writes and the H2D holding register
   * - host interface
     - ``wmb_host_if``
     - the six CXL.cache channels with their credits, and the input and output registers at the east edge
   * - ring node and registers
     - ``wmb_ring_node``, ``wmb_top_regs``
     - as in the port

Port pipeline
-------------

A beat is one FIFO word of data, byte enables, line address and line offset (see the Interface chapter, section Channel ingress). A line in the port is addressed by its ``{set, way}``, so the tag, merge and valid macros share one 6-bit line index. The pipeline takes one beat per core cycle and has six stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - F
     - 0
     - FIFO output register, address hash, tag macro read address
   * - L1
     - 1
     - tag data, two 46-bit compares, bypass, hit or victim way into the hit flip-flops
   * - W
     - 2
     - merge macro write, tag write on allocation, valid macro write of the beat's bytes under the bit mask (the whole row on allocation), valid macro read
   * - V
     - 3
     - old byte-valid row (zero on allocation) OR the new bytes, full flag
   * - E
     - 4
     - eviction queue, merge macro read address for the line
   * - R
     - 5
     - merge read data into the line bus register, valid on the bus in cycle 6

Lookup-insert loop
~~~~~~~~~~~~~~~~~~

The lookup-insert hazard resolves in one cycle. The tag macros are read at the end of F, the compare runs in L1, and the result lands in the hit flip-flops. In W the line index from those flip-flops drives the write pins of the merge and valid macros and, on a miss, the tag write. The next beat is already in L1 in that cycle and compares against tags read before the write, so the stages ahead are bypassed into its compare.

The bypasses are as follows:

- An insert or an invalidation held in W or V replaces the macro's tag and valid bit for its ``{set, way}`` in the compare of the beats behind it. Two beats of a new line therefore both see it, and no beat hits the line's previous occupant.
- The byte-valid row is written in W, under the macro's bit mask, with only the beat's own bytes set, and an allocating beat writes the whole row so that the previous occupant's bits are cleared. A later beat's read therefore already holds every earlier beat's bytes, and only its own bytes are added in V. This takes the place of the plan's row bypass from V and keeps every valid-macro input on a flip-flop.
- A beat that allocates a way takes zero as its old byte-valid row, never the previous occupant's row.

Note that the bypass selection sits after the compares. The macro tag and the bypassed tags are compared in parallel, and only a select follows the macro's data, so the macro read, one 46-bit compare and a 2:1 select make up the L1 path.

Eviction-pending line slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line slot is invalidated when its line becomes full, times out or is chosen as a conflict victim. Its data still sits in the merge macros until R has read it, and the read can wait behind other lines when the top holds the line bus. Each line index therefore carries an eviction-pending bit. It is set at invalidation and cleared when the merge row has been read into R. A pending slot neither hits nor is allocated. A beat that finds no usable way in its set stalls in L1, the FIFO holds the beats behind it, and ``CONFLICTS`` counts the stalled cycles. Without this rule a later beat of a new line could allocate the slot and write its bytes into a row that still holds the old line.

A line that can go to the line bus register at once is read out directly. Otherwise its slot waits in the eviction queue, which has an entry for every slot, in the order of invalidation. A queued line's address and mask are read again from the tag and valid macros through a lookup slot. The read-out takes the next slot ahead of the FIFO's beat, which then enters L1 without its tag data and reads its set again in the following cycle, so each queued line costs one beat slot. Only one queued read-out is in flight at a time, and the next starts once R is empty, so while the queue drains the port still takes at least four beats in five cycles. A port that has queued lines behind a held line bus therefore sends them as fast as the bus takes them, even while its FIFO delivers a beat in every cycle. A line is queued once, in the cycle its byte-valid row becomes all ones or when it is evicted. A beat already past L1 when its line becomes full joins that line, and the next beat of the address sees the invalidation in L1 and starts a new line. Lines of one address therefore leave the port in the order in which they were started.

Timeout eviction
~~~~~~~~~~~~~~~~

Each line has an idle timer against the programmed ``TIMEOUT``. A partial eviction needs the line's address from the tag macro and its mask from the valid macro, so it takes a lookup slot. It uses only slots that the FIFO leaves empty, which happens in more than half of the core cycles because the channel writes at 400 MHz and the pipeline drains at 850 MHz. A timeout therefore never costs a beat slot. It is held back while any beat for the same line is between L1 and V, so that its mask includes that beat's bytes. The window in which the line must leave is given in the Interface chapter, section Timeout eviction.

Set conflicts
~~~~~~~~~~~~~

A beat that misses both ways of its set while both hold live lines is the one case that stalls the pipeline in normal operation. The missing beat holds L1 and F. Its victim is the least recently used way, whose address is already in L1's tag data. The victim's mask is read through the stalled beat's own slot, the victim is invalidated and leaves as a partial line once R has read its merge row, and the beat allocates the freed way once its slot is no longer pending. No bubble from F is needed, which would never reach L1 past the stalled beat.

Top level
---------

Arbiter and spine
~~~~~~~~~~~~~~~~~

Each port drives a registered line bus to the top (``line_valid``, ``line_kind``, ``line_addr``, ``line_mask``, ``line_data``), and the top returns ``line_ready`` for each kind from a flip-flop. The arbiter grants one line per core cycle, round robin over the ports. The grant is computed from registered request and eligibility bits and is registered itself, so the spine's cycle holds only wire and selection. A port is eligible for a partial line only while a tracker entry and a buffer line are free, and for a full line while a buffer line is free. A full tracker therefore never blocks a full line at the head of a port. ``CTRL.GRANT_EN`` at 0 stops the grants.

The data path is a distributed 8:1 selection along the spine. Each stage selects between the line arriving from the west and the local port's line, so only one line bus crosses any cut of the spine.

Buffer lines and tracker
~~~~~~~~~~~~~~~~~~~~~~~~

Every granted line is written into one of 64 buffer lines, whose index is the CQID of every request made for it. Each live buffer line has an address tag and a state. The tags are compared with every granted line and every snoop, so a line of any kind whose address matches a live line is merged into it under its own mask, with the newer bytes on top. The states, the older and newer line of one address, and every outcome where two requests meet are defined in the Interface chapter, sections Buffer lines and Ordering on one address or resource.

In normal operation a full line is issued at once as ``ItoMWr`` with its request and data in the same cycle, and its buffer line stays in ``WRITE_PEND`` until the host completes the write. A partial line waits in ``WAIT_RDOWN`` for a request credit, issues ``RdOwn`` and takes one of the 32 tracker entries in ``OWN_WAIT``. The H2D data is written into the buffer line under the inverted accumulated mask, so bytes from the ports win, and the merged line is issued as ``DirtyEvict``. A line that meets an earlier write of its address still in ``WRITE_PEND`` makes no request until that write completes, because CXL.cache does not order D2H requests and the host could serve them in either order.

The line buffer has one write port. Granted lines have it first. H2D data waits in a holding register for a free write cycle, and a waiting H2D beat stops the next grant, so no write is lost.

Snoops
~~~~~~

A snoop never waits for a D2H request or its credit. It is answered from the older buffer line of its address as follows:

- With no such line, or before that line's ``GO``, the answer is ``RspIHitI`` at once, because the block owns no copy yet.
- After ``GO`` and before the data, the snoop waits for the data and is answered with the merged line (``RspIFwdM``). The line is then freed without a write.
- A line in ``MERGED`` is forwarded and freed without a write.
- A line in ``WRITE_PEND`` is forwarded, and ``d2h_rsp_void`` marks the write's CQID so that the controller keeps the stale write from memory. The line stays until its write completes.

Snoops are taken one at a time in the order they arrive. When a line turns ``MERGED``, it notes which of the 4 snoop queue slots hold a snoop, and it issues no write until each of those snoops has been answered. A snoop that waits behind another therefore still finds a line that it met before the line's data unwritten (design review DR-38), while snoops that arrive later never hold the line. A merged line's write thus waits for at most 4 snoops, and then for its turn among the ``DirtyEvict`` requests, which rotate over the CQIDs and hold their place on a line until it writes or leaves ``MERGED``. A line in ``WRITE_PEND`` whose write has been voided no longer owns its address. A later snoop to it is answered ``RspIHitI``, because forwarding the line a second time would overwrite bytes that the host may have changed since.

Host interface
~~~~~~~~~~~~~~

The host port is the transaction interface of the CXL.cache controller that abuts the block at the east edge. Every host input and output passes through a register at that edge. The controller takes a write's data with its request into its own write-data buffer and answers the host's write pull from there. Its obligations are listed in the Integration chapter.

Every channel is credited. A write is issued only while the block holds at least two D2H data credits, so the last credit is always left for snoop data. A snoop can then be answered while every write waits for its pull.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Cycles
     - Where
   * - F to R, line on the bus in cycle 6
     - 6
     - port
   * - registered grant
     - 1
     - arbiter
   * - selection along the spine
     - 1
     - spine
   * - tracker compare and D2H register
     - 1
     - host interface
   * - total, from FIFO output to D2H output
     - 9
     - limit 10

Each port absorbs one beat per core cycle (6.8 GB/s) and the top issues one line per core cycle (54.4 GB/s), against 25.6 GB/s from the eight channels together. Only a set conflict or an eviction-pending slot stalls a port, and both are counted in ``CONFLICTS``.

Sizing parameter
----------------

``FIFO_DEPTH`` sets the depth of every ingress FIFO. It must be even, because the Gray pointers run through ``2 * FIFO_DEPTH`` values, and must lie between 8 and 24. Its default is 16. The default is the depth whose routed port comes nearest 22,000 placed cells, within the spread of the layout, and is not changed after the RTL freeze. The value is the RTL default rather than an override, because a hardened block is instantiated without parameters.

Throughput does not depend on the depth. The pointer round trip through the two synchronizers is about five ``ch_clk`` cycles, so even 8 entries let the source write one beat per ``ch_clk`` cycle, and the FIFO fills only while the pipeline stalls.

The estimate of 22,000 counts placed cells. The routed port at depth 16 has 22,586 (run 011), 2.7 % over it. Every depth of the range was synthesized and laid out through routing by the project's flow, each in an outline at 56 % derived from its own netlist, as the outline was before the RTL freeze (run 013).

.. list-table:: Port cells by FIFO depth (run 013)
   :header-rows: 1
   :widths: 16 24 30 30

   * - ``FIFO_DEPTH``
     - Cells at synthesis
     - Placed cells after routing
     - Against 22,000
   * - 8
     - 15,579
     - 20,602
     - −1,398
   * - 10
     - 16,032
     - 21,510
     - −490
   * - 12
     - 16,372
     - 21,371
     - −629
   * - 14
     - 16,745
     - 21,538
     - −462
   * - 16
     - 17,210
     - 22,586
     - +586
   * - 18
     - 17,506
     - 23,059
     - +1,059
   * - 20
     - 17,840
     - 23,270
     - +1,270
   * - 22
     - 18,283
     - 24,058
     - +2,058
   * - 24
     - 18,446
     - 24,350
     - +2,350

An entry adds about 180 cells at synthesis, its 124 flip-flops and its share of the read multiplexer. Repair and hold buffering move the placed count by some hundreds of cells from one layout to the next, so it does not fall evenly with the depth (depth 10 places 139 cells more than depth 12). Depth 14 comes nearest 22,000, but only 124 cells nearer than depth 16, and depths 10, 14 and 16 lie within that spread of each other. The default therefore stays at the planned 16, at which the RTL and the port outline are frozen. Two weaknesses of the range are known. At depth 24 the equivalence proof of the synthesized port against the RTL ended undecided (run 004), and only depth 16 has a proof on record.

Cell counts
-----------

A cell is a standard cell placed in the level's rows, ties included, as sign-off's placement check counts it. Macros, the port partitions at the top, taps, end caps, fill and decap are left out. The synthesis report also counts the macros and partitions (17,121 cells in the port and 39,291 at the top in run 014). You write every table of this section again from the layouts in the build folder with ``make cell-counts``, which puts them in ``build/wmb_port/cell_counts`` and ``build/wmb_top/cell_counts``.

.. list-table:: Instances of the routed levels
   :header-rows: 1
   :widths: 46 27 27

   * - Counted
     - ``wmb_port`` (run 014)
     - ``wmb_top`` (run 014)
   * - placed cells
     - 22,329
     - 70,851
   * - with taps and end caps
     - 23,899
     - 77,903
   * - with fill and decap (no decap is placed)
     - 134,311
     - 1,441,041
   * - with macros and partitions, every instance
     - 134,322
     - 1,441,057

Top cells by unit
~~~~~~~~~~~~~~~~~

The flat netlist keeps the RTL name of every register but numbers the combinational cells, so it does not tell their unit. The top is therefore synthesized a second time with every module kept. Logic is still optimized across the module borders and only then sorted into the modules, and the count refuses the result unless it holds the flat netlist's cells, type for type. The eight ``wmb_sram_64x64`` wrappers count with the line buffer. The clock gates, clock muxes, reset synchronizers and synchronizers form one row wherever they sit.

.. list-table:: Cells of ``wmb_top`` by unit at synthesis
   :header-rows: 1
   :widths: 26 30 16 16 12

   * - Unit
     - Modules
     - Cells
     - Flip-flops
     - Share
   * - tracker
     - ``wmb_tracker``
     - 22,240
     - 7,120
     - 56.6 %
   * - arbiter
     - ``wmb_arbiter``
     - 4,520
     - 1,273
     - 11.5 %
   * - glue logic
     - ``wmb_top``
     - 3,840
     - 0
     - 9.8 %
   * - host interface
     - ``wmb_host_if``
     - 3,720
     - 936
     - 9.5 %
   * - line buffer
     - ``wmb_line_buffer``, ``wmb_sram_64x64``
     - 3,414
     - 1,104
     - 8.7 %
   * - registers
     - ``wmb_top_regs``
     - 668
     - 149
     - 1.7 %
   * - ring node
     - ``wmb_ring_node``
     - 586
     - 181
     - 1.5 %
   * - clock and reset wrappers
     - ``wmb_clock_gate``, ``wmb_clock_mux``, ``wmb_reset_sync``, ``wmb_sync``
     - 287
     - 10
     - 0.7 %
   * - total
     -
     - 39,275
     - 10,773
     - 100 %

The tracker holds more than half of the top's cells: the tag and state of each of the 64 buffer lines, the 32 RdOwn entries, and the compares of every granted line and every snoop with all 64 tags. The glue logic is what synthesis left in the top's own module, and 1,815 of its cells are inverters.

What the layout adds
~~~~~~~~~~~~~~~~~~~~

Each stage's DEF is compared with the one before it. The flow keeps the names of the synthesized cells, and repair, the tree and the flow's own scripts name every cell that they add after its purpose, so each added cell is sorted by its name: hold buffers, clock tree buffers (the tree's own and the scheduled and balancing delays), and port buffers on the level's pins. Any other buffer or inverter is a repeater, and anything else is restructured logic or a tie cell. A resized cell, or a flip-flop swapped for its scan twin, keeps its name and changes no count.

.. list-table:: Cells of ``wmb_top`` by layout stage (run 014)
   :header-rows: 1
   :widths: 16 11 9 9 10 9 9 9 9 9

   * - Stage
     - Cells after it
     - Added
     - Removed
     - Repeaters
     - Logic and ties
     - Hold buffers
     - Clock tree
     - Port buffers
     - Resized or swapped
   * - ``1_floorplan``
     - 39,275
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``2_scan``
     - 39,275
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10,773
   * - ``3_global_place``
     - 47,823
     - 8,548
     - 0
     - 8,548
     - 0
     - 0
     - 0
     - 0
     - 32,910
   * - ``4_place``
     - 47,742
     - 2,324
     - 2,405
     - 2,035
     - 232
     - 57
     - 0
     - 0
     - 7,327
   * - ``5_cts``
     - 55,105
     - 8,108
     - 745
     - 56
     - 214
     - 4,416
     - 1,210
     - 2,212
     - 7,061
   * - ``6_global_route``
     - 70,590
     - 15,677
     - 192
     - 13,804
     - 0
     - 1,873
     - 0
     - 0
     - 10,407
   * - ``7_route``
     - 70,590
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``7_eco``
     - 70,851
     - 261
     - 0
     - 0
     - 0
     - 246
     - 15
     - 0
     - 31
   * - ``8_final``
     - 70,851
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The floorplan adds 7,052 taps and end caps and the last stage 1,363,138 fill cells, which are not counted. The scan stage swaps all 10,773 flip-flops for their scan twins, one for one. Global placement repairs slew, capacitance and fan-out on its own estimates as it goes, and placement repairs them again and restructures some logic. The tree stage adds the clock tree, 2,212 buffers on the top's signal inputs and outputs and the first hold repair. After global routing, the repair on the global routes adds 13,804 repeaters and the second hold repair 1,873 buffers. The ECO stage adds hold buffers and delay buffers on the scheduled macros' and the ports' clock pins.

.. list-table:: Placed cells of ``wmb_top`` by origin (run 014)
   :header-rows: 1
   :widths: 50 25 25

   * - Origin
     - Cells
     - Share
   * - from synthesis
     - 38,949
     - 55.0 %
   * - repeaters
     - 21,557
     - 30.4 %
   * - logic and ties
     - 325
     - 0.5 %
   * - hold buffers
     - 6,583
     - 9.3 %
   * - clock tree
     - 1,225
     - 1.7 %
   * - port buffers
     - 2,212
     - 3.1 %
   * - total
     - 70,851
     - 100 %

The buffers outside the clock tree are sorted by the nets that they serve. Each added buffer or inverter joins the nets on either side of it into one group, and the pins of the top and of its port partitions that the group reaches name the interface (for example ``line_data`` of a port). A group that reaches no such pin but a register file's pin counts as a register file's, and any other as the top's own logic.

.. list-table:: Buffers of ``wmb_top`` outside the clock tree by the nets they serve (run 014)
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10

   * - Nets
     - Repeaters, ``3_global_place``
     - Repeaters, ``4_place``
     - Repeaters, ``5_cts``
     - Repeaters, ``6_global_route``
     - Hold buffers
     - Port buffers
     - Total
   * - line data
     - 2,073
     - 887
     - 0
     - 4,511
     - 0
     - 0
     - 7,471
   * - line address, mask and handshake
     - 472
     - 188
     - 0
     - 982
     - 0
     - 0
     - 1,642
   * - register ring
     - 405
     - 220
     - 0
     - 971
     - 277
     - 104
     - 1,977
   * - scan chains and scan enable
     - 513
     - 20
     - 29
     - 818
     - 43
     - 4
     - 1,427
   * - host interface
     - 36
     - 28
     - 0
     - 357
     - 3,016
     - 1,088
     - 4,525
   * - channel interface
     - 0
     - 0
     - 0
     - 0
     - 33
     - 1,016
     - 1,049
   * - register file pins
     - 109
     - 20
     - 2
     - 235
     - 0
     - 0
     - 366
   * - logic of the top
     - 2,227
     - 501
     - 23
     - 5,930
     - 3,214
     - 0
     - 11,895
   * - total
     - 5,835
     - 1,864
     - 54
     - 13,804
     - 6,583
     - 2,212
     - 30,352

The repeaters are counted as they stand at the end, so those that a later stage took out again are missing from their stage's column. The line buses from the ports carry 9,113 repeaters, 7,471 of them on the 512 bits of line data. Synthesis merges the eight-way line selection into one tree at the east end of the spine (design review DR-30), so the western ports' buses run the length of the spine. Hold repair puts 3,016 buffers on the host interface's nets.

The routed port holds 5,219 cells more than its netlist's 17,110, among them 2,198 repeaters, 2,093 hold buffers, 868 port buffers and 255 clock tree buffers (run 014). ``make cell-counts`` writes the port's tables beside the top's.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 1.176 ns
     - chip clock generator, top east edge
     - port pipelines and the top
   * - ``ch_clk`` (``ch0_clk`` to ``ch7_clk`` at the top)
     - 2.5 ns
     - forwarded by each channel controller
     - write side of one ingress FIFO
   * - ``ring_clk``
     - 10 ns
     - chip, top west edge
     - register ring nodes
   * - ``scan_clk``
     - 10 ns
     - tester, top west edge
     - every flip-flop, in shift mode only

All functional clocks are asynchronous to each other and to every reset. There are two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both are 1, and a clock multiplexer (``wmb_clock_mux``) at the root of every functional tree, in each partition and at the top, selects ``scan_clk``. Every partition therefore has its own ``scan_clk`` input and is timed in shift mode against that one clock.

Clock gates (``wmb_clock_gate``, an ICG whose test enable is tied to ``scan_en``) gate the wide registers that load on an enable, such as the FIFO entries and the line bus register. Single-bit crossings go through ``wmb_sync``. Multi-bit crossings use Gray pointers through ``wmb_sync``, or hold the data stable and qualify it with a synchronized flag, as the ring node does.

Resets
------

``core_rst_n``, ``ch_rst_n`` (``ch0_rst_n`` to ``ch7_rst_n`` at the top) and ``ring_rst_n`` are active low and asynchronous. Each is synchronized by ``wmb_reset_sync`` in its own domain and applied synchronously, because ASAP7's scan flip-flops have no asynchronous reset and every flip-flop must be scannable.

A core reset is also a reset of the CXL.cache link. The channel side of each FIFO lowers ``ch_ready`` first, and the port's core logic enters reset only when that has come back, so no beat is taken while the logic behind the channel port is in reset. A channel reset holds the FIFO's write pointer until the read side reports that it is in reset, so the read side never compares a cleared write pointer with an old read pointer. A ring node answers a request with a retry flit while its core logic is in reset or an earlier access is open, and ends an access cut by a core reset with an error flit.

What each reset clears, its minimum length and the bounds seen at the pins are binding and are given in the Interface chapter, sections Resets and Register ring.

Floorplan
---------

The die has two rows of four ports facing a central horizontal spine, and a column along the east edge that belongs to the top and carries the host pins. Ports 0 to 3 form the north row, west to east, and are mirrored about the x axis. Ports 4 to 7 form the south row as drawn. Each port has its short outer edge on the die edge (channel pins) and its short inner edge on the spine (line bus, ring, clocks, scan).

Inside a port, beats flow from the outer edge to the inner edge. The FIFO and aligner sit at the outer end, lookup and merge control in the middle, and eviction and the line bus register at the inner end. The eight merge macros stand in two columns of four along the long sides, with their pins facing the logic between them. The tag and valid macros sit beside the lookup logic.

Port outline
~~~~~~~~~~~~

Utilization is the area of the standard cells, taps and macros divided by the core area, as the sign-off placement check counts it. The floorplan sizes the core from the synthesized netlist, counting each flip-flop at the size of its scan twin, so that the core is at 56 % before placement, and the long side is kept at or above its floor. The outline is fixed at RTL freeze from the measured area. Until then it follows the netlist.

.. list-table:: Port outline at FIFO_DEPTH 16 (run 002)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, 17,210 with scan twins counted
     - 3,110 um²
   * - taps
     - 46 um²
   * - nine 64x64 and two 32x46 macros
     - 2,311 um²
   * - core at 56 %
     - 78.2 by 125.3 um (9,796 um²)
   * - die, with a 1.08 um margin on each side
     - 80.4 by 127.4 um

Placement and repair raise the cells to 3,318 um² and the utilization to 57.5 %. The port's synthesized cell count is about a fifth below the estimate of 22,000 placed cells, so the outline is about 7 % smaller than the plan's 80 by 130 um.

The long side must be at least 116 um, because four 28 um merge macros with their 2 um keep-outs are stacked along it. The outline above has 125.3 um of core height. If a later netlist gives less cell area, the macro arrangement changes, not the utilization. The two merge columns take about 17 um of the short side, which leaves about 61 um for the logic between them.

Die and spine
~~~~~~~~~~~~~

.. list-table:: Top outline as built (run 007)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - four ports and three channels of 6.5 um
     - 4 × 80.4 + 3 × 6.5 = 341 um
   * - east column of 60 um, the channel before it and the two side margins
     - 70.7 um
   * - die width
     - 411.7 um
   * - two port rows
     - 2 × 127.4 = 254.9 um
   * - spine
     - 84.2 um
   * - row strips at the north and south die edges
     - 2 × 5.4 um
   * - die height, with a 2.16 um margin on each side
     - 354.2 um

The spine's height is set by the line bus's global routing. The RTL selects the line along the spine from west to east, so that only one line bus (623 signals) would cross any cut, and at half of the tracks of M4 and M6 that bus needs 34 um. Synthesis merges the eight-way selection into one tree, which the placer puts at the east end beside the line register, so the buses of the western ports run the length of the spine. With a 56 um spine the router counted 4,951 nets across the middle cut against 3,919 tracks. The spine is therefore 84.24 um, at which global routing finishes without overflow, and the die is 24 um taller than planned. Keeping the selection stages apart through synthesis would let the spine shrink toward its planned 40 to 70 um. This is not done.

A strip of rows 5.4 um high runs between each port row and its die edge. It holds the buffers of the channel pins and their hold repair next to the pins. Without it those buffers were legalized in the spine, and their wires along the die edge overflowed global routing.

The channels between neighbouring ports are 6.5 um wide, within the requirement's maximum of 12 um. They carry no signals, because every port signal leaves through the port's outer or inner edge. Each channel pin stands on the die edge straight over its port's pin. The tracker, the line buffer macros and the host-side pipeline sit at the spine's east end next to the column.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Edge
     - Signals
     - Pins
     - Density
   * - port outer
     - ``ch_*``
     - 128
     - 1.6 per um
   * - port inner
     - ``line_*``, ``line_ready``, ``ring_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - 745
     - 9.2 per um on M3 and M5, about one track in five
   * - top north and south
     - ``chN_*`` over each port
     - 512 each
     - as the port's outer edge
   * - top east
     - host channels, ``core_clk``, ``core_rst_n``
     - 1,202
     - 3.6 per um on M4 and M6, about one track in ten
   * - top west
     - ``ring_*``, ``scan_*``
     - 181
     -

Layers and power
~~~~~~~~~~~~~~~~

Ports route on M1 to M6, with their supply grid on M1, M2, M5 and M6 and their supply pins on M6. The top routes signals up to M7, carries power on M8 and M9 and joins each port's M6 pins through via stacks. The grid is fed from a bump array with a 16 um pad of each rail every 40 um, and the IR analysis takes its sources on the M9 straps under each pad.

The macros draw 1.2 mW per 64x64 and 0.9 mW per 32x46 macro, which is 12.6 mW per port, 9.6 mW at the top and 110.4 mW in all.

Timing plan
-----------

Corners and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF, in both modes, with extracted parasitics and 5 % OCV on cells and nets. The macros have a typical timing view only, so they carry a 10 % derate and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1,176 ps
     - 35 ps
     - 8 ps
   * - ``ch_clk``
     - 2,500 ps
     - 75 ps
     - 8 ps
   * - ``ring_clk``, ``scan_clk``
     - 10,000 ps
     - 300 ps
     - 8 ps

Setup uncertainty is 3 % of each period.

Macro paths and the L1 budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro read takes 218 ps in the typical view and 240 ps with the derate, a fifth of the core period. The loop through L1 is the tightest path of the port.

.. list-table:: L1 path at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - core period
     - 1,176
   * - setup uncertainty
     - −35
   * - tag macro clock scheduled early
     - +75
   * - macro read, derated
     - −240
   * - left for the compare, the select and the flip-flop's setup
     - 976

About 12 to 14 levels of simple logic fit in what is left. The write side of W loses the same 75 ps, because the merge and valid macros capture their write pins on the early clock. W carries no macro read, so it has room for that.

Scheduled macro clocks
~~~~~~~~~~~~~~~~~~~~~~

The macros' typical view gives every input 50 ps of hold at FF, 55 ps with the derate, while a scan flip-flop's clock-to-output is about 30 ps there. With the 8 ps hold uncertainty, a macro clocked with its launching flip-flops would be about 33 ps short on each input. Padding would take about three hold buffers on each of the 1,486 macro inputs of a port (142 on each 64x64 macro and 104 on each 32x46 macro) and on the 1,136 inputs of the top's line buffer. The Design review chapter (DR-8) shows that this breaks the hold-buffer cap.

The clock tree therefore takes every macro clock pin off its branch early, at both levels (the tag, valid and merge macros in the port and the line buffer at the top). The offset is about 35 ps at FF, which meets the macro inputs' hold without padding. It is made of clock buffers left out of the macros' branch, whose delay grows about 2.1 times from FF to SS, so the same offset is about 75 ps at SS, where it adds to the read side's setup.

The top's register tree is deeper than a port's, so each line buffer macro gets delay buffers of its own after the tree is built, until its offset at SS is near its plan. The top plans 80 ps at SS and 50 ps at FF, because the register tree's delay grows less from FF to SS than the port's.

Every scheduled pin is listed with its reason and its planned offset at each corner. The list is a hand-off view and is checked within 20 ps of plan after routing. Scan chains are ordered by clock group and placement, so that no shift path joins an early macro group to a late flip-flop.

Clock distribution at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports' clock pins hang on the root nets of ``core_clk`` and ``ring_clk`` ahead of the top's clock muxes, so a port's registers are clocked at its pin's arrival plus the port's own register latency. The port's views carry that latency at each corner. After the tree is built, each top clock mux is moved up to the first buffer of its root net, and each port's clock pin gets delay buffers until its registers meet the mean of the top's registers at SS within 20 ps. The ring tree at the top is delayed to the core tree, because in shift mode ``scan_clk`` runs through both. ``scan_clk`` gets a root buffer at its pin, one buffer ahead of each port and one ahead of the two top muxes, BUFx12f repeaters on its long wires, and the same balancing in shift mode. Its nets and buffers are then held (dont-touch), because functional mode holds ``scan_clk`` low and a later repair would take its nets for data. The ECO stage on the extracted routes delays each port pin and the top's mux branch by whole buffers until the ports' registers and the top's meet the latest of them at SS. Each channel clock has one sink, its port's ``ch_clk`` pin, and gets one buffer in the row strip under its pin.

Skew, insertion and cell limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Target
     - Limit
     - Derived share
   * - skew within a port, outside scheduled groups
     - 80 ps
     -
   * - skew across the hierarchy, outside scheduled groups
     - 100 ps
     - 20 ps for the top's distribution to the eight port clock pins
   * - insertion delay in a port
     - 350 ps
     -
   * - insertion delay from the top root
     - 600 ps
     - 250 ps from the top root to a port clock pin
   * - scheduled offset per clock pin
     - 150 ps
     - planned 75 ps at SS and 35 ps at FF in a port, 80 ps and 50 ps at the top
   * - hold buffers, share of cell area at each level
     - under 8 %
     -
   * - SLVT cells
     - at most 32 %
     -

Crossings
~~~~~~~~~

Every crossing between asynchronous clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster clock, with ``set_false_path -hold``. Each exception carries a written reason in the constraints.

Port budgets
~~~~~~~~~~~~

The top's budgets are locked. Host and ring ports count from the mean clock arrival at the registers, because their far ends sit on the same balanced trees. Channel ports count from the clock's edge at the pin, because each channel forwards its own clock with its data. The ``ch_clk`` insertion delay then counts against hold at the channel inputs, so ``ch_clk`` gets its own short tree that serves only the FIFO's write side.

The port's own budgets are derived from the top's and from the spine's wire delay.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Interface
     - Top (locked)
     - Port (derived)
     - Reason
   * - host, ``d2h_*`` and ``h2d_*``
     - 470 ps in and out
     -
     - the controller abuts the east column. The top has 1,176 − 35 − 470 = 671 ps between its edge register and the pin
   * - channel, ``ch*``
     - 1.25 ns in and out, at the pin
     - 1.30 ns in and out, at the port's ``ch_clk`` pin
     - the top's clock and data wires from the die pin to the port pin are short and run together. 50 ps covers their mismatch
   * - ring, ``ring_*``
     - 5 ns in and out
     - 5 ns in and out
     - two nodes at 4.7 ns each leave 300 ps of the 9.7 ns node-to-node budget for the top's wire
   * - line bus, ``line_*`` out
     -
     - 850 ps
     - the spine's wire and selection to the top's register. The port keeps 291 ps from its clock to the pin
   * - ``line_ready`` in
     -
     - 600 ps
     - the top's grant register to the port pin across the spine. The port keeps 541 ps
   * - ``core_rst_n`` and ``ring_rst_n`` in
     - one period of the reset's clock from the die pin to the synchronizers
     - arriving at 400 ps, one period in all
     - the top's share is 400 ps from the die pin to every port's pin, along the spine. The farthest port pin is about 400 um from the die pin
   * - ``ch*_rst_n`` in
     - 1.25 ns in, 2.5 ns in all to the synchronizers
     - arriving at 1.40 ns, 2.5 ns in all
     - the top's share is 150 ps. The wire from the die pin is short, but it also carries the hold buffers that shift mode needs at the port's pin

Each level's sign-off holds its own share of a reset path: the top bounds each reset from its die pin to the ports' pins by the port's arrival, and the port takes that arrival as its reset input delay.

The 850 ps and 600 ps spine figures are estimates and are checked on the placed top.

IR drop
~~~~~~~

The static IR-drop limit of 3 % per rail is shared between the levels, because the port's own drop adds to the top grid's drop at the port's pins. The top's grid carries every port's current, so the top takes the larger share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Limit
     - Design review estimate
   * - ``wmb_port``
     - 1.0 %
     - about 0.2 %
   * - ``wmb_top``
     - 2.0 %
     - about 1.3 % with sources on the M9 straps under bumps 50 um apart
   * - sum
     - 3.0 %
     - about 1.5 %

With only one source point per bump the top's estimate rises to about 2.7 %, over its share. The sources are therefore the bump pads as drawn.

The bumps of each rail stand on a 40 um array, the VSS array offset by half a pitch in both directions from the VDD array, so that every edge of the die has bumps of both rails. Each pad is 16 um square and lands on every M9 strap of its rail that it covers. The top's M8 and M9 straps are 1.8 um wide, under the kit's width limit of 2 um, and laid every 6.25 um a net. Each port's M6 supply pins are crossed by M7 straps of their net every 2.7 um, so that a port's current reaches M7 close to where it leaves the port. The top routes no signal on M7 over a port.

The drop is judged with each register file at the power given above, 1.2 mW or 0.9 mW, in place of its view's own figure. The sign-off command adds that figure to the power of the kit's typical view instead, which counts each register file at 5.8 to 5.9 mW and the top at 620 mW rather than 168 mW. The top's grid is designed to meet its 2.0 % share at the command's 620 mW, so that the command can judge it. The project's own check runs the same analysis at the specification's power, and with the command's power it gives the command's figures.

Verification and sign-off
-------------------------

The specification and a reference model come before the RTL. Two protocol models, run by ``make model``, check the host protocol (ownership, data, order and deadlock across the buffer lines, snoops and credits) and the port pipeline cycle by cycle (lookup, insert, bypasses, eviction-pending slots, timeouts and conflicts). What they cover is described in the Models chapter. Every counterexample becomes a testbench case.

The port bench ``wmb_port_tb`` and the top bench ``wmb_top_tb`` are self-checking, run under a watchdog, and are written from the Interface chapter independently of the RTL. All runs of one bench together take less than 40 seconds. The workload runs print ``FIGURE ingress_gbps`` (beats taken per core cycle while a FIFO drains from full, in a window in which ``CONFLICTS`` does not change) and ``FIGURE d2h_gbps`` (lines issued per core cycle while the ports hold a backlog and the host has credit), and also give the activity for power. Each case of the design review is mapped to its run in the Design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - bench on RTL and netlists, coverage, mutants
     - the sign-off command
   * - equivalence, structure, crossings
     - the sign-off command
   * - setup and hold in both modes at SS and FF, uncertainty, port budgets, exceptions
     - the sign-off command
   * - clock slew, clock arrival at port registers, slew, capacitance and fanout
     - the sign-off command
   * - placement, macros, grid, routing, antennas, DRC and LVS
     - the sign-off command
   * - static IR drop (1.0 % port, 2.0 % top)
     - the sign-off command; at the top also the project's IR drop check, with the memories at their specified power
   * - throughput goals (6.8 and 54.4 GB/s)
     - the sign-off command, from the benches' figures
   * - latency of at most 10 core cycles
     - the top bench, from a line that meets no contention
   * - scan shift through all 36 chains
     - the project's shift simulation
   * - no unknown control output after reset
     - the project's four-state simulation
   * - flat timing across the hierarchy
     - the project's flat timing script
   * - skew, insertion delay, scheduled offsets within 20 ps of plan
     - the project's clock report script
   * - hold-buffer area, SLVT share, utilization, channel widths
     - the project's area and floorplan scripts

A figure of this chapter that names no run is a plan figure or an estimate. The limits stand in the locked sign-off configuration of each level, and a target that is not yet met stands in the sign-off pending list with its best figure.
