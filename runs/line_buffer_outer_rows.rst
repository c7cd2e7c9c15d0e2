Outer line-buffer rows from the macro outputs (power-7)
=======================================================

After the tree and hold repair of power-6, typical load stood at 46.0% of full. The power by branch put 2.77 mW of the 5.34 mW of typical load in the line-buffer branch, and in it the read registers of all six buffers loaded on each read phase of every event word, 0.12 mW of typical load for each buffer. Only buffers 1 to 3 serve the seed rule. Buffers 0, 4 and 5 serve the annulus of a seeded segment, and their read registers loaded every time only because the cascade and the window took their rows from them.

The change, planned in the specification and reviewed before its RTL (Design review, R14 and R15), writes the cascade from the macro outputs and lets buffers 0, 4 and 5 read the pair of the current word, which then stays on the macro output through the write that follows. The outer rows enter the window from the macro outputs one cycle after the seed decision, for seeded segments only, and the lane's saturation step joins its compare stage, so that the seed latency stays at 14 cycles. The design now relies on two properties of the line-buffer memory, which the specification and the integration notes state: the output holds the word read until the next read when the following write is to the same address, and it changes no earlier than 138 ps after the clock edge at the fast corner, after the early derate.

Both columns below come from the same flow (commit 2153eaf's settings) on the RTL before and after the change (commit 4455db1), routed and extracted, with the testbench's workloads at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells at synthesis
     - 25,772
     - 24,836
   * - flip-flops
     - 8,422
     - 7,749
   * - gated flip-flops
     - 97.64%
     - 97.47%
   * - SLVT share
     - 8.27%
     - 9.16%
   * - line-buffer branch, typical load (mW)
     - 2.770
     - 1.838
   * - window branch, typical load (mW)
     - 0.431
     - 0.612
   * - typical / full load (mW)
     - 5.340 / 11.597
     - 4.516 / 10.370
   * - typical of full
     - 46.0%
     - 43.5%
   * - idle of full
     - 4.9%
     - 5.4%

The bench passed all eleven runs bit-exactly (event_cycles 250, latency 14, spread 0), and also on the synthesized and final netlists. Coverage reached 99.6% of lines and 99.3% of branches, and the mutants 29 of 30 over all modules and 17 of 20 in control logic. The survivors are the status memory's enable stuck at 1, the line branch's gate enable stuck at 1 (two mutants) and lane 3's output load stuck at 1. Each keeps an enable on in cycles whose data nothing reads, so no port can show it; the RTL assertions of the enable rules catch them in the bench, but the mutant check reads the RTL without assertions. The placed netlist was proved equal to the RTL.

At the fast corner the data inputs of buffers 1, 2, 3 and 5, now driven straight from a macro output or a tie cell, met hold by 113 to 156 ps, and the outer-row registers by 160 ps, with no hold buffer (R14). The layout of this run, built before the hold margins of commit 8032cae, missed hold at two shift inputs between the lanes and the lane selection by up to 2.3 ps; the sign-off of the merged design is recorded with the release.
