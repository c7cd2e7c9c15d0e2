Power note
==========

This note gives the power of the routed engine for the three workloads of the specification. The figures are for standard cells only, at the typical corner, with the activity of the testbench's workloads simulated on the final netlist and the parasitics extracted from the routed layout (run power-5, commit 4e5ec4d).

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Of full
     - Limit
   * - idle
     - 0.759
     - 6.0%
     - at most 14%
   * - typical
     - 5.972
     - 47.4%
     - at most 45%, not met
   * - full
     - 12.600
     - 100%
     - 

In full load on the layout of route-1 the clock buffers take 2.87 mW, the flip-flops 5.34 mW, the logic 2.69 mW and the hold and repair buffers 1.61 mW. In typical load the same groups take 1.84, 2.48, 0.73 and 0.88 mW. Every event word passes through the input register, the mask pipeline and the line-buffer read registers, so their clocks run the same in both loads, and they hold typical load above its limit.

The SRAM macros are not in these figures. Sign-off counts them as estimates at 4 mW for each line buffer and 2 mW for the status memory, 26 mW in all, and its full-load figure of 52.8 mW (signoff-4) includes them at the slow corner's activity. Any figure that includes the macros is an estimate, because the kit's macro views carry no measured power.

Glitch power is not counted, since the activity comes from a simulation without cell delays.
