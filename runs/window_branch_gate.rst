Window branch behind the seed (synth-3, power-3, function-3)
============================================================

power-2 left typical load at 47.3% of full. In commit fe8fe32 the T+4 window registers and the seed flags move from the window branch to the line-buffer branch, so that ``cg_window`` opens only for edges T+5 to T+8 of a segment that holds a seed. The three groups of line-buffer read registers, the window load, the mask's parity registers and the event counters get explicit gates of their own in place of the gates that synthesis had inferred, and buffers 3 to 5 store the H/E code as 0, since a seed reads it from buffer 2 only.

.. list-table::
   :header-rows: 1

   * - Figure
     - power-2 (0b15210)
     - power-3 (fe8fe32)
   * - idle (mW, of full)
     - 0.311, 3.8%
     - 0.291, 3.7%
   * - typical (mW, of full)
     - 3.855, 47.3%
     - 3.491, 44.9%
   * - full (mW)
     - 8.152
     - 7.773
   * - cells, flip-flops
     - 26,219, 8,566
     - 25,779, 8,422
   * - gated flip-flops
     - 97.5%
     - 97.6%
   * - SLVT share
     - 7.7%
     - 8.3%
   * - worst slack before repair (ps)
     - -93.8
     - -80.2

Typical load now meets its limit at synthesis, by 0.1 point. The margin is within the spread of the synthesis runs (about 0.02 mW a unit), and the clock tree will add power to the branches that run for every event word, so the item stays open until it is measured on the routed database.

The function checks on this commit (function-3) passed: the bench (all eleven runs, ``event_cycles`` 250, latency 14, spread 0), coverage at 99.6% of lines and 99.3% of branches, and mutants at 29 of 30 over all modules and 17 of 20 in control logic. The one survivor over all modules inverts bit 3 of T x ET, which the pass compare reads only above bit 5, so no test can see it.
