Design review
=============

The plan was reviewed against the customer's requirements before design work, by working concrete cases through it and recomputing its budgets. The table keeps each fault that was shown with a failing case, the fix taken into the specification, and the test or run that covers it. Cases R11 to R13 come from a second review of the plan. Cases R14 and R15 come from a review of the planned change of the line buffers, made by a reviewer who had no part in the plan and was given the customer's requirements and the changed plan. Cases R16 to R19 come from a review of the spare-cell plan, made in the same way. Cases R20 to R23 were worked through for the RTL changes for standard-cell power, one for each change. Cases R24 to R32 come from a review of the changed plan of release 1.2 (the load enables, the clock tree built to 300 ps, the root gates' place, the block's share of the IR limit and the repair's hold aims), made by a reviewer who had no part in it and was given the customer's requirements, the specification and the interface document. Cases R33 to R38 come from a review of the changed plan of release 1.3 (the halved supply stacks under the line buffers, the move of the channel's cells after global placement, and the memory and gate rules restated at the pins), made in the same way. The testbench runs named here are described in the testbench's user guide.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Each line buffer read and then wrote the same address. Segment 1 completes at word 2 and needs pair 1 of the six earlier rows at T+4, but pair 1 could only be read in the cycle before its write, which waits for masked word 3. Odd segments then used stale words or a longer latency, and the spread was 1.
     - serious
     - The read address runs one pair ahead of the write address. Every segment is aligned at T+4, and the upper word of each pair is held in one of two registers chosen by pair parity for the odd segment that follows.
     - ``segments`` (a seed in every segment 0 to 8 of several core rows), latency spread 0 in every run
   * - R2
     - ``cg_lane[i]`` opened for one edge for each assigned seed, but a lane is five stages deep. A lone seed stopped in the operand register until a later seed pushed it, so its latency was not fixed and the last seeds of an event left with the next one.
     - serious
     - A lane's enable includes its in-flight valid bits, and its operand register loads only on assignment.
     - ``typical`` (isolated seeds and an event with exactly one seed)
   * - R3
     - ``cg_stage`` and ``cg_line`` ran only while an event was active. Word 239's mask stages and the last buffer reads fall in the gap, so segments 7 and 8 of core row 20 were built from stale data, and were right only when configuration words happened to fill the gap.
     - serious
     - Every root enable is the work entering or any valid bit still in its branch, tracked beside the gate.
     - ``segments`` (seeds in segments 7 and 8 of core row 20, with an empty gap and with a gap full of configuration words)
   * - R4
     - ``cg_out`` closed once nothing was pending, so the output register kept ``out_valid``, ``out_resp`` and ``out_eoe`` high and the sorter took the same word every cycle.
     - serious
     - The output register gets one more edge after its last item.
     - every run: each item exactly once, valid bits back to 0
   * - R5
     - The status sweep needs 256 clocked writes, but the forced-on enables lasted only while reset was asserted, and ``cg_stage`` had no sweep term. After a short reset and a long idle the memory kept its power-up contents.
     - serious
     - ``cg_stage`` runs while the sweep is active, and words are dropped and counted until it ends.
     - ``reset_mid`` (minimum-length reset, long idle, events without status writes); gate-level runs from random start states
   * - R6
     - Two events are in flight at once, but T, the seed threshold, the drop count and the abort state switched at the next start of event. The last seeds of an event were then compared with the next event's T, and an abort of the next event could not spare the previous one's candidates.
     - serious
     - A one-bit event tag rides every stage, with thresholds, T, drop count and trailer counts per tag.
     - ``back_to_back`` (no gap, different thresholds and T, an abort of the second event while the first drains)
   * - R7
     - The mask, line-buffer and window branches clock the same in typical and full load. Estimated from the Liberty clock-pin energies, typical came to 43 to 47% of full against the limit of 45%.
     - serious
     - Read registers load only on their read phase, behind gates of their own. The seed rule moved to T+3, so that the window and its sums load only for segments that hold a seed, and the window branch's root gate opens only for those.
     - idle, typical and full power at the first synthesis, at every placement and on the routed database, in the run records
   * - R8
     - 200 x 160 um gives 50% utilization, not 53%, and columns of 33 um were narrower than the 33.25 um macros, leaving no halo.
     - minor
     - Columns of 37 um with a 2 um halo, and an outline of about 200 x 157 um from the recount.
     - the floorplan check script (utilization, keep-outs, macro positions and orientations)
   * - R9
     - 1,658 macro inputs need 50 ps of hold, and a register falls about 31 ps short at the fast corner. An early macro clock absorbs little within the 80 ps skew.
     - minor
     - 1,700 to 6,600 hold buffers budgeted in the pin bands, and the remedy chosen from the count at the first clock tree.
     - hold buffer count and fast-corner hold at the macro inputs after the first clock tree, in the run records
   * - R10
     - Counted by stage, the design holds about 8,200 flip-flops, not 6,500, which moves the area and the fixed clock power.
     - minor
     - Plan recounted, and the figures replaced at the first synthesis.
     - cell, flip-flop and area counts at the first synthesis, in the run records
   * - R11
     - Event P ends at cycle 239, a stray start of event at 245 takes tag 1 and is aborted at 246, and the next event starts at 250 with tag 0 again. Its start resets tag 0's counts before P's trailer leaves, and an abort at 251 would also have killed P's last candidates.
     - serious
     - An event aborted before its first completing word consumes no tag, and its trailer carries its own fields. An abort stops only the framer and clears no per-tag state.
     - ``tag_reuse``
   * - R12
     - A configuration word inside an event was "dropped and counted", but the event then takes 241 cycles, while the masking, the buffer schedule and the T+4 alignment assume 240 consecutive words with no stall. Continuing paired towers with the wrong columns.
     - serious
     - A configuration word inside an event is dropped, counted, and aborts the event as a gap (cause 2).
     - ``cfg_in_event``
   * - R13
     - An early start of event aborted event A and the engine then waited for the next start of event, so event B, whose start it was, lost all its candidates and its trailer, and the sorter's event count slipped by one.
     - serious
     - An early start of event aborts the current event and starts the new one at the same edge as its word 0, with one trailer for each.
     - ``early_sof``
   * - R14
     - The data inputs of buffers 1, 2, 3 and 5, which the change drives from the outputs of buffers 0, 1, 2 and 4, were given 76 ps of hold margin against the measured skew of 61.7 ps. A memory whose output changes 120 ps after the edge (108 ps after the early derate of 0.90) met the stated requirement, yet against the skew limit of 80 ps it leaves 108 - 50 - 8 - 80 = -30 ps.
     - serious
     - The memory's output must change no earlier than 50 + 8 + 80 = 138 ps after the edge, after the early derate, or about 155 ps in its fast-corner view. The kit's 218 ps leaves 58 ps against the skew limit. Hold repair keeps buffers on these inputs wherever the timer asks for them, and the requirement also covers hold at the registers of the outer rows and at the read registers of buffers 1 to 3.
     - fast-corner hold at the data inputs of buffers 1, 2, 3 and 5 and at the registers of the outer rows after the first clock tree of the change (power-7: 113 to 160 ps with no hold buffer)
   * - R15
     - The plan called a segment even when an even word completes it, which is an odd s in the interface's numbering, and said that the upper-word register of the outer rows loads at the edge after an even word. The right edge is the even word's own access edge (W+4). Read as the edge after that access, the register takes the upper word of the next pair.
     - minor
     - Segments are named by s and by the parity of the word that completes them, and the upper-word register loads at the access edge (W+4) of an even word.
     - ``segments`` (a lone seed in each segment s from 0 to 8, with every segment of a row seeded), bit-exact
   * - R16
     - Each spare flip-flop has its clock, data, scan enable and scan input on its cluster's tie net. The spares are added at global placement, which the CI flow check times, so the 24 clock pins are unclocked and their 72 input pins unconstrained, and the check fails on every landing. Leaving the spares out by their name would also hide a real unconstrained end.
     - serious
     - The CI timing check accepts exactly the unclocked and unconstrained pins of unused spare flip-flops, found by their connection to the tie net, and fails on any other pin.
     - CI flow check in both modes (spares-4, and the CI run of release commit c98fcec: the 24 spare clock pins accepted), seen to fail on an ordinary lane 1 flip-flop with its clock removed
   * - R17
     - A fix at integration takes the east spare flip-flop of cluster 3 for a lane 1 register and hangs its clock on the lane's branch. The clock tree checks still leave it out by its name, so its clock-pin slew, skew and insertion go unmeasured, and the spare check fails on four counts for a correct fix.
     - serious
     - A spare is unused while every input is on its cluster's tie net and its outputs are open. The checks leave out unused spares only, found by connection, and the spare check lists used spares and takes the names of those that a fix used.
     - spare, scan, clock tree and restitch checks on copies of the spares-4 database with a spare's data input moved to a logic net: the spare is counted as used, and the spare check fails unless it is named
   * - R18
     - A fix that adds a register stage just before a macro input must make up the 31 ps hold shortfall at the fast corner inside a cluster. The two BUFx2 give about 25 ps after the early derate, and the inverters would then be spent on delay.
     - minor
     - Every cluster holds one HB4xp67, 35.6 ps rising and 40.7 ps falling at FF after the derate.
     - the spare check counts the cell in every region of the final layout (spares-4, release-1.1)
   * - R19
     - The status memory's read pins end at the rows north of the memory, but the top west cluster stood about 18 um south of the memory, 50 to 68 um from those pins, against 22 um for 95% of the rows.
     - minor
     - The fourth west cluster stands on the rows north of the memory at its east edge. No row lies beside the memory, since its halo meets that of line buffer 0, so the row total and the count of 24 clusters stand.
     - read pins 2.8 to 20.9 um from the cluster's centre in the final layout (spares-4); the cluster stands at x 20.8, y 153.5 um in release-1.1
   * - R20
     - The word registers at the port load only with ``in_valid``, so after power-up and in every gap they hold X or the last word where they used to hold the 0s of the gap. The status address (``sof_q`` selects 0 or the word index) is then unknown or stale in a cycle without a word, and ``read_register1`` loads from an old operation on every edge.
     - minor
     - The status memory's chip enable is low in every cycle without a word or a sweep step, and ``read_register1`` enters the response only with ``read_valid1``. No other reader of the word registers acts without a valid bit, and they keep no reset.
     - all eleven bench runs bit-exact, ``a_word_hold`` and ``a_status_enable`` in every RTL run, the four-state reset check of the synthesized netlist
   * - R21
     - Each stage of a lane after the operand register loads only on its own valid bit. A stage whose valid bit falls on an edge that the lane's gate does not pass keeps its old word, and the candidate at T+14 is that of an earlier seed. The gate's enable has no term for the valid bit 12, so the candidate edge T+13 passes only through the term of the valid bit 11, one cycle ahead.
     - serious
     - The stage enables are the lane's valid bits 10 to 12 of the shift register beside the root gate, which the gate's enable already follows one cycle ahead, and an assertion holds every valid bit 9 to 12 of a lane to an open gate at the next edge.
     - ``full`` (every lane busy in every second core row, seeds on consecutive edges), ``typical`` and ``segments``, bit-exact, ``a_lane_stage`` in every RTL run
   * - R22
     - The read registers of buffers 1 to 3 stop loading in the first rows of an event. Segment 0 of row 6 takes pair 0 of rows 2 to 4 from registers that load at word 9 of row 5, so an enable that starts with row 6 leaves the previous event's pair 0 there. Buffer 4 is written from the registers of buffer 3 and must hold row 0 when row 5 starts, so those registers cannot wait for row 6 either.
     - serious
     - Buffers 1 and 2 load from word 9 of row 5 and buffer 3 from word 9 of row 3, behind gates of their own. An assertion checks that every row from row 4 on follows word 9 of the row before in the same stream, so that pair 0 of every row used is loaded in its own event.
     - ``back_to_back`` and ``early_sof`` (rows of the previous event left in the registers), ``typical``, ``full`` and ``segments``, with seeds in every core row, bit-exact, ``a_row_order`` in every RTL run. Either enable started one row later fails ``typical``, ``segments`` and ``full``.
   * - R23
     - The source selects of the seed rule now hold while the next word completes no segment, so after power-up they stay unknown until the first completing word, and in rows 0 to 5 they keep the parity of an older word. Only the completion flag keeps ``window_load`` low there. In a netlist where synthesis has not kept the flag as the last gate of the rule, an unknown select could reach the window's gate and the window branch's enable.
     - minor
     - The selects load at T+3 of a word on its own completion flag, registered at T+2 beside the root gates, so every word that the rule judges finds the sources of its own parity, and an assertion checks that at every completing word. The four-state reset check runs the synthesized netlist from an all-X start with idle inputs.
     - all eleven bench runs bit-exact, whose cases place seeds in every core row and phi, with ``early_sof`` and ``framing`` for aborted events, ``a_select_fresh`` in every RTL run, the four-state reset check of the synthesized netlist
   * - R24
     - Buffer 4 writes pair q at odd word 2q+1 from buffer 3's read registers, the lower word and the upper word of the pair's parity. If that parity came from the seed rule's selects, which now hold through rows 0 to 5, row 4 word 3 would write pair 1 with pair 0's upper word, buffer 5 would copy it in row 5, and every seed in core rows 3 and 4 would get a wrong annulus at those phi.
     - note
     - None needed: buffer 4's write data takes its upper word through ``odd_pair``, a parity register of its own that loads on every edge, and the held selects feed only the seed rule. The specification now says so.
     - ``typical`` and ``full`` (seeds in every core row, rows 3 and 4 included), bit-exact on the RTL and the final netlist
   * - R25
     - The rule that hangs a memory clock pin on the tree could pick a net behind a local gate of ``cg_line``, such as a read-register gate beside the memory's pins, whose wire term is the smallest. The memory would then be clocked only on that gate's edges and lose its other reads, which only a netlist simulation would show.
     - minor
     - The script takes only the nets that it reaches from the root gate through buffers, never through a gate, and the specification now says so.
     - the sign-off netlist simulation of every bench run on the final netlist (release-1.2 to release-1.4)
   * - R26
     - "The ground strap nearest the clock port" depends on the port's x, and the group's extent is not given. With the port east of x 94.4 um the nearest ground strap would be that at 102.2 um, inside the 13.4 um VDD stub at the channel's east edge, and the fault of release 1.1 would return on VDD. A group that grew west would reach back into the VSS stub.
     - minor
     - The pins are fixed at their release 1.1 positions, with the clock port at x 60.9 um. The gates extend east from the strap at x 71.0 um in rows of three and end before x 80 um, between that strap and the power strap at 79.1 um. The stubs at both channel edges remain, and the worst points of release 1.2 lie in them.
     - ``make ir-share`` on the sign-off run (release-1.2 to release-1.4), pins compared with release 1.1's
   * - R27
     - The memories hang 40 ps ahead of the registers' mean, and the skew over registers and memories is the latest register's distance from the mean plus 40 ps plus the hang error. With a mean 10 ps low in the register spread, signoff-4's 61.7 ps spread gives 80.8 ps.
     - minor
     - No bound by construction. The project's clock tree check holds the skew to 80 ps at every corner and mode on the final layout, and the specification says that the check, not the rule, bounds it.
     - own clock tree check (release-1.2 to release-1.4)
   * - R28
     - ``in_valid`` now drives a clock gate's enable as well as the input register's valid bit, so the interface's "registered at the port with no logic in between" no longer holds, and the enable path has no budget of its own. A root-level gate would leave about 240 ps after the 450 ps input delay for the route from the west edge.
     - minor
     - ``u_gate_word`` is a local gate on the ungated clock, placed with the input registers, and its enable takes the same 450 ps input budget. The interface and the specification now name both extra loads of ``in_valid``.
     - sign-off slack check at every corner, 574 ps of setup slack at the gate's enable at the slow corner in the flow's report
   * - R29
     - The rule that every gate passes each edge from the third low reset edge cannot hold for ``u_gate_word``, whose enable is ``in_valid`` alone, and the gate table has no rows for it or for the six read-register gates.
     - minor
     - The reset rule is that of the root gates. ``u_gate_word`` is not forced on, because the word registers keep no reset and nothing reads them without a valid bit, and the read-register gates pass a subset of ``cg_line``'s edges. The specification now says both.
     - ``reset_mid`` (a reset in mid-event and an access in the first edge after it), the four-state reset check of the final netlist, ``a_word_hold`` and ``a_row_order`` in every RTL run
   * - R30
     - Registers are repaired to 10 ps of hold before routing and to 15 ps after it, so most ends that the earlier repairs leave near their aim are padded again in the routed, congested channel.
     - note
     - Kept. The repair on the routed database pads only the ends that miss on the extracted wires, and an aim of 20 ps before routing would pad ends that routing leaves above 15 ps as well. The routed repair added 680 buffers in release 1.2 and 610 in release 1.3, and rerouted their nets with no router violation.
     - the routed repair's report and sign-off hold at the fast corner (release-1.2 to release-1.4)
   * - R31
     - The SDC limits clock-path transitions to 80 ps, which obliges a measurement at every tree pin, but the plan names its check only for insertion, and a 60 ps leaf aim at the typical corner would be about 85 to 95 ps at the slow corner.
     - minor
     - The specification now names the project's clock tree check, which reads the slew at every tree pin at every corner and mode, and gives the leaf aim at the slow corner.
     - own clock tree check (release-1.2 to release-1.4)
   * - R32
     - The margin of the routed repair's aim at the registers is 15 - 6.7 - 8 = 0.3 ps, and the gap was measured on two layouts.
     - note
     - The gap is measured again on each released layout with ``make extraction-gap``, and the specification says so. gap-3 read 8.2 ps at memory inputs, over the 16 ps aim's 8 ps, and the aim there was raised to 17 ps.
     - gap-3, gap-4 on release 1.2's layout, gap-5 on release 1.3's, which release 1.4 keeps
   * - R33
     - The move of the channel's cells puts each cell at the mean x of the pins that it connects to. A cell west of column A with three nets from the west region (x 12 um) and one into the channel (x 75 um) has its mean at 27.8 um and is clamped to the channel, so three wires cross the column where one did. Counted with the scan enable and clock nets, a read register of buffer 3 would go to their centroid, 15 to 20 um from its read pin. The order of the move against the scan stitch was not given.
     - minor
     - The mean is taken over the other pins of the cell's signal nets of up to 32 pins, which leaves out the clock, scan enable and reset nets, and the move runs before the scan stitch and the spares. The specification states all three and names the weakness of a cell whose pins lie mostly beyond a column. A rule that moves only cells with most of their nets in the channel was not added, because the move as built cut the crossings at both columns.
     - crossings at the columns' middles in grt-7: column A 550 to 333 nets, column B 627 to 504
   * - R34
     - The outer rows' upper-word registers were said to load at the access edge of an even word, equated with T+5 for a segment that an odd word completes. Segment 8 of core row 20 is completed by word 239, and with a gap after the event no even word follows, so the rule gave no load edge, and the same holds for an odd completing word followed by an abort by a gap.
     - minor
     - The load edge is given by the segment alone: T+4 for a segment completed by an even word and T+5 for one completed by an odd word, whether or not a word follows.
     - ``segments`` (seeds in segment 8 of core row 20 with an empty gap), bit-exact. The abort by a gap right after such a word has no case of its own.
   * - R35
     - The gate table and the memory enable table made no exception for scan shift, in which every gate passes every edge, and did not say how the edges of a reset are counted after a shift, when the reset pipeline and the enable registers still hold shifted bits.
     - minor
     - Both tables hold while ``scan_en`` is low, and after a shift the edges of a reset are counted from the first edge at which ``scan_en`` is low. The specification and the interface's Reset section say so.
     - ``scan_reset`` (four shifts at 100 MHz with ``in_valid`` low and ``in_data`` and ``scan_in`` changing, with ``rst_n`` high, low and falling in the shift, each followed by a reset counted from the first edge with ``scan_en`` low and an event, bit-exact, with the RTL assertions on), and the scan shift simulation of every chain (own check)
   * - R36
     - ``cg_out`` may pass from W+3 up to the edge after a read's response leaves. A read that is dropped (in an event, during the sweep, in a reset) or lost to a full queue gets no response, so read literally the window never closes, and a gate that stays open in idle would pass the rule.
     - minor
     - The row counts only executed reads, outside an event and from R+258 on, and a read lost to a full queue opens W+3 alone. Register writes count for ``cg_cfg`` only when executed.
     - the testbench's gate table check, which keys reads on the responses of the case, in ``cfg_in_event`` (packets dropped in an event) and ``reset_mid`` (packets during the sweep)
   * - R37
     - The interface ignored the words registered "up to R+1" with no lower bound, and said that items due at the first two low edges still leave while a response's edge is not part of the interface. A read registered 3 edges before the reset leaves at its first low edge when the output is idle and is lost behind candidates, which the reference model cannot predict.
     - minor
     - Words are ignored from the first low edge up to R+1. A response that has not left by the second low edge is lost and never leaves after the reset, and the response of a read 17 or more edges before the first low edge has left by then. The reference model marks the responses of the 16 reads before it as optional, and the testbench accepts each of them up to the second low edge or not at all.
     - ``reset_mid``, with a read 1 to 20 edges before a minimum reset with the output idle, four reads pushed back to a reset by candidates and a trailer, and packets at L, L+1, R and R+1
   * - R38
     - With a stack on every second supply stripe and the same stripes chosen under both straps of a net, stripes 1, 3, ... 61 of each net have no stack at all and rely on the memory joining its stripes inside. The kit's abstract joins them in one port, but the memory requirements did not ask for it.
     - minor
     - The integration notes now require a replacement line buffer to join the stripes of each supply inside it. Staggering the stacks, even stripes under one strap and odd ones under the other, was built (grt-8) and left out, because its tree came within 0.2 ps of the 300 ps aim and seed 3 left 4 edges over capacity.
     - sign-off IR drop and ``make ir-share`` on the release layout, grt-8 in the runs table
