First synthesis (synth-1)
=========================

The RTL of commit a1cd978 was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT as the main flavour and SLVT allowed, with ideal clocks and wires estimated by fan-out (``make synth``). Synthesis reported 25,810 cells, 8,117 flip-flops, 4,217 um2 of standard cells and 10,039 um2 of macros, with a worst slack of -70.2 ps before any repair. The SLVT share was 6.5% of cells, and 96.9% of the flip-flops sit behind a clock gate (``scripts/netlist_stats.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``u_window``
     - 5,750
     - 1,596
   * - ``u_ring_sum``
     - 3,241
     - 804
   * - ``u_egress``
     - 2,550
     - 1,449
   * - ``u_line_ctrl``
     - 2,014
     - 1,701
   * - ``g_lane[i].u_iso_lane``, each of four
     - about 1,700
     - 353
   * - top-level buffers
     - 1,609
     - 0
   * - ``u_mask``
     - 965
     - 390
   * - ``u_seed_find``
     - 833
     - 42
   * - ``u_lane_select``
     - 813
     - 208
   * - ``u_ingress``
     - 770
     - 388
   * - ``u_status_mem``
     - 326
     - 83
   * - ``u_clock_ctrl``
     - 117
     - 44

The flip-flop count matches the plan's 8,200. The cell count is well under the plan's 41,000 before scan, because the mapped adders and comparators are denser than the plan assumed. The design was not padded to reach the estimate.

Choice of LANES
---------------

A lane costs about 1,700 cells and 353 flip-flops. With four lanes the design placed 27,885 cells (place-1), and three lanes would place about 26,200. Four lanes come nearest to the planned 48,000 placed cells, never drop a seed, and stay the design's setting.

The worst path before repair runs inside a lane, from the R[n] operand register through the 16 x 20 multiplier's second stage (``iso_factor9`` to ``limit10``). Placement repair closed it (place-1).
