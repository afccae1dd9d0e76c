Interface
=========

Citadelle-WMB is seen from outside as eight flash-channel ingress ports, one CXL.cache host port, a register ring and the scan ports. Each port partition ``wmb_port`` is also seen by the top through its line bus. This chapter gives every port, register and message, and the outcome wherever two requests meet on one address or resource. It is the reference for verification.

Every signal is active high unless its name ends in ``_n``. A transfer on a valid/ready interface happens at a rising clock edge at which both are high. Bit 0 of a byte lane is the least significant. Byte ``b`` of a 64-byte line is ``data[8*b+7:8*b]``, and ``mask[b]`` marks it valid.

Ports of ``wmb_top``
--------------------

Channel ``N`` runs from 0 to 7. All host signals are in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core and link reset
   * - ``chN_clk``
     - in
     - 1
     - channel clock, 400 MHz, forwarded with the channel's data
   * - ``chN_rst_n``
     - in
     - 1
     - channel reset
   * - ``chN_valid``
     - in
     - 1
     - beat valid (``chN_clk``)
   * - ``chN_ready``
     - out
     - 1
     - ingress FIFO can take a beat (``chN_clk``)
   * - ``chN_data``
     - in
     - 64
     - beat data, byte ``j`` lands on line byte ``chN_offset + j``
   * - ``chN_be``
     - in
     - 8
     - byte enables of ``chN_data``
   * - ``chN_addr``
     - in
     - 46
     - line address (byte address divided by 64)
   * - ``chN_offset``
     - in
     - 6
     - line byte at which beat byte 0 lands
   * - ``d2h_req_valid``
     - out
     - 1
     - D2H request
   * - ``d2h_req_opcode``
     - out
     - 3
     - see `Host messages`_
   * - ``d2h_req_addr``
     - out
     - 46
     - line address
   * - ``d2h_req_cqid``
     - out
     - 6
     - buffer line that owns the request
   * - ``d2h_req_credit``
     - in
     - 1
     - one request credit returned per cycle asserted
   * - ``d2h_data_valid``
     - out
     - 1
     - D2H data, one whole line per transfer
   * - ``d2h_data_fwd``
     - out
     - 1
     - 0: write data for ``d2h_data_tag`` as CQID, 1: snoop data for ``d2h_data_tag`` as UQID
   * - ``d2h_data_tag``
     - out
     - 12
     - CQID (zero-extended) or UQID
   * - ``d2h_data_data``
     - out
     - 512
     - line data
   * - ``d2h_data_credit``
     - in
     - 1
     - one data credit returned per cycle asserted
   * - ``d2h_rsp_valid``
     - out
     - 1
     - snoop response
   * - ``d2h_rsp_opcode``
     - out
     - 2
     - see `Host messages`_
   * - ``d2h_rsp_uqid``
     - out
     - 12
     - UQID of the snoop
   * - ``d2h_rsp_void``
     - out
     - 1
     - the write with CQID ``d2h_rsp_cqid`` now holds stale data
   * - ``d2h_rsp_cqid``
     - out
     - 6
     - CQID of the voided write
   * - ``d2h_rsp_credit``
     - in
     - 1
     - one response credit returned per cycle asserted
   * - ``h2d_req_valid``
     - in
     - 1
     - snoop
   * - ``h2d_req_opcode``
     - in
     - 2
     - see `Host messages`_
   * - ``h2d_req_addr``
     - in
     - 46
     - line address
   * - ``h2d_req_uqid``
     - in
     - 12
     - snoop tag, returned in the response
   * - ``h2d_req_credit``
     - out
     - 1
     - one snoop credit returned per cycle asserted
   * - ``h2d_rsp_valid``
     - in
     - 1
     - host response to a D2H request
   * - ``h2d_rsp_opcode``
     - in
     - 3
     - see `Host messages`_
   * - ``h2d_rsp_cqid``
     - in
     - 6
     - CQID of the request answered
   * - ``h2d_rsp_credit``
     - out
     - 1
     - one response credit returned per cycle asserted
   * - ``h2d_data_valid``
     - in
     - 1
     - H2D data, one whole line per transfer
   * - ``h2d_data_cqid``
     - in
     - 6
     - CQID of the RdOwn answered
   * - ``h2d_data_data``
     - in
     - 512
     - line data
   * - ``h2d_data_credit``
     - out
     - 1
     - one data credit returned per cycle asserted
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 52
     - ring flit, see `Register ring`_
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every chain
   * - ``scan_in``
     - in
     - 36
     - chain inputs, chain ``4p+c`` is chain ``c`` of port ``p``, chains 32 to 35 are the top's own
   * - ``scan_out``
     - out
     - 36
     - chain outputs, numbered as ``scan_in``; chains 0 to 31 are low while ``scan_en`` is low

Ports of ``wmb_port``
---------------------

The port partition has the channel signals without the number, and ``scan_in[3:0]`` and ``scan_out[3:0]`` for its four chains. The line bus and ``line_ready`` are in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - as at the top
   * - ``ch_clk``, ``ch_rst_n``, ``ch_valid``, ``ch_ready``, ``ch_data``, ``ch_be``, ``ch_addr``, ``ch_offset``
     - 
     - 
     - as ``chN_*`` at the top
   * - ``line_valid``
     - out
     - 1
     - a line is held on the bus
   * - ``line_kind``
     - out
     - 1
     - 1: full line (all 64 bytes valid), 0: partial line. An evicted line whose 64 bytes are all valid is sent as full
   * - ``line_addr``
     - out
     - 46
     - line address
   * - ``line_mask``
     - out
     - 64
     - valid bytes (all ones for a full line)
   * - ``line_data``
     - out
     - 512
     - line data, bytes outside ``line_mask`` are don't-care
   * - ``line_ready``
     - in
     - 2
     - bit 1 takes a full line, bit 0 a partial line
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 
     - 
     - as at the top
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the port's chains

Every output of both levels is driven from a flip-flop, except ``scan_out``. At the top, chains 0 to 31 leave through an AND gate with ``scan_en``.

Latency
-------

A beat taken at a ``chN_clk`` edge reaches the FIFO output no later than the fourth ``core_clk`` edge after the second ``chN_clk`` edge that follows it. From the FIFO output to ``d2h_req_valid`` of the ``ItoMWr`` that carries it, a beat that completes a full line takes at most 10 ``core_clk`` cycles when no other line contends and the D2H channels have credit. Seen at the pins, the limit is therefore 2 ``chN_clk`` cycles plus 14 ``core_clk`` cycles.

Channel ingress
---------------

A beat is taken when ``ch_valid`` and ``ch_ready`` are high at a rising edge of ``ch_clk``. ``ch_ready`` is high whenever the ingress FIFO has room and neither side of the FIFO is in reset, so a source that keeps ``ch_valid`` high sees one beat taken per ``ch_clk`` cycle until the FIFO fills. The FIFO is drained at one beat per ``core_clk`` cycle, which is more than twice the channel's rate, so it fills only while the pipeline stalls on a set conflict or the line bus is held.

Beat byte ``j`` with ``ch_be[j]`` set is written to byte ``ch_offset + j`` of line ``ch_addr``. The outcome of special beats:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - ``ch_be`` is zero
     - taken and discarded, no line is touched
   * - an enabled byte would land past byte 63
     - taken and discarded whole, ``ERRORS`` counts it
   * - two beats of one channel write one byte
     - the later beat's value is kept
   * - beats of two channels write one byte
     - the order is free, the line ends with one of the two values

Beats of one channel are applied in the order taken. A line leaves the port as a full line once all 64 bytes are valid, or as a partial line when it is evicted by a timeout or a set conflict. Once a line has left, the next beat for its address starts a new line. Lines of one address leave the port in the order in which they were started, so a later line's bytes are always applied over an earlier one's.

Line bus
--------

The port holds a line on ``line_*`` until it is taken. A line is taken at a rising edge of ``core_clk`` at which ``line_valid`` and ``line_ready[line_kind]`` are high. The port may present its next line in the following cycle. The top may raise ``line_ready`` without a line being held, which takes nothing. ``line_ready`` comes from a flip-flop at the top.

Timeout eviction
----------------

A line that has taken no beat for ``TIMEOUT`` core cycles is evicted as a partial line. ``line_valid`` for it rises no earlier than ``TIMEOUT`` and no later than ``TIMEOUT + 128`` core cycles after its last beat, provided the line bus is free, the FIFO leaves the pipeline empty slots and no other line expires in the same window. Idle time counts from the beat's FIFO output (section Latency). Each further line that expires with it may add 16 cycles. A timeout eviction never takes a beat's slot. While a beat for the same line is between lookup and the byte-valid write, the timeout is dropped, and the beat starts the line's idle time again. ``CTRL.TIMEOUT_EN`` at 0 stops timeout evictions.

Set conflicts and line slots
----------------------------

The tag table has 32 sets of 2 ways. A beat whose address misses both ways of its set while both hold live lines evicts the least recently used way as a partial line, and then allocates it. With a pending way in the set, the beat stalls without choosing a victim. A beat of the victim's address that is already between lookup and the byte-valid write is included in the victim's line.

A line slot that has been invalidated (full, timed out or chosen as victim) is pending until its data has been read out of the merge table. A pending slot is not reused and does not hit. A line is queued once, in the cycle its byte-valid row becomes all ones, or when it is evicted. A beat that has already passed lookup when its line becomes full joins that line, and its bytes leave with it. The next beat of the address, one cycle behind, sees the invalidation and starts a new line.

A line that can go to the line bus register at once is read out directly. Otherwise its slot waits in the eviction queue, which has an entry for every slot. A queued line's address and mask are read again from the tag and valid tables through a lookup slot, which the read-out takes ahead of the FIFO's next beat. Each queued line therefore costs one beat slot, and a stalled beat can never block the line that it waits for. Once the queue is empty, lines are read out directly again and cost no slot.

A victim is chosen only when both ways hold valid lines. A beat held in lookup reads the tag table again, so it never hits on tags read before an insert that has since left the bypass. A timeout whose way has taken a new line since the timeout was chosen is dropped. A beat that finds no usable way (both ways pending, or one pending and the other holding another address) stalls in lookup until one is free, and the FIFO holds the beats behind it. ``CONFLICTS`` counts the cycles in which a beat is stalled for a conflict or a pending slot.

Host messages
-------------

The host port is the transaction interface of the CXL.cache controller that abuts the block. The block sees the controller's write-data buffer only through the D2H data credits.

.. list-table:: D2H request opcodes
   :header-rows: 1
   :widths: 12 20 68

   * - Code
     - Name
     - Meaning
   * - 1
     - ``RdOwn``
     - read a line for ownership, for a partial line
   * - 2
     - ``ItoMWr``
     - write a whole line without reading it, for a full line
   * - 3
     - ``DirtyEvict``
     - write back a line owned through ``RdOwn`` and merged

A write (``ItoMWr`` or ``DirtyEvict``) is issued with its data in the same cycle: ``d2h_req_valid`` and ``d2h_data_valid`` with ``d2h_data_fwd`` at 0 and ``d2h_data_tag`` equal to the CQID. It uses one request credit and one data credit. The controller keeps the data in its write-data buffer and answers the host's write pull from there.

.. list-table:: H2D response opcodes
   :header-rows: 1
   :widths: 12 24 64

   * - Code
     - Name
     - Meaning
   * - 1
     - ``GO``
     - ownership granted for a ``RdOwn``, the line's data comes on H2D data before or after it
   * - 2
     - ``GO_WritePull``
     - the write is complete and globally observed
   * - 3
     - ``GO_WritePull_Drop``
     - the write is complete, its data was discarded
   * - 4
     - ``GO_Err``
     - the ``RdOwn`` failed, no data follows

.. list-table:: Snoop and response opcodes
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Name
     - Meaning
   * - 1, 2, 3
     - ``SnpInv``, ``SnpData``, ``SnpCur``
     - snoop opcodes on ``h2d_req_opcode``, all handled alike
   * - 1
     - ``RspIHitI``
     - ``d2h_rsp_opcode``: the block holds no owned copy
   * - 2
     - ``RspIFwdM``
     - ``d2h_rsp_opcode``: the block forwards the modified line on D2H data with ``d2h_data_fwd`` at 1, and gives it up

Credits
~~~~~~~

Every channel is credited. After a core reset the block holds no D2H credit, and the controller returns its credits afresh. The block counts every D2H credit from the first ``core_clk`` edge that samples ``core_rst_n`` high. The block returns its own H2D credits one per cycle, from the fourth ``core_clk`` edge after ``core_rst_n`` is sampled high: 4 snoop credits, 4 response credits and 2 data credits. Later, it returns a credit for each slot that it frees, at most one per cycle on each channel, so a return can lag the slot by a few cycles.

The controller must advertise at least 2 D2H data credits. A write is issued only while the block holds at least 2 data credits, so the last one is always left for snoop data and a snoop can be answered while every write waits for the host.

The controller may advertise at most 255 credits of each kind.

Buffer lines
~~~~~~~~~~~~

Every line granted from a port is written into one of 64 buffer lines, whose index is the CQID of every request made for it. A live buffer line has an address tag and one of these states:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Meaning
   * - ``PARKED``
     - full line waiting for credit, or for an earlier write of its address to complete
   * - ``WAIT_RDOWN``
     - partial line waiting for credit or for an earlier write of its address
   * - ``OWN_WAIT``
     - ``RdOwn`` issued, waiting for ``GO`` and data in either order
   * - ``MERGED``
     - ``GO`` and data taken, data merged under the inverted mask, waiting for write credit
   * - ``WRITE_PEND``
     - write issued, waiting for ``GO_WritePull`` or ``GO_WritePull_Drop``

A line is freed when its write completes, when a snoop takes its data, or on ``GO_Err``. A partial line takes one of the 32 RdOwn tracker entries at its grant, and gives it back when it leaves ``OWN_WAIT`` or when it merges into a live line and needs none. At the grant the arbiter also reserves a buffer line, so a line taken from a port always finds one.

A line stops taking merges in the cycle in which it is read for its write or for a snoop's data. From that cycle it counts as ``WRITE_PEND`` for every line that arrives, so a line that would have merged into it becomes the newer line instead.

For each address there is at most one line in ``OWN_WAIT``, ``MERGED`` or ``WRITE_PEND`` (the older line) and at most one in ``PARKED`` or ``WAIT_RDOWN`` (the newer line). A newer line makes no request until the older line is freed. A line's first request (``ItoMWr`` or ``RdOwn``) goes out in grant order, so a line that waits for credit or for its older line holds back the first requests granted after it. A ``DirtyEvict`` of a ``MERGED`` line does not wait in that order, and ``DirtyEvict`` requests take turns among themselves, so at most 63 others are written ahead of a waiting ``MERGED`` line. Which waiting line goes next is otherwise free.

Every buffer line is held from its grant until its write completes. The full rate of one line per core cycle needs the controller to complete writes within 57 core cycles (67 ns) of their issue. With a longer completion time of C cycles the rate is 64/(C + 7) lines per cycle. The 7 cycles run from a line's grant to its issue and from its completion to the buffer line's next grant.

Ordering on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - granted line, address matches no live buffer line, full, with a request credit and 2 data credits
     - written into a free buffer line and issued as ``ItoMWr`` in the same cycle, state ``WRITE_PEND``
   * - as above without credit
     - ``PARKED``, issued in grant order when credit returns
   * - granted partial line, no match
     - ``WAIT_RDOWN``, then ``RdOwn`` in grant order when a request credit and a tracker entry are free
   * - granted line matches a line in ``PARKED``, ``WAIT_RDOWN``, ``OWN_WAIT`` or ``MERGED``
     - written into that line under its own mask, mask added, so the newer bytes are on top. A ``WAIT_RDOWN`` line whose mask becomes full turns ``PARKED``
   * - granted line matches only a line in ``WRITE_PEND``
     - written into a new buffer line, ``PARKED`` or ``WAIT_RDOWN``, which makes no request until the older line is freed
   * - H2D data for a line in ``OWN_WAIT``
     - written under the inverted accumulated mask, so bytes from the ports win
   * - H2D data and a granted line want the buffer's write port in one cycle
     - the granted line writes, the H2D data waits in its holding register, and a waiting H2D beat stops the next grant
   * - snoop matches a line in ``OWN_WAIT`` before its ``GO``
     - ``RspIHitI`` at once, the line carries on
   * - snoop matches a line in ``OWN_WAIT`` after ``GO``, before data
     - waits for the data, then ``RspIFwdM`` with the merged line, and the line is freed without a write
   * - snoop matches a line in ``MERGED``
     - ``RspIFwdM`` with the line, freed without a write
   * - snoop matches a line in ``WRITE_PEND``
     - ``RspIFwdM`` with the line and ``d2h_rsp_void`` for its CQID, the line stays until its write completes but is no longer owned
   * - snoop matches a line in ``WRITE_PEND`` that an earlier snoop has voided
     - ``RspIHitI`` at once
   * - snoop matches only ``PARKED`` or ``WAIT_RDOWN`` lines, or no line
     - ``RspIHitI`` at once
   * - ``GO_Err`` for a ``RdOwn``
     - the line is freed without a write and ``HOST_ERRORS`` counts it
   * - no tracker entry or no free buffer line
     - partial lines are not granted, full lines are granted only while a buffer line is free. A partial line held on a port's line bus holds that port's later lines

A snoop never waits for a D2H request or its credit. It may wait for a response credit, for a data credit (at most one, reserved as above), and for the data of a line that has its ``GO``. The controller must not let a voided write's data reach memory, and ignores the void for a write already pulled. It frees the credit of snoop data without waiting for any write pull.

Snoops are answered in the order they arrive, and a second snoop of one address sees the state that the first left. The controller delivers every H2D response and H2D data before any snoop that the host sent after it. Within one cycle the block applies, in this order: H2D responses, H2D data, the snoop, then the granted line. A response that arrives after a snoop is applied after that snoop has been answered. A granted line never merges into a line that a snoop frees in the same cycle. It starts a new line.

A ``MERGED`` line issues no write while a snoop that the block received before the line turned ``MERGED`` waits in the block, and a snoop that matches it takes its data. This holds for a snoop queued behind another, so a snoop that arrives before a line's data always finds the line unwritten. Snoops received later do not hold the line. At most 4 snoops can wait (the block's snoop credits), so once they are answered a ``MERGED`` line waits only for its turn among the ``DirtyEvict`` requests (at most 63 others) and for write credit. A line whose data arrived before a snoop may issue its write before the snoop reaches the tracker, and the snoop then finds it in ``WRITE_PEND``. Once a snoop has voided a ``WRITE_PEND`` line, a later snoop of that address finds no owned line. The void takes effect in the controller in the cycle of the snoop response. ``RspIFwdM`` is also the answer for an ``ItoMWr`` in ``WRITE_PEND``, although the block did not own that line before the write. The host takes no snoop answer as a reason to send a ``RdOwn``'s data early, and it never lets a snoop overtake a ``GO`` that it sent earlier.

H2D data that arrives before ``GO`` is kept and merged, and a snoop in between is answered ``RspIHitI``. The host never sends data with or before ``GO_Err``. A host message for a CQID that does not expect it (a ``GO`` or data for a free line, a second ``GO``, data for a line that has not issued ``RdOwn``) is ignored. ``HOST_ERRORS`` counts every ``GO_Err``, also one that is otherwise ignored.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` at the top, through the top's node and ports 0 to 7 in order, back to ``ring_out_*``. Each node registers the flit, so a flit takes 9 ``ring_clk`` cycles around the ring when no node acts on it. The ring has no flow control.

.. list-table:: Flit fields
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``ring_*_valid``
     - 1
     - a flit is present
   * - ``ring_*_kind``
     - 3
     - 0 read, 1 write, 4 acknowledge, 5 retry, 6 error, other codes are forwarded unchanged
   * - ``ring_*_hop``
     - 4
     - nodes to pass before the target, 0 for the top's node, ``p+1`` for port ``p``, and 0 in every answer
   * - ``ring_*_tag``
     - 4
     - set by the ring master, returned unchanged
   * - ``ring_*_addr``
     - 8
     - register byte address
   * - ``ring_*_data``
     - 32
     - write data, or read data in an acknowledge

The ring master keeps at most one request open per node, and leaves at least one empty slot in every 9 consecutive ``ring_clk`` cycles, so every node finds an empty slot for its answer. A request whose ``hop`` is above 8 passes every node and leaves at ``ring_out_*`` unanswered.

A node forwards a request whose ``hop`` is not zero with ``hop`` decremented, and forwards acknowledge, retry and error flits unchanged. A request whose ``hop`` is zero is the node's own:

- If the node has no access open and its core logic is out of reset, it takes the request and the slot leaves the node empty. The access crosses to ``core_clk`` and back. The node then sends an acknowledge (read data for a read) in the first empty slot that reaches it. A write's acknowledge carries the request's data.
- If an access is open or the core logic is in reset, the node replaces the request with a retry flit carrying the same tag, address and data. The master sends it again.
- If a core reset starts while an access is open, the node ends the access with an error flit instead of an acknowledge. A write so ended may or may not have taken effect. An access that the registers had already answered when the reset started may end with either flit.

Retry and error flits carry the request's own address and data. With the master's empty slots, an acknowledge leaves the node within 100 ``ring_clk`` cycles of the request. The node returns to rest before it takes the next request, so a request that arrives after the acknowledge has left is never retried.

After ``ring_rst_n`` is sampled high at a rising edge ``k`` of ``ring_clk``, every node handles flits from edge ``k + 3`` on. A ring reset drops any flit in flight and any open access, and leaves the registers as they were.

Registers
---------

Addresses are byte addresses of 32-bit registers, and an address whose two low bits are not zero is unused. Unused bits read 0. Counters are 32 bits wide. A write to a read-only register or an unused address is acknowledged and has no effect, and a read of an unused address returns 0.

.. list-table:: Port registers
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``TIMEOUT_EN``
   * - 0x04
     - ``TIMEOUT``
     - RW
     - 0x400
     - bits 15:0, idle core cycles before a timeout eviction, 1 to 65535. A written 0 reads back as 0 and acts as 1
   * - 0x08
     - ``ERRORS``
     - RW
     - 0
     - bits 15:0, beats dropped for crossing byte 63, saturating. Any write clears it, and a drop in the cycle of the write is counted after the clear
   * - 0x0C
     - ``BEATS``
     - RO
     - 0
     - beats taken from the FIFO, wrapping
   * - 0x10
     - ``FULL_LINES``
     - RO
     - 0
     - full lines taken by the top, wrapping
   * - 0x14
     - ``PARTIAL_LINES``
     - RO
     - 0
     - partial lines taken by the top, wrapping
   * - 0x18
     - ``CONFLICTS``
     - RO
     - 0
     - core cycles stalled by set conflicts, wrapping
   * - 0x1C
     - ``ID``
     - RO
     - 0x574D4250
     - block identifier

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``GRANT_EN``, 0 stops the arbiter from granting
   * - 0x04
     - ``CREDITS``
     - RO
     - 0
     - bits 7:0 request, 15:8 data and 23:16 response credits held
   * - 0x08
     - ``HOST_ERRORS``
     - RW
     - 0
     - bits 15:0, ``GO_Err`` responses, saturating. Any write clears it, and an error in the cycle of the write is counted after the clear
   * - 0x0C
     - ``WRITES``
     - RO
     - 0
     - writes issued, wrapping
   * - 0x10
     - ``RDOWNS``
     - RO
     - 0
     - ``RdOwn`` requests issued, wrapping
   * - 0x14
     - ``SNOOPS``
     - RO
     - 0
     - snoops answered, wrapping
   * - 0x18
     - ``LIVE``
     - RO
     - 0
     - bits 6:0 live buffer lines, bits 13:8 lines in ``OWN_WAIT``
   * - 0x1C
     - ``ID``
     - RO
     - 0x574D4254
     - block identifier

Resets
------

Each reset input is asynchronous to every clock. Inside, each is synchronized by two flip-flops of its own clock and then applied synchronously, so every flip-flop is a scan flip-flop. Every clock must run while any reset is low. Outside a reset, a channel clock may stop between beats.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low
     - What it clears
   * - ``core_rst_n``
     - 100 ns
     - every port's core logic and FIFO read side, the top's logic, credits, buffer lines and open ring accesses. It is also a reset of the CXL.cache link
   * - ``chN_rst_n``
     - 100 ns
     - that channel's ingress FIFO and its beats. Lines already merged stay where they are
   * - ``ring_rst_n``
     - 60 ns
     - every ring node's flit register and open access. Registers keep their values

The minimum covers the slowest path that each reset must complete: 100 ns is 40 ``ch_clk`` cycles and 10 ``ring_clk`` cycles, enough for the FIFO handshake below in both directions and for the ring nodes to see a core reset. Resets may overlap in any way, and a reset may start in any cycle of a transfer between clocks.

Core reset
~~~~~~~~~~

When ``core_rst_n`` falls, the channel side of every FIFO lowers ``ch_ready`` first, and the port's core logic enters reset only once that has been seen back in ``core_clk``. No beat is taken while the logic behind the channel port is in reset. Beats taken before ``ch_ready`` fell and still in the FIFO are discarded. The host interface takes no H2D message and issues no D2H message while in reset. The abutting controller resets its side of the link with the block, discards messages in flight and returns its credits afresh, so after a core reset there is no credit, no buffer line and no snoop outstanding. Lines that the ports held are lost.

Seen at the pins, a core reset behaves as follows. Edges are counted in each clock from the first rising edge after ``core_rst_n`` falls, which is edge 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Bound
   * - ``chN_ready`` is low
     - from ``chN_clk`` edge 6 on, until the reset ends
   * - ``d2h_*_valid`` and ``h2d_*_credit`` are low
     - from ``core_clk`` edge 4 on, until the reset ends
   * - a port's ``line_valid`` is low
     - from ``core_clk`` edge 20 on, until the reset ends
   * - ring nodes answer their requests with retry
     - from ``ring_clk`` edge 6 on, until the reset ends
   * - ``chN_ready`` rises again
     - no earlier than ``core_clk`` edge 4 after ``core_rst_n`` is sampled high

An event at edge N is launched by that edge and first sampled at edge N + 1.

A beat taken before ``chN_ready`` falls may be applied or discarded, and the bench must accept either.

Channel reset
~~~~~~~~~~~~~

When ``ch_rst_n`` falls, the channel side lowers ``ch_ready`` and holds its write pointer until the read side reports that it is in reset. Only then is the write pointer cleared, so the read side never compares a cleared write pointer with an old read pointer. The read side discards what the FIFO holds. Beats already past the FIFO are applied. ``ch_ready`` rises again only once both sides are out of reset and each has seen the other leave it. The first beat offered after that is taken normally. Seen at the pins, ``ch_ready`` is low from the third ``ch_clk`` edge that samples ``ch_rst_n`` low until the reset ends.

Ring reset
~~~~~~~~~~

See `Register ring`_.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1. A clock multiplexer at the root of every functional clock tree selects ``scan_clk``, and every flip-flop shifts on its chain. The port has four chains and the top thirty-six, as ``scan_in`` lists. In functional mode both are 0.
