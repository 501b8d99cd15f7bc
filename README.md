# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout](runs/routed_closure_6.png)

## Targets and measured results

Neither revision is **signed off**. The last whole `signoff` runs are closure
6's (runs/closure_6.rst): both revisions rebuilt by make from synthesis at
9579a84, with synthesis keeping every register bit, and the ECO stage of
c8c3d45, which repairs in up to three rounds, each on the extraction of the
round before. Revision A passes 28 checks, among them setup, hold, slew,
capacitance, clocks, rtl, DRC and LVS at every corner and mode, and fails
the sign-off on one antenna net (`net9644`, met1 at `output517/A`). Revision
B passes 29, among them setup (+0.012 ns), hold and its frozen pins, pin
order and outline, and fails on slew at 4 pins at ss (1.136 ns against 1). Figures on SRAM
paths are estimates from the typical-only model.

| target | limit | revision A | revision B | run, commit |
|---|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass | closure 6 sign-off, c8c3d45 |
| coverage | 90% of lines and branches | pass (8 of 8 items) | pass (8 of 8 items) | closure 6 sign-off, c8c3d45 |
| mutants caught | 85% of 30, 70% of 20 in control | pass (2 of 2 items; survivors 10, 20, 23, 96, 111 listed) | pass (2 of 2 items) | closure 6 sign-off, c8c3d45 |
| pixels per cycle, updates per cycle, latency | 4.0, 1.0, 8 cycles | 4, 1, 8 to 8 | 4, 1, 8 to 8 | closure 6 sign-off, c8c3d45 |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.184 ns, u_regs.fill_busy to _72883_/GATE (closure 5: -0.442 ns) | met, +0.012 ns, u_coef0.rd_data[2] to u_lane0.u_gainmul.low_q[20] (closure 5: -0.058 ns) | closure 6 sign-off, stages of 9579a84, ECO c8c3d45 |
| hold at ss, tt and ff | >= 0 | met, +0.083 ns at ff | met, +0.077 ns at ff | closure 6 sign-off, c8c3d45 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (closure 5: 97 pins over slew at ss) | 4 pins over 1 ns slew at ss (u_lane3.l2_pixel[5]/D, 1.136 ns), capacitance clean | closure 6 sign-off, c8c3d45 |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass; clock-pin slew 122.6 ps worst (closure 6's first sign-off: 169.5 ps on 19 pins) | pass; 118.9 ps worst (closure 5: 209 ps on 14 pins) | closure 6 sign-off, c8c3d45 |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | ss, tt pass; ff: u_cov0 dout1 margin -0.003 ns, u_cov1 dout1 -0.026 ns (closure 5: -0.109 ns) | ss, tt pass; ff: u_cov0 dout1 -0.032 ns, u_cov1 dout1 -0.033 ns (closure 5: 16 items, -0.205 ns) | `make clock-arrival-final`, `make revb-clock-arrival-final`, closure 6, c8c3d45 |
| scan shift, four-state simulation, utilization (own) | pass | pass; 16 of 16 chains; 45.37% | pass; 16 of 16 chains; 45.93% | `make -k` own checks, closure 6, c8c3d45 |
| floorplan check on the routed database (own) | pass | pass; utilization 45.37% beside 43.0% at freeze | fails read_address: hold16146 35.6 um from its pin against 30 | `make check-floorplan-final`, `make revb-check-floorplan-final`, closure 6, c8c3d45 |
| global routing | no overflow | 0 | 0 | closure 6 global routing and repair stages, 9579a84 |
| detailed routing (0 markers), DRC, LVS, routing (`signoff`) | clean | pass, 0 markers | pass, 0 markers | closure 6 sign-off, c8c3d45 |
| antennas (`signoff`) | clean | 1 net, net9644 on met1 at output517/A, ratio 760 against 400 | pass | closure 6 sign-off, c8c3d45 |
| rtl (`signoff`) | pass | pass, 162 of 35,461 points on random cycles (closure 5: 72 registers unmatched) | pass (closure 5: 48 registers unmatched) | closure 6 sign-off, c8c3d45 |
| revision B frozen against A: pins, pin order, outline; macros and die (own script); LEF abstract | identical | | pass; compare script passes; LEF byte-identical | closure 6 sign-off and own checks, c8c3d45 |
| `signoff` checks passed | all | 28; failed: antenna | 29; failed: electrical | closure 6 sign-off, c8c3d45 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 6.04 mW each (estimate) | | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | pass | pass | closure 6 sign-off, c8c3d45 |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` from the routed database (4 min 20 s) | built by `make revb-views` | own checks, closure 6, c8c3d45 |
| instances | about 35,000 (ceiling 70,000) | 54,032 synthesised | 56,440 synthesised | synthesis, closure 6, 9579a84 |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um (7.315 mm2), macro rows at 628.40 and 1,994.60 um | the same, frozen | closure 6, 9579a84 |
| signal layers | met1 to met4 | met1 to met4 | met1 to met4 | floorplan check, closure 6, c8c3d45 |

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
padding and output buffers, useful skew, setup and hold repair), fill, GDS
and hand-off views. Revision B is a patch set in eco/ on revision A's sources
and a flow on revision A's grid database; its skip decision is split over two
stages. Our own checks (scan shift, four-state simulation, utilization, clock
arrival, floorplan, the revision comparison and the LEF comparison) run from
`make signoff` and each fails on its bad input.

Open, each listed in `signoff/pending` with its figure:

- Revision A: one antenna net (`net9644`), a met1 piece at `output517/A`
  280 um from the wire buffer that also drives `output516`; the ECO stage's
  diodes went elsewhere on the net.
- Revision B: slew on 4 pins at ss (1.136 ns), on nets that the ECO stage's
  third round rerouted after its last extraction.
- Read capture at ff (own clock-arrival check) on `u_cov0` and `u_cov1`
  dout1 of both revisions, by 0.003 to 0.033 ns: their clock pins stop
  short of the 0.35 ns lead, held by the 0.5 ns bound on their capture
  registers' mean.
- Revision B's floorplan check: a hold buffer 35.6 um from a read-address
  pin against 30.
- `runs/signoff.csv` is not recorded while a check fails, so the `record`
  check fails.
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
