# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout](runs/routed_closure_4.png)

## Targets and measured results

Revision A is **not signed off**, and neither is revision B. The last whole
`signoff` run is closure 4's (runs/closure_4.rst): revision A rebuilt by make
from synthesis, with a register file whose write enables and read mux take
selects decoded with the request and whose registers merge written bytes into
their own value (proven equivalent to the previous register file), through
every stage and the ECO stage's repair. Routing, DRC, LVS, rtl and antennas
pass, and 24 checks pass (antenna failed only on a stale pending row). Setup misses by 3.7 ns on 9 endpoints, all behind
one net that the last global route sent 7.4 mm round a congested gap of the
lower macro row; hold misses by 0.06 ns on 2 endpoints; slew on the detoured
nets, one port register 3 ps over its skew limit and 27 clock pins over
150 ps stay open. The register file's write path, which failed closure 3 by
6.2 ns, no longer fails. Revision B's bench passes 16 of 16 runs; its layout
reached global routing. Figures on SRAM paths are estimates from the
typical-only model.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 12 of 12 pass, 24.8 s | CI run, 29a47d9 |
| coverage | 90% of lines and branches | 100% and 100% (five unreachable points excluded) | CI run, 29a47d9 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | CI run, 29a47d9 |
| pixels per cycle | at least 4.0 | 4.0 | CI run, 29a47d9 |
| updates per cycle | at least 1.0 | 1.0 | CI run, 29a47d9 |
| latency, pin to pin | 8 cycles, spread 0 | 8 to 8 | CI run, 29a47d9 |
| four-state check of control outputs after reset | no unknown | none (closure 4; revision B: none, with its own ID) | `make four-state`, closure 4, 31973f7; `make revb-four-state`, f85dbbb |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | closure 4 sign-off: -3.668 ns (9 endpoints, u_regs.fill_busy to the memory ports' clock gate _73564_/GATE, through a net detoured to 7.4 mm); closure 3: -6.205 ns (1,326 endpoints, the register file's write path) | whole `signoff` run, closure 4, fb583fb to 31973f7; whole `signoff` run, closure 3, stages of 0ad5b79 |
| hold at ss, tt and ff | >= 0 | closure 4 sign-off: met at ss, -0.045 ns at tt (1 endpoint), -0.060 ns at ff (2 endpoints, u_lane3.armed to u_lane3.l2_armed/SCD); closure 3: -0.239 ns at ss | whole `signoff` run, closure 4, fb583fb to 31973f7; whole `signoff` run, closure 3, stages of 0ad5b79 |
| clock arrival at port registers (own script) | within 0.5 ns of the mean | 0.370 ns at ss on closure 4's routed database with the sign-off extraction | `make clock-arrival-final`, closure 4, 31973f7 |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | closure 4, routed, sign-off extraction: tt passes; at ss 4 of 16 pins over 0.5 ns (u_cov2 clk0 0.871 ns); at ff read-capture margin -0.039 ns (u_coef0 dout0) and -0.013 ns (u_cov1 dout1) | `make clock-arrival-final`, closure 4, 31973f7 |
| clock-pin slew at tt | 150 ps | closure 4 sign-off: 170 ps on 27 pins (u_memport1.coef_rdata_q[20]); closure 3: 414 ps on 47 | whole `signoff` run, closure 4, fb583fb to 31973f7; whole `signoff` run, closure 3, stages of 0ad5b79 |
| port-register skew (`signoff` clocks) | 0.5 ns | closure 4 sign-off: 0.503 ns at ss on 1 of 198 port registers (u_regs.g_lane_counters[2].u_clip.count[11]); closure 3: pass | whole `signoff` run, closure 4, fb583fb to 31973f7; whole `signoff` run, closure 3, stages of 0ad5b79 |
| scan shift through 16 chains of the routed netlist | every chain returns the pattern | 16 of 16 (closure 4) | `make scan-shift`, closure 4, 31973f7 |
| utilization (own script, routed) | frozen outline, reported beside 43% at freeze | 45.63% on closure 4 beside 43.0% at freeze (outline equal to the frozen one; the own utilization script passes, the floorplan check's utilization item, which still holds the routed design to 43.0%, fails) | `make utilization` and `make check-floorplan-final`, closure 4, 31973f7 |
| global routing | no overflow | closure 4: 50 overflow in the global routing stage, 57 on the repair stage's fresh route (three cells one track over, at the first gap's mouth of the lower macro row); closure 3: 0 | global routing and global routing repair, closure 4, b1c8824; closure 3 |
| detailed routing | no marker | 0 markers (closure 4: 46,085 in the first round, ten rounds, 21 minutes; ECO reroute 0) | routing and ECO, closure 4, b1c8824 and 31973f7 |
| routing, DRC, LVS, rtl (`signoff`) | clean | pass | whole `signoff` run, closure 4, fb583fb to 31973f7 |
| antennas | no net over a rule | closure 4 sign-off: pass (224 nets after the first routing round, 0 after two repair rounds); closure 3: 2 nets | whole `signoff` run, closure 4, fb583fb to 31973f7 |
| electrical | Liberty and SDC limits | closure 4: 1,601 pins over 1 ns slew at ss, about 1,000 of them antenna diodes on the same detoured nets (wire8528/A 5.25 ns), 9 over capacitance; closure 3: 1,322 on the test_mode net | whole `signoff` run, closure 4, fb583fb to 31973f7; closure 3 |
| `signoff` checks passed | all | closure 4: 24 passed, and antenna's two items pass (it failed only on a pending row with nothing left under it, now removed); open: slack, electrical, clocks, record | whole `signoff` run, closure 4, fb583fb to 31973f7 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 4.44 mW from Liberty plus 1.6 mW added, 6.04 mW each (estimate) | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | 0.04% VDD, 0.03% VSS at 90.8 mW, fed over the 120 met5 pin shapes of each rail | whole `signoff` run, routing 1, 68154ee |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | all built from the routed database of the first pass by `make views` (6 minutes) | routing 1, 8c6cf0c |
| instances | about 35,000 (ceiling 70,000) | 53,423 synthesised (closure 4) | synthesis, fb583fb |
| outline | 3:2, 43% utilization, end channels of 50 um or more | 3,312.57 x 2,208.38 um (7.315 mm2), gaps about 149 um, end channels 51.52 um; placement 4 and the floorplan check pass | placement 4, 3c5d3f5 |
| signal layers | met1 to met4 | met1 to met4 (floorplan check) | placement 3, aca78bc |
| revision B, engine's defect loop | WNS >= 0 | closure 4's floorplan: -2.170 ns after placement, -2.907 ns after its clock tree, -4.941 ns after repair at global routing (65 overflow), u_engine.lane_select1_q to u_engine.new_defect_q, about 15 ns of logic at ss in one cycle | revision B stages, closure 4, fb583fb to b1c8824 |

Figures on SRAM paths are estimates from the macro's typical-only model.

## Status

Closed: the specification, interface and review table (doc/), the bit-exact
model, the RTL of every unit at full size (frozen; the register file's decode and
byte merge restructured in closure 4, proven sequentially equivalent by
`scripts/regs_equiv.sh`), the self-checking testbench
at full coverage, both modes' constraints, and a flow that runs every stage:
synthesis, floorplan, power grid, placement, scan stitching (16 chains by
location), clock trees with the gated branches, SRAM pins and `axi_clk`
balanced to the register tree, timing repair at ss and ff, global and detailed
routing, antenna repair, fill, GDS and hand-off view targets. Our own checks
(scan shift, four-state simulation, utilization, clock arrival, floorplan) run
from `make signoff` and each fails on its bad input; clock arrival is judged
there on the routed database with the sign-off command's extracted
parasitics. Closure 4, built by make from synthesis, routed to 0 markers and
passes routing, DRC, LVS, rtl and antennas in the sign-off command; scan
shift (16 of 16 chains), four-state simulation and utilization pass on it.

Open, each listed in `signoff/pending` with its figure:

- Detoured global routes. The global routing repair stage's fresh route left
  57 overflow in three cells at the first gap's mouth of the lower macro row,
  and its final route, after the repair, sent two nets round the congestion
  (net8434 of `u_regs.fill_busy`, pins 0.52 mm apart, on 7.4 mm of guides;
  `_36676_`, 0.56 mm, on 4.5 mm). They set closure 4's setup (-3.668 ns, 9
  endpoints, the memory ports' clock gates) and most of its slew pins
  (1,601 at ss, about 1,000 of them antenna diodes on those nets). The ECO
  stage's repair on extraction did not mend them (-3.379 ns on its own
  figures). Counted on the routed database, about 130 nets whose pins lie
  0.45 to 0.7 mm apart across the lower macro row run on 4 to 7 mm of
  guides: the lower row's gaps carry 64 to 66% of their free tracks and
  turn at their mouths, and the detours go round the row's west end (99 nets
  on its 142 tracks). The SRAM abstract itself obstructs 98% of met3 and
  met4 over each macro, so fewer crossings or wider gaps must take them.
  Detailed routing was started on the 57 overflow for lack of time for
  another placement.
- Hold on 1 and 2 endpoints at tt and ff (-0.060 ns): a scan hop on a bare
  wire from a register on the free tree to one behind lane 3's clock gate,
  0.30 ns later at ff, which the ECO stage's repair on its extraction before
  the reroute left. Port skew 3 ps over on one port register, 27 clock pins
  at 170 ps against 150 ps at tt.
- SRAM clock pins (own clock-arrival check on the routed database): at ss
  four pins come more than 0.5 ns after the mean of their capture registers
  (up to 0.871 ns), and at ff two read ports lose their capture margin (up
  to -0.039 ns); the clock tree stage pads the pins on estimated wires.
- The hold repair on global routes takes half of the global routing stage
  (30 minutes for 6 buffers): each insertion updates the global routes and
  checks the whole grid's usage. The axi_clk tree is aligned to the mean of
  core_clk, while the register file's request registers sit on a gated
  branch 1.3 ns later at ss (u_regs.acc_wdata, -0.562 ns of hold at global
  routing, left by repair_timing; the ECO stage now mends such endpoints
  with a delay cell).
- The clock tree is 8.4 to 8.8 ns deep at ss: the engine's gated branch spans
  the die, and the builder pads the other branches to match; a rebalancing
  on STA's arrivals was tried and was worse (runs/closure_3.rst).
- The floorplan check on closure 4 fails read_address (a hold buffer 33.7 um
  from addr1 against 30) and its utilization item (45.63% against the freeze
  figure of 43.0%). `runs/signoff.csv` is not recorded while timing is
  missed.
- Revision B: bench, model and specification are complete; on closure 4's
  floorplan its layout reached global routing (-4.941 ns after repair, 65
  overflow). Its defect decision (from `u_engine.lane_select1_q` to
  `u_engine.new_defect_q`) takes about 15 ns of logic at ss in one cycle;
  no revision B sign-off, views or release 1.0 yet.
- The 32-bit covariance word needs the lane's pivot within about one standard
  deviation of the raw spread (specification, "Covariance word").

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, vector check, `signoff` on lock, design and bench, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make scan`, `make cts`, `make global_route`, `make route`, `make eco` | one flow stage each, from the stage before; a stage runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS, the `signoff` command on it, and our own checks: scan shift, four-state simulation, utilization, clock arrival and the floorplan check (use `make -k` to run them all whatever fails) |
| `make views` | hand-off views of the routed database: GDS, LEF abstract, Liberty for each corner, netlist, SPEF for each corner, SDC and pin order |
| `make model` | the model's tests (`python3 -m pytest model -q`) |
| `make vectors` | regenerate tests/cases from the model |

The build folder is `build/`, which may be a link to a cache folder.

Tools the project needs, as installed on the machine: `signoff` (the sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy
and pytest, and the sky130A kit with `sky130_fd_sc_hd` and
`sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the SRAM simulation model |
| model/ | the bit-exact Python model, its tests and the vector generator |
| tests/cases/ | vectors generated by the model, and bad inputs for the project's own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script per flow stage, and the shared settings |
| scripts/ | the project's own checks and helpers |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures and report excerpts |
