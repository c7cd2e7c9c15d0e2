Power note
==========

This note gives the power of the routed engine for the three workloads of the specification. The figures are for standard cells only, at the typical corner, with the activity of the testbench's workloads simulated on the final netlist and the parasitics extracted from the routed layout. They come from signoff-6 (``make signoff`` on a clean clone of commit 7742528), whose design is that of release 1.0.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Of full
     - Limit
   * - idle
     - 0.563
     - 5.4%
     - at most 14%
   * - typical
     - 4.515
     - 43.5%
     - at most 45%
   * - full
     - 10.379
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
     - 0.649
     - 0.723
     - 90%
   * - ``cg_stage``: status memory and mask pipeline
     - 1.093
     - 1.528
     - 72%
   * - ``cg_line``: line buffers 1 to 3 read registers, window rows
     - 1.838
     - 3.524
     - 52%
   * - ``cg_window``: column sums, seed fields, ring sums, lane select
     - 0.612
     - 2.880
     - 21%
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 0.198
     - 1.329
     - 15%
   * - ``cg_out`` and ``cg_cfg``: output register, response queue, configuration, and the cells that drive the ports
     - 0.126
     - 0.396
     - 32%

.. list-table::
   :header-rows: 1

   * - Group
     - Typical
     - Full
   * - clock tree buffers and gates
     - 1.393
     - 2.272
   * - flip-flops
     - 2.073
     - 4.781
   * - logic
     - 0.557
     - 2.281
   * - hold buffers
     - 0.063
     - 0.189
   * - setup and slew repair buffers
     - 0.406
     - 0.785
   * - port buffers
     - 0.023
     - 0.072

The branches that every event word passes through (ungated, ``cg_stage`` and ``cg_line``) take 3.58 of the 4.52 mW of typical load. Two steps brought typical load under its limit after the layout of route-2 measured it at 47.4% (power-5). A tree built for power, chains restitched by clock leaf and hold repair that pads only the ends that miss took it to 45.9% (power-6, run record Clock tree and hold repair for power). Taking the outer rows of the window from the line-buffer outputs removed 936 flip-flops from every event word and took it to 43.5% (power-7 and signoff-6, run record Outer line-buffer rows from the macro outputs).

Macros and what is left out
---------------------------

The SRAM macros are not in these figures. Sign-off adds them as estimates, from the specification's 4 mW for each line buffer and 2 mW for the status memory and from what their Liberty views state, and puts them at 42.5 mW of its 51.1 mW for the full workload at the typical corner (signoff-6). The static IR drop rests on the same estimates. Any figure that includes the macros is an estimate, because the kit's macro views carry no measured power.

The activity comes from a simulation without cell delays, so glitch power is not counted. Leakage is taken at the typical corner.
