# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout](runs/routed_closure_7.png)

## Targets and measured results

Both revisions' routed databases pass the whole `signoff` command (SIGNOFF
PASS), in closure 7 (runs/closure_7.rst): the stages of 9579a84, built by
make from synthesis, and the ECO stage of aeac464, which mends antenna nets
that diodes do not clear and extracts and judges the wiring of its last
round; sign-off ran at 0d04141, whose flow scripts equal aeac464's. The
design is **not signed off** as a whole: our own clock-arrival check misses
the read-capture rule at ff on two SRAM ports of each revision, revision B's
floorplan check misses one read-address driver, and a second build by
`make signoff` from an empty build folder did not repeat the clock tree
stage (see Status). Figures on SRAM paths are estimates from the
typical-only model.

| target | limit | revision A | revision B | run, commit |
|---|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass | closure 7 sign-off, 0d04141 |
| coverage | 90% of lines and branches | pass (8 of 8 items) | pass (8 of 8 items) | closure 7 sign-off, 0d04141 |
| mutants caught | 85% of 30, 70% of 20 in control | pass (2 of 2 items; survivors 10, 20, 23 (all), 96, 98 (control) listed) | pass (2 of 2 items; survivors 10, 20, 23 (all), 97, 100 (control) listed) | closure 7 sign-off, 0d04141 |
| pixels per cycle, updates per cycle, latency | 4.0, 1.0, 8 cycles | 4, 1, 8 to 8 | 4, 1, 8 to 8 | closure 7 sign-off, 0d04141 |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.184 ns, u_regs.fill_busy to _72883_/GATE | met, +0.066 ns, u_coef0.rd_data[2] to u_lane0.u_gainmul.low_q[20] (closure 6: +0.012 ns) | closure 7 sign-off, stages of 9579a84, ECO aeac464 |
| hold at ss, tt and ff | >= 0 | met, +0.083 ns at ff | met, +0.077 ns at ff | closure 7 sign-off, 0d04141 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass (closure 6: 4 pins at 1.136 ns at ss) | closure 7 sign-off, 0d04141 |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass; port skew 0.442 ns, clock-pin slew 122.6 ps worst | pass; port skew 0.370 ns, clock-pin slew 118.9 ps worst | closure 7 sign-off, 0d04141 |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | ss, tt pass; ff: u_cov0 dout1 margin -0.003 ns, u_cov1 dout1 -0.026 ns | ss, tt pass; ff: u_cov0 dout1 -0.032 ns, u_cov1 dout1 -0.033 ns | `make clock-arrival-final`, `make revb-clock-arrival-final`, closure 7, 0d04141 |
| scan shift, four-state simulation, utilization (own) | pass | pass; 16 of 16 chains; 45.37% | pass; 16 of 16 chains; 45.93% | own checks, closure 7, 0d04141 |
| floorplan check on the routed database (own) | pass | pass; utilization 45.37% beside 43.0% at freeze | fails read_address: hold16146 35.6 um from its pin against 30 | `make check-floorplan-final`, `make revb-check-floorplan-final`, closure 7, 0d04141 |
| global routing | no overflow | 0 | 0 | closure 6 global routing and repair stages, 9579a84 |
| detailed routing (0 markers), DRC, LVS, routing (`signoff`) | clean | pass, 0 markers | pass, 0 markers | closure 7 sign-off, 0d04141 |
| antennas (`signoff`) | clean | pass (closure 6: net9644, ratio 760 against 400) | pass | closure 7 sign-off, 0d04141 |
| rtl (`signoff`) | pass | pass, 162 of 35,461 points on random cycles | pass | closure 7 sign-off, 0d04141 |
| revision B frozen against A: pins, pin order, outline; macros and die (own script); LEF abstract | identical | | pass (pins, pin order, outline: 0 changes); compare script passes; LEF byte-identical | closure 7 sign-off and own checks, 0d04141 |
| `signoff` checks passed | all | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | closure 7 sign-off, 0d04141 |
| record (`signoff`) | within 2% of runs/signoff.csv | runs/signoff.csv written by that run (18 figures) | written by that run (18 figures) | closure 7 sign-off, 0d04141 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 6.04 mW each (estimate) | | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | pass | pass | closure 7 sign-off, 0d04141 |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` from the routed database | built by `make revb-views` (6 min with the comparisons) | own checks, closure 7, 0d04141 |
| instances | about 35,000 (ceiling 70,000) | 54,032 synthesised | 56,440 synthesised | synthesis, closure 6, 9579a84 |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um (7.315 mm2), macro rows at 628.40 and 1,994.60 um | the same, frozen | closure 6, 9579a84 |
| signal layers | met1 to met4 | met1 to met4 | met1 to met4 | floorplan check, closure 7, 0d04141 |
| `make signoff` from an empty build folder | SIGNOFF PASS, own checks pass | not repeated: SIGNOFF FAIL, 7 pins over the slew limit at ss (clkbuf_leaf_10_core_clk/A, 1.43 ns), and the clone's stale pending rows; own checks other than clock arrival pass | sign-off killed by the kernel for memory; its ECO stage ended with no miss and its floorplan check passes | closure 7 second build, 0d04141, 3 h 16 min wall time |

Figures on SRAM paths are estimates from the macro's typical-only model.

## Status

Closed: the specification, interface and review table (doc/), the bit-exact
model, the RTL of every unit at full size (frozen; the register file's decode and
byte merge restructured in closure 4, proven sequentially equivalent by
`scripts/regs_equiv.sh`), the self-checking testbench at full coverage, both
modes' constraints, and a flow that runs every stage: synthesis (every
register bit kept), floorplan, power grid, placement, scan stitching (16
chains by location), clock trees with the gated branches, SRAM pins and
`axi_clk` balanced to the register tree, timing repair at ss and ff, global
and detailed routing, antenna repair, an ECO stage in rounds on extracted
parasitics (slew and clock-pin slew mends, long-net splits, SRAM clock pin
padding and output buffers, useful skew, setup and hold repair, repeaters on
nets that diodes do not clear, and a judged extraction of its last round),
fill, GDS and hand-off views. Revision B is a patch set in eco/ on revision
A's sources and a flow on revision A's grid database; its skip decision is
split over two stages. Both revisions' routed databases of closure 7 pass
the whole `signoff` command. Our own checks (scan shift, four-state
simulation, utilization, clock arrival, floorplan, the revision comparison
and the LEF comparison) run from `make signoff` and each fails on its bad
input.

Open (the first three are listed in `signoff/pending` with their figures):

- Read capture at ff (own clock-arrival check) on `u_cov0` and `u_cov1`
  dout1 of both revisions, by 0.003 to 0.033 ns: their clock pins stop
  short of the lead, since the ECO stage's clkbuf_2 step (about 0.21 ns at
  ss) would pass the 0.5 ns bound on their capture registers' mean. A
  clkbuf_1 in place of one of the pin's clkbuf_2 delay cells moves it about
  0.022 ns at ss and 0.010 ns at ff (probe, closure 7); the stage does not
  take such steps yet.
- Revision B's floorplan check: `hold16146` 35.6 um from `addr1[7]` of
  `u_coef0` against 30; the ECO stage moves it to the pin each round and
  legalizing with the other cells locked puts it back.
- `make signoff` from an empty build folder does not repeat the layout: the
  clock tree stage of a second build differed from the first on identical
  inputs. The cause, found by probes of that stage alone: flow/cts.tcl
  sorts the SRAM capture registers by their database handles, which are
  memory addresses, so the stage's database changed with the build folder's
  path length; sorted by name, it came out byte-identical. The change waits
  for a full rebuild and sign-off.
- Revision B's `design.json` in its build folder names the sources
  relative to the checkout that ran make; a sign-off from another checkout
  does not find them (seen in closure 7).
- Synthesis does not carry a constant into a unit whose parent ties its
  input, since the hierarchy stays until mapping; such nets keep their
  gates (one tie-low net on 289 input pins in revision A), and the ECO stage
  sizes up their drivers.
- The middle gap of the lower macro row carries 273 nets, 65% of its free
  tracks, beside the core clock's trunk; it ended without overflow
  (closure 5).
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
