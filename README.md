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

Revision A is **not signed off**. Closure 1 (runs/closure_1.rst, commits
99f4d86 to e00d14f, whole `signoff` run on the routed database without the ECO
repair) routes to 0 markers, and the command's routing, DRC, LVS and rtl
checks pass; setup (-7.98 ns at ss), hold, electrical and clock checks and one
antenna net stay open because every estimate before extraction used half the
real wire load. The layer RC fitted to extraction is now in the flow (2f0be0e)
and its rebuild has not finished. Rows below not yet restated for closure 1
keep the first pass's figures. Revision B's bench passes 16 of 16 runs; its
layout stopped in global routing (GRT-0228). Figures on SRAM paths are
estimates from the typical-only model.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 12 of 12 pass, 24.8 s | CI run, 29a47d9 |
| coverage | 90% of lines and branches | 100% and 100% (five unreachable points excluded) | CI run, 29a47d9 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | CI run, 29a47d9 |
| pixels per cycle | at least 4.0 | 4.0 | CI run, 29a47d9 |
| updates per cycle | at least 1.0 | 1.0 | CI run, 29a47d9 |
| latency, pin to pin | 8 cycles, spread 0 | 8 to 8 | CI run, 29a47d9 |
| four-state check of control outputs after reset | no unknown | none in 1,278 cycles | `make four-state`, edd902c |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | -13.016 ns at ss (2,025 endpoints), -0.553 ns at tt; the routing is unrepaired | whole `signoff` run, routing 1, 68154ee |
| hold at ff | >= 0 | -1.182 ns at ss, -0.745 at tt, -0.443 at ff | whole `signoff` run, routing 1, 68154ee |
| clock arrival at port registers (own script) | within 0.5 ns of the mean | 0.129 ns at ss on the routed database, estimated wires | `make clock-arrival`, routing 1, 8fa7c5c |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | 0.27 to 0.41 ns at ss; read-capture margin at least 0.062 ns (ff), estimated wires | `make clock-arrival`, routing 1, 8fa7c5c |
| scan shift through 16 chains of the routed netlist | every chain returns the pattern | 16 of 16 | `make scan-shift`, routing 1, 68154ee |
| utilization (own script, routed) | frozen outline, reported beside 43% at freeze | 43.29% on the first routed pass (earlier outline); 43% design area by OpenROAD after clock tree 4 on the frozen outline (own script not yet run on it) | `make utilization`, routing 1, 68154ee; clock tree 4, 3c5d3f5 |
| detailed routing | no marker | 74,173 markers after two rounds | routing 1, 68154ee |
| `signoff` checks passed | all | lock, design, size, equiv, bench, coverage, mutants, gatesim (24 of 24 runs on both netlists), placement, macros, grid, parasitics, corners, power, ir, sdc, constrained, exceptions; structure and crossings after a fix of the configuration (`--only` run) | whole `signoff` run, routing 1, 68154ee |
| routing, antennas | clean | 448 nets over an antenna rule; the router's checker fails 16 of 20 rule items (met1 shorts and spacing most of them) | whole `signoff` run, routing 1, 68154ee |
| electrical | Liberty and SDC limits | 24,752 pins over 1 ns slew at ss | whole `signoff` run, routing 1, 68154ee |
| port-register skew and clock slew (`signoff` clocks) | 0.5 ns, 150 ps at tt | 0.651 ns (2 of 200 registers), 647 ps (52 pins) | whole `signoff` run, routing 1, 68154ee |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 4.44 mW from Liberty plus 1.6 mW added, 6.04 mW each (estimate) | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | 0.04% VDD, 0.03% VSS at 90.8 mW, fed over the 120 met5 pin shapes of each rail | whole `signoff` run, routing 1, 68154ee |
| DRC, LVS | clean | LVS: 1,466 shorts and 5 wires into an SRAM's inner met1 and met2; DRC: 14 of 17 rule items fail (m1.2 spacing 8,256 the largest) | whole `signoff` run, routing 1, 68154ee |
| RTL against the final netlist (`signoff` rtl) | every register matches | 1,752 of 11,426 registers differ by the command's comparison, cause not settled | whole `signoff` run, routing 1, 68154ee |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | all built from the routed database of the first pass by `make views` (6 minutes) | routing 1, 8c6cf0c |
| instances | about 35,000 (ceiling 70,000) | 53,637 synthesised | synthesis, 7520a29 |
| outline | 3:2, 43% utilization, end channels of 50 um or more | 3,312.57 x 2,208.38 um (7.315 mm2), gaps about 149 um, end channels 51.52 um; placement 4 and the floorplan check pass | placement 4, 3c5d3f5 |
| signal layers | met1 to met4 | met1 to met4 (floorplan check) | placement 3, aca78bc |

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
from `make signoff` and each fails on its bad input.

Open, each listed in `signoff/pending` with its figure:

- The second pass is under way and has reached global routing. Routing 1's
  markers and overflow were read by type, layer and place: they followed the
  funnel of the 70 um macro gaps (runs/route_1.rst, `runs/markers_route_1.png`,
  `runs/congestion_global_route_2.png`). The gaps now take the end channels'
  width (about 149 um, end channels 51.52 um, reviewed again as F1 to F5 of
  doc/design_review.rst), cells are padded for pin access and long nets
  buffered. Global routing overflow fell from 847 to 153 (runs/global_route_3.rst);
  the repair after global routing ran, but the stage stopped in its antenna
  repair (GRT-0232, now allowed the remaining overflow), so detailed routing
  and the ECO stage (`flow/eco.tcl`) have not run, and every timing, routing, antenna, DRC and LVS figure in the table is
  still the first pass's.
- Clock tree 4 (runs/clock_tree_4.rst) brings `core_clk`'s mean arrival at ss
  from 5.78 to 4.83 ns on estimated wires; port skew, clock slew and the
  `axi_clk` crossing on routed wires are open until the pass is routed. The
  flow's STA removes common-path pessimism; a trunk with non-default rules
  was not built.
- The command's `rtl` comparison: its cause is settled on the synthesised
  netlist (clock gates opened by `test_mode`, renamed 2-D register arrays, a
  recoded state machine), and `test_mode` is now held in the configuration;
  the synthesis change that passed `--only rtl` waits for the next full run.
- `runs/signoff.csv` is not recorded while the figures describe an unrepaired
  layout.
- Revision B: the specification and interface sections, the model patch
  (`eco/model.patch`), its review (B-R1 to B-R10, most of them still open),
  the revision B flow (`flow/revb_floorplan.tcl`, `mk/revb.mk`,
  `signoff/colcal_revb.toml`) and the revision compare and LEF compare
  scripts exist. The RTL patch (`eco/rtl.patch`) applies after the model
  patch and synthesises to 55,789 cells (+4.0%); the model's defect vectors
  pass on it, and revision A's bench passes 8 of 12 runs, the other four
  differing only where revision B is specified to (ID, new reset values, a
  defect bit loaded by the engine run). The revision B bench patch does not
  exist yet, so no revision B bench, layout or sign-off has run.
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
