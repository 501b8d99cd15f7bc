==================================================
Global routing 2: the solved outline, two settings
==================================================

Global routing of clock tree 3 (solved outline, 43.1%). The flow's first run,
with the tree's non-default rules on and 30 congestion iterations, was stopped
after 40 minutes: each time the iterations ran out the router took the rules
off a few clock nets and started again.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_engine.pipe_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

Two probes then took the rules off all 224 nets first and ran two iterations
each (3 minutes):

.. list-table::
   :header-rows: 1

   * - adjustment met1/met2/met3/met4
     - met1
     - met2
     - met3
     - met4
     - total overflow
     - usage
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 6,345
     - 12,272
     - 4,954
     - 6,790
     - 30,361
     - 22.7%
   * - 0.3 / 0.2 / 0.05 / 0.05
     - 1,397
     - 13,167
     - 1,258
     - 3,499
     - 19,321
     - 19.4%

The congestion report of the second, binned by 100 um tiles, puts 82% of the
overflow in gcells of zero capacity over the two inner macros of each row
(``cov0`` to ``cov3``, x = 900 to 2,400 um), and the rest in band B between
x = 1,500 and 1,800 um. The nets there run between the register file and the
port-0 staging in bands A and C and the engine in the middle of band B
(``gmin``, ``gmax``, ``omax``, ``fill_cov_word``, ``fill_coef_word`` and the
engine's write-back), so they cross the rows where the 70 um gaps are too few.
A probe of the CUGR router (``-use_cugr``) gave 117,029 overflow and was not
pursued.

The flow now takes the rules off and uses the second setting with ten
iterations, which ended in 5 minutes at 847 overflow (usage 20.9%):

.. code-block:: text

   met1           1019932        274019           26.87%             4 /  1 / 204
   met2           1125098        228792           20.34%             1 /  4 / 255
   met3            917136        214068           23.34%             3 /  1 / 320
   met4            610779         50244            8.23%             1 /  2 / 68
   Total          3672945        767123           20.89%             9 /  8 / 847

The iterations, not the rules, were what the first run lacked the time for.
Antenna repair then found 2,126 violations and inserted 1,448 jumpers and
7,909 diodes, and the run went on to detailed routing with the overflow left.
