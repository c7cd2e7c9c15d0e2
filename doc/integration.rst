Integration notes
=================

The engine is a flat hard block with one clock, one synchronous reset and eight scan chains. The chip places two engines per trigger processor. This page gives what you need to place and connect it. What the ports carry is specified in the Isolation engine interface document.

Views
-----

``make final`` writes the routed layout, and ``make views`` writes the hand-off views into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``iso_engine.gds``
   * - abstract
     - ``iso_engine.lef``
   * - timing, slow and fast corners
     - ``iso_engine_ss.lib``, ``iso_engine_ff.lib``
   * - netlist and parasitics
     - ``iso_engine.v``, ``iso_engine.spef``
   * - constraints
     - ``iso_engine.sdc``

Outline and pins
----------------

The die is 182.736 x 156.870 um. The tower inputs ``in_*`` are on the west edge and the candidate outputs ``out_*`` on the east edge, on M4 and M5. ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are at the south end of the central channel. Signals use M1 to M7 inside the block. The block's supply straps are on M8 and M9, and the chip's grid connects to them there.

Timing at the boundary
----------------------

The block is timed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup and 8 ps of hold uncertainty. Every ``in_*`` input may arrive up to 450 ps after the mean clock arrival at the block's registers, and every ``out_*`` output is ready for an output delay of 500 ps. ``rst_n`` has 500 ps. The inputs were timed with a BUFx2 driver and the outputs with a 10 fF load. The clock insertion delay inside the block is 329.0 ps at the slow corner (run signoff-4), and the chip's clock tree must allow for it.

Reset and scan
--------------

Hold ``rst_n`` low for at least 8 cycles. The engine then clears its status memory in 256 cycles and accepts words from the 258th edge after ``rst_n`` is sampled high, as the interface describes. Scan shift runs at 100 MHz with ``scan_en`` high. The chains hold 1,052 or 1,053 flip-flops each, and ``scan_out[i]`` ends chain i. A reset must follow a scan shift before functional use.

Power
-----

The block has one supply, VDD and VSS. Static IR drop inside the block was 1.74% on VDD and 1.58% on VSS with the supply fed at the block's own pins (signoff-4), against the specification's 3% for the whole path, so the chip's grid has about 1.2% left. The power note gives the workloads' figures.
