Power note
==========

This note gives the power of the routed engine for the three workloads of the specification. The figures are for standard cells only, at the typical corner, with the activity of the testbench's workloads simulated on the final netlist and the parasitics extracted from the routed layout. They come from release-1.2 (``make signoff`` on a clean clone of the release commit), the design of release 1.2. Release 1.1's figures (release-1.1, commit c98fcec) stand beside them.

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.2 (mW)
     - Of full
     - Release 1.1 (mW)
     - Of full
     - Limit
   * - idle
     - 0.322
     - 3.3%
     - 0.625
     - 5.9%
     - at most 14% of full, and 0.56 mW for release 1.2
   * - typical
     - 4.110
     - 42.8%
     - 4.665
     - 43.9%
     - at most 45% of full, and 4.20 mW for release 1.2
   * - full
     - 9.613
     - 100%
     - 10.630
     - 100%
     - not above release 1.1's 10.630 mW

Idle is the clock running with no events and no configuration. Typical is back-to-back events with 15% of towers above threshold and one seed per 50 towers. Full is back-to-back events with every tower above threshold, ET uniform over 1 to 1023, and every lane busy in every second core row. The testbench's ``idle``, ``typical`` and ``full`` runs drive them, and ``make power`` measures them (``scripts/power_workloads.py``), with the split below written by ``scripts/power_breakdown.py``.

At synthesis 99.0% of the 7,749 flip-flops sit behind clock gates, against the limit of 90% (97.5% in release 1.1).

What changed
------------

Release 1.2 took typical load down by 0.555 mW and idle load by 0.303 mW in three steps, each measured on a routed layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Idle (mW)
     - Typical (mW)
     - Full (mW)
   * - release 1.1
     - release-1.1
     - 0.625
     - 4.665
     - 10.630
   * - clock tree with a 40 ps skew bound and leaves up to 64 registers, 626 tree buffers against 1,100, and the root gates at the ground strap
     - tree-2
     - 0.528
     - 4.424
     - 10.224
   * - load enables in the RTL: input word, lane stages, read registers by row, seed rule's selects
     - power-9
     - 0.324
     - 4.069
     - 9.571
   * - pins fixed at their release 1.1 positions, which keeps the clock port at x 60.9 um, and the repair's hold aim at the memories raised from 16 to 17 ps
     - power-10, power-11, release-1.2
     - 0.322
     - 4.110
     - 9.613

The pins had moved in power-9, the clock port by 15 um towards the root gates. Put back, the port stands 10 to 19 um west of the gates, and the layout takes 0.041 mW more in typical load. The four hold buffers of the higher aim take less than 0.001 mW. The run records Clock tree depth and the supply drop at its root, Load enables for standard-cell power and Repair buffers of the layout give the causes. Placement fixes that halved the repair buffers on release 1.1's design saved nothing on top of these steps, and are not used.

Power by branch and group
-------------------------

Each register and tree cell belongs to the root clock gate above it, and every other cell to the branch of the registers that it feeds. In mW, typical and full load:

.. list-table::
   :header-rows: 1

   * - Branch
     - Typical
     - Full
     - Typical of full
     - Release 1.1 typical
   * - ungated cells (input register's valid bit, framer, enables, trunk)
     - 0.615
     - 0.682
     - 90%
     - 0.712
   * - ``cg_stage``: status memory and mask pipeline
     - 1.088
     - 1.531
     - 71%
     - 1.111
   * - ``cg_line``: line buffers 1 to 3 read registers, window rows
     - 1.592
     - 3.067
     - 52%
     - 1.897
   * - ``cg_window``: column sums, seed fields, ring sums, lane select
     - 0.570
     - 2.761
     - 21%
     - 0.623
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 0.140
     - 1.216
     - 12%
     - 0.197
   * - ``cg_out`` and ``cg_cfg``: output register, response queue, configuration, and the cells that drive the ports
     - 0.106
     - 0.357
     - 30%
     - 0.126
   * - spare cells, all unused
     - 0.0005
     - 0.0005
     - 100%
     - 0.0005

.. list-table::
   :header-rows: 1

   * - Group
     - Typical
     - Full
     - Release 1.1 typical
   * - clock tree buffers and gates
     - 1.251
     - 1.997
     - 1.536
   * - flip-flops
     - 1.883
     - 4.519
     - 2.061
   * - logic
     - 0.520
     - 2.085
     - 0.547
   * - hold buffers
     - 0.070
     - 0.199
     - 0.086
   * - setup, slew and capacitance repair buffers
     - 0.362
     - 0.740
     - 0.413
   * - port buffers
     - 0.024
     - 0.074
     - 0.023

The repair buffers include the slew buffers that the repairs after placement and after the tree add, which the split counted as logic before, so release 1.1's figure is given on the same terms (0.403 mW before). ``make repair-buffers`` lists every repair buffer by the net that it serves.

The branches that every event word passes through (ungated, ``cg_stage`` and ``cg_line``) take 3.29 of the 4.11 mW of typical load, against 3.72 of 4.67 mW in release 1.1.

No setup slack was given up for power. Sign-off setup at the slow corner is +37.0 ps in release 1.1 and +40.6 ps in release 1.2.

Macros and what is left out
---------------------------

The SRAM macros are not in these figures. Sign-off adds them as estimates, from the specification's 4 mW for each line buffer and 2 mW for the status memory and from what their Liberty views state, and puts the whole block at 50.4 mW for the full workload at the typical corner (release-1.2). The static IR drop rests on the same estimates. Any figure that includes the macros is an estimate, because the kit's macro views carry no measured power.

The activity comes from a simulation without cell delays, so glitch power is not counted. Leakage is taken at the typical corner.
