Reads before a reset and the three-lane ranking
===============================================

Two one-line faults of the RTL passed every test that continuous integration ran at commit 7a79a6f. Neither changes the RTL as it stands; each was applied to a scratch copy only, to show that the new tests see it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where it shows
   * - ``ring_sum``, the condition that keeps a seed because it beats a seed at lower phi, inverted, so that no seed of a four-seed segment is ever dropped
     - at the ports, only with ``LANES`` at 3
   * - ``clock_ctrl``, the reset of ``read_valid2`` removed, so that a read whose response is about to be pushed when the reset acts keeps it through the reset
     - at the ports, after a reset that follows a read within a few edges

Cause
-----

The sign-off bench may not override a parameter of the design, so no run had ever elaborated the engine with three lanes, and the three-lane ranking was never simulated. The interface asked tests to leave 18 edges between a read and a reset, and the reference model refused any read within 40 edges of one, so no case placed a read where its response could still be in flight when the reset acts.

Fix
---

The interface's Reset section now says what happens to such a read: its response leaves by the second low edge or is lost, and never leaves after the reset, while a read registered 17 or more edges before the first low edge has left by then. The reference model marks the responses of reads in the 16 edges before the first low edge as optional, and the testbench accepts each of them up to the second low edge or not at all, drops them at the third, and fails any response that comes after the reset in their place. ``reset_mid`` gained twenty minimum resets with a read 1 to 20 edges before each, four reads pushed back to a reset by candidates and a trailer, and ignored packets at L, L+1, R and R+1.

The testbench's driving and checking moved into the module ``iso_engine_bench``, whose ``LANES`` parameter sets the size that it checks. The sign-off top keeps ``dut`` without an override, and a second top in ``tests/`` runs the engine and the bench at three lanes. The case generator writes a three-lane expectation of every case from the same stimulus, and the directed case ``lane_drops`` drops a seed at every position 0 to 7, with ties of two, three and four seeds at the lowest cluster ET. ``make bench-three-lanes`` runs the twelve sign-off cases and ``lane_drops`` at three lanes on the RTL in the four-state simulator, and is part of ``make ci``.

Runs
----

With the ranking fault, ``make bench-three-lanes`` failed five of its 13 runs (``full``, ``back_to_back``, ``segments``, ``reset_mid``, ``lane_drops``), bench-15a. The first failing line of ``full``::

    edge 343: candidate edge 0 (segment edge 329) lane 2 differs
      expected 0c0251ffec8b (et 3211 iso 4095 n 40 pass 0 degraded 0 he 1 row 0 phi 6)
      got      080051ffe450 (et 1104 iso 4095 n 40 pass 0 degraded 0 he 0 row 0 phi 4)

With the reset fault, the sign-off bench failed ``reset_mid`` on the RTL assertion ``a_out_enable``, and with the assertions compiled out, as the sign-off mutant check reads the RTL, it failed at the ports, bench-15b. The read at edge 8951 comes one edge before a reset whose first low edge is 8952 (R is 8960). Its response must be lost, but a response left at edge 8963, with the content of the earlier read at edge 8910::

    edge 8963: response 88 (read at edge 9218) differs
      expected 000001000000000000000014 (data 0000000000000014 address 00 register 1 spare 000000)
      got      000001010000000000000020 (data 0000000000000020 address 01 register 1 spare 000000)

In four states the same fault leaves ``out_resp`` unknown after the first reset, and ``make bench-three-lanes`` failed all 13 runs on it.

On the RTL as it stands every run passed: the sign-off bench 12 runs, ``make bench-three-lanes`` 13 runs, ``make bench-netlist`` 12 runs on the synthesized netlist, and the default mutant draw 30 of 30 and 20 of 20 (bench-15c). Five optional responses of ``reset_mid`` are lost on the RTL: those of the reads 1 and 2 edges before an idle reset, and three of the pushed-back reads.

The whole sign-off of release 1.4's layout with the new testbench passed, signoff-15: SIGNOFF PASS with 28 checks, the gate-level runs of both netlists 24 of 24, coverage 99.7% of lines and 99.3% of branches, and every own check, ``make bench-netlist`` on the final netlist included. ``make signoff`` now also runs ``make bench-three-lanes`` among its own checks, and those own checks passed again on the same layout with it, own-15.

Not checked
-----------

- The three-lane engine runs on the RTL only. Every netlist is built with four lanes.
- The testbench cannot require an optional response to leave where the output was idle ahead of it, because the interface leaves the response's edge open.
- No case has a candidate or trailer due at the first or second low edge of a reset, which the interface says still leave. The reference model refuses such a stimulus.
