Isolation engine interface
==========================

The isolation engine takes one event of calorimeter towers on a 128-bit input stream and sends one 48-bit candidate word for each seed on its isolation lanes. The same input stream carries configuration packets between events, and their read responses and the event trailers come back on the output lanes. This page gives everything that you can see at the ports and through the registers, with enough detail to verify the block from it.

All ports are synchronous to the rising edge of ``clk``. An edge *registers* a word when the input register samples it. Edges are counted from that edge, so "edge T+14" is fourteen rising edges after edge T.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``in_valid``
     - in
     - 1
     - the word on ``in_data`` is valid
   * - ``in_sof``
     - in
     - 1
     - first word of an event
   * - ``in_sor``
     - in
     - 1
     - first word of a row
   * - ``in_cfg``
     - in
     - 1
     - the word is a configuration packet, not towers
   * - ``in_data``
     - in
     - 128
     - eight tower words, or one configuration packet
   * - ``out_valid``
     - out
     - LANES
     - lane i carries a candidate
   * - ``out_data``
     - out
     - 48 x LANES
     - lane words, lane 0 in bits 47:0
   * - ``out_resp``
     - out
     - 1
     - lanes 0 and 1 carry a read response
   * - ``out_eoe``
     - out
     - 1
     - lane 0 carries an event trailer
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

``LANES`` is the size parameter, 3 or 4, and 4 in this release. Every input and output is registered at the port with no logic in between. ``in_valid`` also drives the enable of the input word registers' clock gate and, through one OR gate, the enable register of the mask branch's gate. In function mode the ``in_*`` inputs are budgeted at 450 ps and the ``out_*`` outputs at 500 ps, counted from the mean clock arrival at the registers.

Input stream
------------

Events
~~~~~~

An event is 24 rows of 80 towers. Rows 0 to 2 and 21 to 23 are overlap rows, and rows 3 to 20 are the 18 core rows. In each row, towers 0 to 3 and 76 to 79 are wrapped copies, and towers 4 to 75 are the 72 core towers. A row arrives as 10 words of 8 towers, so an event is 240 words, and word w of row r (event word 10r + w) holds towers 8w to 8w+7 of that row.

The 240 words must arrive on 240 consecutive edges with ``in_valid`` high and ``in_cfg`` low. ``in_sof`` marks word 0. ``in_sor`` must be high on words 10, 20, ..., 230 and low on every other word of the event; on word 0 it is ignored. Events can follow each other with any gap, including none, so word 0 of the next event can come on the edge after word 239.

Tower word
~~~~~~~~~~

Tower i of a word (i = 0 to 7) is ``in_data[16i+15:16i]``, so the lowest phi is in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ET in units of 0.5 GeV, saturated at 1023 by the sender
   * - 12:10
     - H/E code
   * - 15:13
     - flags, not used by the engine

Framing errors
~~~~~~~~~~~~~~

Once word 0 is accepted, the event is in progress until word 239 is accepted or an error ends it. The first of these conditions, at the edge of the expected word, aborts the event, and the table gives the cause that its trailer carries. Where one edge meets two conditions, the higher row of the table gives the cause.

.. list-table::
   :header-rows: 1

   * - Condition at an edge inside an event
     - Cause
   * - ``in_valid`` low (a gap)
     - 2
   * - ``in_valid`` and ``in_cfg`` high (a configuration word inside an event)
     - 2
   * - ``in_valid`` and ``in_sof`` high, ``in_cfg`` low (an early start of event)
     - 3
   * - ``in_sor`` high on a word that is not word 10k, or low on word 10k with k from 1 to 23
     - 1

An aborted event sends no candidate whose window includes a word at or after the error. Candidates whose windows were complete before the error still leave, and then its trailer, with the aborted bit and the cause. The error counter counts the abort. A configuration word that causes an abort is also dropped and counted.

An early start of event aborts the current event and, at the same edge, starts the new event with that word as its word 0. Each of the two events then gets its own trailer, and the new event is processed normally.

A tower word that aborts its event by its row mark is itself dropped and counted in STRAY_WORDS. After an abort, tower words without ``in_sof`` are dropped and counted in the same way until the next start of event. An abort affects only its own event: the candidates and the trailer of an event still draining through the pipeline are not changed by an error in the event behind it.

Other tower words
~~~~~~~~~~~~~~~~~

A tower word (``in_valid`` high, ``in_cfg`` low) outside an event and without ``in_sof`` is dropped and counted in STRAY_WORDS. Words with ``in_valid`` low outside an event are idle cycles.

Configuration packets
---------------------

A word with ``in_valid`` and ``in_cfg`` high is a configuration packet. It is executed only outside an event. Inside an event it is dropped, counted in CFG_DROPS, and aborts the event (cause 2). ``in_sof`` and ``in_sor`` are ignored on a configuration word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - write data
   * - 71:64
     - address: a status memory word (0 to 255) or a register
   * - 123:72
     - ignored
   * - 127:124
     - operation

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - 1
     - write the status memory word at the address
   * - 2
     - read the status memory word at the address
   * - 3
     - write the register at the address
   * - 4
     - read the register at the address
   * - any other
     - dropped and counted in CFG_DROPS

Packets execute in the order of arrival, one per edge. A read of an address that the previous packet wrote returns the new value. A status memory write outside an event is seen by the next event that starts after it, never by an event already in the pipeline, since every status read of an event happens on the edge after its tower word.

Status memory
~~~~~~~~~~~~~

The status memory holds 256 words of 64 bits. Word 10r + w holds the status of the eight towers of input word w of row r, tower i in bits 8i+7 to 8i. Words 240 to 255 can be written and read but are not used by events.

.. list-table::
   :header-rows: 1

   * - Bits of a tower's byte
     - Field
   * - 5:0
     - zero-suppression threshold: a tower whose ET is at or below it reads as 0
   * - 7:6
     - status: 0 good, 1 noisy, 2 dead, 3 hot

After every reset the engine writes every word to 0 (good, threshold 0), as described under Reset.

Registers
~~~~~~~~~

Register writes take only the low bits of the write data that the register holds. A write to a read-only or unused address is ignored and not counted. A read of an unused address returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Content
   * - 0x00
     - SEED_THR
     - rw
     - 9:0
     - 20
     - seed threshold in units of 0.5 GeV
   * - 0x01
     - ISO_T
     - rw
     - 7:0
     - 32
     - isolation factor T
   * - 0x02
     - INFO
     - ro
     - 15:0
     - 
     - bits 7:0 LANES, bits 15:8 the seed latency in edges
   * - 0x10
     - EVENTS
     - ro
     - 15:0
     - 0
     - events started, wrapping
   * - 0x11
     - FRAME_ERRORS
     - ro
     - 15:0
     - 0
     - events aborted, saturating
   * - 0x12
     - STRAY_WORDS
     - ro
     - 15:0
     - 0
     - tower words dropped, saturating
   * - 0x13
     - CFG_DROPS
     - ro
     - 15:0
     - 0
     - configuration words dropped, saturating
   * - 0x14
     - SEED_DROPS
     - ro
     - 15:0
     - 0
     - seeds that found no lane, saturating
   * - 0x15
     - RESP_OVERFLOWS
     - ro
     - 15:0
     - 0
     - read requests lost to a full response queue, saturating

SEED_THR and ISO_T are written to shadow copies, and a read returns the shadow copy. At each start of event the shadow copies are taken into that event, so every seed of one event sees the values that stood at its word 0, whatever is written while it drains. A write on the edge of word 0 cannot happen, since that edge carries the tower word.

A counter read returns a value that includes every change made by words registered at least 24 edges before the read, counted back from the edge that registers the read packet. A change belongs to the edge of the word or gap that causes it, and a seed drop to edge T of its segment. Changes from the 24 edges before the read may or may not be included, so a test that compares counters must leave that distance.

Output stream
-------------

Each edge puts at most one kind of item on the output: candidates, one read response, or one event trailer. ``out_valid``, ``out_resp`` and ``out_eoe`` are high for exactly one edge for each item, and are 0 in every other cycle. A lane's ``out_data`` holds its previous value in a cycle in which it carries nothing.

Candidates
~~~~~~~~~~

Seeds are grouped in segments of eight core towers: segment s of a row holds towers 8s+4 to 8s+11 (s = 0 to 8). The window of segment s of row r (3 to 20) is complete when word s+1 of row r+3 is registered, and this edge is the segment's edge T. All candidates of one segment leave together, on edge T+L, where the seed latency L is the same for every seed and is given in INFO. L is 14 in this release and at most 18.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - cluster ET (3x3 sum), saturated at 8191
   * - 24:13
     - isolation sum iso, renormalized to 40 good towers
   * - 30:25
     - n, good towers in the annulus (0 to 40)
   * - 31
     - pass: the candidate is isolated
   * - 32
     - degraded: n is below 20
   * - 35:33
     - H/E code of the seed tower
   * - 40:36
     - core row, row minus 3 (0 to 17)
   * - 47:41
     - core phi, tower minus 4 (0 to 71)

With 4 lanes, the seeds of a segment go to lanes 0, 1, ... in ascending phi. A segment holds at most four seeds, so nothing is dropped. With 3 lanes, the three seeds with the highest full cluster ET are kept, a tie going to the lower phi, and they go to the lanes in ascending phi. Each seed left out is counted in SEED_DROPS and in the event's trailer.

Read responses
~~~~~~~~~~~~~~

A read response leaves in a cycle in which no candidate and no trailer leaves, in the order of the reads. Its exact edge depends on the items ahead of it and is not part of this interface. It leaves at most 18 edges after the edge that registers its read. Up to 16 responses wait in a queue. A read that finds 16 responses waiting is lost and counted in RESP_OVERFLOWS. Candidates and the trailer occupy the output for at most 15 edges after an event's last word, so a 16-entry queue does not overflow with traffic that keeps to this page.

.. list-table::
   :header-rows: 1

   * - Bits of {lane 1, lane 0}
     - Field
   * - 63:0
     - read data (a register is zero-extended)
   * - 71:64
     - address of the read
   * - 72
     - 1 for a register read, 0 for a status memory read
   * - 95:73
     - 0

Event trailer
~~~~~~~~~~~~~

Every event that was started gets one trailer on lane 0, with ``out_eoe`` high. It leaves at edge Te+L, where Te is the edge after the event's last accepted word. For an aborted event, Te is the edge of the error. That is one edge after the slot of its last candidates, and the trailers of consecutive events leave in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - candidates sent for the event
   * - 19:10
     - seeds of the event that found no lane
   * - 20
     - aborted
   * - 22:21
     - cause of the abort, 0 when not aborted (see Framing errors)
   * - 30:23
     - event number: the low 8 bits of EVENTS before its own start is counted (0 for the first event after a reset)
   * - 47:31
     - 0

Function
--------

Masking
~~~~~~~

Each tower is first zero-suppressed with its own threshold from the status memory. A dead or hot tower is then replaced by the rounded mean (a+b+1)>>1 of its two live neighbors in phi in the same row, by the single live neighbor where only one is live, or by 0. Live means good or noisy, and a neighbor's value is its zero-suppressed ET, not a replaced one. Tower 0 and tower 79 of a row have one neighbor each. The H/E code passes through unchanged. A tower is *good* only if its status is good, so noisy, dead and hot towers are left out of the annulus and of n.

Seeds
~~~~~

A seed is a core tower whose masked ET is above SEED_THR of its event, strictly greater than its four neighbors (r-1, p-1), (r-1, p), (r-1, p+1) and (r, p-1), and no less than its four neighbors (r, p+1), (r+1, p-1), (r+1, p) and (r+1, p+1). Two neighboring towers therefore cannot both be seeds.

Sums and isolation
~~~~~~~~~~~~~~~~~~

For a seed at row r and tower p:

- the cluster ET is the sum of the masked ET of the 3x3 towers around it, all towers counting
- the annulus is the sum of the masked ET of the good towers in the 7x7 window around it, minus that of the good towers in the 3x3
- n is the number of good towers in the 7x7 window minus the number in the 3x3
- R[n] = round(40 x 2^14 / n) for n from 1 to 40, and R[0] = 0
- iso = (annulus x R[n] + 2^13) >> 14, saturated at 4095
- pass is 1 when 64 x iso <= T x (cluster ET), with T the ISO_T of the event and the full cluster ET
- degraded is 1 when n < 20

Reset
-----

``rst_n`` resets the whole engine, which has one clock domain. It must be held low for at least 8 edges. Let R be the first edge at which ``rst_n`` is sampled high after that.

- Items due at the first two edges at which ``rst_n`` is sampled low still leave. From the third such edge, ``out_valid``, ``out_resp`` and ``out_eoe`` are 0 until the engine sends again. Each lane's ``out_data`` keeps the value that it has after that edge, which is undefined, until the lane carries its next item. Candidates, responses and trailers still in the pipeline are lost, and the interrupted event gets no trailer.
- Words registered from the first edge at which ``rst_n`` is sampled low up to R+1 are ignored and not counted. A read response that has not left by the second such edge is lost, and no response of a read registered before the reset leaves after it. The response of a read registered 17 or more edges before the first low edge has left by then, as every response leaves within 18 edges. The response of a later read either leaves by the second low edge or is lost, depending on the items ahead of it.
- The engine then writes every status memory word to 0. Words registered at edges R+2 to R+257 are dropped, tower words counted in STRAY_WORDS and configuration words in CFG_DROPS. An event whose word 0 falls there is dropped whole, its later words as stray words.
- From edge R+258 the engine accepts configuration packets and a start of event.
- Registers return to their reset values, counters to 0 and the event number to 0.

The reset has the same effect in function mode and after scan shift. A scan shift changes every register, so a reset must come before functional use, and its edges are counted from the first edge at which ``scan_en`` is low.

Scan
----

``scan_en`` high selects eight scan chains from ``scan_in`` to ``scan_out``, with every clock gate open and the memories disabled. In function mode ``scan_en`` is 0 and ``scan_out`` has no meaning. A shift ends every transfer in progress. Items still in the pipeline or the response queue are lost, and from the first edge with ``scan_en`` high up to the third low edge of the reset that follows, the outputs have no meaning, ``out_valid``, ``out_resp`` and ``out_eoe`` included. ``scan_en`` may change only while the clock runs at the shift rate.
