=========
Closure 4
=========

Revision A rebuilt by make from synthesis on a register file whose writes
and read answer no longer wait for the address decode, then taken through
every stage to sign-off. Threads are pinned at 8; slack is at ss with 5% OCV
and 375 ps uncertainty, hold at ff unless named. Figures on SRAM paths are
estimates from the macro's typical-only model.

Register file: the reason from the report
=========================================

Read on closure 3's sign-off database (``signoff run`` of closure 3, its
ss extraction, ``colcal_func.sdc``; OpenSTA in OpenROAD): of the 1,326 setup
misses at ss, every one of the following groups starts at the register
file's request address (``u_regs.acc_addr``, the flops of ``req_addr``):

.. code-block:: text

   endpoints  from -> to
   397        u_regs.acc_addr -> u_regs.g_lane_counters (counter clears)
    94        u_regs.acc_addr -> u_regs.top_word (performance counters)
   128        u_regs.acc_addr -> u_regs.win_line_lo / win_line_hi
   216        u_regs.acc_addr -> u_regs.gmin / gmax / omin / omax
    96        u_regs.acc_addr -> u_regs.xc / qc
    88        u_regs.acc_addr -> u_regs.win_col_lo / win_col_hi
    64        u_regs.acc_addr -> u_regs.fill_cov_word / fill_coef_word
    32        u_regs.acc_addr -> u_regs.br_rdata (read answer, -4.508 ns)

   worst: u_regs.acc_addr[0] -> u_regs.gmax[16], -6.205 ns; read answer
   u_regs.acc_addr[0] -> u_regs.br_rdata[6], -4.508 ns: 15.2 ns of data
   path, of which the request address's fan-out to the decode and the
   read mux's gather across the core take most, with wire buffers of
   1.45 and 1.52 ns.

The remaining misses were elsewhere and smaller: ``u_engine.lane_limit`` to
the engine's carry registers (-1.95 ns), ``u_lane1.start_valid`` to
``u_regs.fill_addr`` (-2.92 ns), ``u_regs.qc`` to ``u_lane3.l3_quad``
(-0.81 ns), ``u_lane2.l6_bias`` to ``u_lane2.l7_data`` (-0.62 ns),
``u_lane3.start_valid`` to ``u_memport3.coef_din`` (-0.18 ns).

Two things put every write behind the decode. The register file decoded
the request address in the EXECUTE cycle, so every write enable and the
read mux's selects came from ``req_addr`` through the decode; and a write
merged the strobed bytes into the word that the read mux gave for the
address (``write_word``), so every written register waited for the mux over
the whole file. The register file spans the core (the address and data
registers by the bridge at the south edge, settings by their lanes), so each
write crossed the lower macro row twice.

The change
==========

``rtl/colcal_regs.sv`` (fb583fb):

- The selects of the register words (32 in the top block, 64 in the lane
  block, 64 in the window block) are decoded from the bridge's address and
  taken with the request, in the same edge that takes ``req_addr``. Write
  enables are a select and the EXECUTE write; the read mux is an AND-OR
  over the selects. Unused selects drive only constants and are removed by
  synthesis.
- Each register merges the strobed bytes into its own read value, which is
  the word that the read mux gives when it is addressed, so no write passes
  through the read mux. Only the read answer (``br_rdata``) does.

Cycle behaviour is unchanged: no latency, specification or bench change.
Synthesis: ``u_regs`` 7,352 -> 6,957 cells, the design 53,805 -> 53,423.

Equivalence, proven
-------------------

``scripts/regs_equiv.sh GOLD GATE WORK`` runs Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct -seq 2`` over the two flattened register
files, whose registers keep their names, and fails unless every equivalence
cell is proven. Both copies see the same address environment: the AXI slave
forwards to the bridge only mapped addresses (top, lane and window blocks
and the memories, ``colcal_axi``), so a register address with bits 9 and 8
both set never reaches it; in both copies such an address is replaced by 0.
Three internal nets are not compared themselves, since they may differ
outside the cycles that read them: ``write_word`` and ``ctrl_refused`` (read
only under a write select) and ``read_word`` (read only in EXECUTE, when the
selects match the address). Every register and output is compared.

.. code-block:: text

   scripts/regs_equiv.sh <colcal_regs.sv of 836612b> rtl/colcal_regs.sv WORK
     Found 7543 $equiv cells in equiv:
       Of those cells 7543 are proven and 0 are unproven.
       Equivalence successfully proven!          (exit 0, 3 min)
   mutant 1: gmax written from the OLIM word     -> 112 unproven, exit 1
   mutant 2: lane selects only for even offsets  -> 80 unproven, exit 1

Bench on the changed RTL (``signoff run --only lock,design,bench,coverage,
mutants``): lock, design, bench (16 of 16), coverage and mutants pass.
Revision B's patch was rebased on the change (its ``SKIP_MULT`` register
takes its merged word from ``top_written``); revision B's bench passes
(16 of 16) and its coverage passes.

Rebuild through the stages
==========================

``make`` from synthesis in an empty build folder, at fb583fb for synthesis
to scan and at b1c8824 from the clock tree on (the clock tree stage was
restarted a minute in with the change below), then ``make eco`` at 31973f7
(ECO_REPAIR=1, the default). Wall times are the stage databases' times.

.. code-block:: text

   synthesis            53,423 cells (closure 3: 53,805)              3 min
   floorplan, grid, global placement                                   1 min
   placement            WNS -0.031 ns after repair (lanes), control
                        (the register file) +5.499; 44%               10 min
   scan                 16 chains                                      4 min
   clock tree           47 gates upsized; 106 branch buffers toward
                        8.764 ns at ss; 784 clock-pin buffers; 3
                        capture delay buffers; 102 SRAM pin delay
                        cells; axi_clk aligned by 36 buffers (mean
                        8.499 ns against core_clk's 8.430)
                        before repair -4.530 / hold -1.120 ns
                        after repair  +0.007 / hold +0.043 ns, 45%     8 min
   global routing       50 overflow; before repair -1.958 / -0.952 ns
                        after repair -0.354 / -0.562 ns (hold at ss,
                        u_regs.acc_wdata[28], RSZ-0064)               56 min
   global routing       fresh route 57 overflow; before repair
   repair                 -2.263 / -0.622 ns; after setup repair
                          -0.800 ns (u_memport3.coef_din[19]); after
                          the final route -4.795 / -0.319 ns          42 min
   routing              46,085 -> 18,197 -> 14,485 -> 1,695 -> 296 ->
                        102 -> 32 -> 12 -> 3 -> 3 -> 0 markers;
                        antennas 224 nets -> 1 -> 0                   35 min
   ECO                  on extraction before: -4.058 / -0.233 ns,
                        329 slew and 14 capacitance pins; repair_design
                        16 buffers, 80 resized; setup to -3.379 ns
                        (RSZ-0062); hold 103 endpoints, 100 buffers,
                        +0.021; hold mend 0; 478 nets rerouted; 0
                        markers, 0 antenna nets                        16 min

Against closure 3 at the same points: global routing before repair
-4.275 -> -1.958 ns (-2.263 on the fresh route of the repair stage), and
no register-file path among the failing endpoints on extraction.

The hold repair of the global routing stage took 30 of its 56 minutes for
6 buffers and 67 resized cells: with the global routes as the parasitic
source, each delay insertion updates the routes of its nets, and each update
checks the edge usage of the whole grid (stack samples: ``RepairHold::
makeHoldDelay`` -> ``EstimateParasitics::updateParasitics`` ->
``GlobalRouter::updateDirtyRoutes`` -> ``FastRouteCore::
check2DEdgesUsage``).

Overflow and detours
--------------------

The fresh route of the repair stage ended with 57 overflow in three
global-routing cells, each one track over, at the top of the lower macro
row in its first gap (x 814 to 842 um, y 787 to 794 um): vertical demand of
the register file's settings (``lambda``, ``mu``) and status nets into band
B. Detailed routing was started on it, against the rule of starting it only
with no overflow, because no time was left in this run for another
placement; it converged to 0 markers.

The final route of the repair stage, after the setup repair, sent two nets
round the congestion, and they set the slack on extraction:

.. code-block:: text

   net8434 (u_regs.fill_busy's wire buffer, wire8528/A): pins at
     (1217, 370) and (1166 to 1223, 881 to 889) um, 220 guides over
     7,431 um; 5.11 ns slew on extraction, 4.01 ns of delay
   _36676_ (_78001_/X to _78002_/A): two pins 555 um apart, 105 guides
     over 4,526 um
   worst on extraction before the ECO: u_regs.fill_busy to the SRAM
     ports' clock gate _73564_/GATE, -4.058 ns (the gate's clock comes
     6.47 ns at ss, the register's 9.23 ns)

On extraction before the ECO (the ECO stage's own ss extraction of the
routed database), 14 endpoints missed setup: 13 from ``u_regs.fill_busy``
(seven clock gates of the memory ports, their write enables, selects and
masks) and one from ``u_lane2.die_column`` to ``u_qual.qualified``.

How many nets detour
--------------------

Read on the routed database before the ECO (``route.odb``), from each
signal net's global-routing guides against its pins' bounding box (a query
of this record, not a flow step; the sum of the guide boxes' sides counts a
net once on each layer it uses, so a straight net reads two to four times
its length):

.. code-block:: text

   guides over 4 x the pins' box + 500 um: 419 nets
   guides over 6 x the pins' box + 500 um: 258 nets
   guides over 8 x the pins' box + 500 um: 131 nets, most with pins 0.45 to
     0.7 mm apart on 4.3 to 6.6 mm of guides (net3187, which drives the
     4.2 ns slew pins _79175_/A and its five neighbours: 688 um, 6,169 um)

``scripts/row_crossings.tcl`` on the global routing repair stage's database
(its final routes) counts the nets that cross each row in each channel
against the vertical tracks that the straps leave free:

.. code-block:: text

   row    channel         x0        x1   met2   met4   free    nets
   upper  end0         15.18     62.70     95     47    142      16
   upper  gap1        753.80    894.84    285    141    426     165
   upper  gap2       1585.94   1726.52    284    139    423     209
   upper  gap3       2417.62   2558.66    285    140    425     139
   upper  end4       3249.76   3297.28     93     46    139       8
   lower  end0         15.18     62.70     95     47    142      99
   lower  gap1        753.80    894.84    285    141    426     282
   lower  gap2       1585.94   1726.52    284    139    423     273
   lower  gap3       2417.62   2558.66    285    140    425     279
   lower  end4       3249.76   3297.28     93     46    139      12

The lower row's gaps carry 64 to 66% of their free tracks, about 85% of
what the global router's layer adjustments (met2 0.3, met4 0.1) leave, and
its west end channel 99 nets on 142 tracks, where the upper row's carries
16: the detours go round the row's west end. Pins 0.45 to 0.7 mm apart are
the distance from band A to band B across the lower macro row. So the detours are not two unlucky nets: a hundred or more
nets that cross the lower row are routed round it instead of through its
gaps, whose mouths are full (57 overflow). Rerouting them in the ECO stage
would meet the same full mouths, so no ECO probe was run. This is item 1 of
the routability work in front of timing: the crossings against the free
tracks of the gaps, counted above. Routing over the macros cannot take them:
the SRAM abstract itself obstructs met3 and met4 over 98% of each macro
(runs/route_1.rst). Fewer crossings (placement that keeps the settings by
the lanes and engine that read them) or wider gaps must.

Revision B on closure 4
=======================

Revision B's patch on fb583fb, on revision A's grid database of this rebuild
(``make revb-global_route``, its own build folder): its bench passes 16 of 16
runs, coverage and mutants pass (``signoff run signoff/colcal_revb.toml
--only design,bench,coverage,mutants``).

.. code-block:: text

   placement        -2.170 ns (engine), 44%
   clock tree       -2.907 / hold +0.050 ns after repair
   global routing   before repair -7.008 / -2.615 ns, after -4.941 / -0.491
                    ns, 65 overflow

Its worst path after repair at global routing runs from
``u_engine.lane_select1_q[3]`` to ``u_engine.new_defect_q[2]``: about 15 ns of
logic at ss in one cycle (the running mean's multiple, the compare and the
skip count), against 12.5 ns less the clock tree's skew. Revision B needs its
defect decision split over two cycles before its layout can close; it was not
routed.

Sign-off
========

``make signoff-command`` on the ECO database (``signoff run
signoff/colcal.toml -j 8``, 45 minutes), and our own checks on the same
database:

.. code-block:: text

   SIGNOFF FAIL colcal (not signed off): 24 passed; failed: antenna; open:
     slack, clocks, electrical, record
   antenna: both items pass; it failed only on the pending row for antenna
     nets, which had nothing left under it and is removed
   fail setup/func/ss_100C_1v60: -3.6678 ns, u_regs.fill_busy/Q to
     _73564_/GATE; 9 of 23560 endpoints miss
   fail hold/func/tt_025C_1v80: -0.045402 ns, u_lane3.armed/Q to
     u_lane3.l2_armed/SCD; 1 endpoint (ff: -0.060234 ns, 2 endpoints):
     a scan hop on a bare wire (0.21 ns), launched on the free tree at
     3.097 ns at ff and captured behind lane 3's clock gate at 3.403 ns
   fail slew/func/ss_100C_1v60: 1601 pins over; worst wire8528/A 5.248 ns
   fail capacitance/func/ss_100C_1v60: 9 pins over; worst _78001_/X 555.7 fF
   fail port_skew/func/ss_100C_1v60/core_clk: 0.50251 ns (at most 0.5),
     u_regs.g_lane_counters[2].u_clip.count[11]/CLK; 1 of 198
   fail slew/func/tt_025C_1v80 (clocks): 170.31 ps, u_memport1.coef_rdata_q[20]/CLK;
     27 of 11564 pins over
   pass: routing, DRC, LVS, rtl, equiv, crossings, gatesim, bench,
     coverage, mutants, IR, power, and the rest

   make scan-shift               SCAN PASS (16 of 16 chains)
   make four-state               XCHECK PASS
   make utilization              UTILIZATION PASS
   make check-floorplan-final    FAIL utilization 45.63%, at most 43.0%;
                                 FAIL read_address 33.7 um (hold12657)
   make clock-arrival-final      ss: FAIL (4) balance u_coef2 clk1 0.553,
                                   u_cov2 clk1 0.615, u_cov2 clk0 0.871,
                                   u_cov3 clk1 0.522 ns; port registers
                                   0.370 ns from the mean
                                 tt: PASS
                                 ff: FAIL (2) capture margin u_coef0 dout0
                                   -0.039 ns, u_cov1 dout1 -0.013 ns

The routed database before the ECO, streamed and signed off the same way
(ECO_REPAIR=0, -j 4): setup -4.058 ns on 14 endpoints, equal to the ECO
stage's own figure on its extraction; hold -0.233 ns at ss, -0.154 at tt
(23 endpoints); 1,967 slew pins at ss; DRC passes. The ECO's repair took
setup to -3.668 ns and hold to -0.060 ns, and cut the slew pins to 1,601.

Against closure 3's sign-off: setup -6.205 -> -3.668 ns, endpoints
1,326 -> 9; hold at ss -0.239 ns -> met, at ff -0.109 -> -0.060 ns; clock
pins over 150 ps at tt 47 (414 ps) -> 27 (170 ps); antenna 2 nets -> 0;
slew pins at ss 1,322 -> 1,601 (the detoured nets and their diodes, where
closure 3's were the test_mode net); port skew pass -> 0.503 ns.

The routed layout is runs/routed_closure_4.png.

Next, from these figures: the crossings of the lower macro row against the
gaps' free tracks, before any further placement;
the axi_clk tree aligned to the registers on the crossing rather than to the
mean of core_clk; the SRAM pins' last delay step sized to land inside the
0.25 to 0.5 ns window.
