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

Revision A is **not signed off**. The first full pass runs every stage from
RTL to GDS and the whole `signoff` run; its misses are listed below and in
`signoff/pending`. The RTL is frozen (specification, "RTL freeze"). Figures
name the run and commit that made them; records are in runs/.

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
| utilization (own script, routed) | 43% | 43.29% on the routed pass; the frozen outline is solved from it for 42.99% | `make utilization`, routing 1, 68154ee |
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
| outline | 3:2, 43% utilization, end channels of 50 um or more | 3,312.57 x 2,208.38 um (7.315 mm2), end channels 169.7 um; it places (global placement and the floorplan check) | `make global_place` and the floorplan check, 908a4c2 |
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

- Detailed routing is far from clean: the router stops after two rounds, with
  74,173 markers left, mostly met1 shorts and spacing in band B
  (runs/route_1.rst). Every layout, deck and timing figure of this pass rests
  on that layout.
- Setup (-13.0 ns at ss) and hold (-1.18 ns at ss, -0.44 ns at ff), slew and
  capacitance, port-register skew and clock slew all miss on this layout,
  which has no repair after global routing and detours round the markers
  (runs/signoff_1.rst). Repair at global routing and an ECO stage on the
  routed database come next.
- 448 nets break an antenna rule after one round of repair; DRC fails 14 of
  17 rule items and LVS finds 1,466 shorts, from the same routing.
- The floorplan check gave no verdict on the routed database within 40 minutes
  (its loops over 523,517 fill cells); on the stitched placement it passes
  every item except the outline, which the routed pass took from the earlier
  solve.
- `runs/signoff.csv` is not recorded while the figures describe an unrepaired
  layout.
- The command's `rtl` comparison finds 1,752 registers that differ from the
  RTL while `equiv` and `gatesim` pass; the cause is not settled.
- Utilization of the routed pass is 43.29%; the outline in `flow/settings.tcl`
  is solved again from it and placed, but not yet routed.
- The 32-bit covariance word needs the lane's pivot within about one standard
  deviation of the raw spread (specification, "Covariance word").

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, vector check, `signoff` on lock, design and bench, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make scan`, `make cts`, `make global_route`, `make route` | one flow stage each, from the stage before; a stage runs again only when the content of its inputs changes |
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
