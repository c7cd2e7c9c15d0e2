Timing repair on the routed database (eco-0 to eco-3, signoff-7)
================================================================

Hold on the release layout was repaired only on estimated parasitics, after the clock tree and after global routing, 10 ps past the constraints. Detailed routing then moved the path ends, so the final fast-corner report read +1.2 ps and sign-off +3.5 ps. The new ``eco`` stage of ``make final`` repairs the routed database on its own extraction, and the final stage, GDS and sign-off read its result. You can run it alone with ``make eco``.

The stage extracts the routed wires with the platform's rules and reads the SPEF for the slow and the fast corner. It then reads the constraints, repairs slew, capacitance and setup at the slow corner and hold at the fast corner, and routes the changed nets again. Placed cells are locked during legalization, so only new and resized cells move. The fillers are taken out and put back in each round, and the rounds go on until nothing misses, three at most. When nothing misses, the routed database is copied unchanged.

Where the flow and sign-off disagree
------------------------------------

eco-0 is ``make final`` at commit 99c321a, without the stage, judged by ``signoff run signoff/iso_engine.toml --only slack,electrical``. It gave the release figures, setup +40.4 ps and hold +3.5 ps. The table compares sign-off's worst fast-corner hold ends with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - End (eco-0)
     - Sign-off (ps)
     - Final report (ps)
     - Stage, before repair (ps)
   * - ``g_lane[3].u_iso_lane.product12[17]`` SI, from ``scan_in[7]``
     - +3.5
     - +1.2
     - +1.8
   * - ``u_lane_select.lane_row[5]`` SI
     - +4.7
     - not listed
     - +6.3
   * - ``u_seed_find.seed_he5[6]`` D
     - +5.8
     - +5.5
     - +5.5
   * - ``g_lane[0].u_iso_lane.product_low11[19]`` SI
     - +5.9
     - not listed
     - +10.3
   * - ``g_lane[0].u_iso_lane.candidate[14]`` SI
     - +7.1
     - not listed
     - +11.7

The flow sees the worst end, but not the next ones in sign-off's order. The port budgets take the clock arrival of the register nearest the mean, and the stage reports chose that register before they had read the wires. Reading the SPEF first moved the worst end from +1.2 to +1.8 ps (commit 6844406). The larger gap is lane 0. There sign-off's extraction gives the branch's root net more capacitance than the layout tool's, the capture clock arrives 5.3 ps later, and hold reads 4.4 to 4.7 ps lower. The layout tool's timer reproduces sign-off's slacks within 0.1 ps when it reads sign-off's own SPEF, so the gap lies in the extraction. The tool layer's guide gives the figures.

Runs
----

eco-1 aimed hold 10 ps past the constraints (not committed). It added 37 hold buffers and routed 74 nets again, but sign-off found +5.9 ps at ``product_low11[19]``, which the stage had read at +10.3 ps. eco-2 aims 15 ps past them, and is the stage of commit 6844406. Its report:

.. code-block:: text

   eco: before fast hold 1.8 ps, 783 ends under 15.0 ps; fast setup 364.8 ps
   eco: round 1 unroutes 1598 nets
   eco: round 1 fast hold 14.9 ps, 1 ends under 15.0 ps; fast setup 364.8 ps
   eco: round 2 unroutes 6 nets
   eco: round 2 fast hold 15.0 ps, 0 ends under 15.0 ps; fast setup 364.8 ps
   eco: 802 cells added, 0 resized, 1604 nets rerouted in 2 rounds
   eco: 0 wiring faults, 0 router violations
   eco: done in 14 s

Sign-off then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 169 s
   PASS  slack        36 of 36 items passed, 169 s
   figures: period_ns=1 setup_slack_ns=0.040401 hold_slack_ns=0.011465

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-0
     - eco-1
     - eco-2
   * - hold aim of the stage
     - no stage
     - 10 ps
     - 15 ps
   * - cells added, resized
     - 
     - 37, 0
     - 802 (797 HB1xp67, 5 HB2xp67), 0
   * - nets routed again
     - 
     - 74, in 2 rounds
     - 1,604, in 2 rounds
   * - stage time
     - 
     - 11 s
     - 14 s
   * - final report: slow setup, fast hold (ps)
     - +32.0, +1.2
     - +32.0, +10.1
     - +32.0, +15.0
   * - final report: slow hold, fast hold at memory inputs (ps)
     - +12.3, +14.6
     - +20.6, +14.6
     - +22.1, +15.6
   * - sign-off: setup, hold at the fast corner (ps)
     - +40.4, +3.5
     - +40.4, +5.9
     - +40.4, +11.5
   * - sign-off's worst hold end
     - ``product12[17]`` SI
     - ``product_low11[19]`` SI
     - ``g_lane[0].u_iso_lane.phi10[1]`` D
   * - router violations
     - 0
     - 0
     - 0

eco-2's worst end in sign-off, ``phi10[1]`` in lane 0, reads +17.4 ps in the flow, so the extraction gap there is 6.0 ps. The next four ends are registers of the ingress stage at +12.0 to +12.7 ps, which the flow reads at +15.2 to +15.9 ps.

eco-3 ran the stage of commit 6844406 a second time, on eco-2's repaired database. It printed ``eco: nothing misses, database written unchanged`` after 4 s, and its database has the same SHA-256 digest as its input. The stage's own check was seen to fail once. On a copy of the routed database with an M2 blockage over a cell's pins, it ended with ``eco: 0 wiring faults, 2 router violations`` and exit code 1, and wrote no database.

``make own-checks`` at commit 6844406 reran the stage, whose DEF came out the same as eco-2's, so the final stage was not redone. Every own check passed:

.. code-block:: text

   clock_tree: PASS insertion 301.6 ps (limit 350, ss func), skew 70.2 ps (limit 80, ss func), slew 66.1 ps (limit 80.0 ps, ss func, 9879 pins)
   scan_shift: PASS 8 chains of 968 to 969 flip-flops, 7749 of 7749 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   idle         2499     0.564   45.8%       49.5%     5.4%    14%  pass
   typical      2000     4.522   30.8%       45.8%    43.5%    45%  pass
   full         2500    10.406   21.8%       45.9%   100.0%      -
   check: all checks passed

The hold buffers take 0.071 mW of typical and 0.219 mW of full load, against 0.063 and 0.189 mW in signoff-6. Typical load stays at 43.5% of full, and the SLVT (9.2%) and gated (97.5%) shares of the synthesized netlist do not change.

The worst setup path
--------------------

The worst setup path at the slow corner runs from ``u_window.column_energy7[65]`` to ``u_ring_sum.energy7[46]``, +32.0 ps in the flow and +40.4 ps in sign-off. Its launch clock arrives at 309.8 ps and its capture clock at 259.6 ps, but both hang below ``clkbuf_2_0__f__3675_`` in the ``cg_window`` branch, and 25.7 ps of the 50.2 ps come back as clock reconvergence pessimism. The other 24.5 ps are the 5% derates and the early and late spread on the 130 ps that the two branches do not share. Without derates the two clock pins are 0.8 ps apart (295.0 and 294.2 ps).

The leaf clustering does not put the ring sum's capture registers early. The 128 ``energy7`` registers sit at 289.1 to 297.4 ps, against a register mean of 284.6 ps, on 29 leaves of 4 to 9 registers each.

The skew limit leaves some room. The own check measures 70.2 ps from the earliest memory (231.4 ps) to the latest register (301.6 ps), so the ``energy7`` registers could be clocked up to 311.4 ps, 14 ps later than the latest of them. Paths from them have 185 ps of setup to spare. Their hold at the fast corner is +20.2 ps in eco-2, and 14 ps at the slow corner is about 8 ps at the fast one, so such a delay would take them under the stage's aim and bring hold buffers there. It would also gain the design little. The next worst setup path, into ``g_lane[1].u_iso_lane.product_low11[25]``, has +33.5 ps, so the worst slack could rise by 1.5 ps at most. The tree was left as it is.

signoff-7
---------

signoff-7 is ``make signoff SIGNOFF_ARGS="-j 4 --record"`` on the layout of eco-2, at commit 6844406. It took 23 minutes and gave SIGNOFF PASS with 27 checks, and it wrote its figures into ``runs/signoff.csv``. The lock check was not applicable in this working copy, and record wrote the figures rather than compare them.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 386 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  gatesim      22 of 22 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1117 s
   figures: ... cell_area_um2=5195.5 wire_length_um=3.1989e+05 power_mw=51.072 period_ns=1 setup_slack_ns=0.040401 hold_slack_ns=0.011465 ...
   SIGNOFF PASS iso_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against signoff-6, cell area grew from 5,149 to 5,196 um2, placed cells from 29,524 to 30,326 and wire length from 319,350 to 319,888 um. IR drop stayed at 1.26% on VDD and 1.17% on VSS. The own checks passed again with the figures above.

What was not checked
--------------------

The setup and limit repairs of the stage did not run, since nothing missed setup, slew or capacitance at the slow corner. The protection of spare cells was tried only on a scratch copy with three unconnected ``spare_`` buffers, which kept their places and sizes. The extraction gap was measured at the ten ends named here, not over every end.
