=======================================
Placement 2: timing within the period
=======================================

Run of ``make place`` at commit 4989a05 (four windows, pivot add at L4,
offset-only select at E0, Kogge-Stone adders), with wirelength-driven global
placement, ``repair_design``, ``repair_timing -setup -setup_margin 0.1`` and
detailed placement. Timed at ss with 5% OCV, 10% on the SRAMs and 375 ps
uncertainty, ideal clocks, placement-estimated wires.

Worst setup slack by class (``build/colcal/reports/place_timing.txt``):

.. code-block:: text

   in_to_reg        5.516
   reg_to_out       10.642
   sram_read        4.221
   sram_inputs      10.21
   engine           0.491
   lanes            0.98
   control          5.516
   worst slack max 0.348
   tns max 0.000
   Design area 2988488 um^2 47% utilization.

``repair_design`` resized 1,505 cells and added 1,188 buffers for 1,531 slew and
129 capacitance violations; ``repair_timing`` found no setup violation left
(RSZ-0098). SRAM figures are estimates from the typical-only model.

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - WNS (ns)
     - -5.285
     - +0.348
   * - TNS (ns)
     - -376.4
     - 0
   * - lanes (ns)
     - -5.285
     - +0.980
   * - engine (ns)
     - -0.484
     - +0.491
   * - synthesised cells
     - 56,413
     - 53,637
   * - utilization (check script)
     - 47.2%
     - 47.0%

The floorplan check passes on this database with utilization open
(``signoff/pending``): port registers lie at most 45.8 um from their pins,
capture registers 13.1 um from ``dout1``, read-address drivers 13.7 um from
``addr1`` and ``csb1``, every supply pin is connected and no endpoint is
unconstrained in the functional mode.

The picture (``runs/placed.png``) shows the lanes, engine and qualifier pulled
together into band B around the centre gap, and the port-0 staging of the upper
row gathered at the left of band A. Wirelength placement puts lanes 0 and 2 near
the centre rather than at the west end, so the long transport is on the input
side of every lane. This is left as it is while timing holds; the clock tree,
routing and parasitics have not been run, so these figures carry no wire
coupling, clock skew or hold repair.
