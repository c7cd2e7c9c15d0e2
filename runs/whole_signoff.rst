Whole sign-off of the frozen design (signoff-2)
===============================================

``signoff run signoff/iso_engine.toml -j 10 --record`` on the layout of route-1, with the configuration of commit a443b72, gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +46.0 ps
   * - hold slack, worst mode and corner
     - +5.6 ps
   * - clock latency, skew and clock-pin slew
     - 311.8 ps, 28.8 ps, 31.9 ps
   * - port skew
     - 11.5 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - static IR drop, VDD and VSS
     - 1.76%, 1.58%
   * - placed cells, cell area, utilization
     - 34,795, 5,782 um2, 58.5%
   * - mutants, all and control
     - 93.3%, 85.0%
   * - coverage, lines and branches
     - 99.6%, 99.3%
   * - bench figures
     - ``event_cycles`` 250, ``latency_cycles`` 14, ``latency_spread_cycles`` 0

Sign-off measured its own skew and latency on the registers only. The project's clock tree check, over every register and macro clock pin, read 328.6 ps of insertion and 60.7 ps of skew at the slow corner (route-1).

Notes and limits of this run:

- The IR drop was fed over the block's supply pins on their top layer, because the chip's bump positions are not known to the block. It is an estimate, and so is every figure that rests on the macros' power, which sign-off takes from the specification's 4 mW and 2 mW.
- ASAP7 has no LVS deck here. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- Activity for power came from a run without cell delays, so glitch power is left out.

The design is not signed off, because the project's own power check fails on this layout: typical load is 47.4% of full against 45% (power-4).

Clean rebuild (signoff-3)
-------------------------

``make signoff`` on a fresh clone of commit d0394ae, with an empty build folder, rebuilt every stage from the RTL to the GDS, ran the whole sign-off and then the project's own checks, in 14 minutes 53 seconds. The layout was identical to route-1, and the sign-off gave SIGNOFF PASS with 29 checks passed, record included, since ``runs/signoff.csv`` now holds the figures of signoff-2.

.. code-block:: text

   SIGNOFF PASS iso_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_tree: PASS insertion 328.6 ps (limit 350, ss func), skew 60.7 ps (limit 80, ss func), slew 64.7 ps at tt
   scan_shift: PASS 8 chains of 1052 to 1053 flip-flops, 8422 of 8422 flip-flops chained
   reset_xcheck: PASS out_valid, out_resp and out_eoe unknown in 0 of 406 samples from edge 3 of the 8-edge reset
   power: typical is 47.4% of full load, over its limit of 45%
   netlist_stats: PASS
   check: all checks passed

``make signoff`` therefore exits with a failure, on the typical power ratio alone. A further reduction would need the line buffers to register their outer rows only for seeded segments, for example with a circular buffer in place of the cascade. That changes the architecture, and it would need the same review as the plan.
