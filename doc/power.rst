Power note
==========

This note gives the power of the routed engine for the three workloads of the specification. The figures are for standard cells only, at the typical corner, with the activity of the testbench's workloads simulated on the final netlist and the parasitics extracted from the routed layout. They come from release-1.1 (``make signoff`` on a clean clone of commit c98fcec), the design of release 1.1. signoff-6, whose design is that of release 1.0, gave 0.563, 4.515 and 10.379 mW.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Of full
     - Limit
   * - idle
     - 0.625
     - 5.9%
     - at most 14%
   * - typical
     - 4.665
     - 43.9%
     - at most 45%
   * - full
     - 10.630
     - 100%
     - 

Idle is the clock running with no events and no configuration. Typical is back-to-back events with 15% of towers above threshold and one seed per 50 towers. Full is back-to-back events with every tower above threshold, ET uniform over 1 to 1023, and every lane busy in every second core row. The testbench's ``idle``, ``typical`` and ``full`` runs drive them, and ``make power`` measures them (``scripts/power_workloads.py``), with the split below written by ``scripts/power_breakdown.py``.

At synthesis 97.5% of the 7,749 flip-flops sit behind clock gates, against the limit of 90%.

Power by branch and group
-------------------------

Each register and tree cell belongs to the root clock gate above it, and every other cell to the branch of the registers that it feeds. In mW, typical and full load:

.. list-table::
   :header-rows: 1

   * - Branch
     - Typical
     - Full
     - Typical of full
   * - ungated cells (input register, framer, enables, trunk)
     - 0.712
     - 0.787
     - 90%
   * - ``cg_stage``: status memory and mask pipeline
     - 1.111
     - 1.549
     - 72%
   * - ``cg_line``: line buffers 1 to 3 read registers, window rows
     - 1.897
     - 3.608
     - 53%
   * - ``cg_window``: column sums, seed fields, ring sums, lane select
     - 0.623
     - 2.951
     - 21%
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 0.197
     - 1.329
     - 15%
   * - ``cg_out`` and ``cg_cfg``: output register, response queue, configuration, and the cells that drive the ports
     - 0.126
     - 0.407
     - 31%
   * - spare cells, all unused
     - 0.0005
     - 0.0005
     - 100%

.. list-table::
   :header-rows: 1

   * - Group
     - Typical
     - Full
   * - clock tree buffers and gates
     - 1.536
     - 2.477
   * - flip-flops
     - 2.061
     - 4.813
   * - logic
     - 0.547
     - 2.263
   * - hold buffers
     - 0.086
     - 0.220
   * - setup, slew and capacitance repair buffers
     - 0.413
     - 0.791
   * - port buffers
     - 0.023
     - 0.067

The repair buffers include 18 slew buffers that the repairs after placement and after the tree add, 0.010 mW of typical load, which the split counted as logic before. ``make repair-buffers`` lists every repair buffer by the net that it serves (run record Repair buffers of the layout).

The branches that every event word passes through (ungated, ``cg_stage`` and ``cg_line``) take 3.72 of the 4.67 mW of typical load. Two steps brought typical load under its limit after the layout of route-2 measured it at 47.4% (power-5). A tree built for power, chains restitched by clock leaf and hold repair that pads only the ends that miss took it to 45.9% (power-6, run record Clock tree and hold repair for power). Taking the outer rows of the window from the line-buffer outputs removed 936 flip-flops from every event word and took it to 43.5% (power-7 and signoff-6, run record Outer line-buffer rows from the macro outputs). Release 1.1 reads 43.9%. Its clock tree has one level more than release 1.0's and takes 0.14 mW more in typical load, and the repair on the routed database adds hold buffers that take 0.02 mW more.

Macros and what is left out
---------------------------

The SRAM macros are not in these figures. Sign-off adds them as estimates, from the specification's 4 mW for each line buffer and 2 mW for the status memory and from what their Liberty views state, and puts them at 42.5 mW of its 51.3 mW for the full workload at the typical corner (signoff-8). The static IR drop rests on the same estimates. Any figure that includes the macros is an estimate, because the kit's macro views carry no measured power.

The activity comes from a simulation without cell delays, so glitch power is not counted. Leakage is taken at the typical corner.
