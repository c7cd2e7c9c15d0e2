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

Seeds are processed in segments of eight core towers, offset by 4 from the input words. Segment s holds towers 8s+4 to 8s+11 of the middle row. Its 7x7 windows span towers 8s+1 to 8s+14, and masking these needs the raw towers 8s to 8s+15, which are exactly input words s and s+1. Segment s of row r (3 to 20) is therefore complete when word s+1 of row r+3 is registered, and every segment waits the same number of cycles for its data. Word 0 of a row completes no segment. The first completing word of an event is word 61 (row 6, word 1), and the last is word 239.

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
     - dead and hot towers replaced, one tower behind the input word, write data for buffer 0; seed rule for 8 positions from the read registers of buffers 1 to 3 and the masked word
   * - T+4
     - ``window``, ``seed_find``
     - seed flags registered; rows r-2 to r-4 and row r (16 towers each) registered in pair order for a segment that holds a seed, and the upper word of the outer rows when an even word completes that segment (odd s)
   * - T+5
     - ``window``
     - words of the outer rows from the macro outputs; sums of the four registered rows for 14 columns and 3x3 column sums, aligned to the segment
   * - T+6
     - ``window``
     - seven-row column sums, with the 3x3 sums and the seed fields carried
   * - T+7
     - ``ring_sum``
     - 3x3 and 7x7 sums and good-tower counts for 8 positions
   * - T+8
     - ``ring_sum``
     - annulus, n and cluster ET
   * - T+9
     - ``lane_select``
     - seeds packed onto lanes, top three by cluster ET with 3 lanes, drops counted
   * - T+10
     - ``iso_lane``
     - R[n] from the fixed table, operands registered
   * - T+11, T+12
     - ``iso_lane``
     - annulus x R[n] (16 x 20 bits) in two stages with the rounding constant, T x ET alongside
   * - T+13
     - ``iso_lane``
     - shift by 14, saturate to 12 bits, 64 x iso against T x ET, candidate word
   * - T+14
     - ``egress``
     - output register

The seed latency is 14 cycles against the limit of 18. The four spare cycles are kept for stages that placement may show are needed. Every seed takes the same path, so the latency spread is 0. The outputs of line buffers 1 to 3 are registered beside their pins before any adder, so the 218 ps access and the wire to the column sums fall in different cycles. The outer rows have no read registers. Their window registers take the macro outputs directly and can sit near the column adders, since the path from a macro to a register beside it had 660 ps of slack in route-2.

The outer rows reach the window one cycle after the seed decision, so the column sums take two stages. The seven-row sum, whose path had 61 ps of slack in route-2 as one stage, is split into a four-row sum at T+5 and a four-operand sum at T+6. The lane gives the stage back. Its saturation is a 10-bit OR and a 12-bit select, and it shares the compare stage. In route-2 at the slow corner the two had 648 ps and 455 ps of slack as separate stages, and their logic adds up to about 700 ps, which leaves about 230 ps. A latency of 15 would change the INFO value that the reference model and its test cases expect.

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

The line buffers form a cascade. Address p holds words 2p and 2p+1 of a row, and buffer k holds row r-1-k, where r is the row of the masked word at T+3. Each buffer makes its access at W+4 of an accepted word, where W is the edge that registers the word, a read for an even word and a write for an odd word. Reads and writes alternate on a phase taken from the word counter, which is the same in every row because a row has an even number of words. Each buffer uses 5 of its 64 words.

The seed rule needs only the middle rows of the window, rows r-2 to r-4 in buffers 1 to 3. These buffers read one pair ahead of the word, so that every segment finds the middle rows in the window registers at T+4. Each of their words is registered once: the lower word of a pair goes to one register and the upper word to one of two registers chosen by the pair's parity, so that a segment completed by an even word (odd s) finds the upper word of the previous pair still held. The registers load only in the rows that read them. Buffers 1 and 2 serve only the seed rule and the window, whose first segment is completed by word 1 of row 6, so their registers start at word 9 of row 5, which loads pair 0 of row 6. The registers of buffer 3 are also the write data of buffer 4, which must hold row 0 when row 5 starts, so they start at word 9 of row 3. The outer rows, row r-1 in buffer 0 and rows r-5 and r-6 in buffers 4 and 5, feed only the annulus of a seeded segment, and in typical load about 15% of segments hold a seed. Buffers 0, 4 and 5 therefore read the pair of the word itself, and their words go from the macro outputs into the window one cycle after the seed decision, only for a seeded segment.

.. list-table::
   :header-rows: 1

   * - Word of the row
     - Buffers 0, 4, 5
     - rd_out of buffers 0, 4, 5 after the edge
     - Buffer 1
     - Buffers 2, 3
     - rd_out of buffers 1 to 3 after the edge
   * - 0
     - read pair 0
     - pair 0
     - read pair 1
     - read pair 1
     - pair 1
   * - 1
     - write pair 0
     - pair 0
     - write pair 0
     - write pair 1
     - pair 1, not used in buffer 1
   * - 2
     - read pair 1
     - pair 1
     - read pair 2
     - read pair 2
     - pair 2
   * - 3
     - write pair 1
     - pair 1
     - write pair 1
     - write pair 2
     - pair 2, not used in buffer 1
   * - 4
     - read pair 2
     - pair 2
     - read pair 3
     - read pair 3
     - pair 3
   * - 5
     - write pair 2
     - pair 2
     - write pair 2
     - write pair 3
     - pair 3, not used in buffer 1
   * - 6
     - read pair 3
     - pair 3
     - read pair 4
     - read pair 4
     - pair 4
   * - 7
     - write pair 3
     - pair 3
     - write pair 3
     - write pair 4
     - pair 4, not used in buffer 1
   * - 8
     - read pair 4
     - pair 4
     - read pair 0 for the next row
     - read pair 0 for the next row
     - pair 0 for the next row
   * - 9
     - write pair 4
     - pair 4
     - write pair 4
     - write pair 0 for the next row
     - pair 0 for the next row, not used in buffer 1

A read puts the pair on rd_out. Every buffer but buffer 1 then writes the pair that it has just read, and the pair stays on rd_out until the next read, which is the first of the memory requirements below. Buffer 1 writes a pair other than the one it read, and nothing uses its rd_out after a write.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Pair written at odd word 2q+1
     - Write data
   * - 0
     - q
     - masked words 2q and 2q+1 of row r, from the mask registers
   * - 1
     - q
     - rd_out of buffer 0, pair q of row r-1 read at word 2q
   * - 2
     - q+1, or pair 0 at word 9
     - rd_out of buffer 1, the pair that it read at word 2q
   * - 3
     - q+1, or pair 0 at word 9
     - rd_out of buffer 2, the pair that it read at word 2q, with the H/E codes written as 0
   * - 4
     - q
     - read registers of buffer 3, pair q of row r-4
   * - 5
     - q
     - rd_out of buffer 4, pair q of row r-5 read at word 2q

Each address is read before it is overwritten. At word 9, buffers 2 and 3 write pair 0 with the pair that the buffer before them read at word 8, which already belongs to the next row. Pair 0 of these two buffers therefore runs one row ahead of their other pairs, and each read still returns the row that the buffer serves. Buffers 0, 4 and 5 read and then write the same pair, the order that finding R1 of the Design review rejected for rows needed at T+4. It works for the outer rows because their words enter the window at T+5.

A stored tower is 16 bits: masked ET in bits 9:0, H/E code in bits 12:10, the good bit in bit 13, and bits 15:14 written as 0. The H/E code of a seed is read from buffer 2 only. Buffers 0 and 1 pass it on through their macro outputs, and buffers 3 to 5 store it as 0.

A memory is enabled only for the accesses in the table below, and every chip enable is low while ``scan_en`` is high. W is the edge that registers a word, as above, and R is the first edge at which ``rst_n`` is sampled high after a reset, as in the Reset section of the Isolation engine interface document. An enable is high in the cycle before the edge of its access. The chip enables are the ``ce_in`` pins of the macros ``u_status_mem.u_sram.u_status`` (status memory) and ``u_line_ctrl.g_buffer[k].u_buffer.u_line`` (line buffer k). The status memory's clock pin rises only at edges that ``cg_stage`` passes, and each line buffer's only at edges that ``cg_line`` passes (gate table under Clocking, gating and reset). Before the fourth edge at which ``rst_n`` is sampled low, the enables follow state that the reset has not yet cleared, and the table does not apply. The table holds while ``scan_en`` is low, and after a scan shift the edges of a reset are counted from the first edge at which ``scan_en`` is low.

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

Line-buffer registers
~~~~~~~~~~~~~~~~~~~~~

Each outer row has a lower-word and an upper-word register of 88 flip-flops each, which take rd_out directly, 528 flip-flops in all. The seed flags load at every edge of ``cg_line``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Load at
     - Load for
     - Enable known
   * - read registers of buffers 1 and 2, a lower word and two upper words chosen by pair parity, with the H/E codes of buffer 2 (600 flip-flops)
     - W+4 of each odd word, from word 9 of row 5
     - each read phase of rows 6 to 23
     - at W+3, from the word index and the row
   * - read registers of buffer 3, the same three words (264 flip-flops)
     - W+4 of each odd word, from word 9 of row 3
     - each read phase of rows 4 to 23
     - at W+3, from the word index and the row
   * - window registers of rows r-2 to r-4 and row r, with the H/E codes of the seed row
     - T+4
     - a seeded segment
     - in the cycle after T+3, from the seed rule
   * - upper-word registers of the outer rows
     - T+4 of a segment completed by an even word (odd s) and T+5 of one completed by an odd word (even s), whether or not a word follows it, which is the access edge (W+4) of the next even word when one follows
     - a seeded segment
     - in the cycle after T+3 from the seed rule when an even word completes the segment, at T+4 from the seed flags when an odd word does
   * - lower-word registers of the outer rows
     - T+5
     - a seeded segment
     - at T+4, from the seed flags
   * - four-row column sums and 3x3 column sums
     - T+5
     - a seeded segment
     - at T+4
   * - seven-row column sums, with the 3x3 sums and the seed fields carried
     - T+6
     - a seeded segment
     - at T+5

The enables of the window registers and of the upper words come from the seed rule, on a path that ends at a clock gate and had 117 ps of slack in route-2, before the upper-word term was added. The other enables are registered.

Window of a segment
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment s completed by
     - Rows r-2 to r-4 and row r
     - Outer rows, upper word
     - Outer rows, lower word
   * - odd word 2q+1 (s = 2q)
     - words 2q and 2q+1 at T+4
     - word 2q+1 at T+5, from pair q, which rd_out holds after the write at T+4
     - word 2q at T+5, from the same pair
   * - even word 2q (s = 2q-1)
     - words 2q-1 and 2q at T+4
     - word 2q-1 at T+4, from pair q-1, which rd_out holds after the write at word 2q-1
     - word 2q at T+5, from pair q, read at T+4

The upper-word register loads only at the access edge (W+4) of an even word. That edge is T+4 of the segment that the even word completes (odd s) and T+5 of the segment before it, which an odd word completes (even s). Both take the same word, so its enable is the seed rule of the first segment or the seed flags of the second. The lower-word register loads only at T+5. With two seeded segments in a row, neither register loads again before the sums of the first segment have read it at T+6. The window keeps the slot order of the read registers, with the lower word of a pair in slots 0 to 7 and the upper word in slots 8 to 15. The four-row sums are aligned to the segment when they are registered at T+5, and the outer words pass the same swap on their way into the sums at T+6.

Special cases of the line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
   * - word 0 of a row
     - It completes no segment, and its edge reads pair 0 in buffers 0, 4 and 5 and pair 1 in buffers 1 to 3. The same edge is T+5 of segment 8 of the row before, which takes its outer words from pair 4 before the read replaces it.
   * - first rows of an event
     - Rows 0 to 5 fill the chain one buffer a row, so buffer 5 holds row 0 after row 5. No segment completes before word 1 of row 6, and each outer enable includes the completion flag, so words left from an earlier event or from power-up do not reach the window. The read registers of buffers 1 and 2 keep such words until word 9 of row 5, and those of buffer 3 until word 9 of row 3. The seed rule sees them only with the completion flag low, and buffer 4 writes none of them into a row that the window reads.
   * - event tail
     - Word 239 writes pair 4 at its W+4. Segment 8 of core row 20 takes its outer words at T+5, while no word is at T+3, the macros are idle and rd_out holds pair 4. ``cg_line`` passes T+5 through its seed term and ``cg_window`` passes T+5 to T+9.
   * - abort in mid-row
     - Accesses stop after the last accepted word, so an access can be missing but none is wrong. The last complete segment already has its pairs. After an odd word the write was made at its W+4 and rd_out holds the pair, and after an even word the read was made at its W+4. The missing write leaves the rows of the aborted event half copied, and the next event overwrites them in its rows 0 to 5.
   * - early start of event
     - Word 0 of the new event follows on the next edge and reads at its W+4, which is T+5 of the last segment of the old event. That segment takes rd_out before the read changes it. Two reads in a row touch only the data of the aborted event.
   * - reset and status sweep
     - The word valid bits are cleared, so the line buffers see no access during the sweep. The seed flags clear at the first forced edge of ``cg_line``, so the registers of the outer rows do not load. The first event after the sweep fills the buffers as above.
   * - back-to-back events
     - Word 0 of the next event reads at T+5 of segment 8 of the last core row, as in the early start of event. The window registers carry the tag of the old event from T+4, and the new event writes its first pair at its word 1, after the last fetch of the old event.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The counts of hold buffers in this table are from route-2, whose RTL still had read registers on all six buffers.

.. list-table::
   :header-rows: 1

   * - Macro inputs
     - Driven by
     - Hold
   * - data of buffer 0
     - mask registers
     - 176 hold buffers in route-2
   * - data of buffers 1, 2, 3 and 5
     - rd_out of buffers 0, 1, 2 and 4
     - 58 ps of margin against the skew limit with the kit's figure, and hold buffers wherever the timer asks for them
   * - data of buffer 4
     - read registers of buffer 3
     - no hold buffers in route-2
   * - address, write and chip enables of all six
     - the word index and word valid registers, through the address selects
     - 2 hold buffers in route-2

In the view of the kit, rd_out changes 218 ps after an enabled edge, or 196 ps with the early derate of 0.90 in the constraints. A path from one macro to the next must cover the 50 ps hold of wd_in, the 8 ps hold uncertainty and the skew between the two clock pins, which is bounded by the tree's limit of 80 ps rather than by the 61.7 ps measured in signoff-4. That leaves 196 - 50 - 8 - 80 = 58 ps of margin with the kit's figure. A memory whose output changes 120 ps after the edge (108 ps after the derate) would miss by 30 ps, which is why the memory requirement below asks for 138 ps. The macros hang on the tree through the same kind of early branch, so the real skew between two neighbours is smaller. Hold repair still keeps buffers on these inputs wherever the timer asks for them, so a faster memory or a worse tree costs buffers and never a hold failure. Of the 758 hold buffers at the data inputs of the line buffers in route-2, about 180 stay if the timer asks for none on the inputs that the macro outputs drive. Setup is not at risk. The paths from a read register to a macro had 540 ps of slack in route-2, and a macro output is about 170 ps slower than a register.

Memory requirements
~~~~~~~~~~~~~~~~~~~

The RTL relies on two properties of the line-buffer memory, which the Integration notes repeat for a memory that replaces the macro of the kit.

.. list-table::
   :header-rows: 1

   * - Property
     - Requirement
     - Used by
   * - rd_out after a write to the address of the preceding read
     - the word that the read returned, until the next enabled access
     - the registers of the outer rows at T+5 of a segment completed by an odd word (even s) and at T+4 of one completed by an even word (odd s)
   * - earliest change of rd_out after an enabled rising edge
     - 138 ps or later after the early derate of 0.90, which is 50 ps of macro hold, 8 ps of hold uncertainty and the 80 ps skew limit (about 155 ps as the macro's timing view quotes it at the fast corner)
     - hold at the data inputs of buffers 1, 2, 3 and 5, at the registers of the outer rows and at the read registers of buffers 1 to 3

A memory that holds its output through a write meets the first requirement, and so does one whose write returns the old word. A memory that puts the written word on its output does not. The testbench's model of the macro keeps rd_out after a write to the address that the access just before read, and drives rd_out unknown after any other write until the next read. A four-state run therefore fails if the design takes rd_out where the first requirement does not promise it. The second requirement is a timing property, which the timer checks against the macro's view.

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
     - six line-buffer clocks, the read registers of buffers 1 to 3, the window registers and seed flags at T+4, the registers of the outer rows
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

The next table gives the only edges at which each gate may pass the clock, with W and R as in the memory table, T the edge of a segment's completing word and E the edge at which a trailer leaves. A gate passes an edge when the ``GCLK`` pin of its cell rises. The root gate ``cg_NAME`` is the cell ``u_clock_ctrl.cg_NAME.u_icg``, and the read-register gates of the line buffers are ``u_line_ctrl.u_gate_GROUP.u_icg``. The last edge of each row is the end of the branch's drain. In addition, every root gate passes each edge from the third edge at which ``rst_n`` is sampled low up to edge R+2, because the internal reset forces the enables on. The reset does not force the read-register gates on. Before the fourth edge at which ``rst_n`` is sampled low, the gates follow state that the reset has not yet cleared, and the table does not apply. The table holds while ``scan_en`` is low, since every gate passes every edge in scan shift, and after a shift the edges of a reset are counted from the first edge at which ``scan_en`` is low. Assertions in the RTL check these rules and the memory enables in every testbench run on the RTL, and the testbench checks them at the cells and macro pins on the RTL and on both netlists.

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
     - T+5 to T+9
   * - ``cg_lane[i]``
     - a seed given to lane i
     - T+10 to T+13
   * - ``cg_out``
     - a candidate
     - T+14 and T+15
   * -
     - a trailer
     - E and E+1
   * -
     - a read packet registered at W and executed, outside an event and from R+258 on
     - W+3, and up to the edge after its response leaves when the queue takes it
   * - ``cg_cfg``
     - an executed register write or a start of event registered at W
     - W+2
   * - ``u_gate_low`` (buffers 1 and 2)
     - an odd word of rows 6 to 23, or word 9 of row 5, accepted into an event at W
     - W+4
   * - ``u_gate_odd`` (buffers 1 and 2)
     - word 1 or 5 of rows 6 to 23 accepted into an event at W
     - W+4
   * - ``u_gate_even`` (buffers 1 and 2)
     - word 3, 7 or 9 of rows 6 to 23, or word 9 of row 5, accepted into an event at W
     - W+4
   * - ``u_gate_low3`` (buffer 3)
     - an odd word of rows 4 to 23, or word 9 of row 3, accepted into an event at W
     - W+4
   * - ``u_gate_odd3`` (buffer 3)
     - word 1 or 5 of rows 4 to 23 accepted into an event at W
     - W+4
   * - ``u_gate_even3`` (buffer 3)
     - word 3, 7 or 9 of rows 4 to 23, or word 9 of row 3, accepted into an event at W
     - W+4

The input words are registered at the port with no logic in between. The registers of ``in_data``, ``in_sof``, ``in_sor`` and ``in_cfg`` sit behind a gate of their own (``u_gate_word``) whose enable is ``in_valid``, so they keep the last word while no word arrives and take no edge in idle. Every stage that reads them is qualified by ``valid_q`` or by the valid bits after it. Besides the valid bit of the input register, only that gate and the enable register of ``cg_stage`` sample ``in_valid``, the latter through one OR gate, so that the mask branch is clocked on the edge after a word arrives. ``u_gate_word`` is a local gate on the ungated clock, placed with the input registers, and the reset does not force it on, since the word registers carry no reset and nothing reads them without a valid bit. Its enable takes the 450 ps input budget like the registers, and in release 1.2 it had 574 ps of setup slack at the slow corner. The read-register gates of buffers 1 to 3 are local gates below ``cg_line`` that pass only the read phases of the rows that read them, a subset of the edges that ``cg_line`` passes.

A gate near the root sees its clock 130 to 280 ps before the leaf registers, and it loses that time from its enable path. The enables are therefore computed a cycle ahead and launched from flip-flops placed beside the gates. The gates and their enable flip-flops are placed in the lowest three rows of the channel, three to a row 3 um apart, each flip-flop west of its gate, starting at the ground strap nearest the clock port and extending east. The clock port stands at x 60.9 um and that strap at x 71.0 um, so the group lies between it and the power strap at x 79.1 um (section Floorplan gives the reason).

The tree is built for power and to at most 300 ps of insertion delay at the slow corner, 50 ps inside the limit, which the project's clock tree check holds over every register and macro clock pin. A leaf is filled up to 64 registers within 60 um, or as far as the aim of 60 ps at the register clock pins at the slow corner allows, and is driven by the smallest of BUFx4, BUFx6f, BUFx8 and BUFx12 that meets it. The tree builder's own bound on skew is 40 ps. Its estimate of a balanced tree's skew is about 30 ps, and under a bound of 20 ps it spent one more level on balancing (run record Clock tree depth and the supply drop at its root). Both modes' constraints limit every clock-path transition to 80 ps, which is a tenth of the period less margin and keeps the register clock pins well inside 60 ps at the typical corner. The project's clock tree check reads the slew at every pin of the tree (buffers, gates and clock pins) at every corner and mode on the final layout, and fails where one is over the limit. The memories are taken off the tree while it is built and hung back on it 40 ps ahead of the registers' mean, which gives their inputs hold and keeps the skew over registers and memories under 80 ps. Each memory clock pin takes a net of its own branch between the root gate and the first gate below it, never a net behind a local gate, whose arrival plus two BUFx12 and 0.25 ps for each um of wire comes nearest that aim. The aim and the wire price are set at the slow corner. The skew that results is not bounded by construction, and the project's clock tree check holds it to 80 ps.

Only the valid bit of the input register, the framer, the enable and valid registers and the reset pipeline are ungated, about 1% of the flip-flops. The read registers of buffers 1 to 3 load only on their read phase and only in the rows that read them, in six groups behind gates of their own, and the outer rows have no read registers. The window registers, the registers of the outer rows, the column sums and the ring-sum, annulus and lane-select stages load only for a segment that holds a seed, because in typical load about 85% of segments hold none. The seed rule is therefore applied at T+3, straight from the read registers and the masked word, ahead of the window register. Its sources are chosen by one-hot selects, one copy for each middle row, which change with the parity of every word and drive wide fanouts. They load at T+3 of a word that completes a segment, on its completion flag registered at T+2, and hold through rows 0 to 5 and at word 0 of every row, where the completion flag masks the rule. Buffer 4's write data takes the upper word of buffer 3's read registers through a parity register of its own (``odd_pair``), which loads on every edge, so the held selects never reach it. A lane's operand register loads only when a seed is assigned to it, so an idle lane's multiplier inputs stay still and the multiply paths need no isolation gates. The lane's gate passes T+10 to T+13 for every seed, and each later stage of the lane (T+11, T+12 and the candidate at T+13) loads only at the edge that carries the seed, on the lane's valid bit for that edge from the shift register beside the root gate.

``rst_n`` passes through a two-stage reset pipeline. While the internal reset is asserted every gate enable is forced on, so that the synchronous reset reaches every gated register. The minimum reset length of 8 cycles covers the two pipeline stages, the enable registers and the deepest valid shift register that the reset must clear. Data registers that are qualified by a valid bit carry no reset.

Scan
----

Full scan with eight chains, balanced to within one flip-flop. The chains are stitched by location after global placement and restitched once the tree is built, so that each chain runs through whole leaf groups of the tree. A shift path inside a leaf has no skew, and the chains then cross between leaves about 700 times instead of at almost every step, which saves most of the hold buffers that shift paths would need. Flip-flops are swapped to scan flip-flops after the floorplan. Every clock gate's test enable is ``scan_en``, so a shift clocks every register, and the macros are disabled while ``scan_en`` is high. A scan shift simulation through every chain is a check of the project's own.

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
   * - line-buffer macro to the registers of the outer rows and to the data inputs of the next buffer
     - 218 ps access and the wire, with no logic
   * - root gate enables
     - one cycle from a flip-flop beside the gate, less about 300 ps of early clock

Macro inputs need 50 ps of hold at every corner, and a register that drives one directly falls about 31 ps short at the fast corner. That is 1,658 inputs, for which 1,700 to 6,600 hold buffers are budgeted in the pin bands. The count at the first clock tree chooses the remedy. The data inputs of buffers 1, 2, 3 and 5 are driven by macro outputs instead, and their hold is given under Hold at the macro inputs.

Hold is repaired three times. After the tree and after global routing it is repaired on estimated wires, 10 ps past the constraints and 10 ps further at the memories' clock pins, because detailed routing then moves the path ends by up to 5 ps. Then the routed layout is extracted and repaired once more, hold at the fast corner 15 ps past the constraints at the registers and 17 ps at the memories' inputs, and any setup, slew or capacitance miss at the slow corner, with only the new cells placed and only their nets routed again. The aim is 8 ps of hold slack in sign-off, the hold uncertainty again. The flow's extraction gives short nets more capacitance than sign-off's and some large clock nets less, and measured at every end of two layouts it read register ends near the aim up to 6.7 ps and memory inputs up to 8.2 ps above sign-off (gap-1 on release 1.1's tree, gap-2 and gap-3 on the tree of this release, run record Extraction gap at every timing end). That leaves 0.3 ps at the registers and 0.8 ps at the memories, so the gap is measured again on each released layout. The repairs time function mode, in which the hold checks at the scan inputs of the flip-flops are timed as well, so the shift paths between leaves are repaired with the rest.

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

Over a macro only M6 runs east and west, because the macro blocks M1 to M4 and M5 and M7 run north and south. Every wire that leaves a pin edge sideways or crosses a column must therefore use M6 there. In column B each buffer's read pins lie at its south end and its write pins in its middle, while the cascade runs north, so the hops from buffer 3 to 4 and from 4 to 5 run side by side past buffer 4 with about 500 wires, and the router lifts many of them over the macro. The 52 operand wires of each lane that sits east of column B must cross it as well. Each lane's output registers in ``lane_select`` are therefore kept in a region of their own, 4.6 um west of the rows' end at column B and beside a span of its pin edge that holds no pins: lane 3 between the read and write pins of buffer 3, lane 2 above the write pins of buffer 3, lane 1 above those of buffer 4 and lane 0 between the pins of buffer 5. The floorplan script derives the spans from the macro's pins, and each region is sized for its registers at the placement density. The regions hold through detailed placement and are dropped before the clock tree, so that the tree's buffers and the repairs' cells are placed freely around them. Global placement also pushes about a thousand cells of the channel's units (``line_ctrl``, ``window``, ``seed_find``, ``ring_sum`` and ``lane_select``, with the top-level inverters and selects that touch only them) beyond a column, where their wires from the read pins and the clock wires of the read registers crossed the macro, and with the supply stacks halved and no other change, a read register of buffer 3 east of column B took the latest clock arrival of the tree, 301.6 ps. Right after global placement, ahead of the scan stitch and the spares, each such cell is moved back into the channel at its own y and at the mean x of the other pins on its signal nets of up to 32 pins, which leaves out the clock, scan enable and reset nets, and detailed placement legalizes it. A moved cell whose pins lie mostly beyond the column can bring more of its wires across it than before. In grt-7 the move took the nets that cross column A at its middle from 550 to 333 and those that cross column B from 627 to 504 (run record Global route without overflow).

Signals route on M1 to M7. The power grid has the M1 and M2 rails and straps on M8 and M9 only, joined by via stacks, and the macros' power pins on M4 reach the straps the same way. No stack is placed within 2 um of a macro's pin edge, where the pins' wires turn. With a stack on each M4 supply pin, one every 0.77 um, M6 kept only 3 to 5 of its 7.6 tracks a gcell there in route-3. This concerns column B, whose pin edge lies under the VDD strap at x 110.91 um. Under its other straps each line buffer takes a stack on every second M4 supply pin of each net, one every 1.54 um, because a full column of stacks left 3 to 5 tracks a gcell where the lanes' operand wires and the input units' wires cross the columns. Both gcell edges that global routing left over capacity in release 1.2 lay beside such a column (run record Global route without overflow). A macro's supply pins are joined inside it, so half the stacks carry its current. The status memory, which no wire crosses, keeps a stack on every pin. M8 runs parallel to the rails, so an M8 strap over the rows would block the via stacks of every rail under it. The M8 straps therefore run in two row-free bands at the gaps between the stacked line buffers, and the M9 straps feed the rails everywhere else. Static IR drop must stay at or below 3% on each rail, with 4 mW for each line-buffer macro and 2 mW for the status macro as estimates. The chip's grid adds its own drop to the block's, so the block keeps half of the limit, 1.5% on each rail fed at its own M9 pins, and the own check ``make ir-share`` holds the sign-off figure to it. The lowest rows of the channel end at the columns' halos, and between a halo and the first strap of a net their rails are fed from one side only: VSS from x 60.9 to 71.0 um and VDD from x 95.3 to 108.7 um. The root clock gates, their enable flip-flops and the root buffers draw the largest current of the block in the fewest rows, and in release 1.1 they stood in the VSS stub with a drop of 2.07%. They now start at the ground strap nearest the clock port.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a logic fix found at chip integration changes only metal and vias. They stand in clusters of 17 gates and flip-flops with two tie cells. The cluster's TIELO cell holds every input of its spares low, and every spare output is left open.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use in a fix
     - Delay at FF (rise / fall)
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - an inversion, or the select of the multiplexer below
     - 
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - a buffer on a long new wire
     - 12.9 / 13.4 ps
   * - ``HB4xp67_ASAP7_75t_L``
     - 1
     - a hold delay in front of a macro input
     - 37.5 / 42.8 ps
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - two-input AND and OR terms, with the inverters any two-input gate
     - 
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - three-input terms
     - 
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - four-input terms
     - 
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - a sum or compare bit beside the adders
     - 
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer with one spare inverter on its select, since the kit has no multiplexer cell
     - 
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register bit, in the scan flip-flop that holds most of the design's registers
     - 
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds the inputs of the cluster's spares low
     - 
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a logic 1 for the fix, with its output open
     - 

The delays are those of the kit's LVT Liberty at FF (0.77 V, 0 C) for an input slew of 10 ps and a load of 2 fF. A register that drives a macro input directly falls about 31 ps short of hold at the fast corner (Timing budgets), and a fix that adds a stage just before a macro input, such as a line-buffer chip enable found one cycle early, must make up that shortfall inside the cluster. After the early derate of 0.95 the HB4xp67 gives 35.6 ps rising and 40.7 ps falling, which covers it alone and leaves the buffers and inverters for the logic of the fix. The two BUFx2 in a row give only about 25 ps after the derate. The flow bars the xp cells from synthesis and from the optimizers, but a spare is placed by script, and the hold repair already places HB cells of the same family.

Every spare is LVT, so the spares do not raise the SLVT share. The gates are the smallest sizes that the flow does not bar, except the inverters, which are one size up so that they can drive a new wire across the cluster's reach.

The count follows from that reach. The rows of the west region, the channel and the east strip cover 13,609 um2 (spares-4). One cluster for every 570 um2 of rows, a square of about 24 um, gives 23.9 clusters, so the layout holds 24. The 24 clusters hold 408 gates and flip-flops and 48 tie cells. The 408 are 1.31% of the 31,080 placed cells of spares-4, or 1.47% with the ties, which is inside the usual 1 to 2%. Their 52.1 um2 raise the starting utilization from 52.2% to 52.4%, still within a point of the 53% target.

The clusters are shared out by row area and rounded so that each region's clusters form whole columns of equal length. The macro columns hold no rows and get no cluster. The row areas are those of the final DEF of spares-4.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Share of the rows
     - Clusters (by row area)
     - Placement
   * - west, south of the status memory
     - 1,986
     - 14.6%
     - 3
     - one column of 3
   * - west, north of the status memory
     - 35
     - 0.3%
     - 1
     - beside the memory's read pins
   * - west in all
     - 2,021
     - 14.9%
     - 4 (3.6)
     - 
   * - channel
     - 6,715
     - 49.3%
     - 12 (11.8)
     - 2 columns of 6
   * - east
     - 4,873
     - 35.8%
     - 8 (8.6)
     - 2 columns of 4
   * - total
     - 13,609
     - 100%
     - 24
     - 

The status memory stands at its 2 um halo from the core's west edge, and its east halo ends 0.7 um short of the halo of line buffer 0. No row of the west region therefore lies beside the memory. The six rows north of it hold 35 um2 and were already counted in the west region's total. The west region's share of 3.6 clusters rounds to 4 and the total of 23.9 to 24, so the row area gives no 25th cluster. Three west clusters stand in one column on the rows south of the memory, and the fourth stands on the rows north of it, at its east edge. The memory is turned R180, so its read pins (``rd_out``) span the northern 18.2 um of its pin edge, and they lie 2.8 to 20.9 um from the centre of that cluster (spares-4).

Over the rows of the three regions, 45% of the area lies within 12 um of a cluster's centre and 94% within 22 um, counted along x and y (spares-4), against about half and 95% in spares-1. The difference is the west column, whose rows south of the memory now share three clusters instead of four. The farthest point of any row lies 32 um from a cluster's centre, at the north-east corner of the rows south of the memory (x 23.4 um, y 106.8 um on the die).

The spares are added right after the scan chains are stitched at global placement. Each region is cut into its columns, the rows of each column into as many bands of equal count as the column has clusters, and each cluster is set on the middle rows of its band, at most 4 um wide in a row. The west column takes only the rows south of the status memory. The fourth west cluster starts on the row nearest the middle of the read pins and is centred on their x. Detailed placement then legalizes the spares with the rest.

Every spare's name starts with ``spare_``, followed by its region, its cluster's number and its cell (for example ``spare_channel_7_nand2x1_1``). The tie cells are ``spare_REGION_N_tielo`` and ``spare_REGION_N_tiehi``, and the tie net is ``spare_REGION_N_low``. The gates, the tie cells and the tie nets are marked dont_touch, so that no repair resizes, buffers or removes them. The flip-flops are not marked, because the tree builder stops on a dont_touch flip-flop. Their clock, data, scan enable and scan input are on the tie net, so no clock reaches them and no chain takes them.

A spare is unused while every signal input lies on its cluster's tie net and every output is open. The tie net is the output net of the cluster's TIELO cell, and it must feed inputs of the cluster's own spares and nothing else. The checks find unused spares by these connections, never by name, and leave out only those:

- the CI timing check accepts the unclocked and unconstrained pins of unused spare flip-flops, and fails on any other such pin
- the restitch after the clock tree, the stage reports and the own checks of the scan plan, the scan shift and the clock tree leave out unused spare flip-flops
- the power split puts unused spares in a branch of their own

A spare that a metal fix uses is therefore timed, chained and measured like any other cell, and a used flip-flop must reach a leaf of the clock tree and a scan chain. The own spare check holds the unused spares of the final DEF and netlist to this plan, by region and cell, and lists the used spares by name. In the layout as the flow builds it, every spare must be unused. A metal fix names the spares that it used, as the Integration notes describe in section Spare cells, and the check then lowers the plan by exactly those and fails on any other used spare.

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

Both rates of typical load count over the 1,296 core towers of an event, the towers in which the engine finds seeds. Each overlap or wrapped tower is a core tower of a neighbouring engine and counts there. A tower is above threshold when its ET is greater than its zero-suppression threshold. A typical event therefore holds 194 core towers above threshold and 26 seeds (1,296 / 50 = 25.9), and its 624 overlap and wrapped towers have the same share above threshold (94 towers). The typical workload replays the test case ``typical_power``, whose eight events all have these counts. The functional case ``typical``, which also holds an event with a single seed, is not used for power.

At least 90% of the flip-flops must sit behind clock gates. The mask and line-buffer branches and the input register clock the same in typical and full load. That fixed share was estimated at 43 to 47% of full before the seed-qualified loads above, and was measured at about 38% of full after them. The three workloads are therefore measured at the first synthesis and at every placement.

Outer rows and typical load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outer rows were taken from the macro outputs for typical load. In power-5, typical load was 47.4% of full, and the read registers of all six line buffers loaded on each read phase of each event word. The figures below are estimates from power-5 (routed, typical corner, commit 4e5ec4d), made before the change. A register group that is added is priced like the group that it resembles. The change measured 0.82 mW less typical load and 1.23 mW less full load than the same flow without it (power-7).

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Typical (mW)
     - Full (mW)
   * - read registers of buffers 0, 4 and 5, loaded on each read phase
     - -864 flip-flops
     - -0.400
     - -0.536
   * - H/E read registers of buffer 1, loaded on each read phase
     - -72 flip-flops
     - -0.037
     - -0.053
   * - trees below the three read-register gates, 936 of their 1,800 clock pins
     - about -45 buffers
     - -0.21
     - -0.21
   * - upper-word selects of the outer rows and the H/E codes of buffer 1
     - about -300 cells
     - -0.01
     - -0.01
   * - hold buffers at the data inputs of buffers 1, 2, 3 and 5, if the timer asks for none
     - -580 cells
     - -0.054
     - -0.203
   * - saturation stage of the lanes, joined to the compare stage
     - -248 flip-flops
     - -0.04
     - -0.21
   * - four-row and 3x3 column sums at T+5, sums and seed fields carried to T+6, priced like the column sums before them
     - +510 flip-flops, seeded segments only
     - +0.09
     - +0.38
   * - one more window-branch edge for each run of seeded segments
     - 
     - +0.03
     - +0.02
   * - address selects and the enables of the outer rows, switching on each word
     - about +10 cells
     - +0.005
     - +0.005
   * - total
     - -674 flip-flops, -580 hold buffers
     - -0.63
     - -0.82

Typical load is expected to fall by about 0.63 mW and full load by about 0.82 mW, since the removed registers and hold buffers carry more data toggles in full load. That puts typical load at about 5.35 mW against 11.78 mW, or 45.4% of full with an uncertainty of about 0.3 point, so this change alone is not expected to meet the limit of 45%. The wires from a macro output to the data inputs of the next macro still switch on each read, but a macro drives them and the standard-cell figures no longer count them. That is 0.046 mW typical and 0.171 mW full of the hold-buffer line, a transfer rather than a saving.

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
     - insertion delay at most 350 ps (built to 300 ps), skew at most 80 ps
   * - outline
     - near-square, aspect ratio at most 1.3, 53% starting utilization
   * - layers
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - at most 3% on each rail, of which the block keeps 1.5%
   * - Vt mix
     - LVT unrestricted, SLVT at most 32% of cells
   * - power
     - idle at most 14% and typical at most 45% of full, at least 90% of flip-flops gated

Verification
------------

A Python reference model (``model/iso_model.py``) implements the interface document bit-exactly, and a generator (``model/gen_cases.py``) writes the test cases under ``tests/cases/`` with their expected output streams. The self-checking testbench replays each case, compares every candidate, trailer and response bit-exactly, counts every valid cycle and has a watchdog. Its runs and what each covers are listed in the testbench's user guide. The sustained workload prints the figures ``event_cycles``, ``latency_cycles`` and ``latency_spread_cycles``, which the specification holds to 250, 18 and 0.

RTL status
----------

The RTL was frozen at commit fe8fe32. The outline above, the macro positions and the pin positions are fixed with it, and a later RTL change needs a reason from a report, a review or a failing test.

The RTL changed at commit 4d654d6, which takes the outer rows of the window from the macro outputs. Its reason is typical power. power-5 measured typical load at 47.4% of full against the limit of 45%, and in it the read registers of all six line buffers loaded on each read phase of each event word. The interface, INFO, the reference model and the test cases did not change, and the outline, the macro positions and the pins stay as frozen at fe8fe32. Both conditions that the change set itself were met. After its first clock tree the data inputs of buffers 1, 2, 3 and 5 met hold at the fast corner by 113 to 156 ps with no hold buffer, and the outer-row registers by 160 ps (power-7). On its routed database typical load is 43.5% of full and idle load 5.4% (signoff-6, commit 7742528).

The RTL changed again for standard-cell power after release 1.1, whose routed database took 0.625 mW in idle and 4.665 mW in typical load (release-1.1). The changes gate the input word registers on ``in_valid``, load each lane stage only at the edge that carries its seed, load the read registers of buffers 1 to 3 only in the rows that read them, and hold the seed rule's source selects while no segment completes. Ports, INFO, latency, throughput, the reference model and the test cases did not change. On the synthesized netlist without parasitics they took idle load from 0.291 to 0.135 mW, typical from 2.910 to 2.695 mW and full from 7.059 to 6.631 mW. With the clock tree of release 1.2 the routed database takes 0.322 mW in idle, 4.110 mW in typical and 9.613 mW in full load (release-1.2), and the pins stay where release 1.1 has them.
