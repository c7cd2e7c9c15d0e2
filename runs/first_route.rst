First routed layout and whole sign-off (route-1, signoff-1)
===========================================================

The frozen RTL of commit fe8fe32 was taken through the clock tree, repair at the slow and fast corners, global and detailed routing, fill and the GDS merge with the flow of commit 05bfe3c (``make final``). The whole flow takes a few minutes with 8 threads, and a rebuild from the same inputs gives a byte-identical DEF.

.. list-table::
   :header-rows: 1

   * - Corner (extracted)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold at memory inputs (ps)
     - Insertion (ps)
     - Skew (ps)
   * - slow
     - +41.1
     - +14.4
     - +64.8
     - 328.6
     - 60.7
   * - fast
     - +359.5
     - +5.7
     - +8.2
     - 195.0
     - 41.9
   * - typical
     - +300.0
     - +11.3
     - +29.9
     - 243.3
     - 48.4

TNS is 0 at every corner. The registers alone spread over 19 to 27 ps. The memories are taken off the tree before it is built and hung back on through two or three BUFx12 buffers, aimed 40 ps ahead of the register mean so that their inputs gain hold. The worst clock-pin slew is 32.0 ps at the typical corner, and a trunk buffer input reads 64.7 ps.

Repair after the tree added 4,307 cells, 921 of them hold buffers in front of memory inputs (median 4.3 um from the pin). That is within the 1,700 to 6,600 cells that design review finding R9 budgeted, and the remedy of an early memory clock with hold buffers in the pin bands was kept. The final design holds 34,795 cells (5,782 um2) at 58.5% utilization.

Global routing ended with 6 edges over their derated capacity on M6 above line buffer 2, where the mask logic's wires cross column A. Those edges still had free tracks, and detailed routing finished with no violation after 5 iterations.

Problems met on the way, and their fixes:

- The router found no access point on 2,095 macro pins. Each macro now stands on a row where its M4 pins meet the tracks.
- The status memory's clock pin faced a strip with no rows. The macro is turned R180, which keeps its pins toward the mask logic.
- The first global route overflowed by 40,000 tracks at the channel. The channel was widened to 47.8 um, which cut it to 12,000 at the first pass and 6 at the end.
- The grid's via stacks made 1,171 M7 shapes 1.17 um wide against a 0.64 um rule. The via arrays are limited to 4 columns.
- Timing-driven placement rebuilt the reset fan-out and moved a scan input into it. Scan stitching now runs after that placement.

The whole sign-off (signoff-1) then gave SIGNOFF FAIL with 27 checks passed. Two failed, neither in the layout:

.. code-block:: text

   structure  unread_input 9 unread inputs not listed under [[allow]] what = "unread_input":
              in_data[109], in_data[110], in_data[111], in_data[77], in_data[78] and 4 more
   record     runs/signoff.csv has no row for iso_engine: run once with --record, and commit it

The nine inputs are the flag bits of towers 4, 5 and 6, which the interface leaves unused and which no configuration field covers. They are listed under ``[[allow]]`` with that reason. The record was written by the next whole run.

Not covered here: global routing still has 6 edges over derated capacity, and the trunk slew of 64.7 ps is above 60 ps, though sign-off judges only clock pins.

Power of the routed layout (power-4)
------------------------------------

The three workloads were simulated on the final netlist of route-1 and priced with its extracted parasitics at the typical corner (``make own-checks``).

.. list-table::
   :header-rows: 1

   * - Workload
     - power-3, synthesis (mW)
     - power-4, routed (mW)
     - Of full, routed
     - Limit
   * - idle
     - 0.291
     - 0.760
     - 6.0%
     - 14%
   * - typical
     - 3.491
     - 5.974
     - 47.4%
     - 45%
   * - full
     - 7.773
     - 12.598
     - 100%
     - 

The clock tree and the repair buffers, which the flat netlist counts at the top level, take 3.09 mW of typical load and 5.86 mW of full. The tree below the line-buffer and mask gates clocks on every event word in both loads, so the fixed share rose from 38% of full at synthesis to about 40% after routing, and typical load misses its limit by 2.4 points. This was the third attempt on the target after the architecture's gating (power-1) and the seed-qualified window (power-2), so the item stays open with this figure. What limits it is the clock power of the branches that every event word must pass through: the line-buffer read registers, the mask pipeline and the input register with their part of the tree.

The other own checks passed on this layout: clock tree insertion 328.6 ps and skew 60.7 ps (slow corner, function mode), a scan shift through eight chains of 1,052 or 1,053 flip-flops with all 8,422 chained, and the four-state reset simulation with no unknown control output from the third reset edge.
