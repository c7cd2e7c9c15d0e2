Power note
==========

This note gives the power of the routed engine for the three workloads of the specification. The figures are for standard cells only, at the typical corner, with the activity of the testbench's workloads simulated on the final netlist and the parasitics extracted from the routed layout. They come from release-1.4 (``make signoff`` on a clean clone of the release commit). Release 1.4 has the layout of release 1.3, and release 1.3's figures (release-1.3, commit c21c9c3) stand beside them. They differ in typical load alone, because release 1.4 measures it on a workload of its own.

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.4 (mW)
     - Of full
     - Release 1.3 (mW)
     - Of full
     - Limit
   * - idle
     - 0.319
     - 3.4%
     - 0.319
     - 3.4%
     - at most 14% of full, and 0.56 mW
   * - typical
     - 4.141
     - 43.6%
     - 4.030
     - 42.5%
     - at most 45% of full, and 4.20 mW
   * - full
     - 9.493
     - 100%
     - 9.493
     - 100%
     - not above release 1.1's 10.630 mW

Idle is the clock running with no events and no configuration. Typical is back-to-back events with 15% of towers above threshold and one seed per 50 towers, both counted over the 1,296 core towers of an event, as the specification's Power section derives. Each event then holds 194 core towers and 94 of its 624 overlap and wrapped towers above threshold, and 26 seeds. Full is back-to-back events with every tower above threshold, ET uniform over 1 to 1023, and every lane busy in every second core row. The testbench cases ``idle``, ``typical_power`` and ``full`` drive them, and ``make power`` measures them (``scripts/power_workloads.py``), with the split below written by ``scripts/power_breakdown.py``. Release 1.3 measured typical load on the functional case ``typical``, whose events hold about 17.5% of their core towers above threshold and 26 seeds, except one with a single seed.

At synthesis 99.0% of the 7,749 flip-flops sit behind clock gates, against the limit of 90%, as in release 1.3.

What changed
------------

Release 1.2 took typical load down by 0.555 mW and idle load by 0.303 mW in three steps, each measured on a routed layout. Release 1.3 changed the layout alone and took typical load down by a further 0.080 mW. Release 1.4 keeps that layout and measures typical load on the workload at the specification's rates, which takes 0.111 mW more.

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
   * - half the supply stacks under the line buffers, and the channel's cells that global placement left beyond a column moved back into the channel
     - grt-7, release-1.3
     - 0.319
     - 4.030
     - 9.493
   * - typical load measured on ``typical_power``, the same layout
     - power-14, release-1.4
     - 0.319
     - 4.141
     - 9.493

In release 1.3 the read registers and window registers that global placement had left beyond the columns stand beside their pins again. In typical load the line branch's clock tree takes 0.064 mW less and its hold and repair buffers 0.038 mW less, and ``cg_line`` as a whole 0.096 mW less (run record Global route without overflow). The pins had moved in power-9, the clock port by 15 um towards the root gates. Put back, the port stands 10 to 19 um west of the gates, and the layout takes 0.041 mW more in typical load. The four hold buffers of the higher aim take less than 0.001 mW. The run records Clock tree depth and the supply drop at its root, Load enables for standard-cell power and Repair buffers of the layout give the causes. Placement fixes that halved the repair buffers on release 1.1's design saved nothing on top of these steps, and are not used.

Power by branch and group
-------------------------

Each register and tree cell belongs to the root clock gate above it, and every other cell to the branch of the registers that it feeds. In mW, typical and full load of release-1.4, with release 1.3's typical load on the case ``typical``:

.. list-table::
   :header-rows: 1

   * - Branch
     - Typical
     - Full
     - Typical of full
     - Release 1.3 typical
   * - ungated cells (input register's valid bit, framer, enables, trunk)
     - 0.622
     - 0.696
     - 89%
     - 0.620
   * - ``cg_stage``: status memory and mask pipeline
     - 1.086
     - 1.523
     - 71%
     - 1.086
   * - ``cg_line``: line buffers 1 to 3 read registers, window rows
     - 1.516
     - 2.927
     - 52%
     - 1.496
   * - ``cg_window``: column sums, seed fields, ring sums, lane select
     - 0.652
     - 2.770
     - 24%
     - 0.582
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 0.156
     - 1.214
     - 13%
     - 0.139
   * - ``cg_out`` and ``cg_cfg``: output register, response queue, configuration, and the cells that drive the ports
     - 0.111
     - 0.363
     - 30%
     - 0.107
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
     - Release 1.3 typical
   * - clock tree buffers and gates
     - 1.214
     - 1.917
     - 1.180
   * - flip-flops
     - 1.951
     - 4.521
     - 1.897
   * - logic
     - 0.534
     - 2.089
     - 0.523
   * - hold buffers
     - 0.064
     - 0.165
     - 0.062
   * - setup, slew and capacitance repair buffers
     - 0.356
     - 0.730
     - 0.346
   * - port buffers
     - 0.023
     - 0.071
     - 0.023

The repair buffers include the slew buffers that the repairs after placement and after the tree add. ``make repair-buffers`` lists every repair buffer by the net that it serves.

The branches that every event word passes through (ungated, ``cg_stage`` and ``cg_line``) take 3.22 of the 4.14 mW of typical load, against 3.20 of 4.03 mW in release 1.3. The rest of the rise is in ``cg_window`` and the lanes, which clock only for seeded segments and seeds, and the seeds of the workload rose from 22.9 to 26 an event.

No setup slack was given up for power. Sign-off setup at the slow corner is +40.6 ps in release 1.2 and +49.0 ps in releases 1.3 and 1.4.

Macros and what is left out
---------------------------

The SRAM macros are not in these figures. Sign-off adds them as estimates, from the specification's 4 mW for each line buffer and 2 mW for the status memory and from what their Liberty views state, and puts the whole block at 50.2 mW for the full workload at the typical corner (release-1.4). The static IR drop rests on the same estimates. Any figure that includes the macros is an estimate, because the kit's macro views carry no measured power.

The activity comes from a simulation without cell delays, so glitch power is not counted. Leakage is taken at the typical corner.
