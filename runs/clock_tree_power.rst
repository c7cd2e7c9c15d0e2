Clock tree and hold repair for power (power-6)
==============================================

power-5 left typical load at 47.4% of full on the routed database. The power split by branch and group (``scripts/power_breakdown.py``, new in this run) showed where the typical figure sits, in mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Group, power-5
     - Typical
     - Full
     - Typical of full
   * - clock tree buffers
     - 2.100
     - 3.175
     - 66%
   * - flip-flops
     - 2.481
     - 5.341
     - 46%
   * - logic
     - 0.620
     - 2.423
     - 26%
   * - hold buffers
     - 0.191
     - 0.609
     - 31%
   * - setup repair buffers
     - 0.559
     - 0.983
     - 57%

By branch, the line buffers (``cg_line``, 2.96 of 5.39 mW), the mask pipeline (``cg_stage``, 1.20 of 1.69 mW) and the ungated cells (0.87 of 0.96 mW) run for every event word, and they hold 5.04 of the 5.97 mW of typical load. Only a cut in those shares lowers the ratio; a cut in the window or lane branches lowers full load more than typical load.

Three causes were found in the tree and the repair after it.

- The tree was built from BUFx12 alone, about 16 registers to a leaf. Half of its power was the buffers' own internal power (1.07 of 2.10 mW in typical load).
- Repair after the tree added 4,307 cells. 4,396 were hold buffers, of which 921 stood in front of memory inputs. Of the rest, about 2,600 padded shift paths (a scan output to the next shift input) and about 800 padded register paths inside the lanes, the output queue and the window. Almost every shift path crossed from one leaf net to another, because the chains were stitched by location before the tree existed, and a crossing toward a later leaf missed hold by up to 60 ps at the fast corner. A shift path inside one leaf met hold by 11 ps or more.
- Repair after global routing added another 1,508 hold buffers, all BUFx2, because that stage barred the kit's hold cells, and the repair padded every end within its margin, not only the ends that missed it.

The fixes, each run on the same placement through routing and the three workloads (variants of one scratch copy of the flow, settings as listed):

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Tree (mW)
     - Hold cells (mW)
     - Hold cells
     - Typical, full (mW)
     - Ratio
     - Skew (ps)
   * - power-5
     - as landed at 4e5ec4d
     - 2.10 / 3.18
     - 0.19 / 0.61
     - 5,904
     - 5.97 / 12.60
     - 47.4%
     - 61.7
   * - e3
     - chains restitched by leaf
     - 2.10 / 3.18
     - 0.18 / 0.54
     - 3,397
     - 5.96 / 12.54
     - 47.6%
     - 60.4
   * - e1
     - buffers x4 to x12
     - 1.72 / 2.64
     - 0.19 / 0.53
     - 3,373
     - 5.59 / 12.05
     - 46.4%
     - 65.2
   * - f1
     - and leaves of 30 within 30 um, 60 ps slew aim
     - 1.55 / 2.42
     - 0.27 / 0.71
     - 4,249
     - 5.47 / 11.90
     - 46.0%
     - 70.5
   * - g1
     - and whole leaf groups per chain
     - 1.54 / 2.41
     - 0.25 / 0.67
     - 3,569
     - 5.44 / 11.85
     - 45.9%
     - 69.8
   * - g2
     - and hold cells freed after global routing
     - 1.54 / 2.41
     - 0.20 / 0.56
     - 3,845
     - 5.39 / 11.73
     - 45.9%
     - 68.9
   * - g4
     - and only ends that miss are padded
     - 1.54 / 2.41
     - 0.12 / 0.34
     - 1,723
     - 5.34 / 11.60
     - 46.0%
     - 67.7

Tree and hold power are for typical and full load. Skew is the flow's own figure at the slow corner over every register and memory clock pin, with derates. Every variant met setup (+25 to +40 ps at the slow corner) and hold at the fast corner.

Variants that were tried and not kept: e2 (skew bound 30 ps, 70 ps slew) clocked line buffer 0 at 390 ps, 90 ps after the registers, because the memory clock script took the nearest net; the script now looks further (commit 517b799), and f1 is e2's tree with that fix. f2 (leaves of 40 within 40 um, 70 ps slew) and f4 (no BUFx12 below the root) gave no further saving. g3 clocked the memories 50 ps ahead in place of 40: it saved 500 hold cells at the memory inputs but took the skew to 79.1 ps against the limit of 80. g5 raised the hold margin from 5 to 8 ps and ended with less hold slack at the fast corner (0.8 ps against 1.8 ps), so the margin stays at 5.

Together the changes cut typical load by 0.63 mW and full load by 1.00 mW. The ratio moved only from 47.4% to 46.0%, because the hold and tree power that went away was larger in full load. The clock tree now meets the 80 ps clock-path slew limit that the constraints state (62.5 ps in the tree at the slow corner in g4).

Global routing of g4 ends with 2 tracks of overflow (one edge each on M2 and M4), and detailed routing then leaves no violation.

The whole sign-off of g4's layout, rebuilt from commit fa0d40f (signoff-5), failed two checks. The slack check found hold at the fast corner 3.4 ps short at two inputs of line buffer 0, where the flow's own report read +1.8 ps:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.003445 ns (at least 0), u_mask.masked_odd[26]$_DFF_P_/QN to
         u_line_ctrl.g_buffer[0].u_buffer.u_line/wd_in[156]; 2 of 18305 endpoints miss

The record check failed only because the cell area moved from the recorded 5,786 um2 to 5,472 um2. Every other check passed, among them clocks, electrical (with the new clock-path limit), routing, DRC, LVS, IR drop and the bench on the final netlist.

Padding only the ends that miss leaves every repaired end at the margin, and detailed routing then moves some of them by a few ps. Two more variants, each judged by sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold margin
     - Memory clock pins
     - Hold cells
     - Sign-off hold
     - Sign-off setup
     - Ratio
   * - g4
     - 5 ps
     - as registers
     - 1,723
     - -3.4 ps, two memory inputs
     - +37.2 ps
     - 46.0%
   * - h1
     - 5 ps
     - 10 ps more
     - 2,085
     - -0.02 ps, one shift path
     - +35.7 ps
     - 46.0%
   * - h2
     - 10 ps
     - 10 ps more
     - 2,596
     - +6.1 ps
     - +37.5 ps
     - 45.9%

h2 is what the flow now does (commit 8032cae): typical load at 5.35 mW and full load at 11.66 mW, 45.9% of full. The branches that run for every event word still hold typical load above its limit, which the change of the line buffers takes up next.
