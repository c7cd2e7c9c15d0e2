Repair buffers of the layout (repair-1 to repair-7)
===================================================

The routed layout of release 1.1 holds 1,591 buffers that the layout tool's repairs added for setup, slew and capacitance. They took 0.413 mW in typical load and 0.791 mW at full load, although setup had 37 ps of slack at the slow corner in sign-off. 0.337 mW of the typical figure lies in the ``cg_line`` branch. These figures count the 18 slew buffers that the power split counted as logic before, and release 1.1's own split gives 0.403 and 0.778 mW without them. The base of every comparison below is ``make final`` of main (commit 50b92ae) in an empty build folder, whose final DEF is byte-identical to release 1.1's and whose workload power is the same to the last digit.

``make repair-buffers`` lists the repair buffers by the net that they were put on (``scripts/repair_buffers.tcl`` and ``scripts/repair_buffers.py``). It follows each net from its driver through the repair buffers to the cells that they serve, measures the net and its routed wires, takes the power of every buffer from ``make power`` on the same layout, and names the stage whose database first holds the buffer. Each net falls in one group, tried in this order:

.. list-table::
   :header-rows: 1

   * - Group
     - Net
   * - scan enable
     - most loads are scan-enable pins
   * - ports
     - driven by a port or its buffer, or feeding an output buffer
   * - macro read data
     - driven by a memory
   * - macro inputs
     - feeding a memory pin
   * - selects and enables
     - 16 loads or more
   * - setup
     - most of its buffers added by the repair after the tree
   * - long nets
     - 40 um or more from driver to loads
   * - other
     - the rest

Repair buffers of release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Buffers
     - Loads
     - Routed (um)
     - Typical (mW)
     - Full (mW)
     - Added by
   * - scan enable
     - 1
     - 337
     - 7,927
     - 12,783
     - 0.004
     - 0.004
     - placement 268, tree 68
   * - macro read data
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
   * - macro inputs
     - 128
     - 172
     - 363
     - 12,351
     - 0.074
     - 0.173
     - placement 133, tree 37
   * - selects and enables
     - 243
     - 563
     - 10,071
     - 24,209
     - 0.282
     - 0.424
     - placement 429, tree 129
   * - long nets
     - 228
     - 318
     - 1,115
     - 18,060
     - 0.038
     - 0.133
     - placement 298, tree 13
   * - setup
     - 82
     - 97
     - 299
     - 4,433
     - 0.011
     - 0.036
     - tree 92, placement 5
   * - other
     - 91
     - 104
     - 814
     - 2,005
     - 0.005
     - 0.022
     - placement 103
   * - all
     - 773
     - 1,591
     - 20,589
     - 73,841
     - 0.413
     - 0.791
     - 

"Placement" here means the two repairs inside timing-driven global placement, and "tree" the setup repair after the clock tree. The detailed placement's repair added 16 buffers, global routing and the repair on the routed database none. No port other than ``scan_en`` has a repair buffer, and neither has any memory output. These nets take the most.

.. code-block:: text

   net (driver)                          loads  buffers  HPWL um  routed um  typical mW
   u_window._01741_ (odd_pair, INVx1)      274       17    183.8      645.9      0.0475
   _1918_ (masked_index[0], write phase)    32       10    219.8      514.4      0.0345
   _4025_ (odd_pair, INVx2)                212       13    124.0      403.1      0.0333
   _2073_ (upper_select[0])                 93        5     63.1      182.8      0.0215
   16 more lower_select and upper_select    41-91   1-5     26-86      49-175     0.005-0.015

Cause
-----

The power is in nets that toggle on every event word, in typical and full load alike. ``odd_pair`` and its four inverters drive the multiplexers of ``read_high``, about 540 pins, and the 18 ``lower_select`` and ``upper_select`` registers drive the multiplexers of the seed rule. The 17 of them that carry repair buffers drive 41 to 93 pins each. The write phase and the addresses run to all six memories. 85% of the buffers' power is the switching of the wires and pins that they drive, which remains wherever a net is buffered, so only shorter wires and fewer buffers can lower it. The ``odd_pair`` net above was routed 646 um for loads whose spanning tree is 378 um long.

Two things make these wires long and the buffers many. 1,236 of the 1,591 buffers were added inside timing-driven global placement, at overflow 0.34 and 0.18 (iterations 60 to 80 and 193), while the cells were still heaped round the middle. The placer keeps every buffer of those passes unless it is told otherwise, and the later steps took out 361 of the 1,597. By the placement log the two passes added 155.4 and 18.4 um2 of cells, 3.7% of the placed area.

The read registers of buffers 1 to 3 are also placed far from their memories. The specification registers these outputs beside the pins (Isolation engine specification, Pipeline), but free placement put them 15 to 39 um from their read pins on average and up to 85 um. 48 of buffer 1's 88 lower-word registers stood west of column A, behind the memory, and 22 of buffer 3's 88 lower-word and 44 of its 176 upper-word registers stood in the east strip behind column B. During global placement their three clock gates stood at x 21 to 22 um, beside the mask unit that drives their enables. The multiplexers that these registers feed followed them, so the ``odd_pair`` net reached from x 19 to x 147 um.

The other causes that were looked at do not hold. Synthesis gave four of ``odd_pair``'s five inverters INVx5 or INVx6, and the layout tool sized them down to INVx2 and INVx3 before buffering behind them. The fifth is an INVx1 that synthesis gave 20 loads, and it serves 274 behind its repair buffers in the layout. The repairs run with no slew or capacitance margin, against the library's own limits. The read data of the memories carries no repair buffer.

Fix
---

Commit 054ed8b keeps the read registers of buffers 1 to 3 in a region beside each memory's read pins during placement, in the manner of the lane regions (``flow/read_regions.tcl``). The members are the flip-flops whose data input a read pin drives, which are 264, 336 and 264 registers. Each region is as tall as the read pins' span less the rows under the M8 straps and is sized at the placement density. The clock tree's set-up drops it with the lane regions.

.. code-block:: text

   read regions: line buffer 1, 264 registers of 96.2 um2 in x 60.85 to 76.81, y 55.35 to 66.31
   read regions: line buffer 2, 336 registers of 122.5 um2 in x 60.85 to 79.00, y 4.37 to 16.63
   read regions: line buffer 3, 264 registers of 96.2 um2 in x 94.38 to 108.65, y 4.37 to 16.63

Commit 2434b64 sets ``GPL_KEEP_OVERFLOW = 0``, so that timing-driven placement keeps none of its own buffers and the repair after placement buffers the spread cells. That repair found 270 slew and 9 capacitance violations and added 817 buffers on 389 nets, and the setup repair after the tree added 89 and removed 124.

Each change alone leaves the count of repair buffers within a tenth of the base's. With the regions alone (repair-3) timing-driven placement kept 1,682 buffers, and with the setting alone (repair-1) the repair after placement added 782 and the setup repair after the tree 892. Only both together halve it with placement seed 1. The read registers then stand 9 to 12 um from their pins on average and at most 19 um, and every one of them lies in the channel.

Results
-------

Every run is ``make final`` with placement seed 1, followed by ``make power``. repair-1 is commit e61bb0d with ``GPL_KEEP_OVERFLOW = 0``, repair-3 is commit 054ed8b and repair-2 is commit 2434b64. Sign-off figures are from ``signoff run --only slack,electrical``, and those of the base from release-1.1, which judged the same layout. Power is in mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - repair-1
     - repair-3
     - repair-2
   * - repair buffers
     - 1,591
     - 1,497
     - 1,730
     - 792
   * - their typical, full power
     - 0.413, 0.791
     - 0.406, 0.774
     - 0.403, 0.750
     - 0.288, 0.515
   * - of these, selects and enables
     - 0.282, 0.424
     - 0.273, 0.407
     - 0.255, 0.390
     - 0.211, 0.313
   * - clock tree, typical
     - 1.536
     - 1.470
     - 1.379
     - 1.377
   * - flip-flops, typical
     - 2.061
     - 2.076
     - 2.074
     - 2.121
   * - typical load (limit 4.20)
     - 4.666
     - 4.629
     - 4.508
     - 4.486
   * - idle load (limit 0.56)
     - 0.625
     - 0.575
     - 0.585
     - 0.593
   * - full load (at most 10.630)
     - 10.631
     - 10.554
     - 10.456
     - 10.397
   * - setup, slow corner, flow (ps)
     - +31.5
     - +44.9
     - +26.3
     - +31.6
   * - hold, fast corner, flow (ps)
     - +15.0
     - +15.0
     - +15.0
     - +15.0
   * - setup, hold in sign-off (ps)
     - +37.0, +10.3
     - 
     - 
     - +43.4, +8.8
   * - insertion, skew, slow corner, flow (ps)
     - 336.0, 62.3
     - 312.4, 68.0
     - 309.9, 72.1
     - 351.6, 82.1
   * - global-route overflow
     - 0
     - 1 track (M3)
     - 1 track (M2)
     - 0
   * - design area (um2)
     - 15,412
     - 15,406
     - 15,376
     - 15,330

In repair-2 the ``cg_line`` branch takes 0.245 mW of repair buffers in place of 0.337 mW, and its clock tree 0.471 mW in place of 0.580 mW. The flip-flops of that branch take 0.050 mW more, since the read registers now drive the wires to the window themselves. Router violations were 0 in every run, and in repair-2 the floorplan and spare-cell checks passed and sign-off's slack and electrical checks passed.

repair-2 misses the clock tree's limits of 350 ps insertion and 80 ps skew. The tree script hung line buffer 5's clock pin on a net 162 um away, which it priced by its arrival alone, and the pin reached 368.9 ps after the tree and 351.6 ps in the final report. The same memory hung 163 um away in the base and reached 307.4 ps. None of the registers in the regions stood near that pin before. Commit 2b5b1b7 prices that wire.

repair-4 is commit d66e8e5, whose flow and RTL are those of power-9 (commit 620cf50). It holds commit 2b5b1b7 and RTL that holds the seed-rule selects while no segment completes and loads the read registers only in the rows that read them. repair-5 is both fixes applied to it. Sign-off figures of repair-5 are again from ``--only slack,electrical``, which passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-4
     - repair-5
   * - repair buffers
     - 1,946
     - 1,344
   * - their typical, full power
     - 0.373, 0.758
     - 0.334, 0.636
   * - clock tree, typical
     - 1.200
     - 1.227
   * - typical, idle, full load
     - 4.069, 0.324, 9.571
     - 4.079, 0.316, 9.541
   * - setup, slow corner, flow (ps)
     - +41.0
     - +40.7
   * - hold, fast corner, flow (ps)
     - +15.0
     - +15.0
   * - setup, hold in sign-off (ps)
     - 
     - +58.5, +12.9
   * - insertion, skew, slow corner, flow (ps)
     - 290.6, 69.3
     - 297.9, 70.1
   * - global-route overflow
     - 4 tracks (M6)
     - 1 track (M7)

On that base the fixes save 602 repair buffers and 0.039 mW of theirs in typical load, but the clock tree takes 0.027 mW more and typical load is 0.010 mW higher. Full load falls by 0.030 mW. The selects that toggle less there leave less for shorter wires to save.

The placement seed moves these figures. repair-6 is main and repair-7 is commit 2434b64, both with placement seed 2 in place of 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - repair-6
     - repair-7
   * - repair buffers
     - 1,769
     - 1,438
   * - their typical, full power
     - 0.482, 0.871
     - 0.397, 0.739
   * - clock tree, typical
     - 1.486
     - 1.337
   * - typical, idle, full load
     - 4.683, 0.613, 10.690
     - 4.484, 0.546, 10.435
   * - setup, slow corner, flow (ps)
     - +34.3
     - +41.7
   * - hold, fast corner, flow (ps)
     - +12.1
     - +14.6
   * - insertion, skew, slow corner, flow (ps)
     - 329.5, 79.2
     - 328.4, 57.0
   * - global-route overflow
     - 0
     - 4 tracks (M2, M4, M6)

With seed 2 the setup repair after the tree added 760 buffers in repair-7, so the count fell by a fifth and not by half. Typical load fell by 0.199 mW, about as much as with seed 1, and idle load by 0.067 mW. Global routing of repair-7 left 4 edges one track over capacity, and detailed routing cleared them. ``make route-map`` puts one of them at x 62.1 um, y 14.3 um, inside buffer 2's region beside its read pins, where 11 of buffer 2's wires to buffer 3 and its registers pass. The other three lie at the pin edges of buffers 0 and 5, which have no region.

Not tried and open
------------------

The typical and idle limits are not reached by the repair buffers. Even with every one of them gone typical load of release 1.1 would be 4.25 mW, and they take 0.006 mW of idle load. repair-4 meets both limits without these fixes.

Not tried: a higher placement density, repair margins, regions for the registers of the outer rows (the specification keeps them beside the column adders), copies of the mask unit's index registers nearer the memories, and the layout tool's power-driven placement and repair. The selects toggle on every word, and only the RTL can make them toggle less.

Left open: the clock insertion and skew of repair-2 with main's tree script. repair-5 keeps both within their limits in the flow's report, but the whole sign-off and the project's clock-tree check were not run on it. The overflow of repair-7 is small, but an earlier region for buffer 3's read registers left 39 tracks with another seed (run record Global-route overflow at column B removed at its cause), so the congestion map should be drawn again on the layout that is to be released. The 1.5 ps of sign-off hold that repair-2 gives up, at ``u_ingress.data_q[65]`` to ``u_ingress.stage_data[65]``, was not traced either.

Release 1.2 keeps neither fix. repair-8 (read register regions alone) and repair-9 (the placement setting alone) on repair-4's base read 4.068 and 4.060 mW of typical load and 0.322 mW of idle load, within 0.01 mW of repair-4, and both fixes together (repair-5) read 4.079 mW. Commit e8ecb2f takes them out. ``make repair-buffers`` and the power split that counts the slew buffers of the placement repair among the repair buffers stay.
