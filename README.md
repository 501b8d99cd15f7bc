# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout](runs/routed.png)

## Targets and measured results

Revision A is **not signed off**, and neither is revision B. The last whole
`signoff` run is closure 1's (runs/closure_1.rst, commits 99f4d86 to e00d14f,
the routed database judged without the ECO repair): routing, DRC, LVS and rtl
pass, while setup, hold, electrical and clock checks and one antenna net stay
open, because every estimate before extraction used about half the real wire
load. Closure 2 (runs/closure_2.rst) rebuilt revision A on the layer RC fitted
to that extraction. It came within 0.18 ns of setup after the clock tree on
estimated wires (0.49 ns at the present placement density of 0.30), but global routing of band B, the logic between the two macro
rows, detours critical nets round the rows, so closure 2 has not been routed
in detail. Closure 3 (runs/closure_3.rst) routed closure 2's global routing
probe through the present repair and routing stages and ran the whole
`signoff` command on it: routing, DRC, LVS and rtl pass again with 24 checks
passing, port skew now passes, and setup (-6.2 ns, the register file's write
path across the lower macro row), hold on shift paths, electrical (the
test_mode net), 47 clock pins and 2 antenna nets stay open. Revision B's bench passes 16 of 16 runs, and its layout has reached
global routing. Figures on SRAM paths are estimates from the typical-only model.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 12 of 12 pass, 24.8 s | CI run, 29a47d9 |
| coverage | 90% of lines and branches | 100% and 100% (five unreachable points excluded) | CI run, 29a47d9 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | CI run, 29a47d9 |
| pixels per cycle | at least 4.0 | 4.0 | CI run, 29a47d9 |
| updates per cycle | at least 1.0 | 1.0 | CI run, 29a47d9 |
| latency, pin to pin | 8 cycles, spread 0 | 8 to 8 | CI run, 29a47d9 |
| four-state check of control outputs after reset | no unknown | none in 1,278 cycles (revision B: none, with its own ID) | whole `signoff` run, closure 1, e00d14f; `make revb-four-state`, f85dbbb |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | closure 3 sign-off: -6.205 ns (1,326 endpoints, u_regs.acc_addr to u_regs.gmax); closure 1 on extraction: -7.983 ns (1,676 endpoints), unrepaired; closure 2: -0.175 ns after clock tree 8 (estimated wires), -1.274 ns on resistance-aware global routes of the same tree before repair | whole `signoff` run, closure 3, stages of 0ad5b79; whole `signoff` run, closure 1, e00d14f; clock tree 8, d0e4dba; global routing probe, cef7243 |
| hold at ss, tt and ff | >= 0 | closure 3 sign-off: -0.239 ns at ss, -0.209 at tt, -0.109 at ff (shift paths); closure 1 on extraction: -0.965 ns at ss, -0.715 at tt, -0.408 at ff; closure 2: +0.047 ns after clock tree 8 (estimated wires) | whole `signoff` run, closure 3, stages of 0ad5b79; whole `signoff` run, closure 1, e00d14f; clock tree 8, d0e4dba |
| clock arrival at port registers (own script) | within 0.5 ns of the mean | 0.351 ns at ss after clock tree 8, estimated wires (0.632 before the clock pin buffers) | `make clock-arrival`, clock tree 8, d0e4dba |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | 15 of 16 pins; u_coef2 clk1 0.552 ns after its capture registers' mean at ss; read-capture margin at least 0.018 ns (ff), estimated wires | `make clock-arrival`, clock tree 8, d0e4dba |
| clock-pin slew at tt | 150 ps | none over 150 ps after clock tree 7 and 8, estimated wires (192 pins up to 451 ps on clock tree 6); closure 3 sign-off 414 ps on 47 pins; closure 1 on extraction 563 ps on 154 pins | own query on clock tree 8, d0e4dba; whole `signoff` run, closure 3, stages of 0ad5b79 |
| port-register skew (`signoff` clocks) | 0.5 ns | closure 3 sign-off: pass; closure 1 on extraction: 1.237 ns at ss, 0.698 at tt | whole `signoff` run, closure 3, stages of 0ad5b79 |
| scan shift through 16 chains of the routed netlist | every chain returns the pattern | 16 of 16 | whole `signoff` run, closure 1, e00d14f |
| utilization (own script, routed) | frozen outline, reported beside 43% at freeze | 43.81% on closure 1 (outline equal to the frozen one); 45% design area by OpenROAD after clock tree 8 | whole `signoff` run, closure 1, e00d14f; clock tree 8, d0e4dba |
| global routing | no overflow | closure 2: 0 on clock tree 8 resistance-aware; 16 after the tie cells and pre-route repair, with detours (-18.07 ns); 0 at placement density 0.30 (-5.82 ns before repair) | global routing probe, cef7243; global routing 8, cefc204; global routing 9, cefc204 with density 0.30 |
| detailed routing | no marker | 0 markers (closure 3, 28-minute routing stage; closure 1: ten rounds) | closure 3 routing, stages of 0ad5b79; routing 2, e00d14f |
| routing, DRC, LVS, rtl (`signoff`) | clean | pass | whole `signoff` run, closure 3, stages of 0ad5b79 |
| antennas | no net over a rule | closure 3: 2 nets (net138 ratio 1,783 against 400 on met1); closure 1: 1 net | whole `signoff` run, closure 3, stages of 0ad5b79 |
| electrical | Liberty and SDC limits | closure 3: 1,322 pins over 1 ns slew at ss, on the test_mode net (8.75 ns), 32 over capacitance; closure 1: 16,275 | whole `signoff` run, closure 3, stages of 0ad5b79 |
| `signoff` checks passed | all | closure 3: 24 passed; open: slack, electrical, clocks, antenna, record (closure 1: 21 passed) | whole `signoff` run, closure 3, stages of 0ad5b79 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 4.44 mW from Liberty plus 1.6 mW added, 6.04 mW each (estimate) | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | 0.04% VDD, 0.03% VSS at 90.8 mW, fed over the 120 met5 pin shapes of each rail | whole `signoff` run, routing 1, 68154ee |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | all built from the routed database of the first pass by `make views` (6 minutes) | routing 1, 8c6cf0c |
| instances | about 35,000 (ceiling 70,000) | 53,805 synthesised; 67,606 nets routed after clock tree 8 | synthesis, 99f4d86; global routing probe, cef7243 |
| outline | 3:2, 43% utilization, end channels of 50 um or more | 3,312.57 x 2,208.38 um (7.315 mm2), gaps about 149 um, end channels 51.52 um; placement 4 and the floorplan check pass | placement 4, 3c5d3f5 |
| signal layers | met1 to met4 | met1 to met4 (floorplan check) | placement 3, aca78bc |
| revision B, engine's defect loop (write-enable path) | WNS >= 0 | -0.955 ns after placement, -2.140 ns after its clock tree (launch 1.9 ns late behind its own clock gate), estimated wires | revision B placement, e308f04; clock tree, d0e4dba |

Figures on SRAM paths are estimates from the macro's typical-only model.

## Status

Closed: the specification, interface and review table (doc/), the bit-exact
model, the RTL of every unit at full size (frozen), the self-checking testbench
at full coverage, both modes' constraints, and a flow that runs every stage:
synthesis, floorplan, power grid, placement, scan stitching (16 chains by
location), clock trees with the gated branches, SRAM pins and `axi_clk`
balanced to the register tree, timing repair at ss and ff, global and detailed
routing, antenna repair, fill, GDS and hand-off view targets. Our own checks
(scan shift, four-state simulation, utilization, clock arrival, floorplan) run
from `make signoff` and each fails on its bad input. Closure 1 routed to 0
markers and passes routing, DRC, LVS and rtl in the sign-off command.

Open, each listed in `signoff/pending` with its figure:

- Timing of the register file's write path. The write reads the addressed
  word through a mux over every register, merges the strobed bytes and writes
  it back one cycle after the address is taken; its address register sits by
  the bridge in band A and most settings in band B, so each write crosses the
  lower macro row twice, and band B's global routes detour (closure 3
  sign-off: -6.205 ns, 1,326 endpoints). Two placements that gathered its
  registers in one box, in band A and in band B, routed worse (44,487 and
  6,345 overflow), and the placer's regions stopped (GPL-0305); none is kept
  (runs/closure_3.rst). A registered decode stage would halve the path, but
  it changes the RTL, which is frozen.
- Hold on 35 to 61 shift paths (-0.239 ns at ss), 1,322 slew pins on the
  test_mode net (the placement, global routing and ECO stages now repair it
  with the case analysis lifted, through one procedure; not yet run), 47 clock pins over 150 ps at tt and 2
  antenna nets, on closure 3's routed layout without the ECO repair. The ECO
  stage still repairs inside the router's incremental mode, which ran over
  40 minutes in closure 1; `ECO_REPAIR=0` judges a routed database as routed.
- The clock tree is 7.5 to 8.4 ns deep at ss: the engine's gated branch spans
  the die in nine levels, and the builder pads the other branches to match;
  a rebalancing on STA's arrivals was tried and was worse (runs/closure_3.rst).
- Closure 3's routed layout was built stage by stage from closure 2's global
  routing probe, not by one `make signoff` from an empty build folder; its
  own checks (scan shift, four-state, utilization, clock arrival, floorplan)
  were not run on it. `runs/signoff.csv` is not recorded while timing is
  missed.
- The floorplan check on closure 1 fails read_address (a hold buffer 31.3 um
  from addr1 against 30).
- Revision B: bench, model and specification are complete; its layout reached
  global routing (84 overflow, GRT-0228 in the incremental repair). Its defect
  loop misses by 0.955 ns after placement and 2.140 ns after the clock tree;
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
