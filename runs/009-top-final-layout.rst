Top, layout after the full pass
===============================

The top was rebuilt with every change that run 008 and the project's checks called for: the ports' scan outputs gated by ``scan_en`` (commit c9461a0, the last RTL change before freeze), the ring tree delayed to the core tree, ``scan_clk`` kept out of the data repairs, a buffer restored behind any input that repair had left without one, and the route's last faults mended.

Routing
-------

Aiming the line buffer's branches 5 ps under their plan at the tree stage cost setup at global route, and the extra repair crowded the spine at the mouth of the channel between ports 5 and 6. Detailed routing ended there with 33 violations, and routing the 44 nets in them again left 36:

.. code-block:: text

   route: 33 router violation(s), listed in .../7_route.check.rpt
   route: 36 router violation(s) after routing 44 net(s) again

The tree stage went back to settling each branch within half the tolerance, which routes clean, and the ECO stage now gives each macro that routing took more than 10 ps past its plan one more delay buffer, on the extracted routes:

.. code-block:: text

   route: 0 router violation(s) and 3 scheduled pin(s) off plan left to the ECO stage
   timing routed: setup at SS WNS 39.0 ps, TNS 0.0 ps; hold at FF WNS 2.6 ps, at SS 15.7 ps; shift hold at FF -10.8 ps ...
   eco: 8 scheduled macro(s) delayed by one buffer
   route: 0 router violation(s) after the ECO
   scheduled offsets: 0 pin(s) outside 20 ps of plan or over 150 ps
   timing after the ECO: setup at SS WNS 39.0 ps, TNS 0.0 ps; hold at FF WNS 10.8 ps, at SS 27.6 ps; shift hold at FF 10.8 ps ...
   cells: 73401 cells of 9786.8 um2, hold buffers 744.2 um2 (7.60 %), SLVT 7.08 % of cells

The layout was built at commit db1670b. Commit 51de6a2 changed the endpoint check of ``flow/common/checks.tcl`` after it, so ``make`` runs the stages again. The check passed in every stage before and after the change.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of the routed top, 36 chains through the routed ports
     - pass
   * - channels between ports
     - pass, 6.58 um at most
   * - clock pin slew
     - pass, 56.8 ps at TT
   * - hold buffers, SLVT
     - pass, 7.60 %, 7.08 %
   * - top clocks, skew and insertion
     - ``core_clk`` 498.8 to 549.3 ps at SS, skew 50.5 ps; ``ring_clk`` skew 1.4 ps; ``scan_clk`` in shift 559.9 to 656.1 ps, over 600 ps
   * - clocks across the hierarchy
     - ``core_clk`` skew 52.7 ps, ``ring_clk`` 32.0 ps; ``scan_clk`` in shift skew 419.1 ps and insertion 962.9 ps at SS
   * - scheduled offsets
     - pass, 83.1 to 92.7 ps at SS, 44.4 to 54.4 ps at FF
   * - flat timing
     - setup +40.0 ps in func at SS; hold -138.9 ps in func and -245.7 ps in shift

Flat timing first stopped on the unread snoop opcode and then showed the ports' FIFO crossings as paths between the channel clocks and ``core_clk``, because read flat the ports' registers take the top's clocks. The ports' own bounds for those crossings are given to the flat run in ``constraints/wmb_top.flat.sdc``.

Two faults stay open and stand in ``signoff/pending``:

- ``scan_clk`` reaches the ports' registers about 300 ps later than the tree stage balanced it. On the extracted routes its branch reaches port 7's pin at 709.9 ps at SS, where the tree stage had balanced every port pin between 388.6 and 403.0 ps, and the top muxes at 285.2 ps. The 119 nets of the branches run mostly on M6 and M7 (846 of 1,278 um), so the layers are not the cause, and the cause is not yet found. Keeping the branch buffers from later repairs (``set_dont_touch``) changed nothing through global route and was dropped. The sign-off views absorb the lateness, and hold repair pays for it in shift mode, but the skew across the hierarchy in shift is 419 ps against 100 ps.
- In func, the scan links inside each port from a ``ch_clk`` flip-flop to a ``ring_clk`` flip-flop miss hold by up to 139 ps when read flat. The port's constraints time them, although the two clocks are asynchronous and the links carry data only in shift. At the top the two clock pins of a port are reached 130 ps apart, which the port alone never saw.

Sign-off
--------

The whole sign-off run on this layout started on the tree of commit db1670b. When this record was written, 85 minutes in, 20 checks had passed and none had failed. The timing audit, which ran over 95 minutes in run 008 without ending, had run for 35 minutes in shift mode at SS, and every check left waited for it:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  bench        24 of 24 items passed, 338 s
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 3068 s
   PASS  slack        36 of 36 items passed, 3072 s
   PASS  corners      11 of 11 items passed, 3072 s

The others that passed were lock, rebuilt, size, design, equiv, rtl, coverage, gatesim, placement, grid and parasitics; antenna and frozen had nothing to judge. Sign-off's timer read a worst setup slack of +47.2 ps in func at SS (+3.07 ns in shift) and a worst hold slack of +10.7 ps at FF in both modes, against the router's +39.0 ps and +10.8 ps. Checks macros, routing, power, ir, clocks, constrained, sdc, exceptions, levels, goals and record had given no verdict, so the top is not signed off and its IR drop and power are not known.
