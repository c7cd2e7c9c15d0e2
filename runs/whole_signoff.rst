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
