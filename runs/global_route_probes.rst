=====================
Global routing probes
=====================

Three probes of global routing alone on clock tree 4's database (commit
9b48f97), before any repair, at 8 threads, with the stage's layer
adjustments. Each asks one question raised by global routing 3, where the
overflow (153) sat in a single row of global-routing cells.

Where the overflow was
======================

All 37 overflowing cells of global routing 3 were vertical edges in the cell
row from 793.5 to 800.4 um, over u_cov2's port-1 face (x 924 to 1,469 um),
with a capacity of 0 or 1:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_cov2.dout1\[5\] net:u_cov2.dout1\[6\] net:net3010
       comment: capacity:1 usage:3 overflow:2
       bbox = (1104.0000, 793.5000) - (1110.9000, 800.4000) on Layer -

The lower row's top face was at 794.30 um, 0.8 um above the cell boundary at
793.5 um. The macro's abstract obstructs met1 to met4 up to 0.62 um inside its
edge, so the obstruction reached 0.18 um into that cell row and took its
vertical tracks over the whole macro. Only the pins' own access was left, and
u_cov2's 32 read-data nets, whose loads lie beside each other in band B, had
to leave the row through it. The nets that then detoured around the row gave
the worst slews before repair (6.29 ns at ``u_engine.offset_mode_q[25]/D``,
a 541 um net routed on about 5.7 mm of guides).

Probes
======

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - overflow
     - demand (tracks)
     - WNS (ns)
   * - a
     - met3 and met4 blocked over the macros inside a 1.2 um rim; rows as built
     - 157 (met3 121)
     - 867,106
     - -2.723
   * - b
     - lower row moved down 0.3 um (top face 0.5 um above the boundary)
     - 0
     - 829,369
     - -1.608
   * - c
     - b and a together
     - 0
     - 833,739
     - -1.423

Slack is at ss on global-routing parasitics, before repair; global
routing 3 had -3.246 ns and a demand of 865,974 on the same database.

Decisions
=========

- Both macro rows now have their top faces 0.5 um above a boundary of the
  6.9 um cell grid (794.00 and 1,829.00 um). The pins stay where they were:
  the west and east pins are centred on band B and snap to the same tracks.
- met3 and met4 are blocked over each macro inside a 1.2 um rim. The abstract's
  met3 and met4 obstructions cover the arrays only in part, and wires in its
  gaps would rest on the abstract alone; routing 1's LVS found wires touching
  an SRAM's inner layers. Probe c shows the blockage costs no overflow, 0.5% of
  demand and no slack. Every pin is reached from outside the macro.
- Antenna repair at global routing takes the margin of 30% and five iterations,
  so that few rounds are left for the detailed router.

Not checked by these probes: repair, antennas and detailed routing, which the
next full run gives.
