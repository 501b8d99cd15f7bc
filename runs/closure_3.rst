=========
Closure 3
=========

Revision A on the spread placement of closure 2 (placement density 0.30),
taken through the present global routing repair and detailed routing stages
and judged by the sign-off command; then the register file's write path and
the clock tree's depth, read and tried at placement and global routing.
Threads are pinned at 8; slack is at ss with 5% OCV and 375 ps uncertainty,
hold at ff unless named. Figures on SRAM paths are estimates from the
macro's typical-only model.

Routing and first sign-off
==========================

The database of closure 2's global routing probe (clock tree 9, repaired on
global routes outside the incremental mode, -5.031 ns) was taken through
``flow/global_route_repair.tcl`` and ``flow/route.tcl`` of 0ad5b79, each run
by calling openroad on the stage script, then ``flow/eco.tcl`` with
ECO_REPAIR=0 and the GDS stream, and ``signoff run signoff/colcal.toml``.
The database is therefore a probe: its stages come from commits bb5e9af to
0ad5b79 and make did not build it as a whole.

.. code-block:: text

   global routing repair stage (38 min):
     fresh resistance-aware route: 0 overflow, before repair -4.275 ns (hold -0.053)
     after repair and the final route: -6.126 ns, hold -0.116, TNS -3267.8
   routing stage (28 min, 8 threads): detailed routing 47,744 -> 16,674 -> 13,920
     -> 1,132 -> 86 -> ... -> 0 markers; antenna rounds end with 2 nets
   sign-off (41 min): SIGNOFF OPEN, 24 passed; open: antenna, slack, clocks,
     electrical, record

The routed layout is runs/routed_closure_3.png.

Passing: routing, DRC, LVS, rtl, equiv, crossings, gatesim, IR, power,
macros, parasitics, corners, constrained, sdc, and the others of the run.
Open, with the command's own lines:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -6.2046 ns, u_regs.acc_addr[0]/Q to u_regs.gmax[16]/D;
        1326 of 23434 endpoints miss
   fail hold/func/ss_100C_1v60: -0.23903 ns, u_regs.g_lane_counters[3].u_long.count[0]/Q
        to u_coef2.rd_addr_q[2]/SCD; 35 of 23430 endpoints miss
   fail hold/func/tt_025C_1v80: -0.20852 ns (61 endpoints); ff_n40C_1v95: -0.10933 ns (53)
   fail slew/func/ss_100C_1v60: 1322 pins over; worst _40104_/A 8.746 ns
   fail capacitance/func/ss_100C_1v60: 32 pins over; worst _76952_/Y 612.7 fF
   fail slew/func/tt_025C_1v80 (clocks): 413.68 ps, u_memport2.cov_rdata_q[18]/CLK;
        47 of 11501 pins over
   fail nets: net138 on met1 at _39959_/A1 (ratio 1782.72, at most 400.00),
        u_lane2.l4_centred[9]$_DFF_P_.Q on met1 at hold13184/A (ratio 616.56)

Against closure 1's sign-off: setup -7.983 -> -6.205 ns, endpoints 1,676 ->
1,326; hold at ss -0.965 -> -0.239 ns; slew pins at ss 16,275 -> 1,322;
capacitance pins 399 -> 32; port skew now passes (1.237 ns before); clock
pin slew at tt 563 ps on 154 pins -> 414 ps on 47; antenna 1 -> 2 nets; DRC
and LVS still pass.

The slews over 1 ns sit on the test_mode net (``_40104_``, ``_40128_``,
``_40109_/S`` and their diodes): the SDC holds test_mode by case analysis, so
repair passes over it. The placement stage, where the net is first
buffered, the global routing stage and the ECO stage now repair slews and
loads with test_mode let free, through one procedure of the flow's session
(not yet run).

A reading of this routed database by a script of our own, which ran
``extract_parasitics`` but read no SPEF back, gave +0.456 ns: STA had no wire
parasitics, so the figure was discarded; the sign-off command's -6.205 ns
agrees with the global routes' -6.126 ns.

Register file write path
========================

The failing endpoints group by start and end registers (placement estimates
on closure 2's repaired global routing database, 535 endpoints): 460 run from
``u_regs.acc_addr`` (the request address register, ``req_addr[10:2]``) to the
register file's own settings, counters and read data. The write reads the
addressed word through a mux over every register, merges the strobed bytes
(``write_word``) and writes it back one cycle after the address is taken. In
the placement the address and data registers sat by the bridge at the south
edge (y 44 to 84 um), ``gmax`` and part of ``omax`` in band A (y 245 to
354 um), and the other settings in band B (y 830 to 1,066 um), so each write
crossed the lower macro row twice through its gaps.

Three ways to gather the register file were tried:

.. list-table::
   :header-rows: 1

   * - try
     - placement
     - global routing
   * - placer region (dbRegion and dbGroup, each region type)
     - stopped: GPL-0305, the region counted 353,614 um2 of fixed cells in 248,000 um2
     - not run
   * - its 1,444 registers held in a box in band A by the bridge, placement run again around them
     - -0.758 ns, HPWL 5.56 m (4.88 m before)
     - 44,487 overflow, -51.4 ns before repair (stopped)
   * - the same box in band B above the middle gap
     - -0.291 ns, HPWL 5.22 m; clock tree -0.755 / +0.045 ns
     - 6,345 overflow, -17.4 ns before repair (stopped)

The box in band A sent every setting to the lanes through the gaps; the box
in band B crowded its centre. Neither is kept; the flow places as before.
What remains is a change of the write itself: a decode stage that registers
the read word before the merge would halve the path, but it is a change of
the RTL, which this record does not make.

Clock tree depth
================

On clock tree 9 the mean arrival of ``core_clk`` at ss is 7.5 to 8.4 ns.
Traced on its database: the builder's latency balancing padded the free
registers' root with 16 delay buffers (3.7 ns) and the gates' branches with
up to 15, and the engine's branch (5,874 registers over the whole die) took
12 more buffers in our gated-branch step. Its own tree is nine levels of
``clkbuf_16``, about 3.2 ns from the gate. A rebalancing that removed the
builder's 111 delay buffers and balanced every branch on STA's arrivals was
tried on clock tree 9's scan database: without them the gates' leaf buffers
drove up to 7 loads and the engine's gate came 1.4 ns later, the engine's
registers still stood at 8.17 ns, the step added 799 buffers, and setup after
repair was -1.491 ns against -0.487 ns. It was not kept.
