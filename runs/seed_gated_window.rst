Seed-qualified window (synth-2, power-2)
========================================

power-1 showed typical load at 50.9% of full, because the window registers and column sums loaded on every event cycle. Commit 0b15210 applies the seed rule at T+3, straight from the line-buffer read registers and the masked word, and loads the window, the column sums and the ring-sum stages only for a segment that holds a seed. It also registers each line-buffer word once instead of copying the upper half of every pair, and splits the mask's word registers by parity. The bench and the mutant bars pass on this commit (function-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - power-1 (a1cd978)
     - power-2 (0b15210)
   * - idle (mW, of full)
     - 0.353, 3.7%
     - 0.311, 3.8%
   * - typical (mW, of full)
     - 4.840, 50.9%
     - 3.855, 47.3%
   * - full (mW)
     - 9.509
     - 8.152
   * - cells, flip-flops
     - 25,810, 8,117
     - 26,219, 8,566
   * - gated flip-flops
     - 96.9%
     - 97.5%
   * - SLVT share
     - 6.5%
     - 7.7%
   * - worst slack before repair (ps)
     - -70.2
     - -93.8

The ratio improved less than the typical figure, because full load lost almost as much. The window's share of full load fell from 2.66 to 1.60 mW. The work done for every word is now the floor: the line-buffer read registers, the mask, the input register, the root gates and the alignment selects come to about 3.1 mW, or 38% of full on their own.

.. code-block:: text

   unit                         idle mW  typical mW     full mW  typical/full
   u_line_ctrl                   0.0057      1.3619      1.5938         85.4%
   u_mask                        0.0018      0.4881      0.7141         68.3%
   u_ingress                     0.2001      0.4560      0.5334         85.5%
   u_window                      0.0081      0.3947      1.5977         24.7%
   (top)                         0.0014      0.3864      1.1177         34.6%
   u_clock_ctrl                  0.0570      0.3696      0.4909         75.3%

Typical load still misses its limit of 45%, and the item stays open. Note that without a clock tree the registers behind a root gate with hundreds of clock pins see slews beyond the Liberty tables, which the timer prices low, so these figures are estimates until the clock tree is built. The worst slack before repair moved to the seven-row column sum into the ring sums (``u_window.column_energy7`` to ``u_ring_sum.energy6``).

Function checks (function-2)
----------------------------

``signoff run --only lock,design,bench,mutants,coverage`` on commit 0b15210, with the extended cases of commit 24d9052, passed every item. Mutants caught 26 of 30 over all modules (bar 26) and 18 of 20 in control logic (bar 14). Coverage reached 99.6% of lines and 99.3% of branches. The uncovered lines are ``rtl/egress.sv`` 142 and 143, the response queue's overflow, which legal traffic cannot reach with 16 entries (the interface's Read responses section).

.. code-block:: text

   survivor 0: rtl/ingress.sv:154: event_tag stuck at 1 in '!event_tag' (next tag)
   survivor 14: rtl/sram_status.sv:14: status memory enable stuck at 1
   survivor 24: rtl/lane_select.sv:73: cluster bit 13 of one position stuck at 0
   survivor 29: rtl/iso_lane.sv:78: bit 3 of T x ET inverted in lane 0
   survivor 107 (control): rtl/egress.sv:171: a lane-valid bit stuck at 1 as a load condition
   survivor 108 (control): rtl/clock_ctrl.sv:86: the line-buffer gate enable stuck at 1

Survivors 0, 24 and 29 show stimulus gaps (a shared event tag, a saturated cluster at one position, and T x ET within a few counts of 64 x iso) and get better tests. Survivors 14, 107 and 108 only keep a memory enable or a clock enable on in cycles whose data nothing reads.
