Global route overflow cleared (route-2, signoff-4, power-5)
===========================================================

route-1 ended global routing with 6 edges on M6 over their derated capacity, and one after repair. The edges lay over line buffer 2, under the M9 straps at x 38.61 and 46.71 um, and two more in the channel at (95, 25.6) um. Over a memory, M6 is the only horizontal routing layer, since the macro blocks M1 to M4 and M7 is the top routing layer, and under each strap the via stacks from the macro's M4 supply pins take some of its tracks. The crossing wires there join the tower registers in the west region to the logic beside column A. The router reported free tracks on every overflowing edge, and detailed routing had left them free, so the derate rather than the track supply fell short. Commit 4e5ec4d derates M6 by 15% instead of 20% and keeps M7 at 20%, which raises M6's derated capacity by 0.4%.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - global route overflow
     - 6 edges on M6
     - 0 on every layer
   * - router violations
     - 0
     - 0
   * - slow setup, hold, hold at memory inputs (ps)
     - +41.1, +14.4, +64.8
     - +40.8, +15.2, +66.5
   * - fast hold, hold at memory inputs (ps)
     - +5.7, +8.2
     - +5.8, +8.2
   * - slow insertion and skew (ps)
     - 328.6, 60.7
     - 329.0, 61.7
   * - trunk slew at the typical corner (ps)
     - 64.7
     - 68.0
   * - cells, cell area
     - 34,795, 5,782 um2
     - 34,836, 5,786 um2

Placement and the clock tree are unchanged, so every difference comes from routing. make signoff SIGNOFF_ARGS="-j 10 --record" then rebuilt global routing onward, gave SIGNOFF PASS with 28 checks passed (signoff-4), and renewed runs/signoff.csv: setup +45.3 ps, hold +5.3 ps, clock skew 26.7 ps and latency 311.1 ps on the registers, IR drop 1.74% on VDD and 1.58% on VSS. The own checks passed as before (insertion 329.0 ps, skew 61.7 ps, eight chains of 1,052 or 1,053 flip-flops, no unknown control output after reset) except typical power.

.. code-block:: text

   workload   cycles  power mW   clock  sequential  of full  limit  result
   idle         2499     0.759   59.9%       36.7%     6.0%    14%  pass
   typical      2000     5.972   35.2%       41.5%    47.4%    45%  FAIL
   full         2500    12.600   25.2%       42.4%   100.0%      -
