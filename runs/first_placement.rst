First placement (place-1)
=========================

The netlist of synth-1 was placed on the floorplan that ``flow/floorplan.py`` derives from it (``make place``). The core is 176.31 x 152.55 um inside a die of 180.63 x 156.87 um, an aspect ratio of 1.156, at a starting utilization of 53.00% with the macros. All seven macros stand where the specification's floorplan puts them, with their pins toward the channel and 2 um halos, and ``scripts/check_floorplan.py`` passed on the placed DEF. It failed, as it should, on a copy with line buffer 3 flipped ("faces the channel (MY, planned R0)").

Scan flip-flops were swapped in after the floorplan and stitched into eight chains of 1,014 or 1,015 flip-flops after the first global placement. ``scan_en`` reaches 8,301 pins through 10 levels of buffers.

Timing
------

With ideal clocks and estimated wires, the worst setup slack was +23.1 ps, TNS 0, and the worst hold slack +8.3 ps. 109 endpoints have less than 100 ps of slack.

.. code-block:: text

   start unit -> end unit                     ends  worst_ps      tns_ps
   u_window -> u_ring_sum                       36      23.1      2079.7
   g_lane -> g_lane                             45      33.8      3133.6
   u_window -> u_window                         28      50.5      2140.6

The closest paths are the 7-row column sums into the ring sums and the lane multiplier. Both are inside the window and lane branches, and neither needs a new pipeline stage yet.

Power grid
----------

The plan has the M1 and M2 rails joined by via stacks to straps on M8 and M9. M8 runs parallel to the rails, so an M8 strap over the rows blocks the via stacks of every rail under it, and the grid generator stopped with "Unable to repair all channels". The M8 straps were therefore placed in two row-free bands of 5.94 um at the gaps between the stacked line buffers, where they cross the M9 straps, and the M9 straps carry the current to the rails everywhere else. This costs 44 rows, about 8% of the row area, and both supply nets check connected. Static IR drop of this grid has not been measured yet.

Not run
-------

Clock tree, hold at the macro inputs, global and detailed routing, and IR drop. The figures above use ideal clocks.
