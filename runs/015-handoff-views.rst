Hand-off views, the top built from them, and the views against flat timing
==========================================================================

This run builds the hand-off views of both levels from run 014's layouts, which it leaves unchanged, builds the top again from the port's views alone, and times the top's Liberty views against flat timing at the top's pins (commits f971c07 to 3ccdbee, on the build of run 014's inputs).

Views
-----

Each level's views session reads the routed database and its extraction with one corner loaded, and now also writes each clock's mean register latency and the routed offset of every scheduled pin at that corner. ``scripts/view_tables.py`` joins the three corners and lists the abstract's supply pins, and the top's power stage lists its bumps. ``make handoff`` gathers ``build/handoff/LEVEL/``, and ``make views`` copies the small text views into ``views/``, which sign-off's ``rebuilt`` check compares with each build (4 items at the port and 6 at the top, both passing).

The port's latency at each corner and the scheduled offsets measured one corner a session match those that the routed stages measured with two corners loaded:

.. code-block:: text

   views: core_clk register latency 228.6 ps at SS over 3283 registers
   views: core_clk register latency 164.2 ps at TT over 3283 registers
   views: core_clk register latency 129.5 ps at FF over 3283 registers
   wmb_port scheduled offsets  SS 75.5 to 84.9   TT 50.0 to 59.9   FF 36.1 to 46.4 ps
   wmb_top  scheduled offsets  SS 77.5 to 83.5   TT 56.4 to 62.5   FF 44.6 to 50.7 ps (ECO stage: SS 77.5 to 83.5, FF 44.6 to 50.7)
   view tables: VDD 65 pin shape(s) on M9 in build/wmb_top/wmb_top.supply_pins.csv

Rebuilt with the new scripts, both levels' DEF, SPEF, GDS and Liberty views are byte-identical to run 014's. The top's views were then written once more with ``scan_en`` free (commit 7bfba3e): with it held, as the functional constraints hold it, ``scan_out[0]`` to ``scan_out[31]`` had no arc in the views, because the ports' chains leave the top through a gate with ``scan_en``.

The top from the port's views
-----------------------------

The top reads the port through ``PORT_VIEWS`` and ``PORT_GDS``, which ``make top-from-views`` points at ``build/handoff/wmb_port/``. It lays the top out again in ``build/from_views/wmb_top``, with no port build beside it, and compares the results:

.. code-block:: text

   from views: synth.v equal
   from views: 8_final.def equal
   from views: 7_eco.spef equal
   from views: 8_final.gds equal
   from views: wmb_top.lef equal
   from views: wmb_top_SS.lib equal
   from views: wmb_top_TT.lib equal
   from views: wmb_top_FF.lib equal

Synthesis takes the port's module header from its RTL as a black box, and nothing else of the port.

Views against flat timing
-------------------------

``make views-timing-top`` times, for every pin of the top, the worst setup and hold of flat timing (both levels' netlists and extractions) and of a wrapper around the top's Liberty view, with the same budgets at the same corner, and compares them in groups of pins. The host, ring and scan budgets count from a register near the mean clock arrival. The check records that register's early and late arrival in the flat session and applies the same arrivals on the view side. Flat timing also takes a reconvergence credit between that register and each boundary register, because both hang on the block's tree. A register outside the block gets no such credit, so the check judges flat timing without it and prints both. The resets are printed and not judged, since their bound ignores clock latency and no Liberty view can carry it.

.. list-table:: Worst slack in ps, flat without the credit against the view (views of run 014's layout, commit 3ccdbee; a pair gives flat / view)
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
     - 75.0 / 67.9
     - 65.7 / 66.3
     - 255.2 / 248.6
     - 41.6 / 39.3
     - 355.6 / 350.7
     - 25.8 / 23.5
   * - host outputs
     - 227.5 / 223.2
     - 69.0 / 69.0
     - 357.8 / 355.1
     - 43.5 / 44.1
     - 436.3 / 433.6
     - 29.4 / 30.3
   * - ring outputs
     - 3,397.2 / 3,391.6
     - 530.8 / 530.6
     - 3,810.6 / 3,806.4
     - 375.8 / 375.2
     - 4,029.8 / 4,026.3
     - 276.6 / 276.2
   * - channels, ring inputs, scan
     - within 4.7
     - within 3.3
     - within 3.3
     - within 2.3
     - within 2.9
     - within 1.9

The check passes at FF (``view_timing: PASS, 23 groups within 5.0 ps of flat timing at FF, resets not judged``) and fails at SS on host input setup (7.1 ps) and ring output setup (5.6 ps), and at TT on host input setup (6.6 ps). Every difference is on the pessimistic side. The paths show two causes. A Liberty view gives each input its routed net as one lumped pin capacitance, so the driving cell of ``h2d_data_cqid[4]`` takes 24.8 ps in place of 17.9 ps at SS. On the ring outputs, the port's own view gives the path from ``u_port7/ring_clk`` to ``ring_out_tag[0]`` 3.2 ps more than its cells, and the ``ring_clk`` pin's lumped load adds 2.0 ps. The 5.0 ps tolerance stands, and the miss is open in ``signoff/pending``. The bad case, the FF view against flat SS, is refused on ``ch0 inputs setup differs by 326.9 ps``.

Not checked
-----------

The three guards of the view check (a changed budget on the view side, shifted reference arrivals, a timer that keeps the credit) were each seen to fail once in a session outside the repository, and have no committed bad case. The ports' views are still written with ``scan_en`` held, which the top's flow and sign-off hold in both modes.
