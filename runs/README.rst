Runs
====

Each row is one run of the flow or of the project's checks on a committed state. Slacks are in ps at the slow corner in function mode. A run that decided something has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - a1cd978
     - synthesis
     - -70.2
     - -2044
     - not timed
     - not routed
     - not routed
     - 4,217 (cells), 10,039 (macros)
     - First synthesis
   * - place-1
     - a1cd978
     - detailed placement
     - +23.1
     - 0
     - +8.3
     - not routed
     - not routed
     - 5,075 (cells and taps)
     - First placement
   * - power-1
     - a1cd978
     - synthesis, three workloads
     - 
     - 
     - 
     - 
     - 
     - 
     - First power estimate
   * - function-1
     - a1cd978
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - First mutant run
   * - function-2
     - 0b15210
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Seed-qualified window
   * - synth-2
     - 0b15210
     - synthesis
     - -93.8
     - -5247
     - not timed
     - not routed
     - not routed
     - 4,224 (cells), 10,039 (macros)
     - Seed-qualified window
   * - power-2
     - 0b15210
     - synthesis, three workloads
     - 
     - 
     - 
     - 
     - 
     - 
     - Seed-qualified window
   * - synth-3
     - fe8fe32
     - synthesis
     - -80.2
     - -2048
     - not timed
     - not routed
     - not routed
     - 4,144 (cells), 10,039 (macros)
     - Window branch behind the seed
   * - power-3
     - fe8fe32
     - synthesis, three workloads
     - 
     - 
     - 
     - 
     - 
     - 
     - Window branch behind the seed
   * - function-3
     - fe8fe32
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Window branch behind the seed
   * - route-1
     - 05bfe3c
     - GDS
     - +41.1
     - 0
     - +5.7 (fast)
     - 6 edges (M6, derated)
     - 0
     - 5,782 (cells)
     - First routed layout and whole sign-off
   * - signoff-1
     - 05bfe3c
     - whole sign-off
     - +46
     - 0
     - +5.6 (fast)
     - 
     - 0
     - 5,782 (cells)
     - First routed layout and whole sign-off
   * - power-4
     - 05bfe3c
     - routed, three workloads
     - 
     - 
     - 
     - 
     - 
     - 
     - First routed layout and whole sign-off
   * - signoff-2
     - a443b72
     - whole sign-off, SIGNOFF PASS
     - +46.0
     - 0
     - +5.6
     - 
     - 0
     - 5,782 (cells)
     - Whole sign-off of the frozen design
   * - signoff-3
     - d0394ae
     - clean rebuild, whole sign-off and own checks
     - +46.0
     - 0
     - +5.6
     - 6 edges (M6, derated)
     - 0
     - 5,782 (cells)
     - Whole sign-off of the frozen design
   * - route-2
     - 4e5ec4d
     - GDS
     - +40.8
     - 0
     - +5.8 (fast)
     - 0
     - 0
     - 5,786 (cells)
     - Global route overflow cleared
   * - signoff-4
     - 4e5ec4d
     - whole sign-off, SIGNOFF PASS, own checks
     - +45.3
     - 0
     - +5.3
     - 0
     - 0
     - 5,786 (cells)
     - Global route overflow cleared
   * - power-5
     - 4e5ec4d
     - routed, three workloads
     - 
     - 
     - 
     - 
     - 
     - 
     - Global route overflow cleared
   * - power-6
     - fa0d40f
     - routed, three workloads, eleven variants of the tree and hold repair
     - +31.0
     - 0
     - +1.8 (fast)
     - 2 tracks (M2, M4)
     - 0 (router)
     - 5,569 (cells, variant g4)
     - Clock tree and hold repair for power
   * - signoff-5
     - fa0d40f
     - whole sign-off, SIGNOFF FAIL (slack, record)
     - +37.2
     - 0
     - -3.4
     - 2 tracks (M2, M4)
     - 0
     - 5,472 (cells)
     - Clock tree and hold repair for power
   * - power-7
     - 4455db1
     - routed, three workloads, bench, coverage, mutants, proof
     - +29.8
     - 0
     - -2.3 (fast)
     - 2 tracks
     - 0 (router)
     - 5,214 (cells)
     - Outer line-buffer rows from the macro outputs
   * - signoff-6
     - 7742528
     - ``make signoff`` on a clean clone, SIGNOFF PASS, every own check passed
     - +40.4
     - 0
     - +3.5
     - 24 tracks
     - 0
     - 5,149 (cells)
     - Release 1.0
   * - release-1.0
     - 60793aa
     - ``make signoff`` on a clean clone, SIGNOFF PASS, own checks passed; ``--release`` SIGNOFF PASS; views, read-back and manifest
     - +40.4
     - 0
     - +3.5
     - 24 tracks
     - 0
     - 5,149 (cells)
     - Release 1.0
   * - eco-0
     - 99c321a
     - GDS without the repair stage, sign-off of slack and electrical
     - +32.0
     - 0
     - +1.2 (fast), +3.5 in sign-off
     - 24 tracks
     - 0 (router)
     - 5,149 (cells)
     - Timing repair on the routed database
   * - eco-2
     - 6844406
     - GDS with the repair stage at a 15 ps hold aim, sign-off of slack and electrical, own checks
     - +32.0
     - 0
     - +15.0 (fast), +11.5 in sign-off
     - 24 tracks
     - 0 (router)
     - 5,196 (cells)
     - Timing repair on the routed database
   * - eco-3
     - 6844406
     - repair stage alone on the database of eco-2, which it left unchanged
     - +32.0
     - 0
     - +15.0 (fast)
     - 
     - 
     - 
     - Timing repair on the routed database
   * - signoff-7
     - 6844406
     - ``make signoff`` with ``--record`` on the layout of eco-2, SIGNOFF PASS, every own check passed
     - +40.4
     - 0
     - +11.5
     - 24 tracks
     - 0
     - 5,196 (cells)
     - Timing repair on the routed database
   * - spares-1
     - 8da96bc
     - GDS with 24 spare clusters, sign-off of slack, electrical and LVS, own checks
     - +35.1
     - 0
     - +4.5
     - not read
     - 0
     - not read
     - Spare cells
   * - spares-4
     - 4890fdf
     - GDS with the mended spare plan and the repair stage, CI targets, sign-off of slack, electrical, constrained and LVS, own checks
     - +28.9
     - 0
     - +9.9
     - 23 tracks
     - 0
     - not read
     - Spare cells
   * - spares-5
     - 4890fdf
     - rebuild of spares-4 on main, byte-identical DEF and netlist
     - +22.2 (flow)
     - 0
     - +15.0 (fast, flow)
     - 23 tracks
     - 0
     - 
     - Spare cells
   * - route-3
     - 99c321a
     - global route of the release placement, with the congestion map
     - 
     - 
     - 
     - 24 tracks
     - 
     - 
     - Global-route overflow at column B removed at its cause
   * - route-4
     - 7df09bb
     - GDS with supply vias off the pin edges and lane register regions, no spares, sign-off of slack, electrical, macros, grid, routing, IR and DRC, own checks
     - +42.8
     - 0
     - +2.5
     - 0
     - 0
     - not read
     - Global-route overflow at column B removed at its cause
   * - route-5
     - a4da42e
     - GDS with the spares, the repair stage and both routing changes, sign-off of slack, electrical, clocks, grid and IR, own checks
     - +38.3
     - 0
     - +12.4
     - 0
     - 0
     - not read
     - Global-route overflow at column B removed at its cause
   * - signoff-8
     - 3411e65
     - whole sign-off with ``--record`` of the layout with the lane regions dropped before the tree, SIGNOFF PASS, every own check passed
     - +37.0
     - 0
     - +10.3
     - 0
     - 0
     - 5,277 (cells)
     - Release 1.1
   * - release-1.1
     - c98fcec
     - ``make signoff`` on a clean clone, SIGNOFF PASS, own checks passed; ``--release`` SIGNOFF PASS; DRC draws with seeds 1 to 9; views, read-back and manifest
     - +37.0
     - 0
     - +10.3
     - 0
     - 0
     - 5,277 (cells)
     - Release 1.1
   * - release-1.0-rebuild
     - 60793aa
     - ``make final`` in a worktree of the release 1.0 commit with an empty build folder, final DEF byte-identical to the one built from commit 99c321a, whose design is that of release 1.0
     - +32.0 (flow)
     - 0
     - +1.2 (fast, flow)
     - 24 tracks
     - 0
     - 
     - Release 1.1
   * - gap-1
     - 6e5dac0
     - slack of every end of release 1.1's final database on the flow's extraction and on sign-off's parasitics, hold at FF and setup at SS
     - +31.5 (flow), +36.8 (sign-off's parasitics)
     - 0
     - +15.0 (fast, flow), +10.3 (sign-off's parasitics)
     - 
     - 
     - 
     - Extraction gap at every timing end
   * - base
     - 50b92ae
     - ``make final`` of main in an empty build folder, final DEF byte-identical to release 1.1's, and ``make power``
     - +31.5 (flow)
     - 0
     - +15.0 (fast, flow)
     - 0
     - 0
     - 
     - Repair buffers of the layout
   * - repair-1
     - e61bb0d
     - ``make final`` with ``GPL_KEEP_OVERFLOW = 0``, and ``make power``
     - +44.9 (flow)
     - 0
     - +15.0 (fast, flow)
     - 1 track
     - 0
     - 
     - Repair buffers of the layout
   * - repair-2
     - 2434b64
     - ``make final`` with the read register regions and ``GPL_KEEP_OVERFLOW = 0``, ``make power``, sign-off of slack and electrical, floorplan and spare-cell checks
     - +43.4
     - 0
     - +8.8
     - 0
     - 0
     - 
     - Repair buffers of the layout
   * - repair-3
     - 054ed8b
     - ``make final`` with the read register regions, and ``make power``
     - +26.3 (flow)
     - 0
     - +15.0 (fast, flow)
     - 1 track
     - 0
     - 
     - Repair buffers of the layout
   * - repair-4
     - d66e8e5
     - ``make final`` and ``make power`` of that commit, for the base of repair-5
     - +41.0 (flow)
     - 0
     - +15.0 (fast, flow)
     - 4 tracks
     - 0
     - 
     - Repair buffers of the layout
   * - repair-5
     - d66e8e5
     - ``make final`` with the changes of commits 054ed8b and 2434b64, ``make power``, sign-off of slack and electrical
     - +58.5
     - 0
     - +12.9
     - 1 track
     - 0
     - 
     - Repair buffers of the layout
   * - repair-6
     - 50b92ae
     - ``make final`` with placement seed 2, and ``make power``
     - +34.3 (flow)
     - 0
     - +12.1 (fast, flow)
     - 0
     - 0
     - 
     - Repair buffers of the layout
   * - repair-7
     - 2434b64
     - ``make final`` with placement seed 2, ``make power`` and the congestion map
     - +41.7 (flow)
     - 0
     - +14.6 (fast, flow)
     - 4 tracks
     - 0
     - 
     - Repair buffers of the layout
   * - tree-1
     - 50b92ae
     - clock tree stage on release 1.1's placement with one tree setting changed at a time (skew bound, leaves, slew aim, gate copies, local gates moved)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree depth and the supply drop at its root
   * - tree-2
     - 996e617
     - GDS with the skew bound of 40 ps, leaves up to 64 within 60 um and the root gates at the ground strap, on release 1.1's RTL, sign-off of slack, electrical and IR, own clock check, ``make power``
     - +41.8
     - 0
     - +10.2
     - 0
     - 0
     - 15,366 (design)
     - Clock tree depth and the supply drop at its root
   * - gap-2
     - 996e617
     - slack of every end of tree-2's final database on the flow's extraction and on sign-off's parasitics
     - +29.8 (flow), +41.3 (sign-off's parasitics)
     - 0
     - +15.0 (fast, flow), +10.2 (sign-off's parasitics)
     - 
     - 
     - 
     - Extraction gap at every timing end
   * - power-8
     - a2ca872
     - GDS with the load enables on tree-2's flow, whole sign-off and own checks
     - +35.0
     - 0
     - +10.8
     - 3 tracks
     - 0
     - 5,202 (cells)
     - Load enables for standard-cell power
   * - power-9
     - 620cf50
     - GDS with the memory clocks' wire priced, ``make power`` and own checks
     - +41.0 (flow)
     - 0
     - +15.0 (fast, flow)
     - 4 tracks
     - 0
     - 15,337 (design)
     - Load enables for standard-cell power
   * - repair-8
     - 619cbe6
     - both fixes on power-9's flow with ``GPL_KEEP_OVERFLOW=1`` on the command line, so the read register regions alone, ``make final`` and ``make power``
     - +27.5 (flow)
     - 0
     - +14.6 (fast, flow)
     - 1 track
     - 0
     - 
     - Repair buffers of the layout
   * - repair-9
     - 619cbe6
     - both fixes on power-9's flow with a placement hook that leaves the read register regions out, so the placement buffer setting alone, ``make final`` and ``make power``
     - +33.9 (flow)
     - 0
     - +15.0 (fast, flow)
     - 3 tracks
     - 0
     - 
     - Repair buffers of the layout

   * - power-10
     - 778ff9f
     - GDS with the pins fixed at their release 1.1 positions, whole sign-off with the record written, own clock check, ``make power``
     - +40.6
     - 0
     - +10.5
     - 2 tracks
     - 0
     - 5,228 (cells)
     - Load enables for standard-cell power
   * - gap-3
     - 778ff9f
     - slack of every end of power-10's final database on the flow's extraction and on sign-off's parasitics
     - +28.8 (flow)
     - 0
     - +15.0 (fast, flow), +10.5 (sign-off's parasitics)
     - 
     - 
     - 
     - Extraction gap at every timing end
   * - power-11
     - fd21f36
     - GDS with the routed repair's aim at 17 ps at the memories' inputs, whole sign-off with the record written, ``make power``
     - +40.6
     - 0
     - +10.5
     - 2 tracks
     - 0
     - 5,228 (cells)
     - Extraction gap at every timing end
   * - gap-4
     - fd21f36
     - gap-3 again on power-11's final database
     - +28.8 (flow)
     - 0
     - +15.0 (fast, flow), +10.5 (sign-off's parasitics)
     - 
     - 
     - 
     - Extraction gap at every timing end
   * - release-1.2
     - 8d38db1
     - ``make signoff`` on a clean clone with an empty build folder, then ``--release``, ``make views views-readback release-manifest``
     - +40.6
     - 0
     - +10.5
     - 2 tracks
     - 0
     - 5,228 (cells)
     - Release 1.2
   * - release-1.1-rebuild
     - c98fcec
     - ``make final`` in a worktree of release 1.1's commit with an empty build folder, final DEF and netlist byte-identical to release-1.1's
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - drc-1.2
     - 8d38db1
     - sampled DRC check of release 1.2's layout with seeds 1 to 20, each ``--only drc --seed N``, and the count of windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.2
   * - drc-1.1
     - c98fcec
     - sampled DRC check of release 1.1's layout with seeds 10 to 21, and the count of windows with the earlier draws
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.2
   * - mut-1
     - 52f5e81
     - sign-off mutant check of release 1.2's RTL and testbench, ``--seed 2``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-2
     - 52f5e81
     - the same with ``--seed 3``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-3
     - a52cfc4
     - sign-off mutant check with the testbench's pin checks, default draw
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-4
     - a52cfc4
     - the same with ``--seed 2``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-5
     - a52cfc4
     - the same with ``--seed 3``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-6
     - 773ab87
     - sign-off mutant check with the pin checks in the models, default draw
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-7
     - 773ab87
     - the same with ``--seed 2``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - mut-8
     - 773ab87
     - the same with ``--seed 3``
     - 
     - 
     - 
     - 
     - 
     - 
     - Tests for the surviving mutants
   * - grt-1
     - 52f5e81
     - global route of release 1.2's flow with the placer's seeds 1, 2 and 3
     - 
     - 
     - 
     - 2, 0, 4 tracks
     - 
     - 
     - Global route without overflow
   * - grt-2
     - 1495397
     - placement regions for the channel's units and taller lane register spans, uncommitted, global route with seeds 1 to 3
     - 
     - 
     - 
     - 0, 4, 0 tracks
     - 
     - 
     - Global route without overflow
   * - grt-3
     - 1495397
     - grt-2 with the status memory's response registers in the channel's region, uncommitted
     - 
     - 
     - 
     - 0, 2, 0 tracks
     - 
     - 
     - Global route without overflow
   * - grt-4
     - 1495397
     - grt-3 with a region for the lanes east of column B, with and without the output stage, uncommitted
     - 
     - 
     - 
     - 0, 0, 2 and 9, 4, 6 tracks
     - 
     - 
     - Global route without overflow
   * - grt-5
     - 1495397
     - a supply stack on every second M4 pin under every macro's straps, uncommitted, seeds 1 to 3, and seed 1 to GDS with slack, IR, clock tree and power checks
     - +38.8
     - 0
     - +11.7
     - 0, 0, 0 tracks
     - 
     - 
     - Global route without overflow
   * - grt-6
     - 1495397
     - grt-3's regions with grt-5's stacks, the status memory keeping all of its stacks, uncommitted, seed 1 to GDS
     - +39.1 (flow)
     - 0
     - +15.0 (fast, flow)
     - 1 track
     - 
     - 
     - Global route without overflow
   * - grt-7
     - 9cc6f1d
     - grt-5's stacks under the line buffers only, and the channel's cells moved back into the channel after global placement, seeds 1 to 3, and seed 1 to GDS with slack, IR, clock tree and power checks
     - +49.0
     - 0
     - +10.4
     - 0, 0, 3 tracks
     - 
     - 5,192 (cells)
     - Global route without overflow
   * - grt-8
     - 0728797
     - grt-7 with the stacks staggered, even stripes under one strap and odd ones under the next, uncommitted, seeds 1 to 3, and seed 1 to GDS
     - +34.3 (flow)
     - 0
     - +15.0 (fast, flow)
     - 0, 0, 4 tracks
     - 
     - 
     - Global route without overflow
   * - gap-5
     - c21c9c3
     - slack of every end of grt-7's final database on the flow's extraction and on signoff-13b's parasitics
     - +39.3 (flow)
     - 0
     - +15.0 (fast, flow), +10.4 (sign-off's parasitics)
     - 
     - 
     - 
     - Extraction gap at every timing end
   * - signoff-13a
     - 9cc6f1d
     - ``make signoff`` with ``--record`` on grt-7's layout: SIGNOFF FAIL on the design check alone, whose item bench/inside rejected the testbench's bind statements, every own check passed
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Tests for the surviving mutants
   * - signoff-13b
     - a0266cc
     - ``make signoff`` with ``--record`` on grt-7's layout, with the testbench's pin checks in the models: SIGNOFF PASS, 28 checks, every own check passed
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Release 1.3
   * - release-1.3
     - c21c9c3
     - ``make signoff`` on a clean clone with an empty build folder, then ``--release``, ``make views views-readback release-manifest``
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Release 1.3
   * - release-1.2-rebuild
     - 8d38db1
     - ``make final`` in a worktree of release 1.2's commit with an empty build folder, final DEF and netlist byte-identical to release-1.2's
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - drc-1.3
     - c21c9c3
     - sampled DRC check of release 1.3's layout with seeds 1 to 6, each ``--only drc --seed N``, and the count of windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.3
   * - bench-14a
     - 08bcde4
     - sign-off bench on release 1.3's RTL with the new case ``scan_reset``: FAIL, ``a_word_hold`` at edge 763
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - bench-14b
     - 08bcde4
     - the same with ``a_word_hold`` qualified by ``scan_en``: bench 15 of 15, gate-level runs 24 of 24, ``make bench-netlist`` 12 runs, all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - equiv-14
     - ef0275f
     - synthesis of the mended RTL, byte-identical netlist, and the equivalence proof of the placed netlist against it
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - equiv-14b
     - 3b9939b
     - equivalence proof of the final netlist against the RTL, and of a copy with one AND2 made an OR2 (not equivalent, exit 1)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - slack-14
     - d987509
     - ``--only slack,electrical`` on release 1.3's layout with ``scan_en`` free in scan shift
     - +49.0
     - 0
     - +10.4 (``scan_en``: +15.8)
     - 
     - 
     - 
     - Release 1.4
   * - power-14
     - 3014a7f
     - ``make power`` on release 1.3's layout with the typical workload on ``typical_power``: 0.319, 4.141, 9.493 mW, typical 43.6% of full
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - signoff-14a
     - a46cf32
     - ``make signoff`` with ``--record``: SIGNOFF FAIL on the design check alone, ``bench/runs: 13 runs (at most 12)``, every own check passed
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Release 1.4
   * - signoff-14b
     - 8d4e675
     - ``make signoff`` with ``--record``, twelve bench runs: SIGNOFF PASS, 28 checks, every own check passed
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Release 1.4
   * - release-1.4
     - 3b9939b
     - ``make signoff`` on a clean clone with an empty build folder, then ``--release``, ``make views views-readback release-manifest``
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Release 1.4
   * - mut-14a
     - 3b9939b
     - ``--only mutants --seed 2`` on the release clone: 29 of 30 and 19 of 20, survivors 21 and 107, mutant 0 set aside
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - mut-14b
     - 3b9939b
     - ``--only mutants --seed 3`` on the release clone: 30 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - release-1.3-rebuild
     - c21c9c3
     - ``make final`` in a worktree of release 1.3's commit with an empty build folder, final DEF and netlist byte-identical to release-1.3's
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4
   * - drc-1.4
     - 3b9939b
     - sampled DRC check of release 1.4's layout with seeds 1 to 11, each ``--only drc --seed N``, and the count of windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.4
   * - bench-15a
     - 47250f0
     - ``make bench-three-lanes`` on a scratch copy of the RTL with the three-lane ranking condition inverted: FAIL, 5 of 13 runs, first at edge 343 of ``full``
     - 
     - 
     - 
     - 
     - 
     - 
     - Reads before a reset and the three-lane ranking
   * - bench-15b
     - 47250f0
     - sign-off bench on a scratch copy of the RTL without the reset of ``read_valid2``: FAIL, ``reset_mid`` on ``a_out_enable``; without assertions, a response after the reset at edge 8963
     - 
     - 
     - 
     - 
     - 
     - 
     - Reads before a reset and the three-lane ranking
   * - bench-15c
     - 47250f0
     - the RTL as it stands: sign-off bench 12 runs, ``make bench-three-lanes`` 13 runs, ``make bench-netlist`` 12 runs on the synthesized netlist, mutants 30 of 30 and 20 of 20, all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Reads before a reset and the three-lane ranking
   * - signoff-15
     - 592a28c
     - ``make signoff`` with ``--record`` on release 1.4's layout with the new testbench: SIGNOFF PASS, 28 checks, gate-level runs 24 of 24, every own check passed
     - +49.0
     - 0
     - +10.4
     - 0 tracks
     - 0
     - 5,192 (cells)
     - Reads before a reset and the three-lane ranking
   * - own-15
     - 36f2cdc
     - ``make own-checks`` on the same layout with ``make bench-three-lanes`` among them: every own check passed, three-lane bench 13 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - Reads before a reset and the three-lane ranking

Hold at placement is with ideal clocks and says little before the clock tree. Slacks after routing are on extracted parasitics, and sign-off's own figures are those of signoff-1.
