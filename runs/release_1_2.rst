Release 1.2 (power-11, release-1.2)
===================================

Release 1.2 builds the clock tree to 300 ps, takes the root gates out of a one-sided ground rail, adds load enables to the RTL for standard-cell power and sets the routed repair's hold aims from the extraction gap measured at every end. The function, the ports, the outline, the macro positions, the pins and the limits are those of release 1.1.

power-11 is the whole sign-off with ``--record`` of the layout of commit fd21f36, built by ``make final`` in a working copy. It gave SIGNOFF PASS with 28 checks passed and wrote its figures into ``runs/signoff.csv`` (commit 5a352bb). The release run, release-1.2, is ``make signoff`` on a clean clone of commit 8d38db1 with an empty build folder, which rebuilt every stage from synthesis in 17 minutes, ran the whole sign-off and the own checks. Its final DEF, netlist and SPEF have the SHA-256 digests of power-11's, and its GDS holds the same layout (KLayout's layout comparison) with another time stamp in its header. It gave SIGNOFF PASS with 29 checks, the record check now comparing the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  clocks       10 of 10 items passed, 412 s
   PASS  gatesim      22 of 22 items passed, 471 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5228.2 wire_length_um=3.285e+05 power_mw=50.387 period_ns=1 setup_slack_ns=0.040615 hold_slack_ns=0.010517 ...
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed:

.. code-block:: text

   clock_tree: PASS insertion 291.8 ps (limit 300, ss func), skew 58.9 ps (limit 80, ss func), slew 66.6 ps (limit 80.0 ps, ss func, 9407 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   idle         2499     0.322   55.6%       36.2%     3.3%    14%  pass
   typical      2000     4.110   30.4%       45.8%    42.8%    45%  pass
   full         2500     9.613   20.8%       47.0%   100.0%      -
   check: all checks passed  (floorplan and scan plan)
   check_spares: PASS 456 spare cells in 24 planned clusters, 0 used, west 76 unused, channel 228 unused, east 152 unused
   ir_share: VDD: 1.13% (7.9 mV), block share 1.50%
   ir_share: VSS: 1.14% (8.0 mV), block share 1.50%

Then ``signoff run signoff/iso_engine.toml --release`` in the same clone gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 28 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views views-readback release-manifest`` in the same clone wrote the hand-off views, checked them and read them back at both corners. The timing models came within 0.85 ps of the block at every port group (``out_*`` setup at SS), and the manifest lists the views with their digests:

.. code-block:: text

   views: abstract has 349 signal pins on their frozen edges and layers (west M4, east M4, south M5)
   views: clock to out_valid[0] at the least slew and load, 332.74 ps slow, 189.32 ps fast
   views: all checks passed
   readback: ss | candidate outputs out_* | setup | 271.11 | 271.11 | 270.26 | -0.85, within 5.0 ps
   readback: ff | tower inputs in_* | hold | 17.21 | 17.21 | 16.73 | -0.48, within 5.0 ps
   manifest: sign-off SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - setup, slow corner; hold, fast corner (sign-off)
     - +37.0 ps, +10.3 ps
     - +40.6 ps, +10.5 ps
   * - clock insertion, skew (own check, slow corner)
     - 336.0 ps, 62.3 ps
     - 291.8 ps, 58.9 ps
   * - largest clock-path slew (slow corner)
     - 63.0 ps
     - 66.6 ps
   * - clock tree buffers
     - 1,100
     - 597
   * - worst setup of a root gate's enable (slow corner, flow)
     - +522.5 ps
     - +573.2 ps
   * - global route overflow
     - 0
     - 2 tracks
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, VDD and VSS (block's share 1.5%)
     - 1.21%, 2.07%
     - 1.13%, 1.14%
   * - placed cells, cell area
     - 30,873, 5,277 um2
     - 30,626, 5,228 um2
   * - hold buffers of the routed repair
     - 771
     - 680
   * - idle, typical, full power of standard cells (mW)
     - 0.625, 4.665, 10.630
     - 0.322, 4.110, 9.613
   * - idle and typical of full
     - 5.9%, 43.9%
     - 3.3%, 42.8%
   * - SLVT share, gated flip-flops (synthesis)
     - 9.2%, 97.5%
     - 7.6%, 99.0%

The global route of release 1.2 leaves two gcell edges one track over capacity on M6 over line buffer 4 (x 118.6 to 119.7 um, y 95.8 um), beside a column of the macro's supply vias, and detailed routing clears them. Release 1.1's commit c98fcec still builds its own layout: ``make final`` in a worktree of that commit with an empty build folder gave the final DEF and netlist of release-1.1, byte for byte (release-1.1-rebuild).

DRC draws
---------

The release run's own draw covered 61 of the 304 windows. Draws with seeds 1 to 20 on power-11's layout, whose GDS holds the release's layout, brought that to 215 windows with no violation: 129 of the 150 windows clear of the macros, 62 of the 91 partly over a macro and 24 of the 63 wholly over one. Seeds 1 to 8 reached 174 windows, and the last seeds added one window or none each.

On release 1.1's layout the release run's draw and 21 further seeds (1 to 21) covered 212 of the 304 windows with no violation: 128 of the 150 windows clear of the macros, 61 of the 91 partly over a macro and 23 of the 63 wholly over one. Seeds 10 to 21 added 40 windows to the 172 of the first ten draws.
