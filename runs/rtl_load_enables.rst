Load enables for standard-cell power
====================================

Release 1.1 drew 0.625 mW in idle and 4.665 mW in typical load (release-1.1). Of the typical figure, 3.72 mW lay in the branches that run for every event word: the ungated registers, ``cg_stage`` and ``cg_line``. The power reports of that release showed four groups of registers that loaded at edges whose value nothing read.

.. list-table::
   :header-rows: 1

   * - Registers
     - What the reports showed
     - Change
   * - input word (``data_q``, ``sof_q``, ``sor_q``, ``cfg_q``, 122 flip-flops after synthesis)
     - loaded on every edge on the ungated clock, 0.148 of the 0.246 mW that the ungated flip-flops drew in idle, all of it at the clock pins
     - behind a gate of their own (``u_gate_word``) whose enable is ``in_valid``
   * - lane stages at T+11, T+12 and the candidate at T+13 (about 210 flip-flops a lane)
     - loaded at all four edges that the lane's gate passes for each seed
     - each stage loads only on the lane's valid bit for its own edge
   * - read registers of line buffers 1 to 3
     - loaded in every row, about 0.45 mW with their gates
     - buffers 1 and 2 load from word 9 of row 5, buffer 3 (which writes buffer 4) from word 9 of row 3
   * - seed rule's source selects (``lower_select``, ``upper_select``, 18 flip-flops)
     - changed with the parity of every word, 0.146 mW, and their wide fanouts carried 0.16 mW of repair buffers in the routed layout
     - hold unless the next word completes a segment

Each change keeps the ports, the function at the ports cycle for cycle, the latency and the throughput, and adds one assertion to the RTL (``a_word_hold``, ``a_lane_stage``, ``a_row_order``, ``a_select_fresh``). Starting either read-register group one row later fails the ``typical``, ``segments`` and ``full`` cases of the testbench.

Measurements
------------

Each change was measured on the synthesized netlist with the testbench's three workloads and without parasitics (``make synth`` and ``make power`` on it), against the commit before it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Idle (mW)
     - Typical (mW)
     - Full (mW)
     - Cells
     - Gated flip-flops
   * - 50b92ae
     - release 1.1's RTL
     - 0.291
     - 2.910
     - 7.059
     - 24,843
     - 97.5%
   * - 162df2b
     - input word behind ``u_gate_word``
     - 0.135
     - 2.927
     - 7.074
     - 24,890
     - 99.0%
   * - 6a02a4a
     - lane stages on their own valid bits
     - 0.135
     - 2.872
     - 6.987
     - 24,995
     - 99.0%
   * - 308fdcd
     - read registers only in the rows that read them
     - 0.136
     - 2.768
     - 6.835
     - 25,118
     - 99.0%
   * - 88094e5
     - seed rule's selects hold between completing words
     - 0.135
     - 2.695
     - 6.631
     - 25,132
     - 99.0%

The typical figure rose by 0.017 mW with the first change because the new gate's output net, 122 clock pins, is counted now, where the clock port drove those pins uncounted before. In a layout a leaf buffer of the tree drives them in both cases. The flip-flop count stayed at 7,749.

On the routed layout, together with the clock tree of release 1.2 (run record Clock tree depth and the supply drop at its root), the standard cells drew 0.324, 4.069 and 9.571 mW in idle, typical and full load (power-9, commit 620cf50), against 0.528, 4.424 and 10.224 mW for the same tree on release 1.1's RTL (tree-2). Release 1.2, whose pins stand where release 1.1's do, draws 0.322, 4.110 and 9.613 mW (release-1.2).

Checks
------

On commit 88094e5, sign-off's function checks (``--only lock,design,bench,mutants,coverage``) passed, with eleven bench runs, a latency of 14 cycles and a spread of 0. The equivalence proof of the placed netlist against the RTL passed, as did the reference model's tests, the four-state reset check on the synthesized and the placed netlist (none of 406 samples unknown) and the scan shift through all 7,749 flip-flops. Detailed placement read +41.9 ps of setup.

Synthesis estimated 5 ps of setup slack on the last commit, against 19 ps on release 1.1's RTL, on lane 1's multiplier (``factor10`` to ``product_low11``), which the last change does not touch. The same path read 24 ps one commit earlier, and the estimate moved between 5 and 25 ps over these commits on paths that they leave alone. The routed layouts met setup with +41.0 ps in the flow.

One new mutant survives. Mutant 8 forces ``seed_rows`` true for row 5 in every word, which makes the read registers of buffers 1 and 2 load in more rows. That changes power but not the output, so no test of the locked testbench can catch it. The four survivors of release 1.1 survive as before.
