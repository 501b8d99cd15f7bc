# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout, revision B of closure 8](runs/routed_closure_8_revb.png)

## Targets and measured results

Closure 8 (runs/closure_8.rst) built both revisions again from an empty
build folder: synthesis to routing at 115926e, whose clock tree stage now
repeats across build folders, and the ECO stage onward at 5a41687
(revision B) and 6e341a6, then fa587ad (revision A). Both revisions' routed databases pass
the whole `signoff` command: revision B with the ECO stage of 5a41687
(SIGNOFF PASS, 30 checks), and revision A with the ECO stage of fa587ad
(SIGNOFF PASS, 29 checks). Revision A's first sign-off, at 6e341a6, failed
on three read-address drivers that the ECO stage had placed without their
row's orientation, and fa587ad mends that step. The design is
**not signed off** as a whole: our own clock-arrival check misses the
read-capture rule at ff on SRAM ports of both revisions by 0.006 to 0.009
ns, and the build was not one `make signoff` at one commit (see Status).
Figures on SRAM paths are estimates from the typical-only model.

| target | limit | revision A | revision B | run, commit |
| --- | --- | --- | --- | --- |
| bench runs on RTL | 12 of 12 pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| coverage | 90% of lines and branches | pass (8 of 8 items) | pass (8 of 8 items) | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| mutants caught | 85% of 30, 70% of 20 in control | pass: 27 of 30, 18 of 20 | pass: 27 of 30, 18 of 20 | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| pixels per cycle, updates per cycle, latency | 4.0, 1.0, 8 cycles | 4, 1, 8 to 8 | 4, 1, 8 to 8 | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.280 ns, u_regs.xc[36] to u_lane3.l3_centred[12] | met, +0.100 ns, u_coef0.rd_data[1] to u_lane0.u_gainmul.low_q[19] | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| hold at ss, tt and ff | >= 0 | met, +0.062 ns at tt, +0.063 ns at ff | met, +0.074 ns at ff, +0.115 ns at tt | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| slew, capacitance, fanout | Liberty and SDC limits | pass | pass | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass; port skew 0.448 ns, clock-pin slew 119.5 ps worst | pass; port skew 0.384 ns, clock-pin slew 119.5 ps worst | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | ss, tt pass; ff: u_cov1 dout1 margin -0.006 ns (fa587ad's database) | ss, tt pass; ff: u_cov0 and u_cov1 dout1 margin -0.009 ns | clock arrival on each sign-off's extraction, closure 8 (A fa587ad, B 5a41687) |
| scan shift, four-state simulation, utilization (own) | pass | pass; 16 of 16 chains; 45.36% (fa587ad's database) | pass; 16 of 16 chains; 45.92% | own checks, closure 8 (four-state at 5a41687) |
| floorplan check on the routed database (own) | pass | pass on fa587ad's database; read-address drivers within 25.1 um of their pins | pass; read-address drivers within 25.2 um of their pins (closure 7: 35.6 um) | `make revb-check-floorplan-final`, closure 8, 5a41687 |
| global routing | no overflow | 0 | 0 | closure 8 global routing and repair stages, 115926e |
| detailed routing (0 markers), DRC, LVS, routing (`signoff`) | clean | 0 markers after routing; DRC (hvtp.1, nwell.1, nwell.2a), LVS and routing fail at three mis-oriented cells | pass, 0 markers | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| antennas (`signoff`) | clean | pass | pass | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| rtl (`signoff`) | pass | pass, 161 of 11,721 registers on random cycles | pass, 160 of 12,131 registers on random cycles | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| revision B frozen against A: pins, pin order, outline; macros and die (own script); LEF abstract | identical |  | pins, pin order, outline: 0 changes (`signoff`); compare script passes against revision A's database of 6e341a6 (die, pins, macros, which the ECO stage does not move); LEF byte-identical to revision A's of fa587ad, by `cmp` as `make lef-compare` runs it, run by hand | closure 8 sign-off of revision B, 5a41687 |
| `signoff` checks passed | all | SIGNOFF FAIL: grid, routing, DRC, LVS fail, IR in error; the others pass | SIGNOFF PASS, 30 passed | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| revision A again, ECO stage of fa587ad: `signoff` checks passed | all | SIGNOFF PASS, 29 passed; setup +0.280 ns, hold +0.062 ns at tt and +0.063 ns at ff, port skew 0.448 ns, clock-pin slew 119.5 ps, IR 0.042% and 0.056%, DRC, LVS and routing pass; runs/signoff.csv written by that run | | closure 8 sign-off of revision A, fa587ad |
| record (`signoff`) | within 2% of runs/signoff.csv | written by the sign-off of fa587ad (18 figures) | written by that run (18 figures) | closure 8 sign-offs (A fa587ad, B 5a41687) |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 6.04 mW each (estimate) |  | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | error: supplies not in one piece | pass, 0.042% VDD, 0.048% VSS | closure 8 sign-offs (A 6e341a6, B 5a41687) |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` from fa587ad's database | built by `make revb-views` | closure 8 (A fa587ad, B 5a41687) |
| instances | about 35,000 (ceiling 70,000) | 54,032 synthesised | 56,440 synthesised | synthesis, closure 6, 9579a84 |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um (7.315 mm2), macro rows at 628.40 and 1,994.60 um | the same, frozen | closure 6, 9579a84 |
| signal layers | met1 to met4 | met1 to met4 | met1 to met4 | floorplan check, closure 8, 5a41687 |
| `make signoff` from an empty build folder | SIGNOFF PASS, own checks pass | not one run: synthesis to routing at 115926e, ECO onward at 6e341a6; SIGNOFF FAIL as above | not one run: synthesis to routing at 115926e, ECO onward at 5a41687; SIGNOFF PASS, clock arrival fails at ff | closure 8 build, 81 min to routing |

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
padding and output buffers, the read-capture rule judged at ff with our
clock-arrival script and finer steps on the macro clock chains, repeaters
on long clock branches, read-address drivers held beside their pins, useful
skew, setup and hold repair, repeaters on nets that diodes do not clear, and
a judged extraction of its last round), fill, GDS and hand-off views. Every
list of instances that a stage orders is taken by name, and closure 8's
clock tree database came out byte-identical to two earlier runs of that
stage in other build folders. Revision B is a patch set in eco/ on revision
A's sources and a flow on revision A's grid database; its skip decision is
split over two stages. Both revisions' routed databases of closure 7 and
of closure 8 pass the whole `signoff` command. Our own checks (scan shift, four-state
simulation, utilization, clock arrival, floorplan, the revision comparison
and the LEF comparison) run from `make signoff` and each fails on its bad
input.

Open (the first two are listed in `signoff/pending` with their figures):

- Read capture at ff (own clock-arrival check): with each sign-off's extraction, revision B misses on u_cov0 and u_cov1 dout1 by 0.009 ns and revision A on u_cov1 dout1 by 0.006 ns. The
  read-capture step of the ECO stage moves a pin at ff by about a third of
  what it moves it at ss, and no inserted cell moves it by less than 0.14 ns
  at ss, which these pins' room below the 0.5 ns bound on their capture
  registers' mean does not hold; the finer step (the pin's own cell to
  clkbuf_1, 0.012 ns at ff) was taken and is not enough. A likely cause,
  from reasoning and not tried: each macro pin hangs on a chain of about a
  dozen clkbuf_2 delay cells after the point that it shares with its
  capture registers, and the 5% derates on that chain take margin at ff; a
  tap further down the tree would shorten the chain. The clock tree stage
  was not changed.
- `make signoff` from an empty build folder was not one run at one commit:
  closure 8's build ran synthesis to routing of both revisions at 115926e
  from an empty folder, and the ECO stage onward at 5a41687 (revision B) and
  fa587ad (revision A), since the ECO stage changed between starts
  (runs/closure_8.rst). Revision B's ECO stage at fa587ad would stop one
  round earlier.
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
| `make ci` | the test command that `.ci/run` calls: model tests, vector check, `signoff` on lock, design and bench, the flow through global placement with its checks, `signoff run --early` on the placed database, and the ECO stage's antenna-report reader on a good and a bad report (`make antenna-parser`) |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make scan`, `make cts`, `make global_route`, `make route`, `make eco` | one flow stage each, from the stage before; a stage runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS for both revisions, the `signoff` command on each, and our own checks: scan shift, four-state simulation, utilization, clock arrival, the floorplan check, the revision comparison and the LEF comparison, and both revisions' views (use `make -k` to run them all whatever fails; `SIGNOFF_ARGS=--record` makes both sign-off runs write runs/signoff.csv) |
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
