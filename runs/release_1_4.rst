Release 1.4 (release-1.4)
=========================

Release 1.4 mends an RTL assertion that failed in scan shift, times ``scan_en`` as a signal in the scan shift mode, and measures typical power on a workload at the specification's rates. The layout is release 1.3's: the synthesized netlist, the final DEF, the final netlist and the SPEF are byte-identical to those of release-1.3.

Assertion in scan shift
-----------------------

``a_word_hold`` in ``ingress`` required the input word registers to hold at every edge with ``in_valid`` low. Their gate ``u_gate_word`` takes ``scan_en`` as its test enable, so the registers load at every shift edge, and the assertion failed in a legal scan shift. No testbench case had shifted before. The new case ``scan_reset`` shifts four times at 100 MHz with ``in_valid`` low and ``in_data`` and ``scan_in`` changing, with ``rst_n`` high, low and falling in the shift, and resets and runs an event after each shift. On the RTL of release 1.3 it failed (bench-14a):

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 34 s
           fail run/test=scan_reset: %Error: ingress.sv:128: Assertion failed in iso_engine_tb.dut.u_ingress.a_word_hold: 'assert' failed.

The first shift edge is edge 762, and the assertion fired at edge 763, in the pass with ``rst_n`` high. The assertion now checks only edges with ``in_valid`` and ``scan_en`` low (commit ef0275f). The other assertions were read for the same fault. ``a_lane_hold`` watches registers with an enable of their own, which hold in scan shift on the RTL, and the rest are qualified by valid bits that a shift with ``in_valid`` low leaves at 0, so none needed a change, and none fired in ``scan_reset``. With the mend every run passed on the RTL (15 of 15 items), in the sign-off gate-level runs of both netlists (24 of 24) and in ``make bench-netlist`` (12 runs), bench-14b. The three-lane configuration was not run, since the bench does not override parameters.

The new bench checks were seen to fail on bad inputs, each made in a scratch copy. A bench that sampled the memory enables at 10% of the period reported ``edge 762: memory enables: line buffer 0 ce_in (...) is 1 before shift edge 762, but every chip enable must be low while scan_en is high``. A bench without the window after a shift reported ``edge 1406: gate table: cg_stage ... passed the clock``. A model that kept items across a shift failed the generator's trailer check, and the bench then reported ``edge 1135: candidate edge 24 (segment edge 749) left early or late``. A model that counted low shift edges toward the reset failed ``test_reset_after_shift_counts_from_scan_en_low``. Its case files came out byte-identical, so only the model test catches that error.

Synthesis of the mended RTL gave a netlist byte-identical to release 1.3's, and the equivalence proof of the placed netlist against the new RTL passed (equiv-14). The own checks of ``make signoff`` now also prove the final netlist equal to the RTL, because the sign-off comparison of the final netlist notes that 684 of its 25,112 compare points (product bits of the lanes) rest on 20,000 random cycles. The proof passed on the release layout, and on a copy of the final netlist with one AND2 made an OR2 it found the two not equivalent and exited with 1 (equiv-14b).

Scan enable timed in scan shift
-------------------------------

Both modes held ``scan_en`` by case analysis, at 0 in function mode and at 1 in scan shift, so its input delays acted on nothing and its paths to the scan flip-flops, to the clock gates' test enables and to the memories' chip enables were never held to the 4,000 / 0 ps shift budget. The shift constraints now leave ``scan_en`` free (commit d987509). The shift mode then times every path from it at 100 MHz, and with it the functional paths, whose hold is the same as in function mode. No exception was needed. On release 1.3's layout the slack and electrical checks passed at once (slack-14), with the worst paths from ``scan_en`` at:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Worst hold end
   * - SS
     - +5,257.8 ps
     - +25.2 ps
     - 
   * - FF
     - +5,538.4 ps
     - +15.8 ps
     - ``u_ring_sum.he8[2]`` (``SE``), through 4 buffers of the tree

The views add timing models of the shift mode for both corners, each written in a session of its own from the shift constraints without ``set_driving_cell``. Their ``scan_en`` pin has timing arcs, which the views check now requires, and the read-back compares both modes at both corners with no port group exempt. The views check and the read-back were seen to fail on views written from the old shift constraints (see below).

Typical power at the specification's rates
------------------------------------------

The power measurement took the whole functional case ``typical`` as its window. Seven of its events hold 26 seeds and one holds a single seed (review case R2), 183 seeds in all. Its towers above threshold were 15.2% of all towers but 17.5% of the core towers, so the two rates stood on different bases. The specification now counts both rates over the 1,296 core towers, the towers in which this engine finds seeds, because each overlap and wrapped tower is a core tower of a neighbouring engine and counts there. A typical event then holds 194 core towers above threshold and 26 seeds, and its 624 outer towers have the same 15% above threshold (94). The new case ``typical_power`` holds eight such events with idle gaps, and the power measurement replays it. A model test holds every event to these counts, and it failed when its share was set to 16%. The functional case ``typical`` keeps its single-seed event. ``typical_power`` is not one of the sign-off bench runs, since the design check allows twelve (signoff-14a failed it with ``bench/runs: 13 runs (at most 12)``). The power measurement requires ``BENCH PASS`` from it on the final netlist, so its candidates are checked bit-exactly there.

On the same layout (power-14, release-1.4):

.. list-table::
   :header-rows: 1

   * - Workload
     - Case ``typical`` (release-1.3)
     - Case ``typical_power`` (release-1.4)
   * - typical load
     - 4.030 mW, 42.5% of full
     - 4.141 mW, 43.6% of full
   * - ``cg_window``
     - 0.582 mW
     - 0.652 mW
   * - ``cg_lane[0]`` to ``cg_lane[3]``
     - 0.139 mW
     - 0.156 mW

The rise of 0.111 mW comes mostly from the window branch, which clocks for each seeded segment. Counted over all 1,920 towers of an event, one seed per 50 towers would give 38.4 seeds an event. That reading was not measured.

Sign-off
--------

signoff-14a, ``make signoff`` with ``--record`` at commit a46cf32, failed the design check on the thirteenth bench run alone. signoff-14b at commit 8d4e675 gave SIGNOFF PASS with 28 checks and every own check passed, and its figures went into ``runs/signoff.csv`` (commit 105ec07). The release run, release-1.4, is ``make signoff`` on a clean clone of commit 3b9939b with an empty build folder. It rebuilt every stage from synthesis and gave SIGNOFF PASS with 29 checks:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 97 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  gatesim      24 of 24 items passed, 345 s
   PASS  power        3 of 3 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  rtl          7 of 7 items passed, 644 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5191.7 wire_length_um=3.1487e+05 power_mw=50.24 period_ns=1 setup_slack_ns=0.048973 hold_slack_ns=0.010423 timed_endpoints=42404 exceptions=1 ...
   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the proof of the final netlist among them:

.. code-block:: text

   clock_tree: PASS insertion 293.2 ps (limit 300, ss func), skew 74.3 ps (limit 80, ss func), slew 66.9 ps (limit 80.0 ps, ss func, 9373 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   bench_netlist: PASS 12 runs
   idle         2499     0.319   55.4%       36.5%     3.4%    14%  pass
   typical      2000     4.141   29.3%       47.1%    43.6%    45%  pass
   full         2500     9.493   20.2%       47.6%   100.0%      -
   ir_share: PASS

The mutant check's default draw caught 30 of 30 mutants and 20 of 20 in control logic, and coverage reached 99.7% of lines and 99.3% of branches.

Then ``signoff run signoff/iso_engine.toml --release`` in the same clone gave SIGNOFF PASS with 29 checks (``PASS  record       17 of 17 items passed``), and ``make views views-readback release-manifest`` wrote the hand-off views, checked them and read them back in both modes at both corners. The timing models came within 1.02 ps of the block at every port group (``scan_en`` hold in scan shift at FF):

.. code-block:: text

   views: iso_engine_shift_ss.lib has 349 pins for 349 signal ports, 340 with timing arcs, 9 with a capacitance alone
   views: iso_engine_shift_ff.lib has 349 pins for 349 signal ports, 340 with timing arcs, 9 with a capacitance alone
   views: scan shift clock to out_valid[0] at the least slew and load, 344.59 ps slow, 195.47 ps fast
   views: all checks passed
   readback: shift | ss | scan enable scan_en | hold | 25.21 | 25.21 | 25.99 | +0.78, within 5.0 ps
   readback: shift | ff | scan enable scan_en | hold | 15.80 | 15.80 | 16.82 | +1.02, within 5.0 ps
   readback: func | ff | scan inputs scan_in | setup | 457.19 | 457.19 | 456.29 | -0.90, within 5.0 ps
   readback: all checks passed
   manifest: commit 3b9939b8bb96e618288548622eec49b766b534ba
   manifest: sign-off SIGNOFF PASS

The function-mode models, the abstract, the netlist and the SPEF are byte-identical to release 1.3's. The shift models have one pin with timing arcs more than the function-mode models, ``scan_en``.

Both changed checks were seen to fail on views written from release 1.3's shift constraints, which hold ``scan_en`` at 1. The views check stopped with ``views: FAIL iso_engine_shift_ss.lib times no path from scan_en``, and the read-back, run on those views, with ``readback: FAIL shift ss scan_en setup has no path in the block or the model`` and the same for hold and at FF.

The other draws of the mutant check on the release clone gave the same counts as on release 1.3: 29 of 30 and 19 of 20 with ``--seed 2`` (mut-14a, survivors 21 and 107), and 30 of 30 and 20 of 20 with ``--seed 3`` (mut-14b). The seed-2 draw also set aside mutant 0, which holds lane 3's select at position 4 at 0. Lane 3 takes only the fourth seed of a segment, at position 6 or 7, so that select is never 1.

Release 1.3's commit c21c9c3 still builds its own layout: ``make final`` in a worktree of that commit with an empty build folder gave the final DEF and netlist of release-1.3, byte for byte (release-1.3-rebuild).

DRC draws
---------

The release run's own draw covered 61 of the 304 windows. Draws with seeds 1 to 6 and 12 to 17 on the release clone's layout, and 7 to 11 on a build of the same commits in the working copy whose final DEF is byte-identical (``signoff run signoff/iso_engine.toml --only drc --seed N -j 2 --out build/signoff/drc_N``, 17 to 20 minutes each), counted by ``scripts/drc_windows.py`` with the final DEF and the macros' LEF files, brought that to 197 windows with no violation:

.. code-block:: text

   drc_windows: /var/cache/iso_engine/rel14_release_report: 61 windows, 61 distinct, 61 new, 61 covered so far; drc pass, 0 violations
   drc_windows: build/signoff/drc_6: 61 windows, 61 distinct, 7 new, 158 covered so far; drc pass, 0 violations
   drc_windows: /work/main/build/signoff/drc_11: 61 windows, 61 distinct, 1 new, 173 covered so far; drc pass, 0 violations
   drc_windows: build/signoff/drc_17: 61 windows, 61 distinct, 3 new, 197 covered so far; drc pass, 0 violations
   drc_windows: covered 18 of 63 wholly over a macro, 53 of 91 partly over a macro, 126 of 150 clear of the macros

24 windows clear of the macros were not checked.

Not run
-------

The three-lane configuration was not simulated. Typical load counted over all 1,920 towers of an event (38.4 seeds an event) was not measured. The extraction gap was not measured again, since the final DEF and SPEF are those of gap-5's layout.
