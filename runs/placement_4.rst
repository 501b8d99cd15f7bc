===========
Placement 4
===========

First placement on the widened macro gaps (about 149 um, end channels of
51.52 um), with two sites of padding on each side of every cell in global
placement and one in detailed placement, and with nets over 800 um buffered by
``repair_design``. The causes are in the record of detailed routing 1: its
markers and overflow followed the funnel of the 70 um gaps, and three quarters
of them were met1 shorts and spacing.

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.1579
   [INFO GPL-1014] Final placement area: 980632.50 (+5.66%)
   [INFO RSZ-0037] Found 935 long wires.
   [INFO RSZ-0038] Inserted 2735 buffers in 1860 nets.
   worst slack max 0.316
   Design area 3021686 um^2 42% utilization.

Global routing of the global placement alone (no tree and no scan_en buffers,
so its overflow is not a routing figure) gave these crossing counts
(``scripts/row_crossings.tcl``). Every gap is at 31 to 58% of its free
vertical tracks, and the end channels at 2 to 10%:

.. code-block:: text

   row    channel         x0        x1   met2   met4   free    nets
   upper  end0         15.18     62.70     95     47    142      14
   upper  gap1        753.80    894.84    285    141    426     245
   upper  gap2       1585.94   1726.52    284    139    423     158
   upper  gap3       2417.62   2558.66    285    140    425     132
   upper  end4       3249.76   3297.28     93     46    139       5
   lower  end0         15.18     62.70     95     47    142       1
   lower  gap1        753.80    894.84    285    141    426     170
   lower  gap2       1585.94   1726.52    284    139    423     247
   lower  gap3       2417.62   2558.66    285    140    425     159
   lower  end4       3249.76   3297.28     93     46    139       3

.. list-table::
   :header-rows: 1

   * - figure
     - placement 3
     - placement 4
   * - macro gaps, end channels (um)
     - 70, 169.7
     - 149.04 / 148.58 / 149.04, 51.52
   * - WNS at ss, placement estimates (ns)
     - +0.348
     - +0.316
   * - buffers from repair_design
     - no wire-length limit
     - 2,735 in 1,860 nets
   * - design area, utilization
     - 47.0% (trial outline)
     - 3.02 mm2, 42%

The placed picture is ``placed.png``. The floorplan check passes on the global
placement, end-channel straps included.
