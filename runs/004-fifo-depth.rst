Port, FIFO depth trial
======================

The sizing parameter ``FIFO_DEPTH`` is to be set once, within 8 to 24 and even, to bring the port nearest its estimate of 22,000 cells. Synthesis of the port at three depths gave:

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - Cells
   * - 8
     - 15,618
   * - 16
     - 17,258
   * - 24
     - 18,572 (18,457 after the clock mux change)

Depth 24 is the nearest, and commit 69de2f8 set it. The port then placed at WNS +89.2 ps (22,375 cells, 3,751.3 um2, utilization 57.60 %, core 81.2 x 129.6 um), but the equivalence check of the synthesized netlist against the RTL ended undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same verdict came in settled mode, and a run with the three resets held for 48 cycles had not ended after 15 minutes. Depth 16 proves equal in seconds. An undecided proof counts as a failure, so commit 953e526 returned the depth to 16, and the sizing stays open in the pending list until depth 24 proves equal. No cause was found yet. Even at depth 24 the port is about 16 % under the 22,000-cell estimate, and nothing was added to reach it.
