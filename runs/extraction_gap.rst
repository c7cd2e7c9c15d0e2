Extraction gap at every timing end
==================================

The repair stage on the routed database times hold on its own extraction and aims 15 ps past the constraints at the fast corner, so that sign-off keeps the 8 ps hold aim although its own extraction reads some ends lower (run record Timing repair on the routed database). That gap had been read at ten ends. gap-1 reads it at every timing end of release 1.1: 15,674 register and clock-gate pins, 1,304 macro pins and 206 output ports.

The run
-------

gap-1 is ``make extraction-gap`` at commit 6e5dac0 on release 1.1's final database and sign-off's parasitics of that release, with three threads:

.. code-block:: sh

   make extraction-gap FLOW_THREADS=3 GAP_ODB=REL11/flow/final/iso_engine.odb \
       GAP_SPEF_FF=REL11/signoff/iso_engine/parasitics/FF.spef GAP_SPEF_SS=REL11/signoff/iso_engine/parasitics/SS.spef

``REL11`` is the build folder of release 1.1. ``scripts/end_slacks.tcl`` loads the database with one corner's libraries and the function-mode constraints on the propagated tree. It then writes the slack of every end either on the repair stage's extraction, made exactly as in ``flow/eco.tcl``, or on the SPEF that it is given. Each corner and each set of parasitics has a session of its own, since the port budgets are fixed when the constraints are read, from the clock arrival on the wires read before them. ``scripts/extraction_gap.py`` joins the two tables of a corner by end and writes the distribution of the sign-off slack minus the flow slack (the gap) to ``hold.txt`` and ``setup.txt``. A negative gap means that sign-off reads the end worse than the flow. The four sessions and both reports took 15 s:

.. code-block:: text

   end_slacks: fast min flow: 17184 ends, worst 15.0 ps, written to build/checks/extraction_gap/hold_flow.tsv
   end_slacks: fast min file: 17184 ends, worst 10.3 ps, written to build/checks/extraction_gap/hold_signoff.tsv
   end_slacks: slow max flow: 17184 ends, worst 31.5 ps, written to build/checks/extraction_gap/setup_flow.tsv
   end_slacks: slow max file: 17184 ends, worst 36.8 ps, written to build/checks/extraction_gap/setup_signoff.tsv
   extraction_gap: hold at the fast corner: mean -0.63 ps, min -15.58 ps at out_data[36], max +13.67 ps, written to build/checks/extraction_gap/hold.txt
   extraction_gap: setup at the slow corner: mean +2.02 ps, min -9.70 ps at u_window.high_energy[126]$_DFF_P_/D, max +40.62 ps, written to build/checks/extraction_gap/setup.txt

The flow's worst hold end is the stage's aim, and the tables on sign-off's parasitics give release 1.1's sign-off hold of +10.3 ps and a setup slack 0.2 ps under sign-off's +37.0 ps. At the 5,161 register and macro ends that sign-off reads under 20 ps, the layout tool's timer on sign-off's parasitics read from 4.1 ps lower to 0.11 ps higher than sign-off's own report of the same ends, so near the aim the gap measured here is never more than 0.11 ps kinder than sign-off's own.

Distribution
------------

.. list-table:: Gap in ps (sign-off minus flow)
   :header-rows: 1

   * - Figure
     - Hold at FF, every end
     - Hold at FF, flow slack within 30 ps of 8 ps
     - Setup at SS, every end
   * - ends
     - 17,184
     - 11,418
     - 17,184
   * - mean
     - -0.63
     - -0.87
     - +2.02
   * - standard deviation
     - 2.04
     - 1.84
     - 3.31
   * - min
     - -15.58
     - -15.58
     - -9.70
   * - 0.1%
     - -14.66
     - -14.76
     - -7.68
   * - 1%
     - -13.70
     - -13.88
     - -6.53
   * - 5%
     - -3.12
     - -2.96
     - -2.38
   * - 50%
     - -0.48
     - -0.51
     - +1.34
   * - 95%
     - +1.84
     - +0.21
     - +8.53
   * - 99%
     - +4.42
     - +1.61
     - +12.46
   * - 99.9%
     - +5.33
     - +3.05
     - +16.72
   * - max
     - +13.67
     - +13.67
     - +40.62

The low tail of the hold columns consists of the output ports. Their hold budgets follow the register nearest the mean clock arrival, and the two sessions chose different registers (``u_egress.queue[587]`` on the flow's extraction and ``u_ring_sum.cluster8[29]`` on sign-off's parasitics). Only the first shares its clock branch with the egress registers that launch the outputs, so the flow's reading of ``out_data[36]`` gets 13.4 ps of clock reconvergence credit that the other does not. That part of the gap comes from the choice of register, not from the wires. The ports read at least +14.3 ps on sign-off's parasitics in this timer and more than +40 ps in sign-off's own report, so no port is near the aim. The register and macro ends alone give:

.. list-table:: Hold gap at FF in ps by kind of end
   :header-rows: 1

   * - Ends
     - Count
     - Mean
     - Min
     - 0.1%
     - 1%
     - 50%
     - 99%
   * - registers and macros, every end
     - 16,978
     - -0.47
     - -8.53
     - -6.61
     - -5.03
     - -0.47
     - +4.42
   * - registers and macros, flow slack 15 to 38 ps
     - 11,254
     - -0.69
     - -7.10
     - -5.67
     - -4.65
     - -0.50
     - +1.61
   * - macros, flow slack 15 to 38 ps
     - 221
     - -2.35
     - -7.10
     - -6.93
     - -6.15
     - -3.78
     - +3.36
   * - registers and macros, flow slack 15 to 16 ps
     - 748
     - -0.35
     - -5.26
     - -3.90
     - -2.92
     - -0.30
     - +0.97

The worst ends near the aim lie in a few clock branches: the status memory's write data (``u_status_mem.u_sram.u_status/wd_in[7]`` at -7.10 ps, flow +36.3 ps), the clock control registers (``u_clock_ctrl.lane_valid[11]`` SI at -5.58 ps), lane 0 and line buffer 4. Of the ends that the flow reads from 15 to 16 ps, the worst is ``u_clock_ctrl.lane_valid[14]`` SI (flow +15.5 ps) with a gap of -5.26 ps, and it is sign-off's worst hold end at +10.3 ps. The worst gap of -8.53 ps is on a path from the input port ``in_valid`` (flow +54.3 ps), whose budget also follows the chosen register, and sign-off's own report puts that end 0.8 ps higher. Among paths launched by a register, the worst gap at any slack is -7.39 ps (``u_clock_ctrl.enable_window`` D, flow +51.0 ps).

For setup the flow is pessimistic. At the 119 ends that the flow reads under 100 ps, sign-off's parasitics read 2.2 ps or more higher, and the worst end (``g_lane[2].u_iso_lane.limit11[21]``) goes from +31.5 to +36.8 ps. The negative setup gaps lie at ends with 224 ps of slack or more.

Cause
-----

The gap lies in the capacitance. Both extractions use the platform's rules, but the flow's gives most nets more capacitance than sign-off's and the large nets about the same or less:

.. list-table:: Net capacitance, flow over sign-off, fast-corner files of release 1.1
   :header-rows: 1

   * - Net capacitance (sign-off)
     - Nets
     - Median ratio
     - 5% to 95%
   * - under 0.5 fF
     - 20,032
     - 1.198
     - 1.061 to 1.560
   * - 0.5 to 2 fF
     - 8,709
     - 1.122
     - 1.038 to 1.282
   * - 2 to 10 fF
     - 4,750
     - 1.076
     - 0.975 to 1.160
   * - 10 fF and over
     - 1,023
     - 1.024
     - 0.956 to 1.086

Of the 42 clock tree nets over 10 fF, 28 read lower in the flow, among them the roots of the gated branches of lane 0 (``clknet_0__3669_``, 10% lower) and of the stage gate that clocks the status memory (``clknet_0__3673_``, 14% lower). The clock behind such a root arrives later on sign-off's parasitics, while the short data nets, and with them the hold buffers, are faster there. At the 403 register and macro ends near the aim with a gap under -3 ps, the required time rose by 3.96 ps on average, the launch by 0.27 ps, and the data path became 0.41 ps faster. At the status memory the leaf buffer behind ``clknet_0__3673_`` took 4.5 ps longer, the memory clock arrived 4.8 ps later, and the hold buffer ``hold3870`` on the data path was 2.6 ps faster.

The resistance does not explain it. Sign-off sets the resistance of the cut layers before it extracts, since the kit's technology LEF gives none, and the layout tool's extraction works out its own from the via sizes. The via resistors of the two files agree within 1%. The total resistance of the flow's nets is 2% lower than sign-off's, and 0.5% lower on the two branch roots above.

Hold aim of the repair stage
----------------------------

An end that the repair pads ends at the aim on the flow's extraction and at the aim plus its gap in sign-off. The gap follows the end's clock branch rather than its slack, so it varies little with the flow slack (on paths launched by a register, the minimum lies between -5.3 and -7.4 ps in each 5 ps band of flow slack from 15 to 60 ps). Sign-off hold of at least +8 ps at every register and macro end therefore needs an aim of:

- 15.1 ps (8 ps plus 7.10 ps) for the ends near the aim, or 15.2 ps with the 0.11 ps by which the timer may read sign-off's parasitics higher than sign-off does.
- 15.4 ps (8 ps plus 7.39 ps) for every end launched by a register in this layout, at any slack.

No aim under 15 ps holds every end, so a lower aim would have saved no buffer safely. The proposed aim is 16 ps. It covers both figures and leaves 0.6 ps for the change of the gap from one layout to the next, which one layout cannot show. At 15 ps, the present aim, an end with the worst gap near the aim would read 7.9 ps in sign-off if the repair had padded it.

The cost was counted on release 1.1's routed database, timed as the repair stage times it, with both corners in one session. That session finds the stage's 739 ends under 15 ps with the worst at +4.06 ps, as the stage's log does. A session with one corner finds 714, because its port budgets follow another register.

.. list-table:: Ends of release 1.1 by flow hold slack before the repair stage
   :header-rows: 1

   * - Aim
     - Ends between the aim and 15 ps
     - Buffers of the 771 that serve only such ends
   * - 10 ps
     - 687
     - 710
   * - 12 ps
     - 495
     - 522
   * - 13 ps
     - 369
     - 400
   * - 14 ps
     - 240
     - 274
   * - 15.5 ps
     - 299 more ends to pad
     - 
   * - 16 ps
     - 782 more ends to pad
     - 

The repair added about one buffer per end (771 for 739 ends), so an aim of 16 ps would add roughly 780 hold buffers to release 1.1, about as many as it has. The lasting remedy is to bring the flow's extraction of the large clock nets in line with sign-off's, after which the aim could fall towards 8 ps plus the spread of the gap (1% at -4.65 ps near the aim).

The later layouts (gap-2 to gap-4)
----------------------------------

gap-2 is ``make extraction-gap`` on tree-2 (commit 996e617, the clock tree of release 1.2 on the RTL of release 1.1), and gap-3 on power-10 (commit 778ff9f, the layout of release 1.2 with the memories' aim at 16 ps), each with the parasitics of its own sign-off run and ``GAP_HOLD_AIM=15``. gap-4 is the same measurement on power-11, the layout of release 1.2, and reads the same figures as gap-3 to 0.01 ps. Their trees have about 600 buffers against 1,100, so most clock nets differ from release 1.1's.

.. list-table:: Hold gap at FF in ps
   :header-rows: 1

   * - Ends
     - gap-1 min
     - gap-1 1%
     - gap-2 min
     - gap-2 1%
     - gap-3 min
     - gap-3 1%
   * - every end
     - -15.58
     - -13.70
     - -12.27
     - -4.80
     - -21.25
     - -5.35
   * - registers, flow slack under 38 ps (gap-1) or 45 ps (gap-2, gap-3)
     - -6.68
     - -3.87
     - -6.28
     - -4.31
     - -6.17
     - -4.47
   * - macros, the same
     - -7.10
     - -6.15
     - -6.73
     - -5.77
     - -8.20
     - -7.66

The ports make the low tail again (``scan_out[6]`` at -12.27 ps in gap-2, with 46.8 ps in sign-off), and so do the budget registers' choice. In gap-3 the worst macro ends near the aim are the status memory's write data (``wd_in[30]`` at -8.20 ps, flow +39.3 ps) and line buffer 4's (``wd_in[21]`` at -8.23 ps, flow +70.8 ps). Sign-off hold was +10.2 ps in tree-2 and +10.5 ps in power-10.

Over the three layouts the gap near the aim reached 6.7 ps at register ends and 8.2 ps at memory inputs. The repair stage therefore keeps its aim of 15 ps at the registers, which leaves sign-off at least 8.3 ps there, and raises the hold uncertainty of the memories' clock pins from 8 to 10 ps for the repair alone, which aims 17 ps at their inputs and leaves at least 8.8 ps (``ECO_MEMORY_HOLD_UNCERTAINTY`` in ``flow/flow.mk``). gap-2 led to 16 ps, gap-3 showed that too little, and release 1.2 is built with 17 ps. That costs far fewer buffers than a higher aim everywhere, because only 369 of gap-3's 12,134 ends near the aim are memory inputs, most of them with tens of picoseconds to spare.

Failure checks
--------------

Both scripts were seen to fail on bad input. ``make extraction-gap`` with a fast-corner SPEF cut after its 20,000th net stopped in the session on sign-off's parasitics and exited with 2:

.. code-block:: text

   end_slacks: fast min file: no parasitics for the routed net u_egress._1773_
   end_slacks: fast min file: 14514 routed nets have no parasitics

A SPEF cut inside a net stopped at its syntax error, with exit code 1. ``scripts/extraction_gap.py`` exited with 1 on the hold tables with ``u_status_mem.u_sram.u_status/wd_in[7]`` taken out of the sign-off table, on a missing table, on a table with a line added that it could not read, and on a hold table paired with a setup table.

Release 1.3's layout
--------------------

gap-5 is ``make extraction-gap GAP_HOLD_AIM=15`` on the layout of release 1.3 (grt-7, the same final database as release-1.3), with the parasitics of its own sign-off run (signoff-13b). Of the 12,164 ends whose flow slack lies within 30 ps of the aim, the worst gap is -5.74 ps at a register end and -7.40 ps at a memory input (``u_status_mem.u_sram.u_status/wd_in[15]``, flow +31.8 ps), against 6.7 and 8.2 ps on release 1.2's layout. The aims of 15 ps at registers and 17 ps at memory inputs therefore leave sign-off 1.3 ps and 1.6 ps above 8 ps there, and sign-off hold is +10.4 ps at the fast corner.

.. code-block:: text

   kind             ends    mean     min    p0.1      p1     p50     p99     max
   cell            11601   -0.61   -5.74   -5.07   -4.06   -0.55    2.05    4.81
   macro             361   -1.80   -7.40   -7.37   -7.12   -0.95    1.57    2.62

What was not measured
---------------------

Four distinct layouts were measured, so the change of the gap from one layout to the next rests on four samples. Hold at the slow corner, setup at the fast corner, the typical corner and the shift mode were not timed. The port ends' gap mixes the wires with the choice of the budget register, and that choice was not held fixed. The repair stage, with its two corners in one session, chose yet another register (``u_line_ctrl.odd_tower[208]``), and 35 of release 1.1's repair buffers serve output ports. The timer was compared with sign-off's own report for hold at the fast corner only. The extraction's capacitance was compared net by net, not layer by layer, and no correction of it was tried. The buffer counts for other aims are estimates from the slacks before the repair, not runs of the stage.
