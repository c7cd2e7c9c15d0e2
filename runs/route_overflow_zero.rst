Global route without overflow
=============================

Global routing of release 1.2 ended with two gcell edges one track over capacity, both on M6 over line buffer 4, and detailed routing cleared them. This record finds their nets and the two causes, and the fixes that bring the release layout to zero.

Cause
-----

The two edges lie at x 118.56 to 119.70 um, y 95.76 to 96.33 um, beside the column of supply stacks under the VSS strap at x 119.61 um (``make route-map`` on release-1.2):

::

   Horizontal congestion  x  118.56 to  119.13, y   95.76 to   96.33, capacity  5, usage  6
   Horizontal congestion  x  119.13 to  119.70, y   95.76 to   96.33, capacity  5, usage  6
       3  u_lane_select registers -> g_lane[1] logic, u_lane_select registers
       2  line buffer 4 rd_out -> line buffer 5 wd_in, u_window registers
       1  u_window registers -> u_window logic, u_window registers

Over a macro M6 is the only layer that runs east and west. The macro grid put a stack on every M4 supply pin under each strap, one every 0.77 um, and each stack's M6 pad (0.40 by 0.05 um) takes a track, so a gcell beside a strap keeps 3 to 5 of the 6 or 7 tracks that the 15% derate leaves elsewhere. The three lane-select wires are lane 1's operands, which cross column B by design. The other three belong to window registers of the outer rows (``low_energy[113]`` at x 146.4 um, ``high_energy[125]`` at x 149.9 um) that global placement had put east of column B. Their data comes from buffer 4's read pins on the column's west edge, and their loads are the column sums in the channel, so each of their wires crossed the macro twice.

Those were not the only such cells. After global placement of release 1.2, 315 cells of ``line_ctrl`` and 99 of ``window`` lay east of column B and 326, 154 and 12 cells of ``line_ctrl``, ``window`` and ``seed_find`` west of column A, each on the far side of the macro from the read pins that feed it. The horizontal guides at column B's middle counted 636 crossings by 627 nets.

Attempts
--------

Each attempt was judged at global route with the placer's seed 1, 2 and 3, so that a result that holds for one placement alone is seen as such. The release flow uses seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on release 1.2's flow
     - Edges over capacity, seeds 1, 2, 3
     - Wire length at global route (um)
     - Outcome
   * - grt-1
     - none
     - 2, 0, 4
     - 396,685 (seed 1), 402,249 (seed 2)
     - the release layout
   * - grt-2
     - placement regions holding the channel's units in the channel, with taller lane 1 and 2 register spans
     - 0, 4, 0
     - 435,674 to 438,773
     - 10% more wire, not kept
   * - grt-3
     - grt-2 with the status memory's response registers in the channel as well
     - 0, 2, 0
     - 438,024 to 439,133
     - not kept
   * - grt-4
     - grt-3 with a region for the lanes east of column B (with or without the output stage)
     - 0, 0, 2 and 9, 4, 6
     - 470,576 to 507,047
     - not kept
   * - grt-5
     - a stack on every second M4 supply pin under the macros' straps, placement unchanged
     - 0, 0, 0
     - 397,309 to 413,226
     - status memory VSS drop 1.71% over the 1.5% share, and the tree's latest arrival 301.6 ps at a read register of buffer 3 east of column B
   * - grt-6
     - grt-5 with the status memory's stacks kept, and regions as in grt-3
     - 1, not run, not run
     - 
     - insertion 303.4 ps, not kept. With the status memory's stacks halved too, the same regions gave 278.4 ps but a scan enable wire at 344 ps against the 320 ps slew limit
   * - grt-7
     - grt-5 with the status memory's stacks kept, and the channel's cells that global placement left beyond a column moved back into the channel at the mean x of their pins
     - 0, 0, 3
     - 383,923 to 392,829
     - kept
   * - grt-8
     - grt-7 with the stacks staggered, the even stripes of a net under one strap and the odd ones under the next
     - 0, 0, 4
     - 382,571 (seed 1)
     - insertion 299.8 ps, 0.2 ps inside the aim, not kept

The placement regions (grt-2 to grt-4) kept the channel's cells in place but cost 10 to 27% more wire, and the overflow moved to other gcells from seed to seed. Halving the stacks (grt-5) removed every overflow over the macros at all three seeds, but left the misplaced cells, whose clock wires set the tree's latest arrival above the 300 ps aim. Moving the misplaced cells back after global placement (grt-7) shortens the wire by 3% against release 1.2 instead. Staggering the stacks (grt-8), so that every supply stripe keeps a stack under one of its net's two straps, changed the tree enough to take its latest arrival to 299.8 ps, and grt-7's layout was kept. The integration notes instead require a replacement memory to join its supply stripes inside it.

Fix
---

Under the line buffers' straps other than the one along the pin edge, the macro grid keeps a stack on every second M4 supply pin of each net (``flow/pdn_pin_edges.tcl``). The status memory, which no wire crosses, keeps all of its stacks. Right after global placement, each cell of ``line_ctrl``, ``window``, ``seed_find``, ``ring_sum`` and ``lane_select`` that lies beyond a column, and each top-level inverter or select that touches only these units, is moved into the channel at its own y and at the mean x of the pins that it connects to (``flow/channel_cells.tcl``), and detailed placement legalizes it. With seed 1 the script moved 1,057 of 13,104 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - grt-7
   * - edges over capacity at global route
     - 2
     - 0
   * - crossings of column B's middle (guides by nets)
     - 636 by 627
     - 525 by 504
   * - M6 resource at global route (tracks)
     - 582,591
     - 586,461
   * - signal wire length at sign-off (um)
     - 328,498
     - 314,870
   * - setup and hold at sign-off (ps)
     - +40.6, +10.5
     - +49.0, +10.4
   * - insertion, skew, clock-path slew at SS (ps)
     - 291.8, 58.9, 66.6
     - 293.2, 74.3, 66.9
   * - IR drop VDD, VSS
     - 1.13%, 1.14%
     - 1.20%, 1.28%
   * - idle, typical, full power (mW)
     - 0.322, 4.110, 9.613
     - 0.319, 4.030, 9.493

The grt-7 figures come from its full flow with seed 1, ``signoff run --only slack,electrical,ir,grid,routing,macros,placement``, the own clock tree check and ``make power``. They are the layout of this release, whose sign-off run gives the final figures.

Not fixed
---------

With seed 3, grt-7 leaves three edges over capacity by one track each, all in the channel rather than over a macro: two horizontal edges at x 62.70 to 63.27 um, y 5.13 to 5.70 um and at x 94.62 to 95.19 um, y 29.64 to 30.21 um, and one vertical edge beside the second. Their nets are read-register and ring-sum wires of the channel's south end, where the moved cells join the read registers of buffers 2 and 3. The release layout does not depend on them, but zero overflow still depends on the placement there. The skew rose from 58.9 to 74.3 ps, inside the 80 ps limit, because line buffer 5's clock pin arrives at 218.9 ps, 58 ps ahead of the registers' mean of 277.1 ps, where release 1.2's earliest memory came 42 ps ahead. The rule that hangs the memories on the tree aims at 40 ps ahead, and the hang of that memory was not examined further.
