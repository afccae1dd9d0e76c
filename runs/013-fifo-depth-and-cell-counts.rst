Port FIFO depth through routing, and cell counts
================================================

Two items stood open in the sign-off pending list. ``FIFO_DEPTH`` had been chosen on synthesized cells (run 004), while the estimate of 22,000 that it is set against counts placed cells. The top's own logic synthesized to 40,104 cells against the 32,000 planned. This run counts the cells of both levels' current layouts (the port of run 011 and the top of run 012) with ``make cell-counts``, and lays the port out through routing at every depth of the range. The counts and their tables are in the Specification chapter, section Cell counts.

Counts
------

The counts read each stage's DEF and the synthesized netlist, and synthesize each level a second time with its modules kept. The placed counts equal sign-off's ``placed_cells`` of each level's last whole run:

.. code-block:: text

   cell counts: 8_final: 22586 cells (0 added, 0 removed, 0 resized), 1570 taps, 110733 fill, 0 decap, 11 blocks, 0 unplaced
   cell counts: PASS, 17210 cells at synthesis, 22586 placed at 8_final, tables in .../wmb_port/cell_counts/cell_counts.rst
   cell counts: 8_final: 71700 cells (0 added, 0 removed, 0 resized), 7052 taps, 1362336 fill, 0 decap, 16 blocks, 0 unplaced
   cell counts: PASS, 40104 cells at synthesis, 71700 placed at 8_final, tables in .../wmb_top/cell_counts/cell_counts.rst

The kept-module synthesis gave the flat netlists' cells type for type at both levels. The counts refuse a stage list that does not start at the floorplan, a netlist without kept modules, and a netlist of other RTL given as the kept-module one (the port's at depth 14 against its netlist at 16):

.. code-block:: text

   cell counts: FAIL, 4_place holds 2536 cells that .../wmb_port/synth.v lacks and lacks 278 of its cells
   cell counts: FAIL, .../wmb_port/synth.v keeps no module below wmb_port
   cell counts: FAIL, .../d14/wmb_port/synth.v does not hold the cells of .../wmb_port/synth.v (64 cell types differ, such as AND2x2_ASAP7_75t_L: 401 against 408)

FIFO depth
----------

Each even depth from 8 to 24 was synthesized with the project's synthesis script, with the depth given to synthesis as a parameter of ``wmb_port``, each into a build folder of its own. The RTL was not changed. The flow then ran with ``make`` in that folder at 4 threads, with ``SETTINGS_OVERRIDE`` setting ``frozen_die`` to the die that the floorplan derives from that netlist at 56 %, which is the outline each depth would have had before the freeze. At depth 16 this gave a ``8_final.def`` byte for byte equal to that of run 011.

.. code-block:: text

   depth 14  cells: 21538 cells of 3416.9 um2, hold buffers 138.6 um2 (4.06 %), SLVT 0.22 % of cells
   depth 16  cells: 22586 cells of 3554.2 um2, hold buffers 175.1 um2 (4.93 %), SLVT 0.27 % of cells

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 16 14 12 14

   * - Depth
     - Die (um)
     - Cells at synthesis
     - Placed cells after routing
     - Cell area (um²)
     - Against 22,000
     - Setup WNS at SS (ps)
   * - 8
     - 76.896 × 120.960
     - 15,579
     - 20,602
     - 3,083.0
     - −1,398
     - +38.1
   * - 10
     - 77.760 × 123.120
     - 16,032
     - 21,510
     - 3,235.7
     - −490
     - +41.4
   * - 12
     - 78.624 × 125.280
     - 16,372
     - 21,371
     - 3,313.2
     - −629
     - +52.7
   * - 14
     - 79.488 × 125.280
     - 16,745
     - 21,538
     - 3,416.9
     - −462
     - +111.0
   * - 16
     - 80.352 × 127.440
     - 17,210
     - 22,586
     - 3,554.2
     - +586
     - +58.8
   * - 18
     - 81.216 × 127.440
     - 17,506
     - 23,059
     - 3,709.2
     - +1,059
     - +53.5
   * - 20
     - 81.648 × 129.600
     - 17,840
     - 23,270
     - 3,814.1
     - +1,270
     - +66.3
   * - 22
     - 82.512 × 131.760
     - 18,283
     - 24,058
     - 3,946.3
     - +2,058
     - +66.9
   * - 24
     - 83.376 × 131.760
     - 18,446
     - 24,350
     - 4,050.2
     - +2,350
     - +55.5

Every depth routed with 0 router violations and no failing endpoint on the router's timer. On placed cells depth 14 comes nearest 22,000, 124 cells nearer than depth 16, and depth 10 only 28 cells behind it. The placed count varies by some hundreds of cells from one layout to the next, so depths 10, 14 and 16 lie within that spread of each other. The default stays 16, at which the RTL and the port outline are frozen, and the specification settles the depth on these figures.

Not checked
-----------

The layouts at depths other than 16 were not signed off, not proved equal to their RTL and not kept. At depth 22 shift hold at FF was left at +0.6 ps after routing. The counts of the top were not repeated on a second build of its layout.
