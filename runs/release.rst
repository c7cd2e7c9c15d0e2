Release 1.0 (signoff-6, release-1.0)
====================================

signoff-6 is ``make signoff`` on a clean clone of commit 7742528 with an empty build folder: every stage from synthesis to GDS, the whole sign-off with ``--record``, and the project's own checks. Its design is that of release 1.0. It gave SIGNOFF PASS with 28 checks passed and five not applicable (frozen, antenna, rebuilt, levels and faults, which this configuration does not use, and record, whose figures the run wrote into ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS iso_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   clock_tree: PASS insertion 301.6 ps (limit 350, ss func), skew 70.2 ps (limit 80, ss func),
               slew 66.1 ps (limit 80.0 ps, ss func, 9879 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   power: PASS  (idle 5.4%, typical 43.5% of full)
   check: all checks passed  (floorplan and scan plan)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (commit 4e5ec4d)
     - signoff-6 (commit 7742528)
   * - setup, slow corner
     - +45.3 ps
     - +40.4 ps
   * - hold, fast corner
     - +5.3 ps
     - +3.5 ps
   * - clock insertion, skew (own check, slow corner)
     - 329.0 ps, 61.7 ps
     - 301.6 ps, 70.2 ps
   * - largest clock-path slew (slow corner)
     - 81.0 ps, no limit then
     - 66.1 ps, limit 80 ps
   * - cells at synthesis, flip-flops
     - 25,772, 8,422
     - 24,836, 7,749
   * - placed cells, cell area
     - 34,836, 5,786 um2
     - 29,524, 5,149 um2
   * - hold cells
     - 5,904
     - 1,392
   * - IR drop, VDD and VSS
     - 1.74%, 1.58%
     - 1.26%, 1.17%
   * - typical, full power of standard cells (mW)
     - 5.972, 12.600
     - 4.515, 10.379
   * - typical of full, idle of full
     - 47.4%, 6.0%
     - 43.5%, 5.4%

Global routing ended with 24 tracks of overflow on 24 gcell edges, 20 of them on M6, and detailed routing then left no violation; the DRC deck and LVS passed. The congested edges lie at x 110 to 112 um, y 58 to 67 um, where the lane selection's wires to the lanes leave the channel to cross line buffer 4 on M6, the only horizontal layer over a macro. Two tries at global routing did not clear it and were not kept: M6 derated by 10% in place of 15% left 15 tracks, and a placement density of 0.50 in place of 0.55 left 14. The hold slack of +3.5 ps at the fast corner is close to the limit; it rests on the repair margins of commit 8032cae, which aim 10 ps past the constraints.

What this run does not cover: IR drop is fed at the block's own M9 pins, not at the chip's bumps, and the macros' power is the specification's estimate. The hand-off views were built from the same layout and read back in a small top of this project (``make views-readback``, largest difference 1.8 ps against the block's own timing), not in the chip's top level.

The release run, release-1.0, repeated this on a clean clone of commit 60793aa, which differs from 7742528 only in documents and in ``runs/signoff.csv``. ``make signoff`` rebuilt every stage from an empty build folder, gave the same figures and SIGNOFF PASS with 29 checks (the record check now compares them with ``runs/signoff.csv``), and passed every own check. Then ``signoff run signoff/iso_engine.toml --release`` gave:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views views-readback release-manifest`` in the same clone passed the views check (every pin on its frozen edge and layer, M1 to M7 obstructed, supply pins on M9) and the read-back (largest difference 1.8 ps, at the ``scan_in`` hold), and wrote ``release/manifest.rst``.
