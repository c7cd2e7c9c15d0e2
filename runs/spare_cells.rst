Spare cells (spares-1 to spares-5)
==================================

Release 1.0 had no spare cells, so a logic fix found at chip integration would have needed every mask. The flow now adds clusters of tied spare cells right after the scan chains are stitched at global placement (``flow/spares.tcl``), and ``make own-checks`` holds the final layout to the plan of the specification's section Spare cells (``scripts/check_spares.py``).

spares-1 was the first layout with 24 clusters of 16 gates and flip-flops. A review of that plan found four faults, kept as R16 to R19 in the design review: the spare flip-flops' tied clocks would fail the CI timing check, the checks left spares out by name and so would stop measuring a spare that a fix had used, two BUFx2 could not make up the 31 ps hold shortfall at a macro input, and the top west cluster stood 50 to 68 um from the status memory's read pins. spares-4 is the mended plan. Each cluster gained an HB4xp67, the checks now leave out only unused spares, found by their connections to the cluster's tie net, the spare check takes the names of spares that a fix used, and the top west cluster moved to the rows north of the status memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-6)
     - spares-1
     - spares-4
   * - clusters (west, channel, east)
     - none
     - 4, 12, 8
     - 4, 12, 8
   * - spare gates and flip-flops, with ties
     - 
     - 384, 432
     - 408, 456
   * - share of placed cells
     - 
     - 1.3% of 29,524
     - 1.31% of 31,080
   * - starting utilization
     - 52.2%
     - 52.4%
     - 52.4%
   * - row area within 22 um of a cluster
     - 
     - 95%
     - 94% (farthest point 32 um)
   * - status memory read pins to nearest cluster
     - 
     - 51 to 60 um
     - 2.8 to 20.9 um
   * - sign-off setup, fast hold (ps)
     - +40.4, +3.5
     - +35.1, +4.5
     - +28.9, +9.9
   * - insertion, skew (own check, slow corner, ps)
     - 301.6, 70.2
     - 299.4, 53.8
     - 299.7, 51.8
   * - idle, typical of full
     - 5.4%, 43.5%
     - 5.6%, 43.4%
     - 5.4%, 43.4%
   * - power of the unused spares
     - 
     - 0.0005 mW
     - 0.0005 mW

spares-1 is ``make final`` at commit 8da96bc, then ``make power``, ``make own-checks`` and ``signoff run signoff/iso_engine.toml --only slack,electrical,lvs``. spares-3 was the whole sign-off on the same layout and gave SIGNOFF PASS with 28 checks. spares-4 is the mended plan with the repair stage on the routed database, judged by ``make own-checks``, the CI targets (``ci-flow``, ``check-floorplan``, ``equiv``, ``early``) and ``signoff run --only slack,electrical,constrained,lvs``, all passing. spares-5 rebuilt the layout at commit 4890fdf, where the spare changes sit on top of the repair stage, and gave a DEF and netlist byte-identical to those of spares-4. The hold figure of spares-4 includes the repair stage of the routed database (Timing repair on the routed database, the run record).

Setup fell from +40.4 to +28.9 ps because placement moved where the spares were legalized. The worst slow-corner path is now a lane 1 multiplier path, away from the spares, with about 50 ps between its launch and capture clocks. The spares' share of the cells and area is too small to explain it, and it was not taken further, since every target holds.

Each changed check was seen to fail on a bad input, made as an edited copy of the spares-4 database: the CI timing check on an ordinary lane 1 flip-flop with its clock removed, the spare check on a west region with its 72 spares removed, on a spare input moved to a logic net, on a spare output driving logic and on a spare data input moved to a logic net without ``--used``, and the scan plan, scan shift, clock tree and restitch checks on a used spare flip-flop that reached no chain or clock. A real metal fix, with routing and extraction, was not tried. The reach figures are distances to cluster centres along x and y, not routed wire lengths.
