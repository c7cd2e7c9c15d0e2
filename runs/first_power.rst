First power estimate (power-1)
==============================

The three workloads of the testbench were simulated on the synthesized netlist of commit a1cd978, and ``scripts/power_workloads.py`` computed standard-cell power at the typical corner from their activity, without parasitics and without a clock tree.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Of full
     - Limit
   * - idle
     - 0.353
     - 3.7%
     - 14%
   * - typical
     - 4.840
     - 50.9%
     - 45%
   * - full
     - 9.509
     - 100%
     - 

Typical load missed its limit, as design review finding R7 had warned. By unit, the branches that run for every event dominate typical load:

.. code-block:: text

   unit             typical mW     full mW  typical/full
   u_line_ctrl          1.5101      1.8209         82.9%
   u_window             1.0344      2.6560         38.9%
   u_mask               0.4576      0.7145         64.0%
   u_ingress            0.4346      0.5132         84.7%
   u_clock_ctrl         0.3780      0.4993         75.7%
   u_ring_sum           0.3056      0.8045         38.0%

The window registers and column sums loaded on every event cycle, although only about 15% of the segments of typical load hold a seed. The fix is to decide the seeds one stage earlier, from the aligned rows ahead of the window register, and load the window and the column sums only for a segment that holds one. The check failed as it should on a bad input (the full workload fed in as idle gave idle at 100% of full, exit 1).
