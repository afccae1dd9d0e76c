Protocol models
===============

Two Murphi models check the parts of the block where requests meet on one address: the host protocol of the top level and the port pipeline. You run both with ``make model``, which needs the ``rumur`` package, compiles each verifier with four threads and fails when a property is violated or a model does not finish within five minutes. The target is not part of CI.

Each model keeps the fixes that it led to as named constants at its head. You can set a constant back for one run, for example ``make model-host_protocol MODEL_SET="HELD_SNOOP_BLOCKS_WRITE=false"``, to see the counterexample again.

Host protocol
-------------

``model/host_protocol.m`` follows every buffer line through the states of the interface specification (``PARKED``, ``WAIT_RDOWN``, ``OWN_WAIT``, ``MERGED``, ``WRITE_PEND``) with its address tag, byte mask and data. The ports grant full or partial lines, and a line that matches a live line is merged into it. Lines issue ``RdOwn``, ``ItoMWr`` and ``DirtyEvict`` in grant order against request and data credits, with a write only while 2 data credits are held. The host answers in any order with ``GO``, H2D data, ``GO_Err``, ``GO_WritePull`` and ``GO_WritePull_Drop``, snoops at any time, and withholds every write pull while a snoop is unanswered. The controller holds write data until the pull and drops voided writes. A core reset, which is also a link reset, can happen once in any state. A message that the receiving line does not expect stops the check with an error.

Every byte carries the number of the grant that wrote it. The model checks the following:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - a line that holds ownership (``GO`` taken, merged, or a write-back not yet pulled or voided) is recorded as owner by the host, the block never forwards a line it has already given up, and ``RspIHitI`` never comes from the owner
   * - order
     - at most one line per address in ``OWN_WAIT``, ``MERGED`` or ``WRITE_PEND``, and at most one newer line, every request of an address waits for the older line, and memory never takes bytes older than it holds
   * - data
     - once the block is idle, memory holds the newest bytes of every address, after a ``GO_Err`` or a reset without the bytes that they discard
   * - deadlock
     - from every reachable state the block can return to idle, with no live line and no snoop outstanding (Rumur's ``liveness``)

The size is 2 addresses, 3 buffer lines, 2 tracker entries, 2 bytes per line, 3 granted lines, 2 request credits, 2 data credits, 1 response credit and up to 2 snoops, one per address. With 4 granted lines the state space holds 32.7 million states, which pass the safety properties in 385 s, but the liveness check does not finish within ten minutes.

Port pipeline
-------------

``model/port_pipeline.m`` steps the port through one core cycle per rule, with stages F, L1, W, V, E and R. The tag and merge tables are macros with a synchronous read, the tag valid, pending and LRU bits are flops, and the byte-valid table is read in W and written in V. L1 compares the tag data read at the end of F, with an insert or invalidation in W or V taking the place of the table's entry. V takes the row written by the beat ahead (bypass), or zero when it allocates, and raises the full flag. Timeout evictions enter an empty F slot and are held back while a beat of the line is in F, L1, W or V. A set conflict holds L1 and F, sends the victim down the stalled beat's own slot, and allocates the way once its data has been read out. Evictions wait in a queue of 2 entries, and the line bus register is taken by the top at any cycle. A full queue holds the pipeline.

The model checks that no beat hits a way whose line has been invalidated or replaced, that no byte leaves the port twice or older than a byte already sent, and that once every beat has been applied and every line has left, the bytes sent equal the beats in order. Liveness requires that every line can leave the port.

The size is 1 set of 2 ways, 3 addresses, 2 bytes per line, 3 beats and a queue of 2. With 4 beats the safety properties pass over 11.2 million states in 103 s, but the liveness check does not finish within five minutes.

Left out
--------

The models leave out the following, which the testbenches must cover:

- the timing of the buffer's write port between granted lines and H2D data (the holding register and the stopped grant)
- the returned H2D credits, which never limit a model of 3 lines
- the arbiter and more than one port, whose lines reach the top in grant order
- the FIFO and channel clock, beats with no enabled byte or crossing byte 63, and the registers
- the timeout counter itself, so any valid line may time out in any empty slot
- resets of the port pipeline, and more than one link reset

Decisions
---------

The specification leaves these points open, and the models take the following choices:

- The host never lets a snoop overtake a ``GO`` that it sent earlier for the same address, and takes no ``RdOwn`` for an address while it waits for a snoop answer for it. Without the first, a snoop answered ``RspIHitI`` before ``GO`` leaves two owners.
- The void of a write takes effect in the controller in the cycle of the snoop response.
- A ``RdOwn`` needs a free tracker entry as well as a request credit, and a partial line is granted only while fewer than 32 lines are in ``OWN_WAIT``.
- Grant order covers every line that is ready to request (``PARKED``, ``WAIT_RDOWN`` with no older line, and ``MERGED``), and a full line is issued at once only when no earlier line is waiting.
- A snoop answered ``RspIFwdM`` for an ``ItoMWr`` in ``WRITE_PEND`` counts as forwarding the newest data, although the block holds no ownership for it.
- At a link reset the host takes back the lines that the block owned, and writes that were not pulled are lost.
- A set conflict chooses a victim only when both ways hold valid lines. While a way waits for its read-out, a missing beat stalls without choosing one.
- The full flag is raised when a row turns full. A beat that hit the line in L1 before the flag was raised still writes its bytes, which are read out with the line.
- The eviction queue entry written at the end of V is read in E at the earliest, so a beat one cycle behind has written the merge table first.

Runs
----

The figures are from ``make model`` with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Rules fired
     - Time
   * - host protocol
     - 2,349,616
     - 8,735,420
     - 52 s
   * - port pipeline
     - 484,037
     - 3,115,362
     - 27 s

Counterexamples
---------------

Each counterexample is kept as a constant whose fixed value the models use. Each one must become a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Constant
     - Counterexample and fix
     - Bench case
   * - ``HELD_SNOOP_BLOCKS_WRITE`` (host)
     - A snoop meets a line with ``GO`` and waits for its data. The data arrives, the line is ``MERGED`` and issues its ``DirtyEvict`` before the snoop is answered. The held snoop never completes, and the host withholds every pull. Fix: a merged line that a held snoop waits for issues no write, and the snoop takes it.
     - ``GO``, snoop, then H2D data with write credits free and the response credit held back for a few cycles
   * - ``VOIDED_WRITE_IS_INVALID`` (host)
     - An ``ItoMWr`` is in ``WRITE_PEND``. A snoop takes its data with ``RspIFwdM`` and the void, then a second snoop of the address forwards the same line again, after the block has given it up. Fix: a snoop that finds only a voided write answers ``RspIHitI``.
     - two snoops of one address while its write waits for the pull
   * - ``STALL_REREADS_TAGS`` (port)
     - A beat stalls in L1 behind a full line's read-out. The beat ahead of it allocated the other way, but its insert leaves the W and V bypass while the stalled beat still holds the tag data read before the insert. The stalled beat then hits the other way on its old tag. Fix: a beat held in L1 reads the tag macro again every cycle.
     - a full line, then a new line in the other way of the set, then a third address in the next cycle
   * - ``TIMEOUT_SKIPS_NEW_LINE`` (port)
     - A timeout eviction waits in F while a set conflict stalls L1, or follows an earlier timeout of the same way. The way is evicted and refilled, and the timeout then evicts the new line, which leaves the port twice. Fix: a timeout in L1 is dropped when its way holds a line inserted in W or V.
     - timeout of a line at the cycle a conflict picks it as victim, and two timeouts of one way in consecutive empty slots
