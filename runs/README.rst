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
   * - clock tree 1, trial outline
     - 370fcab
     - clock tree, timing repair
     - +0.054
     - 0
     - +0.05 (estimate)
     - not run
     - not run
     - 48.0%
     - clock_tree_1.rst
   * - clock tree 2, trial outline
     - 370fcab
     - clock tree, timing repair
     - -0.272
     - -0.445
     - +0.05 (estimate)
     - not run
     - not run
     - 48.0%
     - clock_tree_2.rst
   * - global routing 1, trial outline
     - 370fcab
     - global routing, stopped
     - 
     - 
     - 
     - 34,709
     - not run
     - 48.0%
     - global_route_1.rst
   * - placement 3, solved outline
     - aca78bc
     - detailed placement
     - +0.114
     - 0
     - not run
     - not run
     - not run
     - 42.2%
     - placement_3.rst
   * - clock tree 3, solved outline
     - aca78bc
     - clock tree, timing repair
     - +0.242
     - 0
     - +0.021 (estimate)
     - not run
     - not run
     - 43.1%
     - clock_tree_3.rst
   * - global routing 2, solved outline
     - fd2d735
     - global routing
     - 
     - 
     - 
     - 847
     - not run
     - 43.1%
     - global_route_2.rst
   * - detailed routing 1 and sign-off 1, solved outline
     - 68154ee
     - fill, GDS, whole sign-off run
     - -13.016 (extracted)
     - 
     - -1.182 at ss, -0.443 at ff
     - 847
     - 74,173 router markers; DRC 14 of 17 rules fail
     - 43.29%
     - route_1.rst, signoff_1.rst
   * - placement 4, widened gaps, padding
     - 3c5d3f5
     - detailed placement
     - +0.316
     - 0
     - not run
     - not run
     - not run
     - 42%
     - placement_4.rst
   * - clock tree 4, upsized gates, port buffer
     - 3c5d3f5
     - clock tree, timing repair
     - +0.066
     - 0
     - +0.039 (estimate)
     - not run
     - not run
     - 43%
     - clock_tree_4.rst
   * - global routing 3
     - 3c5d3f5
     - global routing; repair ran, antenna repair stopped (GRT-0232)
     - -3.246 before repair
     - -62.9 before repair
     - -1.292 before repair
     - 153
     - not run
     - 
     - global_route_3.rst
   * - closure 1: global routing repair 1, routing 2, sign-off (ECO_REPAIR=0)
     - e00d14f
     - whole sign-off run
     - -7.983 (extracted)
     - -6009.9 (extracted)
     - -0.965 at ss, -0.408 at ff
     - 0
     - 0 router markers; DRC, LVS pass
     - 43.81%
     - closure_1.rst
   * - placement 6, fitted layer RC, scan enables parked
     - e308f04
     - detailed placement
     - -0.149
     - -1.653
     - not run
     - not run
     - not run
     - 43%
     - closure_2.rst
   * - clock tree 8, clock pin buffers, capture delay
     - d0e4dba
     - clock tree, timing repair
     - -0.175
     - -0.474
     - +0.047 (estimate)
     - not run
     - not run
     - 45%
     - closure_2.rst
   * - global routing probe, resistance-aware, clock tree 8
     - cef7243
     - global routing, before repair
     - -1.274
     - -232.6
     - -0.125
     - 0
     - not run
     - 45%
     - closure_2.rst
   * - global routing 8, tie cells, repair before routing
     - cefc204
     - global routing; repair stopped
     - -18.072 before repair
     - -9710.3 before repair
     - -4.082 before repair
     - 16
     - not run
     - 
     - closure_2.rst
   * - global routing 9, placement density 0.30
     - cefc204 with density 0.30
     - global routing, before repair
     - -5.823 before repair
     - -2681.8 before repair
     - -0.543 before repair
     - 0
     - not run
     - 45%
     - closure_2.rst
   * - closure 3 first sign-off: global routing 9 repaired, routed, ECO_REPAIR=0
     - bb5e9af to 0ad5b79, stages run one by one
     - sign-off (SIGNOFF OPEN, 24 passed)
     - -6.205
     - -3231
     - -0.239 (ss), -0.109 (ff)
     - 0
     - pass (0 markers)
     - 46%
     - closure_3.rst
   * - register file in a band A box
     - 0ad5b79 with the box (not kept)
     - global routing, before repair
     - -51.404 before repair
     - 
     - 
     - 44,487
     - not run
     - 
     - closure_3.rst
   * - register file in a band B box
     - 0ad5b79 with the box (not kept)
     - global routing, before repair
     - -17.433 before repair
     - -6121.2 before repair
     - -5.494 before repair
     - 6,345
     - not run
     - 45%
     - closure_3.rst
   * - closure 4 placement, register file decode taken with the request
     - fb583fb
     - detailed placement
     - -0.031
     - -0.073
     - not run
     - not run
     - not run
     - 44%
     - closure_4.rst
   * - closure 4 clock tree
     - b1c8824
     - clock tree, timing repair
     - +0.007
     - 0
     - +0.043 (estimate)
     - not run
     - not run
     - 45%
     - closure_4.rst
   * - closure 4 global routing
     - b1c8824
     - global routing, after repair
     - -0.354 (-1.958 before repair)
     - -0.778
     - -0.562 (ss)
     - 50
     - not run
     - 45%
     - closure_4.rst
   * - closure 4 global routing repair
     - b1c8824
     - fresh route, repair, final route
     - -4.795 after the final route (-2.263 on the fresh route)
     - -24.0
     - -0.319
     - 57 (fresh route)
     - not run
     - 46%
     - closure_4.rst
   * - closure 4 routing and ECO
     - b1c8824, ECO 31973f7
     - ECO on extraction, detailed routing
     - -4.058 before the ECO (extraction)
     - -16.1 before the ECO
     - -0.233 before the ECO
     - 
     - 0 markers
     - 
     - closure_4.rst
   * - closure 4 sign-off: make from synthesis, ECO stage with repair
     - fb583fb to 31973f7
     - sign-off (SIGNOFF FAIL on a stale antenna row, 24 passed; open: slack, clocks, electrical, record)
     - -3.668
     - -12.3
     - -0.045 (tt), -0.060 (ff)
     - 57 (repair stage's fresh route)
     - pass (0 markers)
     - 45.63%
     - closure_4.rst
   * - closure 5 placement at density 0.40, register file held by its readers
     - 220f4bd
     - detailed placement
     - -0.283
     - -0.743
     - not run
     - not run
     - not run
     - 44%
     - closure_5.rst
   * - closure 5 global routing at density 0.40 (stopped in repair)
     - b9c19cd
     - global routing, before repair
     - -17.583 before repair
     - -1,695
     - -2.624
     - 33
     - not run
     - 45%
     - closure_5.rst
   * - closure 5 placement, macro rows moved out
     - 4681eec
     - detailed placement
     - -0.125
     - -0.253
     - not run
     - not run
     - not run
     - 44%
     - closure_5.rst
   * - closure 5 clock tree
     - 4681eec
     - clock tree, timing repair
     - -0.937
     - -1.18
     - +0.049 (estimate)
     - not run
     - not run
     - 45%
     - closure_5.rst
   * - closure 5 global routing
     - 4681eec
     - global routing, after repair
     - -0.515 (-1.280 before repair)
     - -0.866
     - +0.050 (ss)
     - 0
     - not run
     - 45%
     - closure_5.rst
   * - closure 5 global routing repair
     - 4681eec
     - fresh route, repair, final route
     - -0.207 after the final route (-0.504 on the fresh route)
     - -0.527
     - +0.002
     - 0 (fresh route)
     - not run
     - 45%
     - closure_5.rst
   * - closure 5 routing and ECO
     - 4681eec, ECO 95d0b8c
     - ECO on extraction, detailed routing
     - +0.037 before the ECO (extraction)
     - 0 before the ECO
     - -0.116 before the ECO
     - 
     - 0 markers
     - 
     - closure_5.rst
   * - closure 5 sign-off, revision A
     - stages of 4681eec, ECO 95d0b8c, sign-off 043f979
     - sign-off (SIGNOFF FAIL, 25 passed; failed: rtl, slack, electrical, record)
     - -0.442
     - -1.056
     - met
     - 0
     - pass (0 markers)
     - 45.43%
     - closure_5.rst
   * - closure 5 revision B, global routing
     - 9f27414
     - global routing, after repair
     - -0.357 (-1.367 before repair)
     - -2.319
     - +0.050
     - 0
     - not run
     - 46%
     - closure_5.rst
   * - closure 5 sign-off, revision B
     - stages of 9f27414, ECO 95d0b8c, sign-off 043f979
     - sign-off (SIGNOFF FAIL, 25 passed; failed: rtl, slack, clocks, electrical, record)
     - -0.058
     - -0.145
     - met
     - 0
     - pass (0 markers)
     - 45.93%
     - closure_5.rst
   * - closure 6 placement, register bits kept by synthesis
     - 9579a84
     - detailed placement
     - -0.340
     - -1.702
     - not run
     - not run
     - not run
     - 54,032 cells, 44%
     - closure_6.rst
   * - closure 6 clock tree
     - 9579a84
     - clock tree, timing repair
     - -0.550
     - -0.552
     - +0.050
     - not run
     - not run
     - 45%
     - closure_6.rst
   * - closure 6 global routing
     - 9579a84
     - global routing, after repair
     - -0.147 (-0.788 before repair)
     - -0.147
     - +0.050
     - 0
     - not run
     - 45%
     - closure_6.rst
   * - closure 6 global routing repair
     - 9579a84
     - fresh route, repair, final route
     - -0.024
     - -0.024
     - +0.032
     - 0
     - not run
     - 45%
     - closure_6.rst
   * - closure 6 routing and ECO 5, revision A
     - stages of 9579a84, ECO c8c3d45
     - ECO in three rounds on extraction, detailed routing
     - +0.189 before the ECO, +0.184 after round 2 (extraction)
     - 0
     - -0.023 before, -0.015 after round 2, mended in round 3
     - 
     - 0 markers
     - 45.37%
     - closure_6.rst
   * - closure 6 revision B, global routing repair
     - 9579a84
     - fresh route, repair, final route
     - -0.856
     - -4.537
     - -0.011
     - 0
     - not run
     - 46%
     - closure_6.rst
   * - closure 6 routing and ECO 5, revision B
     - stages of 9579a84, ECO c8c3d45
     - ECO in three rounds on extraction, useful skew, detailed routing
     - -0.210 before the ECO, -0.056 after round 2 (extraction)
     - -0.678 before the ECO
     - -0.014 before, +0.079 after round 2
     - 
     - 0 markers
     - 
     - closure_6.rst
   * - closure 6 sign-off, revision A
     - stages of 9579a84, ECO c8c3d45, sign-off c8c3d45
     - sign-off (SIGNOFF FAIL, 28 passed; failed: antenna)
     - +0.184
     - 0
     - +0.083 (ff)
     - 0
     - pass (0 markers)
     - 45.37%
     - closure_6.rst
   * - closure 6 sign-off, revision B
     - stages of 9579a84, ECO c8c3d45, sign-off c8c3d45
     - sign-off (SIGNOFF FAIL, 29 passed; failed: electrical)
     - +0.012
     - 0
     - +0.077 (ff)
     - 0
     - pass (0 markers)
     - 45.93%
     - closure_6.rst
   * - closure 7 ECO stage, revision A
     - stages of 9579a84, ECO aeac464
     - ECO in three rounds on extraction, antenna repeaters, detailed routing
     - +0.189 before the ECO, +0.184 after round 3 (extraction)
     - 0
     - -0.023 before, +0.083 after round 3
     - 
     - 0 markers, 0 antenna nets
     - 45.37%
     - closure_7.rst
   * - closure 7 sign-off, revision A
     - stages of 9579a84, ECO aeac464, sign-off 0d04141
     - sign-off (SIGNOFF PASS, 29 passed)
     - +0.184
     - 0
     - +0.083 (ff)
     - 0
     - pass (0 markers)
     - 45.37%
     - closure_7.rst
   * - closure 7 ECO stage, revision B
     - stages of 9579a84, ECO aeac464
     - ECO in four rounds on extraction, useful skew, detailed routing
     - -0.210 before the ECO, +0.066 after round 4 (extraction)
     - -0.678 before the ECO, 0 after
     - -0.014 before, +0.077 after round 4
     - 
     - 0 markers, 0 antenna nets
     - 45.93%
     - closure_7.rst
   * - closure 7 sign-off, revision B
     - stages of 9579a84, ECO aeac464, sign-off 0d04141
     - sign-off (SIGNOFF PASS, 30 passed)
     - +0.066
     - 0
     - +0.077 (ff)
     - 0
     - pass (0 markers)
     - 45.93%
     - closure_7.rst
   * - closure 7 second build, make -k -j2 signoff from an empty build folder
     - 0d04141
     - both revisions to GDS in 2 h 22 min; revision A sign-off (SIGNOFF FAIL: electrical, and stale pending rows); revision B sign-off killed for memory
     - revision A +0.204, revision B +0.088 after the ECO (extraction)
     - 0
     - revision A +0.058, revision B +0.087 after the ECO
     - 
     - 
     - 
     - closure_7.rst
   * - closure 8 build from an empty build folder, synthesis to routing
     - 115926e
     - both revisions routed in 81 min
     - revision A -0.122, revision B -1.012 after global-route repair (estimates)
     - 
     - revision A +0.040, revision B -0.012 after global-route repair
     - 0
     - 0 markers after detailed routing
     - 
     - closure_8.rst
   * - closure 8 ECO stage, revision A
     - stages of 115926e, ECO 6e341a6
     - ECO in three rounds on extraction; round 4 not needed
     - +0.299 before the ECO, +0.280 after round 3 (extraction)
     - 0
     - -0.124 before, +0.063 after round 3
     - 
     - 0 markers
     - 
     - closure_8.rst
   * - closure 8 sign-off, revision A
     - stages of 115926e, ECO 6e341a6
     - sign-off (SIGNOFF FAIL: grid, routing, DRC, LVS at three mis-oriented read-address drivers; IR in error)
     - +0.280
     - 0
     - +0.062 (tt)
     - 0
     - fail (hvtp.1, nwell.1, nwell.2a)
     - 45.36%
     - closure_8.rst
   * - closure 8 ECO stage, revision B
     - stages of 115926e, ECO 5a41687
     - ECO in four rounds on extraction
     - -0.524 before the ECO, +0.100 after round 4 (extraction)
     - 0 after
     - -0.018 before, +0.074 after round 4
     - 
     - 0 markers
     - 
     - closure_8.rst
   * - closure 8 sign-off, revision B
     - stages of 115926e, ECO 5a41687
     - sign-off (SIGNOFF PASS, 30 passed)
     - +0.100
     - 0
     - +0.074 (ff)
     - 0
     - pass (0 markers)
     - 45.92%
     - closure_8.rst
   * - closure 8 sign-off, revision A again
     - stages of 115926e, ECO fa587ad
     - sign-off (SIGNOFF PASS, 29 passed)
     - +0.280
     - 0
     - +0.062 (tt)
     - 0
     - pass (0 markers)
     - 45.36%
     - closure_8.rst
   * - closure 9 probe, clock tree stage alone on closure 8's scan database
     - flow/cts.tcl as committed in 6332b36, run before the commit in a folder of its own
     - clock tree stage; read capture at ff +0.058 worst (was -0.023)
     - +0.007
     - 
     - +0.048
     - 
     - 
     - 45%
     - closure_9.rst
   * - closure 9 build, make -k -j2 signoff from an empty build folder, revision A
     - 6332b36
     - sign-off (SIGNOFF PASS, 29 passed), own checks pass; 2 h 19 min for both revisions
     - +0.123
     - 0
     - +0.051 (ff)
     - 0
     - pass (0 markers)
     - 45.36%
     - closure_9.rst
   * - closure 9 build, revision B
     - 6332b36
     - sign-off (SIGNOFF PASS, 30 passed), own checks pass
     - +0.066
     - 0
     - +0.063 (ff)
     - 0
     - pass (0 markers)
     - 45.92%
     - closure_9.rst
   * - closure 9 second build from an empty build folder, both revisions
     - c83ec7c (flow as 6332b36)
     - sign-off (SIGNOFF PASS, 29 and 30 passed), own checks pass; 2 h 21 min; final databases and GDS byte-identical to the first build
     - +0.123 (A), +0.066 (B)
     - 0
     - +0.051 (A, ff), +0.063 (B, ff)
     - 0
     - pass (0 markers)
     - 45.36%, 45.92%
     - closure_9.rst
   * - clock tree 5, probe 7: planned tree, clock tree stage alone on closure 9's scan database
     - flow/cts.tcl as committed in 4299e85, run before the commit in a folder of its own
     - clock tree stage; core_clk mean arrival 3.50 ns at ss on estimates; 526 hold buffers
     - +0.007
     - 0
     - +0.047
     - 
     - 
     - 45%
     - clock_tree_5.rst
   * - clock tree 5, probe 9: clkbuf_8 cluster buffers, no dummy loads
     - flow/cts.tcl of 4299e85 with the arguments of 2bb2ff7, in a folder of its own
     - clock tree stage to the built tree; clock power 21.4 mW estimated with closure 9's activity (probe 7: 25.6)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_5.rst
   * - closure 10 build, make -k -j2 signoff from an empty build folder, revision A
     - 2bb2ff7
     - sign-off (SIGNOFF FAIL on port skew alone, 0.592 ns), 2 h 24 min for both revisions
     - +0.392
     - 0
     - +0.099 (ff)
     - 0
     - pass (0 markers)
     - 44.87%
     - closure_10.rst
   * - closure 10 build, revision B
     - 2bb2ff7
     - sign-off (SIGNOFF PASS, 30 passed), own checks pass
     - +0.085
     - 0
     - +0.075 (ff)
     - 0
     - pass (0 markers)
     - 45.42%
     - closure_10.rst
   * - closure 10 second sign-off, ECO stage onward in the same build folder, revision A
     - a28cacf (ECO step of 40d8b34)
     - sign-off (SIGNOFF PASS, 29 passed), own checks pass; final databases identical in a clone at a longer path
     - +0.391
     - 0
     - +0.099 (ff)
     - 0
     - pass (0 markers)
     - 44.87%
     - closure_10.rst
   * - closure 10 second sign-off, revision B
     - a28cacf (ECO step of 40d8b34)
     - sign-off (SIGNOFF FAIL on one clock-pin slew item, 177 ps at u_core_rst.sync_q[0]); own checks pass, clock arrival run by hand
     - +0.085
     - 0
     - +0.075 (ff)
     - 0
     - pass (0 markers)
     - 45.42%
     - closure_10.rst
   * - closure 11 first build, empty build folder
     - d258485
     - clock tree stage (stopped: u_coef0 dout1 reaches no capture register behind the forwarding mux)
     - 
     - 
     - 
     - 
     - 
     - 
     - closure_11.rst
   * - closure 11 first build, revision A
     - 7808d9f
     - sign-off (SIGNOFF FAIL on port skew, 0.510 ns at u_engine.e_q[6][3], and mutants, control 65%)
     - 
     - 
     - 
     - 0
     - pass (0 markers)
     - 
     - closure_11.rst
   * - closure 11 first build, revision B
     - 7808d9f
     - sign-off killed for memory after electrical failed (u_cov3 din0 at 1.116 ns at ss)
     - 
     - 
     - 
     - 0
     - 
     - 
     - closure_11.rst
   * - closure 11, ECO again, revision A
     - 91d50e3 (sign-off at 065e427)
     - sign-off (SIGNOFF PASS, 29 passed), own checks pass
     - +0.137
     - 0
     - +0.088 (ff)
     - 0
     - pass (0 markers)
     - 45.04%
     - closure_11.rst
   * - closure 11, ECO again, revision B
     - 065e427
     - sign-off (SIGNOFF PASS, 30 passed; the first run failed only on closure 10's stale pending row), own checks pass
     - +0.193
     - 0
     - +0.097 (ff)
     - 0
     - pass (0 markers)
     - 45.61%
     - closure_11.rst
   * - closure 12 first build, revision A
     - 76f9137 less the SRAM input models (not committed)
     - sign-off (SIGNOFF PASS, 29 passed); 10,772 diodes, 4,043 of them on SRAM nets
     - +0.155
     - 0
     - +0.081 (ff)
     - 0
     - pass (0 markers)
     - 
     - closure_12.rst
   * - closure 12 first build, revision B
     - 76f9137 less the SRAM input models (not committed)
     - ECO (slew missed on four u_cov3 din0 pins, up to 1.38 ns at ss)
     - 
     - 
     - 
     - 0
     - 
     - 
     - closure_12.rst
   * - closure 12, revision A
     - 76f9137
     - sign-off (SIGNOFF PASS, 29 passed), own checks pass
     - +0.110
     - 0
     - +0.089 (ff)
     - 0
     - pass (0 markers)
     - 45.07%
     - closure_12.rst
   * - closure 12, revision B
     - 76f9137
     - sign-off (SIGNOFF PASS, 30 passed), own checks pass
     - +0.117
     - 0
     - +0.097 (ff)
     - 0
     - pass (0 markers)
     - 45.65%
     - closure_12.rst
