========================================
Detailed routing 1: first round and stop
========================================

Detailed routing of global routing 2 (847 overflow, after one round of antenna
repair at a 10% margin: 1,108 jumpers and 5,733 diodes). The first attempt ran
the router with up to 20 rounds. Its first round took 18 minutes on 8 threads
and ended with 109,758 markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 24817 violations.
       Completing 60% with 50956 violations.
       Completing 80% with 74361 violations.
       Completing 100% with 100097 violations.
   [INFO DRT-0199]   Number of violations = 109758.
   [INFO DRT-0267] cpu time = 02:20:35, elapsed time = 00:18:09

The markers grow in steps, each time a band of the die is routed, and
global routing left little overflow, so congestion alone does not explain
them; pin access in the dense middle of band B and at the macro faces is the
first suspect, and the marker report was not yet read by layer and type. At
10 to 15 minutes a round, 20 rounds would not end in the time left, so that
run was stopped in its second round. The flow now stops the router after two
rounds (``-droute_end_iter 1``) and takes the layout to fill, GDS and sign-off
as it stands,
which is why every routing and DRC figure of this pass is far from clean.
Global routing reported a setup WNS of -1.165 ns (TNS -79.4 ns) at ss on its
estimated wires, and hold -0.008 ns at ff.

Markers read
============

The router's marker report of this run (``reports/route_drc.rpt``, 20,250
markers written after its second round) was read by type, layer and place.
Three quarters are met1 shorts and spacing:

.. list-table::
   :header-rows: 1

   * - type
     - met1
     - met2
     - met3
     - met4
     - cuts
   * - short
     - 7,709
     - 1,590
     - 632
     - 69
     - 24
   * - spacing
     - 7,202
     - 1,313
     - 1,469
     - 16
     - 218

By place, 18,100 of them lie in band B and 12,600 of those between x = 1,320
and 1,980 um, in a column that runs from the lower row's middle gap up
through band B (``markers_route_1.png``, drawn over the placement by
``scripts/layout_image.py``). The cell density there is lower than elsewhere
in band B (19 to 37% in 66 um bins against 40 to 60% to the west and east),
because the routability-driven placer had already spread the cells, so the
markers do not follow cell density. They follow global routing: its 796
overflowed edges lie in the same column, from the south pins through the
middle gap into band B (``congestion_global_route_2.png``).

``scripts/row_crossings.tcl`` counts, from the global routes, the nets that
cross each macro row in each channel, against the vertical tracks (met2 and
met4) left free by the supply straps:

.. code-block:: text

   row    channel         x0        x1   met2   met4   free    nets
   upper  end0         15.18    174.94    324    160    484      29
   upper  gap1        866.04    927.96    125     62    187     116
   upper  gap2       1619.06   1681.44    123     61    184     119
   upper  gap3       2372.54   2434.46    124     61    185     130
   upper  end4       3125.56   3285.32    320    157    477      30
   lower  end0         15.18    174.94    324    160    484       4
   lower  gap1        866.04    927.96    125     62    187     125
   lower  gap2       1619.06   1681.44    123     61    184     142
   lower  gap3       2372.54   2434.46    124     61    185     144
   lower  end4       3125.56   3285.32    320    157    477      13

Each gap carries 63 to 78% of its free tracks before the global router's
layer adjustments, and all of them turn at the gap's mouth, while the end
channels carry 1 to 6% of theirs. The SRAM abstract obstructs met3 and met4
over 275,175 and 278,164 of its 283,176 um2, so nothing crosses over a
macro. The next run therefore takes the gaps from the end channels
(placement 4).
