====
Runs
====

One row for each run that decided something. Slack at ss, 5% OCV, 375 ps
uncertainty; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synthesis, delay map, 8 windows
     - e812e6e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 97,571 cells
     - synthesis_size.rst
   * - placement 1
     - e812e6e
     - detailed placement
     - -5.285
     - -376.4
     - not run
     - not run
     - not run
     - 56,413 cells, 47.2%
     - placement_1.rst
   * - placement 2
     - 4989a05
     - detailed placement
     - +0.348
     - 0
     - not run
     - not run
     - not run
     - 53,637 cells, 47.0%
     - placement_2.rst
