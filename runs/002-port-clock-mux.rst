Port, placement with kit-cell clock muxes
=========================================

Commit 5ccf556 builds ``wmb_clock_mux`` from an instantiated ``INVx2_ASAP7_75t_L`` and ``AO22x2_ASAP7_75t_L`` and clocks the reset inputs. The port was synthesized again and placed with the same flow as run 001.

.. code-block:: text

   timing placed: WNS 98.5 ps, TNS 0.0 ps, 0 setup endpoint(s) failing
      98.5  24  u_lookup.token_index[5]$_DFF_P_/QN -> u_fifo.out_word[33]$_DFFE_PP_/D
     101.7  15  u_evict.coarse_time[0]$_DFFE_PP_/QN -> u_evict.age[12]$_DFF_P_/D
     104.9  25  u_lookup.l1_offset[0]$_DFFE_PP_/QN -> u_evict.candidate_index[0]$_DFFE_PP_/D
   area: 21231 cells of 3318.5 um2 (taps in), macros 2311.0 um2, core 9795.9 um2, utilization 57.47 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - WNS at SS
     - -187.3 ps
     - +98.5 ps
   * - TNS at SS
     - -187.3 ps
     - 0
   * - cells after placement
     - 21,299
     - 21,231
   * - utilization
     - 57.66 %
     - 57.47 %

The worst paths are now the stall decision of the lookup into the FIFO's output register (24 stages) and the idle-timer sweep of the eviction unit. Both are deeper than the 12 to 14 levels that the plan allows, and they are met only because the clock is still ideal. They are the first to watch once the tree and the scheduled macro offsets are in.

The placed netlist after global placement, with its scan flip-flops and four stitched chains of 1,392 and 1,393 flip-flops, was proved equal to the RTL with ``scan_en`` and ``scan_mode`` held low. The floorplan and scan check passed on the placed port and refused the bad settings case in ``tests/cases``. Hold, the clock tree, routing and parasitics were not run.
