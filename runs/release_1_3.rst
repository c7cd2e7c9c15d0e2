Release 1.3 (grt-7, release-1.3)
===================================

Release 1.3 adds the testbench's checks of the memory enables, the gate table and the output hold through a reset, and brings global routing of the release layout to zero overflow. The RTL, the function, the ports, the outline, the macro positions, the pins and the limits are those of release 1.2.

signoff-13b is the whole sign-off with ``--record`` of grt-7's layout in a working copy at commit a0266cc. It gave SIGNOFF PASS with 28 checks passed, every own check passed, and its figures went into ``runs/signoff.csv`` (commit c21c9c3). An earlier run on the same layout, signoff-13a, failed the design check alone, on the bind statements with which the testbench then reached its probes. The release run, release-1.3, is ``make signoff`` on a clean clone of commit c21c9c3 with an empty build folder, which rebuilt every stage from synthesis and ran the whole sign-off and the own checks in 17 minutes. Its final DEF, netlist and SPEF are byte-identical to grt-7's. It gave SIGNOFF PASS with 29 checks, the record check comparing the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  bench        14 of 14 items passed, 172 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  gatesim      22 of 22 items passed, 636 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5191.7 wire_length_um=3.1487e+05 power_mw=50.24 period_ns=1 setup_slack_ns=0.048973 hold_slack_ns=0.010423 ...
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed:

.. code-block:: text

   clock_tree: PASS insertion 293.2 ps (limit 300, ss func), skew 74.3 ps (limit 80, ss func), slew 66.9 ps (limit 80.0 ps, ss func, 9373 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   bench_netlist: PASS 11 runs
   idle         2499     0.319   55.4%       36.5%     3.4%    14%  pass
   typical      2000     4.030   29.3%       47.1%    42.5%    45%  pass
   full         2500     9.493   20.2%       47.6%   100.0%      -
   check: all checks passed  (floorplan and scan plan)
   check_spares: PASS 456 spare cells in 24 planned clusters, 0 used, west 76 unused, channel 228 unused, east 152 unused
   ir_share: VDD: 1.20% (8.4 mV), block share 1.50%
   ir_share: VSS: 1.28% (9.0 mV), block share 1.50%

Then ``signoff run signoff/iso_engine.toml --release`` in the same clone gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 24 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views views-readback release-manifest`` in the same clone wrote the hand-off views, checked them and read them back at both corners. The timing models came within 0.90 ps of the block at every port group (``scan_in`` setup at FF), and the manifest lists the views with their digests:

.. code-block:: text

   views: abstract has 349 signal pins on their frozen edges and layers (west M4, east M4, south M5)
   views: clock to out_valid[0] at the least slew and load, 344.59 ps slow, 195.47 ps fast
   views: all checks passed
   readback: ff | scan inputs scan_in | setup | 457.19 | 457.19 | 456.29 | -0.90, within 5.0 ps
   readback: ss | scan inputs scan_in | setup | 358.82 | 358.82 | 358.11 | -0.71, within 5.0 ps
   readback: all checks passed
   manifest: commit c21c9c325f9310b91ff20ba0881f7b164744e0fa
   manifest: sign-off SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - setup, slow corner; hold, fast corner (sign-off)
     - +40.6 ps, +10.5 ps
     - +49.0 ps, +10.4 ps
   * - clock insertion, skew (own check, slow corner)
     - 291.8 ps, 58.9 ps
     - 293.2 ps, 74.3 ps
   * - largest clock-path slew (slow corner)
     - 66.6 ps
     - 66.9 ps
   * - worst setup of a root gate's enable (slow corner, flow)
     - +573.2 ps
     - +579.2 ps
   * - global route overflow
     - 2 tracks
     - 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - signal wire at sign-off
     - 328,498 um
     - 314,875 um
   * - IR drop, VDD and VSS (block's share 1.5%)
     - 1.13%, 1.14%
     - 1.20%, 1.28%
   * - placed cells, cell area
     - 30,626, 5,228 um2
     - 30,148, 5,192 um2
   * - hold buffers of the routed repair
     - 680
     - 610
   * - idle, typical, full power of standard cells (mW)
     - 0.322, 4.110, 9.613
     - 0.319, 4.030, 9.493
   * - idle and typical of full
     - 3.3%, 42.8%
     - 3.4%, 42.5%
   * - SLVT share, gated flip-flops (synthesis)
     - 7.6%, 99.0%
     - 7.6%, 99.0%
   * - mutants caught, all and control (default draw)
     - 28 of 30, 17 of 20
     - 30 of 30, 20 of 20

Release 1.2's commit 8d38db1 still builds its own layout: ``make final`` in a worktree of that commit with an empty build folder gave the final DEF and netlist of release-1.2, byte for byte (release-1.2-rebuild).

DRC draws
---------

The release run's own draw covered 61 of the 304 windows. Draws with seeds 1 to 6 on the release clone's layout (``signoff run signoff/iso_engine.toml --only drc --seed N -j 2 --out build/signoff/drc_N``, 18 to 22 minutes each), counted by ``scripts/drc_windows.py`` with the final DEF and the macros' LEF files, brought that to 158 windows with no violation:

.. code-block:: text

   drc_windows: build/signoff/iso_engine: 61 windows, 61 distinct, 61 new, 61 covered so far; drc pass, 0 violations
   drc_windows: build/signoff/drc_1: 61 windows, 61 distinct, 36 new, 97 covered so far; drc pass, 0 violations
   drc_windows: build/signoff/drc_6: 61 windows, 61 distinct, 7 new, 158 covered so far; drc pass, 0 violations
   drc_windows: covered 9 of 63 wholly over a macro, 43 of 91 partly over a macro, 106 of 150 clear of the macros

No further seeds were run on this layout, so 44 windows clear of the macros were not checked, against 21 on release 1.2's layout after 21 draws.
