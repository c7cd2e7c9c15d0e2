Isolation engine specification
==============================

The isolation engine finds electron and photon candidates in one event of calorimeter towers and measures how isolated each one is. An event of 24 rows by 80 towers streams in at 8 towers a cycle. Each tower is masked by its status, the masked rows are held in six line buffers, and a 7x7 window slides along the middle row. A local maximum above the seed threshold becomes a seed. Its 3x3 cluster ET and its annulus are summed, the annulus is renormalized to 40 good towers, and the result is compared with the cluster ET. Each seed leaves as a 48-bit candidate word on one of the isolation lanes, a fixed number of cycles after its window is complete.

Each trigger processor chip carries two engines. At a time-multiplex period of ten bunch crossings, five chips cover one barrel half, so one engine sees one event every 250 cycles of its 1.0 GHz clock.

What the ports and registers show is specified in the Isolation engine interface document. This page gives the implementation plan: the pipeline, the memories, the clocking, the floorplan and the budgets that they are sized from.

Level, names and parameters
---------------------------

The design is flat. The top module ``iso_engine`` is the only hardened level, with about 48,000 placed cells and seven SRAM macros, so a partition would not pay for its views and budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top module and level
     - ``iso_engine``
   * - clock port and clock
     - ``clk``
   * - modes
     - ``func`` (1.0 GHz), ``shift`` (scan shift at 100 MHz on the same port)
   * - reset
     - ``rst_n``, active low, synchronous
   * - size parameter
     - ``LANES``, 3 or 4, set to 4

The number of lanes is the main size parameter. Four lanes never drop a seed, because two neighboring towers cannot both be seeds and a segment of eight towers therefore holds at most four. Three lanes are accepted by the customer and save one lane of about 3,300 cells. The choice is recorded with the cell counts of the first synthesis in the run records.

Data flow
---------

Segments
~~~~~~~~

Seeds are processed in segments of eight core towers, offset by 4 from the input words. Segment s holds towers 8s+4 to 8s+11 of the middle row. Its 7x7 windows span towers 8s+1 to 8s+14, and masking these needs the raw towers 8s to 8s+15, which are exactly input words s and s+1. Segment s of core row r is therefore complete when word s+1 of row r+3 is registered, and every segment waits the same number of cycles for its data. Word 0 of a row completes no segment. The first completing word of an event is word 61 (row 6, word 1), and the last is word 239.

Pipeline
~~~~~~~~

T is the edge that registers the completing input word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - T
     - ``ingress``
     - input register, framer counters, configuration decode, status address presented
   * - T+1
     - ``status_mem``
     - status word read (218 ps access)
   * - T+2
     - ``mask``
     - zero suppression registered
   * - T+3
     - ``mask``, ``seed_find``
     - dead and hot towers replaced, one tower behind the input word, write data for buffer 0; seed rule for 8 positions from the read registers and the masked word
   * - T+4
     - ``window``, ``seed_find``
     - seed flags registered; 7 rows x 16 towers registered in pair order, only for a segment that holds a seed
   * - T+5
     - ``window``
     - column sums for 14 columns, aligned to the segment after the adders
   * - T+6
     - ``ring_sum``
     - 3x3 and 7x7 sums and good-tower counts for 8 positions
   * - T+7
     - ``ring_sum``
     - annulus, n and cluster ET
   * - T+8
     - ``lane_select``
     - seeds packed onto lanes, top three by cluster ET with 3 lanes, drops counted
   * - T+9
     - ``iso_lane``
     - R[n] from the fixed table, operands registered
   * - T+10, T+11
     - ``iso_lane``
     - annulus x R[n] (16 x 20 bits) in two stages, T x ET alongside
   * - T+12
     - ``iso_lane``
     - round, shift by 14, saturate to 12 bits
   * - T+13
     - ``iso_lane``
     - 64 x iso against T x ET, candidate word
   * - T+14
     - ``egress``
     - output register

The seed latency is 14 cycles against the limit of 18. The four spare cycles are kept for stages that placement may show are needed. Every seed takes the same path, so the latency spread is 0. Each line-buffer macro output is registered beside its pins before any adder, so the 218 ps access and the wire to the column sums fall in different cycles.

Event framing and tags
~~~~~~~~~~~~~~~~~~~~~~

Events may follow each other with any gap, so two events can be in the pipeline at once. Every stage carries a one-bit event tag, and the thresholds, T, the drop count and the trailer's counts are kept per tag. At its start of event an event takes the shadow SEED_THR and ISO_T into its tag.

An event that is aborted before its first completing word has no candidates. It does not consume a tag: the next start of event reuses it, and the trailer of the aborted event carries its own fields down the pipeline instead of reading per-tag state. Without this rule a stray start of event in the gap, aborted at once, would move the tag on, so that the next real event took the tag of the event still draining ahead of it and reset that event's counts before its trailer left.

An abort stops the framer and nothing else. The segments already complete go on to the output, and no per-tag state is cleared, so an abort never touches the event ahead. A configuration word inside an event is treated as a gap, because the line-buffer schedule and the window alignment assume 240 words on consecutive edges, with no stall.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_status``
     - ``fakeram_256x64`` (16.72 x 42.00 um)
     - 1
     - per tower 2-bit status and 6-bit threshold, 8 towers a word, address row x 10 + word
   * - ``u_line``
     - ``fakeram7_64x256`` (33.25 x 46.80 um)
     - 6
     - line buffer k holds row r-1-k, 16 towers of 16 bits a word, 5 words a row

Each macro sits behind a wrapper (``sram_status``, ``sram_line``). The kit ships no behavioural model for ``fakeram7_64x256``, and its model of ``fakeram_256x64`` ORs writes into the word, so the project supplies its own model of each.

The status memory is read once for every tower word, at the same stage at which a configuration word makes its access. One word enters per cycle, so the two never collide. After reset a sweep writes every word to 0 in 256 cycles, and tower and configuration words are dropped and counted until it ends.

The line buffers form a cascade. Address p holds words 2p and 2p+1 of a row. The read address runs one pair ahead of the write address: in each pair of cycles a buffer reads address p+1 (row r-1-k) and then writes address p with the pair that buffer k-1 read, or with the masked incoming pair for buffer 0. Every address is read before it is overwritten, and the read data arrives early enough that every segment finds its six earlier rows in the window registers at T+4. Each word is registered once: the lower word of a pair goes to one register and the upper word to one of two registers chosen by the pair's parity, so that an odd segment finds the upper word of the previous pair still held. Reads and writes alternate on a phase taken from the word counter, which is the same in every row because a row has an even number of words. Each buffer uses 5 of its 64 words.

A stored tower is 16 bits: masked ET in bits 9:0, H/E code in bits 12:10, the good bit in bit 13, and bits 15:14 written as 0. The H/E code of a seed is read from buffer 2 only, so buffers 3 to 5 store it as 0.

A memory is enabled only for the accesses in the table below, and every chip enable is low while ``scan_en`` is high. W is the edge that registers a word, and R is the first edge at which ``rst_n`` is sampled high after a reset, as in the Reset section of the Isolation engine interface document. An enable is high in the cycle before the edge of its access.

.. list-table::
   :header-rows: 1

   * - Enable
     - High only for
     - Access edges
   * - status memory chip enable
     - a tower or configuration word in the input register
     - W+1
   * -
     - the status sweep, one write for each of the 256 words
     - R+3 to R+258
   * - line-buffer chip enable
     - a tower word accepted into an event
     - W+4
   * - line-buffer write enable, with the chip enable
     - the odd word of a pair, on the edge after the buffers are read for its even word
     - W+4 of the odd word

Clocking, gating and reset
--------------------------

``clk`` is the only clock. The functional period is 1.0 ns at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV. The clock tree must keep insertion delay at or below 350 ps and skew at or below 80 ps over every register and macro clock pin.

Idle power must stay under 14% of full load, so every large branch stops at a gate next to the clock root.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Branch
     - Work entering
   * - ``cg_stage``
     - status macro clock, mask pipeline
     - a word at the input register, the status sweep
   * - ``cg_line``
     - six line-buffer clocks, their read and write registers, the window registers and seed flags at T+4
     - event words, and one more edge after a segment that holds a seed
   * - ``cg_window``
     - column sums, ring sums, lane select
     - a segment that holds a seed
   * - ``cg_lane[i]``
     - lane i
     - a seed assigned to lane i
   * - ``cg_out``
     - output register, response queue
     - a candidate, a response or a trailer
   * - ``cg_cfg``
     - configuration registers
     - a configuration write

Each enable is the work entering the branch in the next cycle, or any valid bit still held in the branch, or the reset. A small shift register of valid bits beside each gate, outside its branch, tracks what is in flight, so a branch keeps its clock until its last item has left. The mask and line-buffer branches drain the end of every event, a lane runs until its seed leaves T+13, and the output register takes one more edge after its last item, so that ``out_valid``, ``out_resp`` and ``out_eoe`` return to 0. ``cg_stage`` also runs while the sweep is active.

The next table gives the only edges at which each gate may pass the clock, with W and R as in the memory table, T the edge of a segment's completing word and E the edge at which a trailer leaves. The last edge of each row is the end of the branch's drain. In addition, every gate passes each edge from the third edge at which ``rst_n`` is sampled low up to edge R+2, because the internal reset forces the enables on. Assertions in the RTL check these rules and the memory enables in every testbench run on the RTL.

.. list-table::
   :header-rows: 1

   * - Gate
     - Work
     - Edges
   * - ``cg_stage``
     - a tower or configuration word registered at W
     - W+1 to W+3
   * -
     - the status sweep
     - R+3 to R+258
   * - ``cg_line``
     - a tower word accepted into an event
     - W+4
   * -
     - a segment that holds a seed
     - T+5
   * - ``cg_window``
     - a segment that holds a seed
     - T+5 to T+8
   * - ``cg_lane[i]``
     - a seed given to lane i
     - T+9 to T+13
   * - ``cg_out``
     - a candidate
     - T+14 and T+15
   * -
     - a trailer
     - E and E+1
   * -
     - a read packet registered at W
     - W+3 up to the edge after its response leaves
   * - ``cg_cfg``
     - a register write or a start of event registered at W
     - W+2

The input words are registered at the port with no logic in between. Only the enable register of ``cg_stage`` also samples ``in_valid``, through one OR gate, so that the mask branch is clocked on the edge after a word arrives.

A gate near the root sees its clock about 300 ps before the leaf registers, and it loses that time from its enable path. The enables are therefore computed a cycle ahead and launched from flip-flops placed beside the gates.

Only the input register, the framer, the enable and valid registers and the reset pipeline are ungated, about 3% of the flip-flops. The line-buffer read registers load only on their read phase, in three groups behind gates of their own. The window registers, the column sums and the ring-sum, annulus and lane-select stages load only for a segment that holds a seed, because in typical load about 85% of segments hold none. The seed rule is therefore applied at T+3, straight from the read registers and the masked word, ahead of the window register. A lane's operand register loads only when a seed is assigned to it, so an idle lane's multiplier inputs stay still and the multiply paths need no isolation gates.

``rst_n`` passes through a two-stage reset pipeline. While the internal reset is asserted every gate enable is forced on, so that the synchronous reset reaches every gated register. The minimum reset length of 8 cycles covers the two pipeline stages, the enable registers and the deepest valid shift register that the reset must clear. Data registers that are qualified by a valid bit carry no reset.

Scan
----

Full scan with eight chains, balanced to within one flip-flop and stitched by placement. Flip-flops are swapped to scan flip-flops after the floorplan. Every clock gate's test enable is ``scan_en``, so a shift clocks every register, and the macros are disabled while ``scan_en`` is high. A scan shift simulation through every chain is a check of the project's own.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``in_*`` to the input register
     - 450 ps input delay from the mean clock arrival, 550 ps left for the wire from the west edge
   * - output register to ``out_*``
     - 500 ps output delay, 500 ps left for the wire to the east edge
   * - ``rst_n`` in ``func``
     - 50% of the period (500 ps input delay) into the first reset stage
   * - scan ports in ``shift``
     - 40% of the 10 ns period (4 ns) on each side
   * - status macro to the zero-suppression register
     - 218 ps access, then a 6-bit compare and a mux, about 500 ps left
   * - line-buffer macro to its read register
     - 218 ps access and the wire to a register beside the pins
   * - root gate enables
     - one cycle from a flip-flop beside the gate, less about 300 ps of early clock

Macro inputs need 50 ps of hold at every corner, and a register that drives one directly falls about 31 ps short at the fast corner. That is 1,658 inputs, for which 1,700 to 6,600 hold buffers are budgeted in the pin bands. The count at the first clock tree chooses the remedy.

Floorplan
---------

Before synthesis the standard cells were estimated at 6,600 um2 (with 8,200 scan flip-flops) and the macros are 10,039 um2. At 53% starting utilization that gave a core of about 31,400 um2. The first synthesis measured far fewer cells, and the floorplan script derives the outline from the synthesized area. The outline was fixed at RTL freeze from commit fe8fe32, whose netlist holds 4,390 um2 of standard cells by their LEF sizes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 182.736 x 156.870 um
   * - core
     - 178.416 x 152.550 um, 2.16 um inside the die
   * - aspect ratio
     - 1.170
   * - starting utilization
     - 53.0%, macros included

.. list-table::
   :header-rows: 1

   * - Region
     - x in the core (um)
     - Content
   * - west
     - 0 to 21.4
     - input ports and registers, framer, status macro (turned R180, with its pins toward the mask logic and its clock pin beside the rows), mask pipeline
   * - column A
     - 21.4 to 58.7
     - line buffers 0, 1 and 2 from north to south, mirrored so their pins face east, 2 um halo
   * - channel
     - 58.7 to 106.5
     - read and write registers at the macro pins, window, column sums, seed finder, ring sums, lane select
   * - column B
     - 106.5 to 143.8
     - line buffers 3, 4 and 5 from south to north, pins facing west, 2 um halo
   * - east
     - 143.8 to 178.4
     - four lanes, output registers at the east ports

The cascade runs down column A and up column B, so every buffer sits next to the one that feeds it, and all twelve pin edges face the channel that sums them. The clock, reset and scan ports sit at the south end of the channel, and the root gates and their enable registers are placed beside them by script. The columns are 37.25 um wide, so a 33.25 um macro keeps its 2 um halo, and each macro stands on a row where its M4 pins meet the routing tracks. The channel carries about 3,100 macro pin connections. It was widened to 47.8 um when the first global route overflowed.

Signals route on M1 to M7. The power grid has the M1 and M2 rails and straps on M8 and M9 only, joined by via stacks, and the macros' power pins on M4 reach the straps the same way. M8 runs parallel to the rails, so an M8 strap over the rows would block the via stacks of every rail under it. The M8 straps therefore run in two row-free bands at the gaps between the stacked line buffers, and the M9 straps feed the rails everywhere else. Static IR drop must stay at or below 3% on each rail, fed from the chip's bump points, with 4 mW for each line-buffer macro and 2 mW for the status macro as estimates.

Power
-----

Power counts standard cells only, from the routed database with extracted parasitics, at the typical corner, with the testbench's activity for each workload.

.. list-table::
   :header-rows: 1

   * - Workload
     - Stimulus
     - Limit
   * - idle
     - no events and no configuration, clock running
     - at most 14% of full
   * - typical
     - back-to-back events, 15% of towers above threshold, one seed per 50 towers
     - at most 45% of full
   * - full
     - back-to-back events, every tower above threshold with ET uniform over 1 to 1023, seeds planted so that every lane is busy in every second core row
     - reference

At least 90% of the flip-flops must sit behind clock gates. The mask and line-buffer branches and the input register clock the same in typical and full load. That fixed share was estimated at 43 to 47% of full before the seed-qualified loads above, and was measured at about 38% of full after them. The three workloads are therefore measured at the first synthesis and at every placement.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clock
     - 1.0 GHz at SS, 0.63 V, 100 C; scan shift at 100 MHz
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - throughput
     - 8 towers a cycle, one event per 250 cycles
   * - seed latency
     - at most 18 cycles, identical for every seed
   * - clock tree
     - insertion delay at most 350 ps, skew at most 80 ps
   * - outline
     - near-square, aspect ratio at most 1.3, 53% starting utilization
   * - layers
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - at most 3% on each rail
   * - Vt mix
     - LVT unrestricted, SLVT at most 32% of cells
   * - power
     - idle at most 14% and typical at most 45% of full, at least 90% of flip-flops gated

Verification
------------

A Python reference model (``model/iso_model.py``) implements the interface document bit-exactly, and a generator (``model/gen_cases.py``) writes the test cases under ``tests/cases/`` with their expected output streams. The self-checking testbench replays each case, compares every candidate, trailer and response bit-exactly, counts every valid cycle and has a watchdog. Its runs and what each covers are listed in the testbench's user guide. The sustained workload prints the figures ``event_cycles``, ``latency_cycles`` and ``latency_spread_cycles``, which the specification holds to 250, 18 and 0.

RTL status
----------

The RTL is frozen at commit fe8fe32. The outline above, the macro positions and the pin positions are fixed with it, and a later RTL change needs a reason from a report, a review or a failing test.
