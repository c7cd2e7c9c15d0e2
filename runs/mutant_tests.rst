Tests for the surviving mutants
===============================

Release 1.2 left five survivors in the sign-off mutant check, and two other draws of the same RTL left four more. Each one keeps an enable on, or a register loading, in cycles whose data nothing reads. The RTL assertions catch most of them, but the mutant check reads the RTL without its assertions, so only the testbench counts there.

Cause
-----

The testbench compared the ports only. A memory read that no output uses, a root gate that stays open in idle, or an output register that reloads the value it holds changes nothing at the ports, so every such mutant passed every run. The rules that these enables follow stood in the specification as rules on internal enable signals, which a testbench that does not look inside the design cannot check.

Fix
---

The rules are now stated where a testbench can see them. The specification's Memories section gives the chip enables at the macros' ``ce_in`` pins and ties each macro's clock pin to its root gate. Its Clocking, gating and reset section gives the edges at which each gate cell's ``GCLK`` may rise, for the nine root gates and, new in this release, the six read-register gates of the line buffers. The interface's Reset section states that a lane's ``out_data`` keeps the value that it has after the third low edge of a reset until the lane carries its next item.

The testbench checks these rules, written from those documents without the RTL (testbench guide, section Gate and memory pins). The project's macro and clock-gate models observe their own pins and report them through a package, so the bench itself makes no reference into the design. A first version bound probe modules to the models from the bench, which the sign-off design check rejected (``bench/inside: 3 places where the bench reaches inside the design``, signoff-13a). The reference model now writes, for every edge, the accepted word with its row and index, the starts of event, the register writes and the seeded lanes into a new case file ``work.hex``. The ``reset_mid`` case gained four seeds in one segment, 11 edges before its first reset, so that every lane's candidate stage loads at the reset's third edge.

Each new check failed on the mutant that it answers, in that mutant's run log of the mutant check, with the same line in the bound version (mut-3 to mut-5) and in the models (mut-6 to mut-8):

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - First failing line
   * - default
     - 14
     - status memory chip enable stuck at 1
     - ``edge 3: memory enables: status memory ce_in (...u_status_mem.u_sram.u_status) is 1 before the edge, but may be high only at W+1 of a registered word or R+3 to R+258 of the status sweep``
   * - default
     - 91, 110
     - ``cg_line`` enable stuck at 1
     - ``edge 13: gate table: cg_line (...u_clock_ctrl.cg_line.u_icg) passed the clock, but may pass only at W+4 of a tower word accepted into an event, T+5 of a seeded segment, and from the third low edge of rst_n to R+2``
   * - default
     - 107
     - lane 3's output register loads on every edge of ``cg_out``
     - ``edge 893: output hold: idle lane 3 through a reset differs``
   * - default
     - 8
     - read registers of buffers 1 and 2 loaded in every row from row 5 on, not only at its word 9
     - ``edge 273: gate table: u_gate_low (...u_line_ctrl.u_gate_low.u_icg) passed the clock, but may pass only at W+4 of an odd word of rows 6 to 23 or of word 9 of row 5``, on word 5 of row 0
   * - seed 2
     - 12
     - ``cg_out`` enable stuck at 1
     - ``edge 13: gate table: cg_out (...u_clock_ctrl.cg_out.u_icg) passed the clock, but may pass only at T+14 and T+15 of a candidate, E and E+1 of a trailer, W+3 of a read up to the edge after its response, ...``
   * - seed 3
     - 92
     - status sweep term of the status memory's chip enable stuck at 1
     - the same ``memory enables`` line as mutant 14, at edge 3

Results
-------

Caught counts of the sign-off mutant check, all modules and control logic, with the release 1.2 testbench (release-1.2, mut-1 and mut-2) and with this one (mut-6 to mut-8, the same counts as mut-3 to mut-5):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - Survivors before
     - After, all
     - After, control
     - Survivors after
   * - default
     - 28 of 30
     - 17 of 20
     - 8, 14, 91, 107, 110
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
     - 12, 21, 107
     - 29 of 30
     - 19 of 20
     - 21, 107
   * - ``--seed 3``
     - 30 of 30
     - 19 of 20
     - 92
     - 30 of 30
     - 20 of 20
     - none

Survivors 21 and 107 of the second draw change lane-select registers only. Mutant 21 clears a held bit of lane 0's phi field, and mutant 107 loads lane 2's cluster ET on every edge of its branch. A lane reads these registers once, at the edge after its assignment, and then takes the value loaded at the assignment, which is the same in both designs. Any later load is overwritten before the next read, and the lane's gate enables come from the valid bits beside the root gate. No port, macro pin or gate cell that the documents describe sees them, so no test stated from the documents can catch them. This rests on simulation: traces of every port, gate cell and macro pin were identical in 66 runs (11 cases, 3 start states, both mutants), and about 390 random streams did not expose either. The sign-off's own proof attempt for mutant 21, with the macros cut out, ended undecided.

With no mutant on, every bench run passes on the RTL (the bench check's runs take 0.46 s together), the coverage bars stay met (99.65% of lines, 99.33% of branches), and the sign-off gate-level runs pass on the release 1.2 netlists.

Gate cells on netlists
----------------------

The sign-off gate-level runs replace every standard cell by its logic, so no clock gate stands as an instance there. The bench then finds no ``ICGx2_ASAP7_75t_L`` at all, says so, and judges ``cg_stage`` and ``cg_line`` at the macro clock pins only. With the ``cg_line`` enable tied to 1 in a copy of the synthesized netlist, that limited check failed 11 of 22 gate-level items. To check the gate cells themselves on a netlist, ``make bench-netlist`` replays every case in the four-state simulator with the clock gate and the macros as the models in ``tb/models/``. It passed on both release 1.2 netlists, failed on the tampered copy with the ``cg_line`` gate-table line, and is part of the own checks of ``make signoff`` on the final netlist.

Not checked
-----------

The power workloads were not rerun for this record alone, and the figures above come from the release 1.2 netlists, which the RTL of this release shares. The bench does not check that the reset forces the root gates open, since the rules are stated as upper bounds.
