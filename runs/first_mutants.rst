First mutant run (function-1)
=============================

``signoff run --only lock,design,bench,mutants,coverage`` on commit a1cd978 passed the bench (all eleven runs, with ``event_cycles`` 250, ``latency_cycles`` 14 and ``latency_spread_cycles`` 0) and coverage, and failed mutants: 24 of 30 caught over all modules against the bar of 26, and 18 of 20 in control logic against the bar of 14.

.. code-block:: text

   survivor 1: rtl/window.sv:99: energy stuck at 0 in the good-tower column sum
   survivor 5, 15: rtl/iso_pkg.sv:46-47: 'count == 6' stuck, the R[6] entry of the table
   survivor 14: rtl/sram_status.sv:14: status memory enable stuck at 1
   survivor 21: rtl/lane_select.sv:74: bit 13 of the cluster ET, the 13-bit saturation
   survivor 26: rtl/egress.sv:120: bit 58 of a response queue entry stuck at 0

The survivors show gaps in the stimulus, not in the checks. Every full-load candidate had iso saturated at 4095, which hid the annulus sums, no candidate had n = 6, no cluster reached 8192, and the status reads did not set every data bit in every queue entry. Survivor 14 only keeps the status memory enabled in idle cycles, whose read data nothing uses. The cases were extended to reach each of these.
