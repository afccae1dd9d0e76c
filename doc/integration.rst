Integration
===========

You integrate Citadelle-WMB as one hard block, ``wmb_top``, of 411.696 by 354.240 um (run 014). It contains eight copies of the port partition ``wmb_port``, one per flash channel, and the top's own logic at the east end of a central spine. The CXL.cache controller abuts the block's east edge. The channel controllers connect at the north and south edges, each above or below its own port, and the register ring and the scan ports are on the west edge. The pins, messages and registers are defined in the Interface chapter. This chapter gives what the surrounding chip must provide, the block's own limits and the views that you receive.

Placement and pins
------------------

The ports stand in two rows of four facing the spine. Ports 0 to 3 form the north row, west to east, and are mirrored about the x axis so that their channel edge faces north. Ports 4 to 7 form the south row, west to east, as drawn. The pins of channel ``N`` sit on the die edge directly over port ``N``, so you should place each channel controller opposite its port.

.. list-table:: Pins by edge (run 014)
   :header-rows: 1
   :widths: 12 40 10 12 26

   * - Edge
     - Pins
     - Count
     - Layers
     - Neighbour
   * - east
     - ``d2h_*``, ``h2d_*``, ``core_clk``, ``core_rst_n``
     - 1,202
     - M4, M6
     - CXL.cache controller, clock generator
   * - north
     - ``ch0_*`` to ``ch3_*``, west to east
     - 512
     - M5
     - channel controllers 0 to 3
   * - south
     - ``ch4_*`` to ``ch7_*``, west to east
     - 512
     - M5
     - channel controllers 4 to 7
   * - west
     - ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``), ``scan_*``
     - 181
     - M4, M6
     - ring master, scan controller

The block routes its signals up to M7, and the ports up to M6. M8 and M9 over the block carry its own power grid and must not be used for chip signals.

CXL.cache controller
--------------------

The host port is the transaction interface of the controller, not the link itself. The block relies on the controller for the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Subject
     - What the controller must do
   * - write data
     - take a write's request and its data in the same cycle into its own write-data buffer, and answer the host's write pull from that buffer. The D2H data credits count the free entries of that buffer
   * - D2H credits
     - advertise at least two D2H data credits. The block issues a write only while it holds at least two, so that one is always left for snoop data (design review DR-19)
   * - snoop data
     - free the credit of snoop data without waiting for any write pull
   * - write completion
     - report the completion of every write with ``GO_WritePull`` or ``GO_WritePull_Drop``, within 57 core cycles of its issue for the full rate (below). The block keeps the line, and answers snoops to its address, until then
   * - void
     - keep a write's data from reaching memory once ``d2h_rsp_void`` is asserted with its CQID, from the cycle of the snoop response. If the data has already been pulled, it ignores the void
   * - order
     - deliver every H2D response and H2D data before any snoop that the host sent after it, and never let a snoop overtake a ``GO`` sent earlier (design review DR-22). It may reorder its answers to different requests and send a snoop at any time otherwise
   * - snoop answers
     - never hold back a snoop's answer behind a D2H request, because the block answers snoops without waiting for one, and take no snoop answer as a reason to send a ``RdOwn``'s data early
   * - ``GO_Err``
     - send no H2D data with or before ``GO_Err``
   * - reset
     - reset its side of the link whenever ``core_rst_n`` is low, discard the messages in flight, and advertise its credits afresh after the reset. The block leaves reset with no credit, no buffer line and no snoop outstanding

The block returns its own H2D credits one per cycle from the fourth ``core_clk`` edge after ``core_rst_n`` is sampled high. It returns 4 snoop credits, 4 response credits and 2 data credits, and later a credit for each slot that it frees, at most one per cycle on each channel.

Every buffer line is held from its grant until its write completes, so the sustained write rate depends on the controller's completion time (Interface chapter, section Buffer lines). One line per core cycle (54.4 GB/s) needs the controller to complete every write within 57 core cycles (67 ns) of its issue. A longer completion time of C core cycles gives 64/(C + 7) lines per cycle. The top bench gives 54.40 GB/s for every seed from 1 to 12 with a controller that meets this (run 014). Design review DR-25 records the limit and makes no change in this release. If your host completes writes more slowly, the change to make is a table of pending writes without their data, from which the controller forwards a pending write's data.

Credits, opcodes and the outcome of every meeting of two requests on one address are given in the Interface chapter, sections Host messages and Ordering on one address or resource.

Channel controllers
-------------------

Each channel controller forwards its own 400 MHz clock on ``chN_clk`` together with its data, and the channel's budget counts from that clock's edge at the block's pin. A controller must keep ``chN_valid`` and the beat stable until ``chN_ready`` takes it, and must expect ``chN_ready`` to stay low during any reset of the channel or the core. Beats that were taken just before a core reset may be applied or discarded.

Register ring
-------------

The ring master drives ``ring_in_*`` and reads ``ring_out_*`` on ``ring_clk``. The ring has no flow control, so the master must keep at most one request open per node and leave at least one empty slot in every 9 consecutive ``ring_clk`` cycles (design review DR-28). An acknowledge then leaves its node within 100 ``ring_clk`` cycles of the request. The master must send a request again when it comes back as a retry flit, and treat an error flit as an access that may or may not have taken effect. After a ring reset it may send its first flit at edge ``k + 3`` (see Resets).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 17 27 14 12 12 18

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - chip clock generator, east edge
     - 1,176 ps (850 MHz)
     - 35 ps
     - 8 ps
     - ports and top
   * - ``ch0_clk`` to ``ch7_clk``
     - each channel controller, forwarded with its data, north or south edge
     - 2,500 ps (400 MHz)
     - 75 ps
     - 8 ps
     - write side of its port's FIFO
   * - ``ring_clk``
     - chip, west edge
     - 10,000 ps (100 MHz)
     - 300 ps
     - 8 ps
     - register ring
   * - ``scan_clk``
     - tester, west edge
     - 10,000 ps (100 MHz)
     - 300 ps
     - 8 ps
     - every flip-flop, in shift mode only

The constraints of both modes add 5 % of on-chip variation to cells and nets, and 10 % to the register files. All functional clocks are asynchronous to each other, and every crossing inside the block is synchronized. Every clock must run while any reset is low, because each reset is applied synchronously and its handshakes cross between domains. This holds for the channel clocks too, so a channel controller must keep forwarding its clock while it is held in reset.

Latency
~~~~~~~

The latency at the block's pins runs from each clock pin through the top's tree and the port's own tree to the registers. The project's clock check measured its range over every register of the hierarchy at SS and FF. The Liberty views carry the latency of their own corner in their arcs.

.. list-table:: Clock latency from the pins of ``wmb_top`` to the registers (run 014)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 467.4 to 524.9 ps
     - 268.1 to 297.2 ps
   * - each ``chN_clk``
     - 194.5 to 201.1 ps
     - 116.0 to 123.4 ps
   * - ``ring_clk``
     - 398.7 to 422.0 ps
     - 234.2 to 252.7 ps
   * - ``scan_clk``, shift mode
     - 473.6 to 543.0 ps
     - 280.9 to 327.1 ps

The hand-off list ``wmb_top.latency.csv`` gives the mean latency at every corner, measured in each views session with only that corner loaded. It gives the top's own registers and the ports' registers apart. A port's registers count from the arrival at its clock pin plus the port's own latency.

.. list-table:: Mean register latency from the clock pins of ``wmb_top`` (views of run 014's layout)
   :header-rows: 1
   :widths: 22 22 18 18 18

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``core_clk``
     - top
     - 469.3 ps
     - 344.6 ps
     - 273.1 ps
   * - ``core_clk``
     - ports
     - 449.8 ps
     - 330.0 ps
     - 263.6 ps
   * - ``ring_clk``
     - top
     - 391.4 ps
     - 288.8 ps
     - 228.9 ps
   * - ``ring_clk``
     - ports
     - 378.6 ps
     - 283.5 ps
     - 229.0 ps
   * - each ``chN_clk``
     - its port
     - 187.0 to 187.2 ps
     - 140.0 to 140.2 ps
     - 114.1 to 114.3 ps
   * - ``scan_clk``, shift mode
     - top
     - 496.1 ps
     - 372.1 ps
     - 302.1 ps
   * - ``scan_clk``, shift mode
     - ports
     - 504.6 ps
     - 375.9 ps
     - 303.5 ps

The limits are 600 ps of insertion from a pin of the top and 100 ps of skew across the hierarchy outside the scheduled pins. The worst figures are 543.0 ps and 69.4 ps, both on ``scan_clk`` at SS (run 014).

A port's registers are clocked at the arrival at its clock pin plus the port's own latency below. The top balances its registers against the ports' with the SS figures.

.. list-table:: Mean register latency from the clock pins of ``wmb_port`` (run 014)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 228.6 ps
     - 164.2 ps
     - 129.5 ps
   * - ``ch_clk``
     - 173.0 ps
     - 129.3 ps
     - 105.0 ps
   * - ``ring_clk``
     - 232.8 ps
     - 170.6 ps
     - 134.7 ps
   * - ``scan_clk``
     - 233.8 ps
     - 169.4 ps
     - 134.6 ps

The host budget counts from the mean ``core_clk`` arrival at the block's registers. You must balance the controller's own ``core_clk`` registers to that mean arrival. The block's Liberty arcs count from its ``core_clk`` pin and include the latency at each corner.

Resets
------

``core_rst_n``, ``ch0_rst_n`` to ``ch7_rst_n`` and ``ring_rst_n`` are active low and asynchronous to every clock. Each is synchronized by two flip-flops of its own clock inside the block and then applied synchronously, so you can drive it from any domain or from a pad.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 36

   * - Reset
     - Minimum low
     - What it clears
     - After release
   * - ``core_rst_n``
     - 100 ns
     - every port's core logic and FIFO read side, the top's logic, credits, buffer lines and open ring accesses. It is also the reset of the CXL.cache link
     - the block returns its H2D credits one per cycle from the fourth ``core_clk`` edge after ``core_rst_n`` is sampled high, and no ``chN_ready`` rises before that edge
   * - ``chN_rst_n``
     - 100 ns
     - channel ``N``'s ingress FIFO and the beats in it. Lines already merged stay where they are
     - ``chN_ready`` rises once both sides of the FIFO are out of reset and each has seen the other leave it
   * - ``ring_rst_n``
     - 60 ns
     - every ring node's flit register and open access. Registers keep their values
     - every node handles flits from ``ring_clk`` edge ``k + 3``, where edge ``k`` samples ``ring_rst_n`` high

No order is required between the resets. They may be applied and released in any order and may overlap in any way, and a reset may start in any cycle of a transfer between clocks. The minimum of 100 ns is 40 ``chN_clk`` cycles and 10 ``ring_clk`` cycles, which covers the FIFO's reset handshake in both directions and lets the ring nodes see a core reset. Every clock must run while any reset is low.

While ``core_rst_n`` is low, ``d2h_*_valid`` and ``h2d_*_credit`` are low from the fourth ``core_clk`` edge after it falls, every ``chN_ready`` from the sixth ``chN_clk`` edge, and the ring nodes answer their requests with retry flits from the sixth ``ring_clk`` edge. A ring access that is open when a core reset starts ends with an error flit. The other bounds are given in the Interface chapter, section Resets.

A core reset is also a link reset. You must tie the controller's link reset to ``core_rst_n`` or to the same source, so that neither side comes out of reset with the other's credits.

The four-state start check releases ``ring_rst_n`` at 60 ns and ``core_rst_n`` and every channel reset at 100 ns, with every clock running, and finds no unknown control output of either level's RTL in the 2,000 core cycles that follow (run 014).

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 32

   * - Pins
     - Mode
     - Outside budget, in and out
     - Counted from
   * - host, ``d2h_*`` and ``h2d_*``
     - func
     - 470 ps
     - mean ``core_clk`` arrival at the block's registers
   * - channel, ``chN_valid``, ``chN_data``, ``chN_be``, ``chN_addr``, ``chN_offset`` and ``chN_ready``
     - func
     - 1,250 ps
     - the edge of ``chN_clk`` at the pin
   * - ``chN_rst_n``
     - func
     - 1,250 ps in, within 2,500 ps in all to the port's synchronizer
     - the edge of ``chN_clk`` at the pin
   * - ``core_rst_n``, ``ring_rst_n``
     - func
     - none. The block takes up to 1,176 ps and 10,000 ps from the pin to its synchronizers
     - the pin, without clock latency
   * - ring, ``ring_in_*`` and ``ring_out_*``
     - func
     - 5,000 ps
     - mean ``ring_clk`` arrival at the block's registers
   * - ``scan_out[35:32]``
     - func
     - 588 ps
     - mean ``core_clk`` arrival at the block's registers
   * - every input and output
     - shift
     - 5,000 ps
     - mean ``scan_clk`` arrival at the block's registers

Every minimum delay is 0 ps, and the resets have no hold check, because each goes straight into a two-flop synchronizer. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output. The timing views are written without the driving cell, so your own drivers and loads apply.

Every host and ring data pin has its first or last cell within 9 um of it, centre to centre, so the net between the pin and the block's buffer is short and a view's pin capacitance is close to what your driver sees. The rows begin 2.16 um inside the die, and the ring outputs, which stand below the first row of the spine at the west edge, have their buffers 6 to 9 um away. The boundary stage puts such a buffer (``BUFx4f_ASAP7_75t_L``) at 103 host inputs whose first cell stood up to 81 um away, and the largest host input capacitance in the SS view is 2.4 fF (run 018). The clock pins keep their trees as the flow builds them: ``core_clk`` presents 11.8 fF and ``ring_clk`` 9.6 fF.

You must take every reset input as asynchronous at the chip and set no timing check on it against a clock. The block bounds each reset from its pin to its synchronizer with a maximum delay that ignores clock latency. A Liberty view can't carry that exception, so the reset arcs of the views show the capture latency as a negative setup time and mean nothing at the chip.

Every output of the block is driven from a flip-flop, except ``scan_out``, whose chains 0 to 31 leave through an AND gate with ``scan_en`` and are low outside shift. The block's timing views carry the arcs of both modes, and its constraints tie the other mode's clocks and scan pins low in each mode (see Scan), so a toggling pin there is not timed.

Power
-----

The block is fed through M8 and M9 from a bump array over it. Each rail has a 16 um square pad every 40 um in both directions, and the VSS array is offset by half a pitch in both directions from the VDD array, so that every edge of the die has bumps of both rails. Every pad lands on each M9 strap of its rail that it covers.

.. list-table:: Bump array (run 014)
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - VDD
     - VSS
   * - pad
     - 16 um square
     - 16 um square
   * - pitch, in x and in y
     - 40 um
     - 40 um
   * - centre of the first pad, from the die's south-west corner
     - 20 um, 20 um
     - 40 um, 40 um
   * - pads
     - 90
     - 80
   * - feed points
     - 1,728
     - 1,408

A feed point is a square of the strap's width on an M9 strap under a pad. The IR analyses take the feed points as the rails' ideal sources, and ``signoff/wmb_top.power.toml`` lists them. Any drop in the package and the bumps is outside the block's budget.

.. list-table:: Supply pins (run 014)
   :header-rows: 1
   :widths: 16 10 74

   * - Level
     - Layer
     - Pins
   * - ``wmb_top``
     - M9
     - VDD and VSS straps 1.8 um wide, every 6.25 um a net, running from south to north across the core
   * - ``wmb_port``
     - M6
     - VDD and VSS straps 0.288 um wide, every 5.4 um a net, running from west to east across the port. The top crosses each with M7 straps of its net every 2.7 um

The static IR-drop limit of 3 % per rail is shared between the levels, 1.0 % inside a port and 2.0 % in the top's grid, because a port's own drop adds to the top grid's drop at the port's pins. The drop depends on the power that each analysis assumes, above all on the register files. The specification gives 1.2 mW per 64x64 and 0.9 mW per 32x46 register file, 110.4 mW for all 96 (Specification chapter, section Layers and power). Sign-off's IR check adds that figure to the power of the kit's typical view. It therefore counts each register file at 5.8 to 5.9 mW and the whole top at 620.4 mW (run 014). The project's own check of the top runs the same analysis with each register file at the specification's figure alone, and counts the top at 168.4 mW (run 014). The top's grid is designed to meet its share at sign-off's power.

.. list-table:: Static IR drop (run 014)
   :header-rows: 1
   :widths: 24 30 10 36

   * - Analysis
     - Power assumed
     - Limit
     - Worst drop
   * - ``wmb_port``, sign-off
     - 70.73 mW, register files at the typical view plus 1.2 or 0.9 mW
     - 1.0 %
     - 0.55 % (3.87 mV) on the worse rail
   * - ``wmb_top``, sign-off
     - 620.4 mW, register files at the typical view plus 1.2 mW, each port at the 70.73 mW of its own run
     - 2.0 %
     - VDD 1.45 % (10.2 mV), VSS 1.59 % (11.1 mV)
   * - ``wmb_top``, the project's check
     - 168.4 mW, register files at 1.2 or 0.9 mW
     - 2.0 %
     - VDD 0.77 % (5.4 mV), VSS 0.72 % (5.0 mV)

At sign-off's power the worst drops of the two levels add up to less than the 3 % limit. Every figure is static, with ideal supplies at the feed points.

Scan
----

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` at the west edge, four in each port and four in the top's own logic. Chain ``4p + c`` is chain ``c`` of port ``p``, and chains 32 to 35 are the top's. The chains are ordered by clock group and by placement. A chain inverts where its length is odd, because the scan flip-flop has only an inverting output.

.. list-table:: Scan chains (run 014)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flip-flops each
     - Inverting
   * - ``4p``, for ``p`` from 0 to 7
     - 1,391
     - yes
   * - ``4p + 1`` and ``4p + 2``
     - 1,393
     - yes
   * - ``4p + 3``
     - 1,394
     - no
   * - 32, 33 and 34
     - 2,693
     - yes
   * - 35
     - 2,694
     - no

The block holds 55,341 flip-flops, 5,571 in each port and 10,773 in the top's own logic. The shift check traced every chain of both levels' routed netlists against the chains as stitched, and shifted through all 36 (run 014).

.. list-table:: Pins held in each mode
   :header-rows: 1
   :widths: 14 36 20 30

   * - Mode
     - Held at 0
     - Held at 1
     - Running
   * - functional
     - ``scan_mode``, ``scan_en``, ``scan_clk``, ``scan_in[35:0]``
     -
     - ``core_clk``, every ``chN_clk``, ``ring_clk``
   * - shift
     - ``core_clk``, every ``chN_clk``, ``ring_clk``
     - ``scan_mode``, ``scan_en``
     - ``scan_clk``, at up to 100 MHz

In shift mode a clock multiplexer at the root of every functional tree selects ``scan_clk``, and every flip-flop shifts. ``scan_out[31:0]`` are low while ``scan_en`` is low, and ``scan_out[35:32]`` follow the last flip-flops of the top's chains in functional mode. The shift was checked with every reset held high and every other input at 0.

Scheduled clock pins
--------------------

The clock tree takes the clock pins of every register file off its branch early, at both levels, so that the register files' inputs meet hold at FF without padding. Their typical view gives each input 50 ps of hold at FF, 55 ps with the derate, against about 30 ps of a scan flip-flop's clock-to-output. Padding would take about three hold buffers on each of the 1,486 register-file inputs of a port and the 1,136 of the line buffer, which breaks the cap of 8 % of cell area for hold buffers (design review DR-8). The offset is made of clock buffers left out of the register files' branch, so it grows from FF to SS.

.. list-table:: Clock pins scheduled early, planned and routed (run 014)
   :header-rows: 1
   :widths: 10 24 14 18 34

   * - Level
     - Pins
     - Planned at SS, FF
     - Routed at SS, FF
     - Reason
   * - ``wmb_port``
     - ``rclk`` and ``wclk`` of ``u_lookup.u_tag0`` and ``u_tag1`` (4)
     - 75 ps, 35 ps
     - 80.6 to 84.9 ps, 41.7 to 46.4 ps
     - the tag read starts the L1 loop, so the early clock gives the read its setup and the write pins their hold at FF
   * - ``wmb_port``
     - ``rclk`` and ``wclk`` of ``u_merge.u_merge0`` to ``u_merge7`` (16)
     - 75 ps, 35 ps
     - 75.5 to 81.2 ps, 36.1 to 42.3 ps
     - the merge data is written in W from flip-flops, so the early clock gives the write pins their hold at FF without padding
   * - ``wmb_port``
     - ``rclk`` and ``wclk`` of ``u_merge.u_valid`` (2)
     - 75 ps, 35 ps
     - 83.1 to 83.7 ps, 44.6 to 45.1 ps
     - the byte-valid row is written in W from flip-flops, so the early clock gives the write and mask pins their hold at FF without padding
   * - ``wmb_top``
     - ``rclk`` and ``wclk`` of ``u_line_buffer.u_buf0`` to ``u_buf7`` (16)
     - 80 ps, 50 ps
     - 77.5 to 83.5 ps, 44.6 to 50.7 ps
     - the line buffer's inputs come from the top's flip-flops, so the early clock gives them their hold at FF, and the read data gains the offset for setup

Every routed offset lies within 20 ps of its plan and under the 150 ps limit. The port's pins repeat in each of ``u_port0`` to ``u_port7``. The hand-off list ``LEVEL.scheduled_skew.csv`` gives every scheduled pin with its planned offset at SS and FF, its routed offset at SS, TT and FF, and its reason. These pins are inside the block and ask nothing of you. If you check the block's clock skew yourself, leave them out, as the block's own checks do.

Open items and limits
---------------------

The current design corrects the faults of the design review's section Findings at the pins, and both levels were laid out again (run 018). The port's sign-off gives SIGNOFF PASS. The top's sign-off gives SIGNOFF PASS (run 018). Release 1.0 (run 016), signed off from a clean checkout under the release bars, and release 1.1 (run 017) stand at their own commits. The table collects every known limit and miss. The sign-off pending list is empty.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Figure or state
     - Where it stands
   * - timing views against flat timing
     - within 5.0 ps at SS, TT and FF for every group of pins. The largest difference is 4.2 ps on scan input setup at SS (run 018)
     - closed (see Hand-off views)
   * - DRC coverage
     - the deck runs on a sample of windows. On the current layouts sign-off's draw checked 303 of the top's 1,512 windows and 36 of the port's 117, with 0 violations, and no further seeds were drawn (run 018). On earlier layouts 5 draws checked 605 of release 1.1's top windows and 11 draws 90 of the port's (run 017), and 14 draws 936 of release 1.0's top windows (run 016)
     - passed on the windows drawn
   * - ``make signoff`` end to end
     - run once from a clean checkout of release 1.0 under the release bars (run 016). The current design's run 018 was made in a build folder that held its layouts, with ``--record``, and no release run has been made of it. The top's sign-off run spends hours in two timing audits that trace each of its signal ports by itself on one thread, the second after the first
     - open
   * - spine height (design review DR-30)
     - 84.24 um against the planned 40 to 70 um, because synthesis merges the line selection at the spine's east end. The die is 24 um taller than planned
     - not changed in this release
   * - write completion (design review DR-25)
     - one line per core cycle needs every write completed within 57 core cycles (67 ns) of its issue
     - not changed in this release. The controller must meet it (see CXL.cache controller)
   * - register-file timing
     - typical-only view with a 10 % derate. Every timing figure that involves a register file is an estimate
     - stands
   * - directed bench cases
     - DR-22 (a response overtaken by a snoop), DR-23 (a merge in the cycle of the line's read) and DR-27 (queued read-out) are reached by random traffic only. DR-5 (the buffer's write port) is reached by traffic only, because a grant is not visible at the pins
     - no directed case yet
   * - ring master's slot rule (design review DR-28)
     - kept by the bench's master and not tested against a master that breaks it
     - the master must keep it (see Register ring)
   * - held merged write (design review DR-38)
     - the host protocol model takes each address's snoop on its own, without the block's queue, and does not reach the case. The top bench's ``reset`` run of seed 6 covers it, and ``snoop_stream`` the bound on the wait (PF-2)
     - covered by the bench only
   * - snoop at the same edge as a ``GO`` or write completion
     - the top bench accepts either answer where a snoop meets a ``GO`` or a write completion at the same edge
     - bench limit
   * - surviving mutants
     - in run 018 the benches caught 96.7 % of all mutants and 95.0 % in control logic in the port's draw, and 96.7 % and 90.0 % in the top's, against 85 % and 70 %. Two of the top's three survivors and both of the port's are not visible at the pins. The third inverts ``r_valid`` in the port's read-out request of queued lines and deadlocks the port. The top's ``merge`` run now has a case that fails on it, and sign-off's mutant check has not been run again since
     - see the Testbenches guide, section Mutants that survive
   * - D2H rate after the read-out change (design review DR-37)
     - 54.40 GB/s for seeds 1 to 12, run with Verilator only. The four-state simulator has not run the workload since the change
     - stands
   * - bench fault list
     - every listed fault fails its run. The port's read-out before DR-37 and the top's merged write before DR-38 failed on the earlier RTL, and the three faults PF-1 to PF-3 on release 1.1's RTL. Sign-off's bench check passed 18 of 18 items on the port and 25 of 25 on the top (run 018)
     - closed in run 018

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/wmb_port/`` and ``build/handoff/wmb_top/``, where ``LEVEL`` stands for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Contents
   * - ``LEVEL.gds``
     - the merged layout. The top's contains the port layout as a cell placed eight times
   * - ``LEVEL.lef``
     - the abstract, with pins, obstructions and supply pins
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, each written in a session with only its own corner loaded, from constraints without a driving cell. They carry the arcs of both modes. The port's come from its routed database and extraction. The top's come from both levels' netlists and extractions, so that no view of the port stands inside them
   * - ``LEVEL.v``
     - the final netlist with the scan chains
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the routed extraction for each corner. The kit gives one extraction rule set, so the three files are equal, and the corners differ only in the timing of the cells and macros
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the two modes, which stand alone (see Hand-off constraints below)
   * - ``LEVEL.scheduled_skew.csv``
     - every scheduled clock pin with its planned offset at SS and FF, its routed offset at SS, TT and FF, and its reason
   * - ``LEVEL.latency.csv``
     - each clock's mean register latency from the level's clock pin at SS, TT and FF
   * - ``wmb_top.bumps.csv``, top only
     - every bump pad with its rail, centre and size
   * - ``wmb_top.supply_pins.csv``, top only
     - the supply pin map, every VDD and VSS pin shape of the abstract with its layer and rectangle

The text views (abstracts and tables) are also committed in ``views/``, and sign-off compares them with each new build. The top's own build reads the port only through the abstract, the timing views, ``wmb_port.latency.csv`` and the GDS, and its synthesis takes only the port's module header from the RTL, as a black box. The top's flat timing views also read the port's netlist and extraction. ``make top-from-views`` builds release 1.0's top and the boundary ECO again from ``build/handoff/wmb_port/`` alone.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off constraints read in any SDC timer without other files. The host, ring and scan budgets count from the clock pin of one named register of the block, by ``-reference_pin``, and a comment above each group names the register, its early and late clock arrival at SS, TT and FF, and the mean arrival of the clock's registers that it stands for. The register nearest the mean differs from corner to corner, so the file names the register whose offset from each corner's nearest one is steadiest, and moves every budget that counts from it by that offset: the late offset for a maximum delay and the early one for a minimum, taken off an input's delay and added to an output's. Its timing then matches each corner's nearest register within 0.04 ps for the port's ``core_clk`` and ``ring_clk``, 0.10 ps for the port's ``scan_clk``, 0.29 ps and 0.04 ps for the top's ``core_clk`` and ``ring_clk``, and 0.63 ps for the top's ``scan_clk``, whose offsets are the largest (-9.75 ps late, -7.76 ps early). The rest of each file equals the working constraints, without the ``source`` line.

The block's working constraints in ``constraints/`` find that register when they are read, with the sign-off command's helper, as its documentation prescribes. ``make handoff-sdc-check`` times each level's hand-off netlist and SPEF at SS and FF twice, once with the working constraints and the helper, and once with the hand-off file in a plain timer that cannot see the sign-off install. The hand-off file must read without a warning, and every group of pins must keep its worst setup and hold slack within 1.0 ps.

.. list-table:: Reference registers of the hand-off constraints, clock arrival early to late in ps (run 018)
   :header-rows: 1
   :widths: 13 10 33 15 15 14

   * - Level, mode
     - Clock
     - Register (clock pin ``CLK``)
     - SS
     - TT
     - FF
   * - port, func
     - ``core_clk``
     - ``u_lookup.line_pending[53]$_DFFE_PP_``
     - 213.4 to 257.1
     - 153.7 to 183.1
     - 121.3 to 142.9
   * - port, func
     - ``ring_clk``
     - ``u_ring_node.ring_out_data[21]$_DFF_P_``
     - 208.3 to 244.1
     - 152.9 to 178.0
     - 120.7 to 139.6
   * - port, shift
     - ``scan_clk``
     - ``u_lookup.w_lanes[3]$_DFF_P_``
     - 228.6 to 272.4
     - 164.0 to 193.3
     - 129.2 to 150.9
   * - top, func
     - ``core_clk``
     - ``u_host_if.snoop_slot[3].slot_snoop[21]$_DFF_P_``
     - 408.0 to 472.1
     - 298.3 to 343.5
     - 235.8 to 270.5
   * - top, func
     - ``ring_clk``
     - ``u_ring_node.held_data[8]$_DFFE_PP_``
     - 374.5 to 433.4
     - 274.1 to 315.5
     - 216.1 to 247.2
   * - top, shift
     - ``scan_clk``
     - ``u_arbiter.line_data[385]$_DFF_P_``
     - 484.4 to 559.5
     - 357.4 to 411.2
     - 285.5 to 327.0

If you time the block by its Liberty views, where these registers are not visible, count the same budgets from the clock pin plus the midpoint of the register's early and late arrival at your corner, as the table gives it. Note that ``LEVEL.latency.csv`` gives a lower mean latency than these midpoints (the top's ``core_clk`` 415.6 ps at SS against 440.1 ps, the port's 226.0 ps against 235.3 ps). The two sessions count their registers differently, and the difference has not been traced yet, so take the budgets from the table above.

Each level's constraints hold its own share of a reset path. The top bounds each reset from its die pin to the ports' pins within 400 ps for ``core_rst_n`` and ``ring_rst_n``, and within 1,400 ps of the channel clock's edge for ``chN_rst_n``, whose die pin carries the 1,250 ps channel budget. Each port's constraints take those arrivals as input delays on its reset pins and bound each reset to one period of its clock from there. If you sign off with both levels' hand-off constraints and views, the two levels together hold every reset path within one period.

In run 018's check the largest difference of any group was 0.1 ps in the port and 0.6 ps in the top (``shift`` at FF, host input hold). The ports that case analysis holds in a mode, and the unread ``h2d_req_opcode`` inputs, start no path and are left out on both sides.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's views were timed against flat timing of both levels' netlists and extractions at the top's pins, with the same budgets, counted from the same reference arrivals, and without the reconvergence credit that flat timing takes between a boundary register and the reference register on the block's own tree, since a register of yours shares no clock path with the block below its pin. Every group of pins agrees within 5.0 ps at SS, TT and FF (run 018). The largest difference is 4.2 ps on scan input setup at SS, where the view is the more pessimistic. Its paths were not traced. The ``core_clk`` pin carries its routed net to the root of the block's tree as one capacitance in the view (11.8 fF), which your clock driver sees whole.

.. list-table:: Worst slack at the top's pins, flat timing against the views, SS (run 018)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Pins
     - Setup, flat
     - Setup, view
     - Hold, flat
     - Hold, view
   * - host inputs
     - 111.7 ps
     - 112.2 ps
     - 59.9 ps
     - 57.4 ps
   * - host outputs
     - 125.2 ps
     - 121.2 ps
     - 68.0 ps
     - 68.3 ps
   * - channel inputs
     - 508.6 ps
     - 507.9 ps
     - 126.6 ps
     - 124.5 ps
   * - ring inputs
     - 3,616.6 ps
     - 3,617.0 ps
     - 276.3 ps
     - 273.7 ps
   * - ring outputs
     - 3,324.4 ps
     - 3,321.4 ps
     - 536.2 ps
     - 536.6 ps
   * - scan inputs, shift
     - 3,794.0 ps
     - 3,789.8 ps
     - 62.1 ps
     - 60.1 ps
   * - scan outputs, shift
     - 3,638.4 ps
     - 3,635.8 ps
     - 155.2 ps
     - 153.9 ps

The macro timing rests on a typical-only view with a 10 % derate, so every figure in the Liberty views that involves a macro is an estimate.
