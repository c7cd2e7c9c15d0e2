Clock tree depth and the supply drop at its root
================================================

Release 1.1 reached 336.0 ps of clock insertion at the slow corner, against 301.6 ps for release 1.0 and 299.7 ps for spares-4, and its worst VSS drop rose from release 1.0's 1.17% to 2.07%. Both were traced to the clock tree, and this record gives the cause and the fix of each. The tree is now built to 300 ps, which the own clock check holds, and the block keeps 1.5% of the 3% drop limit, which ``make ir-share`` holds.

Where the extra level arose
---------------------------

``make clock-levels`` counts the tree's cells by level from the clock port, and gives the level of each root gate and the depth of its branch. On the final layouts of spares-4 and release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - spares-4
     - release-1.1
     - tree-2
     - release-1.2
   * - clock buffers built by the tree builder
     - 968
     - 1,100
     - 626
     - 597
   * - cells on the clock port's net
     - 1 buffer, ``cg_out``
     - 5 buffers, ``cg_out``
     - 2 buffers, ``cg_out``
     - 1 buffer, ``cg_out``
   * - registers behind 6 / 7 / 8 / 9 / 10 cells
     - 0 / 495 / 4,931 / 2,330 / 0
     - 0 / 0 / 661 / 2,401 / 4,694
     - 607 / 3,180 / 3,968 / 0 / 0
     - 80 / 2,987 / 4,353 / 336 / 0
   * - level of the root gates (``cg_out`` at 0)
     - 1 to 3
     - 2 to 4
     - 1 to 3
     - 1 to 3
   * - ``cg_line``: gate level, leaf nets (median registers), cells deep
     - 2, 114 (22), 7 to 8
     - 2, 158 (16), 8 to 10
     - 1, 113 (21), 5 to 7
     - 1, 98 (25), 6 to 8
   * - ``cg_window``
     - 1, 280 (6), 8 to 9
     - 3, 321 (5), 9 to 10
     - 1, 138 (10), 7 to 8
     - 2, 119 (19), 7 to 9
   * - ``cg_stage``
     - 2, 46 (14), 7 to 9
     - 3, 44 (13), 8 to 10
     - 1, 39 (18), 7 to 8
     - 2, 40 (16), 7 to 9
   * - ``cg_out``
     - 0, 160 (6), 7 to 8
     - 0, 168 (5), 8 to 10
     - 0, 109 (7), 7 to 8
     - 0, 105 (9), 7 to 8
   * - ungated registers
     - 31 (12), 7 to 9
     - 39 (9), 8 to 9
     - 22 (16), 6 to 8
     - 24 (11), 6 to 7
   * - insertion and skew at SS, flow's extraction (ps)
     - 299.7, 51.8
     - 336.0, 62.3
     - 293.1, 70.2
     - 291.8, 58.9

The extra level of release 1.1 lies in two places. The tree builder split the clock port's load over five buffers and put two or three buffers in front of every root gate but ``cg_out``, where spares-4 had one or two. Below the gates, ``cg_line`` and ``cg_window`` were cut into more and smaller leaves (158 leaves of 16 registers against 114 of 22), which took one more level to reach. The lane registers' placement regions of release 1.1 moved the ``lane_select`` registers of ``cg_window`` beside column B and changed the placement that the builder started from, but the settings decided how it answered.

The builder was bounded to 20 ps of skew (``LAYOUT_CTS_ARGS`` in ``tools/tools.mk``). Its own estimate of a balanced tree's skew was 30.2 ps for release 1.1 and 31.3 ps for spares-4, so the bound was never met, and the builder spent levels on balancing. The runs of tree-1 built the tree again on release 1.1's placement with one setting changed at a time. Insertion is the clock tree stage's estimate, which read 345.1 ps where the final layout read 336.0 ps.

.. list-table::
   :header-rows: 1

   * - tree-1 setting
     - Clock buffers
     - Levels
     - Insertion (ps)
     - Skew (ps)
   * - release 1.1 (skew bound 20 ps, leaves of 30 within 30 um)
     - 1,100
     - 10
     - 345.1
     - 61.7
   * - skew bound 30 ps
     - 1,100
     - 10
     - 345.1
     - 61.7
   * - skew bound 40 ps (also 60 ps)
     - 940
     - 9
     - 312.0
     - 57.7
   * - local clock gates moved to their registers' median
     - 1,093
     - 10
     - 337.1
     - 69.0
   * - slew aim 70 ps
     - 1,097
     - 10
     - 338.7
     - 69.5
   * - skew bound 40 ps, leaves up to 40 within 40 um
     - 777
     - 9
     - 311.9
     - 54.3
   * - skew bound 40 ps, leaves up to 64 within 60 um
     - 655
     - 9
     - 301.9
     - 62.8

With a skew bound of 40 ps the builder drives the gates from one buffer at the port, and with leaves filled until the 60 ps slew aim stops them it needs 40% fewer buffers. Copies of the local clock gates (``-clone_clock_gates``) changed nothing. Moving the local gates to their registers did not shorten the tree, because the registers of one gate lie apart (the 25 registers behind each gate of the response queue span 70 um).

The supply drop at the root
---------------------------

Release 1.1's worst VSS point was ``clkbuf_2_0_0_clk`` (x 62.7, y 3.2 um) at 14.5 mV. The root gates, their enable registers and the root buffers that the builder put beside them sat in the lowest rows between x 60.9 and 70 um. West of x 60.9 um lies column A's halo, where the rails end, and the first ground strap with a via stack into these rows stands at x 71.0 um, so every ground current of the cluster ran east along the M1 and M2 rails. The power straps at x 62.9 and 79.1 um fed the VDD side from both ends, which is why VDD stayed at 1.21%.

``flow/root_gates.tcl`` now starts the gates at the ground strap nearest the clock port, so that the cluster lies between a ground strap and the next power strap. The worst drop per 4 um of x in the lowest rows (y below 6.5 um), in mV, from the sign-off IR check:

.. list-table::
   :header-rows: 1

   * - x from (um)
     - 58
     - 62
     - 66
     - 70
     - 74
     - 78
     - 82
     - 86
     - 90
   * - VSS, release-1.1
     - 14.5
     - 14.5
     - 12.4
     - 5.4
     - 2.5
     - 1.7
     - 1.2
     - 0.5
     - 0.3
   * - VSS, tree-2
     - 1.1
     - 1.1
     - 1.1
     - 3.3
     - 4.3
     - 3.8
     - 2.4
     - 0.9
     - 0.8
   * - VDD, release-1.1
     - 1.7
     - 4.5
     - 5.2
     - 4.7
     - 3.0
     - 1.2
     - 1.3
     - 1.0
     - 0.7
   * - VDD, tree-2
     - 0.3
     - 1.0
     - 2.5
     - 3.4
     - 3.3
     - 1.6
     - 1.1
     - 0.9
     - 0.8
   * - VSS, release-1.2
     - 1.1
     - 1.1
     - 1.1
     - 4.0
     - 5.9
     - 5.6
     - 3.5
     - 1.3
     - 0.7
   * - VDD, release-1.2
     - 0.4
     - 1.2
     - 3.1
     - 3.4
     - 3.2
     - 1.9
     - 1.3
     - 1.1
     - 0.8

tree-2's sign-off IR check read 1.29% on VDD and 0.97% on VSS, and release 1.2, whose pins are those of release 1.1 with the clock port at x 60.9 um, read 1.13% and 1.14%. The gates stand 10 to 19 um east of the port there, and the drop under them stays under 6 mV. The worst VDD point moved to two root buffers of the register tree at x 108.3, y 12.7 um (9.8 mV), in the same kind of stub at the channel's east edge, where the last power strap is at x 95.3 um and column B's halo begins at 108.7 um. That stub and its twin on the west side are the weak spots of the grid that remain. In release 1.2 the worst VSS point is a leaf buffer of the register tree at x 61.2, y 30.2 um in the west stub (8.0 mV), and the worst VDD point an input buffer at the west edge (7.9 mV). Straps at the channel's edges were not tried, because their via stacks would stand where the memories' pin wires turn (section Floorplan of the specification).

Root gates' enables
-------------------

The enable of each root gate is launched by a register at the full insertion delay and must arrive before the gate's own clock edge, so every picosecond that the tree adds below the gates is taken from it. Setup slack of the enables at the slow corner, from the final stage reports:

.. list-table::
   :header-rows: 1

   * - Gate
     - release-1.1 (ps)
     - tree-2 (ps)
     - release-1.2 (ps)
   * - ``cg_out``
     - 522.5
     - 567.0
     - 573.2
   * - ``cg_line``
     - 572.2
     - 603.5
     - 619.3
   * - ``cg_window``
     - 595.5
     - 580.8
     - 629.7
   * - ``cg_stage``
     - 602.5
     - 600.4
     - 642.5
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 603.5 to 658.9
     - 645.6 to 689.7
     - 619.8 to 674.6
   * - ``cg_cfg``
     - 659.1
     - 690.5
     - 652.8

tree-2 is the flow of commit 996e617 on the RTL of release 1.1, with the bound, the leaves and the gates' start changed together. Its sign-off of slack, electrical rules and IR passed, with setup +41.8 ps and hold +10.2 ps. Its standard cells drew 0.528, 4.424 and 10.224 mW in idle, typical and full load against release 1.1's 0.625, 4.665 and 10.630 mW, of which the tree took 1.277 mW in typical load against 1.536 mW.
