Global-route overflow at column B removed at its cause (route-3 to route-5)
===========================================================================

Global routing of release 1.0 ended with 24 tracks over capacity, and detailed routing cleared them. A base with overflow leaves no room for the routes of a later fix, so the cause was traced and removed. route-3 is the release placement of commit 99c321a taken to global routing again. ``make route-map`` draws the router's M6 use per gcell over the macros and lists the edges over capacity, the nets on them and the nets that cross column B (``scripts/route_map.py``). Both pictures below are its output.

.. image:: route_map_route3.png
   :alt: M6 use of route-3, with 24 edges over capacity in red at the west edge of line buffer 4

.. image:: route_map_route5.png
   :alt: M6 use of route-5, with no edge over capacity

Cause
-----

Of the 24 edges, 20 lie on M6 in the first two gcells over line buffer 4 (x 110.6 to 111.7 um, y 58.7 to 65.6 um), and four vertical ones on M3 and M5 beside them. Over a macro only M6 runs east and west, since the macro blocks M1 to M4 and M5 and M7 run north and south. On those edges M6 had 3 to 5 tracks a gcell, against 7.6 elsewhere.

Two things take the tracks there. A VDD strap of M9 runs along column B's pin edge (x 110.91 to 112.11 um), and the power grid drops a via stack on every M4 supply pin of the macro under it, one each 0.77 um, which blocks M5 to M7. Column A's pin edge lies 3.4 um from any strap, which is why column A never overflowed. The demand comes from the cascade. In column B each buffer's read pins lie at its south end and its write pins in its middle, while the cascade runs north, so the 256 wires from buffer 3 to 4 and the 256 from buffer 4 to 5 run side by side past buffer 4, and the router lifts many of them over the macro through those gcells. The lane selection's wires to lanes 1 to 3 join them on the way east.

.. code-block:: text

   Nets on those edges, by driver and loads (route-3)
       66  line buffer 4 rd_out -> line buffer 5 wd_in, u_window registers
       21  u_lane_select logic -> u_lane_select logic
        9  u_ring_sum registers -> u_lane_select logic, u_ring_sum registers
        8  repair buffer -> line buffer 4 wd_in
       ~20 other repair and hold chains and window nets

Column B is crossed by 569 horizontal guides of 566 nets, 129 of them the lane selection's: 51 over buffer 4, 45 over buffer 3 and 33 through the 2.9 um gap between them. The lane selection's logic sat at the channel's east edge around y 58 um, so the straight path east ran over buffer 4's read pins. Two earlier tries at the router's settings (a lower M6 derate, a lower placement density) left 15 and 14 tracks, because neither touched either cause.

Fix
---

Commit e5124d4 keeps the supply via stacks off the first 2 um of every macro's pin edge (``flow/pdn_pin_edges.tcl``, after the grid is built). Only column B has a strap there, and each of its buffers loses 488 shapes and keeps its stacks under the other straps. With this alone the release placement left one vertical edge over capacity. Commit d98de96 then gives each lane's 52 output registers of the lane selection and their two clock gates a small region 4.6 um west of column B's rows, beside a span of the pin edge that holds no pins, so that each lane's operand wires cross column B away from the read pins:

.. list-table::
   :header-rows: 1

   * - Lane
     - Beside
     - y (um)
   * - 3
     - buffer 3, between its read and write pins
     - 16.6 to 23.9
   * - 2
     - buffer 3, above its write pins
     - 38.3 to 47.3
   * - 1
     - buffer 4, above its write pins
     - 88.5 to 97.5
   * - 0
     - buffer 5, between its read and write pins
     - 118.2 to 125.4

The floorplan script derives the spans from the macro's pins and sizes each region for its registers at the placement density (Isolation engine specification, Floorplan).

Results
-------

route-4 is ``make final`` with both changes at commit 7df09bb, without the spare cells and the repair on the routed database. route-5 is ``make final`` at commit a4da42e, where both changes sit with the spares and the repair stage, judged by ``signoff run --only slack,electrical,clocks,grid,ir`` and ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (release placement)
     - route-4
     - route-5
   * - global route overflow, first pass
     - 24 tracks (M6 20, M3 3, M5 1)
     - 0
     - 0
   * - after the repair at global routing
     - 16
     - 0
     - 0
   * - column B crossings
     - 569 by 566 nets
     - 561 by 560 nets
     - 574 by 570 nets
   * - router violations
     - 0 (signoff-6)
     - 0
     - 0
   * - sign-off setup, fast hold (ps)
     - +40.4, +3.5 (signoff-6)
     - +42.8, +2.5
     - +38.3, +12.4
   * - insertion, skew (own check, slow corner, ps)
     - 301.6, 70.2 (signoff-6)
     - 308.6, 56.6
     - 331.1, 66.3
   * - clock buffers built by the tree
     - 
     - 937
     - 1,160
   * - IR drop, VDD and VSS
     - 1.26%, 1.17% (signoff-6)
     - 1.41%, 1.06%
     - 1.40% (worst rail)
   * - idle, typical of full
     - 5.4%, 43.5% (signoff-6)
     - 5.7%, 43.6%
     - 5.8%, 44.0%

Tries that were not kept: wide lane regions in the channel left 3 edges and 4.5% more wire; the lane registers in the east strip left 14; regions for buffer 3's read registers as well kept other cells out of their area and left 39 with another placement seed; pinning registers beside their pins during global placement left 1 to 11; a blockage of limited density stopped detailed placement.

What is left: the result depends on placement. With placement seed 2 the committed changes gave one vertical edge in the first pass and none after repair, where the old flow gave 24. 43 of buffer 3's read registers still sit east of column B and cross it at buffer 3's read pins, without overflow. In route-5 the tree builder made 1,160 clock buffers, against 937 in route-4 and 968 with the spares alone, and insertion rose to 331.1 ps of the 350 ps limit; typical power rose with it to 44.0% of full. The cause of the larger tree was not found in this run.
