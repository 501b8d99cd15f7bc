=====================================
Placement 1: lane sum and quadratic
=====================================

Run of ``make place`` on the eight-window RTL of commit e812e6e, with
wirelength-driven global placement, ``repair_design`` and detailed placement,
timed at ss with 5% OCV, 10% on the SRAMs and 375 ps uncertainty, ideal clocks.

Worst setup slack by class, from ``reports/place_timing.txt``:

.. code-block:: text

   in_to_reg        5.516
   reg_to_out       10.661
   sram_read        4.223
   sram_inputs      10.21
   engine           -0.484
   lanes            -5.285
   control          5.516
   worst slack max -5.285
   tns max -376.405
   Design area 3000894 um^2 47% utilization.

SRAM figures are estimates from the typical-only model.

Diagnosis:

- ``lanes``: the path from ``u_lane2.l6_bias`` to ``u_lane2.l7_data`` was the
  21-bit sum mapped as a ripple chain, 11 ns on its own at ss.
- The next lane path at synthesis was stage L3, where the quadratic
  coefficient multiply was followed by the pivot add in the same cycle.
- ``engine``: the served-lane select (``lane0_q``, high fanout) chose the
  offset-only mode bit, which then led the normaliser of u1 into ``u1_q``.

Fixes for the next run:

- Synthesis maps adders to Kogge-Stone carry trees.
- The lane registers the quadratic term and the pivot at L3 and adds them at
  L4, which only captured the coefficient word before.
- The engine applies offset-only mode when it loads E0, from the registered
  lane number.
- Placement runs ``repair_timing -setup`` after ``repair_design``.

Timing-driven global placement did not finish within 46 minutes on this design
and was switched off; it is not part of the flow now.
