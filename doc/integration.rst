Integration notes
=================

The engine is a flat hard block of 182.736 x 156.870 um with one clock, one synchronous reset and eight scan chains, and the chip places two engines per trigger processor. This guide tells you how to place, connect, clock and power the block from its hand-off views. What the ports carry is specified in the Isolation engine interface.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views`` and checks them. The check fails unless every pin of the abstract lies on its frozen edge and layer, M1 to M7 are obstructed over the whole outline, and the supply pins lie on M8 and M9 with shapes on M9. ``make views-readback`` then reads the views back as a chip top would and writes its comparison to ``build/flow/views/readback``, and ``make release-manifest`` lists them with their sizes, SHA-256 digests, commit and sign-off verdict in ``release/manifest.rst``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use it with
   * - layout
     - ``iso_engine.gds``
     - any corner
   * - abstract
     - ``iso_engine.lef``
     - the kit's technology LEF, ``asap7_tech_1x_201209.lef``
   * - timing model, slow corner
     - ``iso_engine_ss.lib``
     - the kit's SS libraries (0.63 V, 100 C)
   * - timing model, fast corner
     - ``iso_engine_ff.lib``
     - the kit's FF libraries (0.77 V, 0 C)
   * - timing models in scan shift, slow and fast corner
     - ``iso_engine_shift_ss.lib``, ``iso_engine_shift_ff.lib``
     - the kit's SS or FF libraries, for the shift mode of the chip
   * - netlist
     - ``iso_engine.v``
     - the kit's LVT and SLVT cells and the macros ``fakeram7_64x256`` and ``fakeram_256x64``, whose single typical view serves every corner
   * - parasitics
     - ``iso_engine.spef``
     - the netlist, at either corner
   * - constraints, function mode and scan shift
     - ``iso_engine.sdc``, ``iso_engine_shift.sdc``
     - the netlist and parasitics, for a flat analysis of the chip
   * - constraints of the timing models
     - ``iso_engine_model.sdc``, ``iso_engine_shift_model.sdc``
     - nothing at the chip, since they only record the constraints that the models were written from

Function mode holds ``scan_en`` at 0, so only the scan shift models have arcs from ``scan_en``.

Pins
----

Every signal pin is a 24 x 84 nm shape on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
   * - west
     - ``in_valid``, ``in_sof``, ``in_sor``, ``in_cfg``, ``in_data`` (132 pins)
     - M4
     - y from 86.59 to 99.19 um
   * - east
     - ``out_valid``, ``out_data``, ``out_resp``, ``out_eoe`` (198 pins)
     - M4
     - y from 30.05 to 129.53 um, lane 0 to the north and lane 3 to the south
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (19 pins)
     - M5
     - x from 60.86 to 108.70 um, at the end of the central channel

Routing layers and blockages
----------------------------

The abstract obstructs every metal layer from M1 to M9 over the whole outline, as well as the threshold-voltage implant layers. You can route over the block on Pad only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - M1
     - supply rails and cell pins
   * - M2
     - supply rails and signals
   * - M3 to M7
     - signals, with the pins on M4 and M5
   * - M8
     - one VDD and VSS strap pair in each of two row-free bands between the stacked line buffers, not pins
   * - M9
     - VDD and VSS straps, which are the supply pins
   * - Pad
     - unused

Timing at the boundary
----------------------

The block is timed at 1.0 GHz at the slow corner with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. Every input was driven by a BUFx2 and every output loaded with 10 fF. The budgets below count from the mean clock arrival at the block's registers, which the constraints take as the clock arrival at a reference register near that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Function mode, 1 ns (max / min)
     - Scan shift, 10 ns (max / min)
   * - ``in_*`` inputs
     - 450 / 0 ps
     - 4,500 / 0 ps
   * - ``out_*`` outputs
     - 500 / 0 ps
     - 5,000 / 0 ps
   * - ``rst_n``
     - 500 / 0 ps
     - 5,000 / 0 ps
   * - ``scan_en``, ``scan_in`` inputs
     - 400 / 0 ps, with ``scan_en`` held at 0
     - 4,000 / 0 ps, ``scan_en`` to every scan flip-flop, clock gate test enable and memory chip enable
   * - ``scan_out`` outputs
     - 400 / 0 ps
     - 4,000 / 0 ps

The timing models count from the clock pin instead, so you must move each budget by the reference register's clock arrival before you time the chip with them. Add the late arrival to a maximum input delay and the early arrival to a minimum one, and subtract the early arrival from a maximum output delay and the late arrival from a minimum one. That gives these function-mode budgets at the clock pin (release-1.4, read back with ``make views-readback``). The scan shift mode counts from the same reference register with the same arrivals, so its budgets at the clock pin follow from the shift column above in the same way (``scan_en`` 4,291.9 / 243.5 ps at SS and 4,164.1 / 138.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - Item
     - SS (max / min)
     - FF (max / min)
   * - reference register clock arrival (late / early)
     - 291.9 / 243.5 ps
     - 164.1 / 138.8 ps
   * - ``in_*`` input delay
     - 741.9 / 243.5 ps
     - 614.1 / 138.8 ps
   * - ``rst_n`` input delay
     - 791.9 / 243.5 ps
     - 664.1 / 138.8 ps
   * - ``scan_in`` input delay
     - 691.9 / 243.5 ps
     - 564.1 / 138.8 ps
   * - ``out_*`` output delay
     - 256.5 / -291.9 ps
     - 361.2 / -164.1 ps
   * - ``scan_out`` output delay
     - 156.5 / -291.9 ps
     - 261.2 / -164.1 ps

Keep the block's derates on the model's arcs at the chip. The models' clock-to-output arcs carry no derate, while their setup and hold arcs already include it.

With these budgets the models match the block's own flat timing. The read-back compares the worst slack of each port group and the models' minimum period with the block, after the block's reconvergence credit at the ports is taken out. The reference register stands in for a register outside the block, whose clock shares no path with the block's tree, so that credit is not real. It fails above a 5 ps difference.

.. list-table::
   :header-rows: 1

   * - Largest difference, model against block (release-1.4)
     - SS
     - FF
   * - inputs, setup and hold, function mode
     - 0.71 ps (``scan_in`` setup)
     - 0.90 ps (``scan_in`` setup)
   * - inputs, setup and hold, scan shift
     - 0.78 ps (``scan_en`` hold)
     - 1.02 ps (``scan_en`` hold)
   * - outputs, setup and hold, both modes
     - 0.45 ps (``out_*`` setup)
     - 0.58 ps (``scan_out`` setup)
   * - clock, minimum period, both modes
     - 0.00 ps
     - 0.00 ps
   * - reconvergence credit of the block at ``out_*`` and ``scan_out``, which the models do not give
     - 0.0 ps and 10.9 ps
     - 0.0 ps and 5.3 ps

The read-back times the top with ideal wires from its ports to the block's pins and an ideal clock at ``clk``. It compares both modes at both corners. It does not check paths inside the block beyond the minimum period, hold inside the block, crosstalk, the chip's clock tree and wiring, the typical corner, or the models' limits on transition and capacitance.

Clock
-----

``clk`` is the only clock. The block's tree starts at its pin and reaches every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Run
   * - period, function mode
     - 1.0 ns
     - 1.0 ns
     - 
   * - period, scan shift
     - 10 ns
     - 10 ns
     - 
   * - insertion delay to the latest clock pin
     - 293.2 ps
     - 167.8 ps
     - release-1.4
   * - skew over the register and macro clock pins
     - 74.3 ps
     - 44.1 ps
     - release-1.4
   * - largest transition at a pin of the tree (limit 80 ps)
     - 66.9 ps
     - 48.6 ps
     - release-1.4
   * - minimum period of the timing model
     - 960.7 ps
     - 555.3 ps
     - release-1.4
   * - minimum pulse width at ``clk``, high / low
     - 101 / 118 ps
     - 56 / 61 ps
     - release-1.4
   * - capacitance of ``clk``
     - 5.37 fF
     - 5.89 fF
     - release-1.4

The chip's clock tree must deliver the rising edge at ``clk`` ahead of the chip's registers that drive ``in_*`` and take ``out_*``, by the reference register's clock arrival given under Timing at the boundary. If your tree balances ``clk`` with those registers instead, the outputs lose that time from their setup budget and the inputs from their hold budget. The models were written with an ideal edge at ``clk``. A slower edge adds insertion delay, which the models account for up to 317 ps of transition.

Reset
-----

``rst_n`` is active low and synchronous, and passes through a two-stage reset pipeline inside the block. It is timed as a data input with the budgets above.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum reset length
     - 8 cycles with ``rst_n`` low
   * - outputs
     - ``out_valid``, ``out_resp`` and ``out_eoe`` are 0 from the third edge at which ``rst_n`` is sampled low
   * - items in flight
     - lost, and an interrupted event gets no trailer
   * - status memory
     - every word written to 0 in the 256 cycles after reset
   * - first accepted word
     - the 258th edge after ``rst_n`` is sampled high
   * - registers and counters
     - back to their reset values, counters and the event number to 0

A scan shift changes every register, so a reset must follow it before functional use.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 8, from ``scan_in[i]`` to ``scan_out[i]``
   * - chain length
     - 968 or 969 flip-flops, 7,749 in all (release-1.4)
   * - shift clock
     - 100 MHz on ``clk``
   * - ``scan_en``
     - high only during shift, low in function mode
   * - during shift
     - every clock gate is open and the macros are disabled

The function-mode timing holds ``scan_en`` at 0, so you must change it only while the clock runs at the shift rate. The scan shift mode times it as a signal, to the shift budget above at every scan flip-flop, clock gate test enable and memory chip enable that it reaches. Its worst slack is +5,257.8 ps of setup at SS and +15.8 ps of hold at FF (release-1.4). Use the shift models to time it at the chip.

Memories
--------

The seven macros are the placeholders ``fakeram7_64x256`` and ``fakeram_256x64`` of the kit, whose views carry timing and no circuit. If you replace the line-buffer macro ``fakeram7_64x256`` with a real memory, the memory must have the two properties below, on which the RTL relies from commit 4d654d6 (Isolation engine specification, section Memories).

.. list-table::
   :header-rows: 1

   * - Property of ``rd_out``
     - Requirement
   * - after a write to the address of the preceding read
     - holds the word that the read returned, until the next enabled access
   * - earliest change after an enabled rising edge
     - 138 ps or later after the early derate of 0.90 in the constraints, about 155 ps as the memory's timing view quotes it at the fast corner

A memory that holds its output through a write meets the first requirement, and so does one whose write returns the old word. A memory that puts the written word on its output does not. The second requirement gives the hold of the data inputs of the next line buffer, which the RTL drives from ``rd_out``. It covers the 50 ps hold of those inputs, 8 ps of hold uncertainty and the 80 ps skew limit of the clock tree. The view of the kit gives 218 ps, which leaves 58 ps of margin.

The layout also relies on the line buffer's supply pins. Each net has 62 M4 stripes, and the grid puts a via stack on every second stripe under each strap, so half the stripes of a net have no stack of their own and reach the grid only through the memory. A replacement memory must therefore join all the stripes of each supply inside it, as the kit's abstract does by giving them in one port.

Supply
------

The block has one supply, VDD and VSS. Its grid has rails on M1 and M2 and straps on M8 and M9, joined by via stacks. The M9 straps are the supply pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps on M9
     - x of the first strap
     - Span in y
   * - VDD
     - 11, 1.2 um wide, 16.2 um pitch
     - 13.71 um
     - 2.15 to 154.75 um
   * - VSS
     - 11, 1.2 um wide, 16.2 um pitch
     - 5.61 um
     - 2.12 to 154.72 um

The chip's grid must reach the straps from above, with straps on Pad across the block and V9 vias wherever they cross an M9 strap of their net. A strap on M9 cannot reach them from the side, because the abstract obstructs M9 over the whole outline.

The 3% limit on static IR drop runs from the chip's bump points to the cells, and the drops of the chip's grid and the block's add. The block keeps half of it, at most 1.5% on each rail with the supply fed at its own M9 straps, which its own checks hold in every sign-off. The chip's grid from the bump points to the block's straps has the other half, 1.5% on each rail, at the block's full-load current.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - static IR drop inside the block, fed at its own pins (its share at most 1.5%)
     - 1.20% on VDD, 1.28% on VSS
     - release-1.4
   * - limit from the chip's bump points to the cells
     - 3% on each rail
     - 
   * - share of the chip's grid up to the block's straps
     - 1.5% on each rail
     - 
   * - full-load power at the typical corner, with the macro estimates
     - 50.2 mW
     - release-1.4
   * - full-load power of the standard cells at the typical corner
     - 9.5 mW
     - release-1.4

The macros carry no measured power. The IR drop and the full-load figure rest on these estimates from the specification.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Estimate each
     - Total
   * - line buffer, ``fakeram7_64x256``
     - 6
     - 4 mW
     - 24 mW
   * - status memory, ``fakeram_256x64``
     - 1
     - 2 mW
     - 2 mW

The power note gives the workloads' figures.

Spare cells
-----------

The block carries 24 clusters of spare cells, so that a logic fix that you find at chip integration changes only metal and vias. Each cluster holds 17 LVT gates and flip-flops, a TIELO cell that holds all their inputs low, and a TIEHI cell whose output is open for the fix to use. Every spare output is open. The table counts the spares of the final layout of release-1.4 by region, the same as in releases 1.1 to 1.3, and the Isolation engine specification, section Spare cells, gives the reasons for the cells and the count.

.. list-table::
   :header-rows: 1

   * - Cell
     - West
     - Channel
     - East
     - Total
   * - ``INVx2_ASAP7_75t_L``
     - 8
     - 24
     - 16
     - 48
   * - ``BUFx2_ASAP7_75t_L``
     - 8
     - 24
     - 16
     - 48
   * - ``HB4xp67_ASAP7_75t_L``, a hold delay of 37.5 ps rising and 42.8 ps falling at FF
     - 4
     - 12
     - 8
     - 24
   * - ``NAND2x1_ASAP7_75t_L``
     - 8
     - 24
     - 16
     - 48
   * - ``NOR2x1_ASAP7_75t_L``
     - 8
     - 24
     - 16
     - 48
   * - ``AOI21x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``OAI21x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``AOI22x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``OAI22x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``XOR2x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``XNOR2x1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``AO22x1_ASAP7_75t_L``, a 2:1 multiplexer with a spare inverter
     - 4
     - 12
     - 8
     - 24
   * - ``SDFHx1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - ``TIEHIx1_ASAP7_75t_L``
     - 4
     - 12
     - 8
     - 24
   * - all
     - 76
     - 228
     - 152
     - 456

The names tell you where a spare lies. ``spare_channel_7_nand2x1_1`` is the second NAND2 of cluster 7 in the channel, and its cluster's tie net is ``spare_channel_7_low``. Clusters are numbered from the south, one column after the other from the west. The table gives the centre of each cluster on the die in release-1.1, within 0.2 um for every cluster of a row. In release-1.2, release-1.3 and release-1.4 the legalization of the placement put every cluster within 0.5 um of its place in release 1.1. West cluster 3 stands on the rows north of the status memory, beside its read pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - x of each column (um)
     - y of the clusters in a column (um)
   * - west
     - 0 to 2
     - 12.7
     - 17.5, 48.5, 85.2
   * - west
     - 3
     - 20.8
     - 153.5
   * - channel
     - 0 to 5, 6 to 11
     - 72.6, 96.5
     - 13.7, 37.4, 66.7, 89.8, 119.4, 142.8
   * - east
     - 0 to 3, 4 to 7
     - 154.5, 171.7
     - 19.8, 60.8, 95.9, 136.9

A spare counts as unused while all its signal inputs lie on its cluster's tie net and all its outputs are open. The project's checks leave out unused spares only, so every spare that you use is timed, chained and measured like any other cell of the block. A metal-only fix changes the signal wires of the nets that it touches, on M2 to M7, and the vias from V1 to V6. No cell moves, and the rails on M1 and M2 and the straps on M8 and M9 stay as they are. Every cell pin lies on M1 and is reached through V1. To make a fix, you:

1. Pick a spare of the cell that the fix needs in the cluster nearest the logic. A 2:1 multiplexer takes the AO22 and one inverter of the same cluster. For hold in front of a macro input, take the HB4xp67, which covers the 31 ps that a register driving the input directly lacks at the fast corner.
2. Cut the tie connection of each input that the fix uses. Take the pin off the cluster's tie net and remove that branch of the tie net's wiring. An input that the fix leaves unused stays on the tie net, or moves to the cluster's TIEHI output where the function needs a 1, as the second input of a NAND2 used as an inverter does. Connect no pin outside the spares to the tie net, because the check then counts every spare of the cluster as used.
3. Connect the used inputs to their logic nets, and the output to its loads, which leave their old driver.
4. For a spare flip-flop, move the clock pin from the tie net to the nearest leaf net of the clock tree, and join it to a scan chain between two neighbours, with its scan enable on ``scan_en``. Choose a chain of 968 flip-flops (chains 5 to 7 in release-1.4, as in releases 1.1 to 1.3), so that the chains stay balanced within one flip-flop. A used flip-flop left off the clock tree or the chains fails the own clock tree and scan checks.
5. Reroute the touched nets alone, extract the parasitics, and time both corners again. A flip-flop added to a leaf changes that leaf's delay, so check hold on its neighbours too.
6. Name every spare that you used, the TIEHI cells included, when you run the own checks on the new layout, for example ``make own-checks SPARES_USED=spare_east_3_sdfhx1_0,spare_east_3_nand2x1_0``. The list goes to the spare check as ``--used``.

The spare check lists every used spare by name with the pins that left the tie net. It fails on a used spare that the list leaves out, on a listed spare that is still unused and on a listed name that is no spare. The unused spares of each region must match the plan less the spares on the list. The spares keep their names after a fix. The spares are marked dont_touch in the layout database, except the flip-flops.
