Release 1.1 (signoff-8, release-1.1)
====================================

Release 1.1 adds spare cells, a repair stage on the routed database and a global route without overflow to the design of release 1.0. The RTL, the outline, the macro positions and the pins did not change.

signoff-8 is the whole sign-off with ``--record`` of the layout of commit 3411e65, built by ``make final`` in a working copy, and ``make own-checks`` on the same layout. It gave SIGNOFF PASS with 28 checks passed and wrote its figures into ``runs/signoff.csv`` (commit c98fcec). The release run, release-1.1, is ``make signoff`` on a clean clone of commit c98fcec with an empty build folder, which rebuilt every stage from synthesis, ran the whole sign-off and the own checks. Its layout is byte-identical to that of signoff-8 (the same SHA-256 digests of the final DEF, netlist and SPEF), and it gave SIGNOFF PASS with 29 checks, the record check now comparing the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 143 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 520 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  drc          3 of 3 items passed, 699 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5277 wire_length_um=3.2137e+05 power_mw=51.257 period_ns=1 setup_slack_ns=0.036986 hold_slack_ns=0.010253 ...
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed:

.. code-block:: text

   clock_tree: PASS insertion 336.0 ps (limit 350, ss func), skew 62.3 ps (limit 80, ss func), slew 63.0 ps (limit 80.0 ps, ss func, 10341 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   idle         2499     0.625   51.1%       44.6%     5.9%    14%  pass
   typical      2000     4.665   32.9%       44.2%    43.9%    45%  pass
   full         2500    10.630   23.3%       45.3%   100.0%      -
   check_spares: PASS 456 spare cells in 24 planned clusters, 0 used, west 76 unused, channel 228 unused, east 152 unused
   check: all checks passed  (floorplan and scan plan)

Then ``signoff run signoff/iso_engine.toml --release`` in the same clone gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 24 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (signoff-6)
     - release-1.1
   * - setup, slow corner; hold, fast corner (sign-off)
     - +40.4 ps, +3.5 ps
     - +37.0 ps, +10.3 ps
   * - clock insertion, skew (own check, slow corner)
     - 301.6 ps, 70.2 ps
     - 336.0 ps, 62.3 ps
   * - largest clock-path slew (slow corner)
     - 66.1 ps
     - 63.0 ps
   * - global route overflow
     - 24 tracks
     - 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, VDD and VSS
     - 1.26%, 1.17%
     - 1.21%, 2.07%
   * - placed cells, cell area
     - 29,524, 5,149 um2
     - 30,873, 5,277 um2
   * - spare cells
     - none
     - 456 in 24 clusters, none used
   * - idle, typical, full power of standard cells (mW)
     - 0.563, 4.515, 10.379
     - 0.625, 4.665, 10.630
   * - idle and typical of full
     - 5.4%, 43.5%
     - 5.9%, 43.9%
   * - SLVT share, gated flip-flops (synthesis)
     - 9.2%, 97.5%
     - 9.2%, 97.5%

The repair stage of the release run added 771 hold buffers and routed 1,539 nets again in one round, in 8 s:

.. code-block:: text

   eco: before fast hold 4.1 ps, 739 ends under 15.0 ps; fast setup 370.2 ps
   eco: round 1 fast hold 15.0 ps, 0 ends under 15.0 ps; fast setup 351.2 ps
   eco: 771 cells added, 0 resized, 1539 nets rerouted in 1 rounds
   eco: 0 wiring faults, 0 router violations

Two figures moved against release 1.0 within their limits. The VSS drop rose from 1.17% to 2.07%; its worst point is a clock buffer of the tree's upper levels in the south row near the clock port (``clkbuf_2_0_0_clk`` at x 62.7, y 3.2 um), among the tree's root buffers and the root clock gates, which stand together there. route-5, built before the lane regions were dropped ahead of the tree, read 1.24% at a root buffer in the same place. The release layout has 31 clock buffers (BUFx4 to BUFx12) and the nine root gates within 8 um of it. Clock insertion rose from 301.6 to 336.0 ps because the tree has one level more (1,100 buffers against 968 in spares-4), and the tree's extra power takes typical load from 43.4% to 43.9% of full. Neither cause was taken further in this release.

DRC draws
---------

Sign-off's drc check runs the deck on 61 of the die's 304 windows of 10 um, drawn at random. Nine further draws with seeds 1 to 9 on the layout of release-1.1 (``signoff run signoff/iso_engine.toml --only drc --seed N --out build/signoff/drc_N``, each with 2 cores and about 21 minutes) and the draw of the ``--release`` run covered these windows, counted by ``scripts/drc_windows.py`` with the final DEF and the macros' LEF files:

.. code-block:: text

   drc_windows: iso_engine: 61 windows, 61 distinct, 61 new, 61 covered so far; drc pass, 0 violations
   drc_windows: drc_1: 61 windows, 61 distinct, 34 new, 95 covered so far; drc pass, 0 violations
   drc_windows: drc_2: 61 windows, 61 distinct, 23 new, 118 covered so far; drc pass, 0 violations
   drc_windows: drc_3: 61 windows, 61 distinct, 8 new, 126 covered so far; drc pass, 0 violations
   drc_windows: drc_4: 61 windows, 61 distinct, 16 new, 142 covered so far; drc pass, 0 violations
   drc_windows: drc_5: 61 windows, 61 distinct, 12 new, 154 covered so far; drc pass, 0 violations
   drc_windows: drc_6: 61 windows, 61 distinct, 7 new, 161 covered so far; drc pass, 0 violations
   drc_windows: drc_7: 61 windows, 61 distinct, 4 new, 165 covered so far; drc pass, 0 violations
   drc_windows: drc_8: 61 windows, 61 distinct, 5 new, 170 covered so far; drc pass, 0 violations
   drc_windows: drc_9: 61 windows, 61 distinct, 2 new, 172 covered so far; drc pass, 0 violations
   drc_windows: 172 of 304 windows covered by 10 runs
   drc_windows: left out 53 wholly over a macro, 41 partly over a macro, 38 clear of the macros

No draw found a violation. The ten draws covered 172 of the 304 windows. The draws overlap far more than independent ones would (27 to 31 windows shared by any two of the first four), and the last three added only 4, 5 and 2 new windows, so further seeds would add little. Of the 132 windows that no draw reached, 53 lie wholly over a macro, whose layout is a black box here, 41 partly over one, and 38 clear of the macros. Those 38 windows of standard cells were not checked by the deck.

Views
-----

``make views views-readback release-manifest`` in the same clone passed the views check (every pin on its frozen edge and layer, M1 to M7 obstructed, supply pins on M9) and the read-back at SS and FF (largest difference 0.92 ps, at the ``out_*`` setup at SS), and wrote ``release/manifest.rst``.

Release 1.0 rebuilt
-------------------

Release 1.0 must stay buildable from its commit. release-1.0-rebuild is ``make final`` in a worktree of commit 60793aa with an empty build folder. It gave the flow's figures of release 1.0 (slow setup +32.0 ps and fast hold +1.2 ps in the final reports) and a final DEF with the same SHA-256 digest (4059199f...) as the one built from commit 99c321a, whose design is that of release 1.0. The whole sign-off was not run again on it.

What this release does not cover: IR drop is fed at the block's own M9 pins, not at the chip's bumps, and the macros' power is the specification's estimate. The views were read back in a small top of this project, not in the chip's top level. No metal-only fix with the spare cells was routed and signed off.
