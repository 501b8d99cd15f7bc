# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

![routed layout](runs/routed_closure_5.png)

## Targets and measured results

Neither revision is **signed off**. The last whole `signoff` runs are closure
5's (runs/closure_5.rst): both revisions rebuilt by make from synthesis on a
floorplan whose macro rows stand about 200 um from the north and south edges,
so that band B between them holds the engine, lanes and settings. Global
routing ended with no overflow, and detailed routing, DRC, LVS, antennas,
IR drop and power pass for both. Revision A misses setup by 0.44 ns on 4
endpoints, behind one hold buffer that the ECO stage put on a coefficient
capture register's output, and slew on 97 pins at ss; hold and the clock
checks pass. Revision B misses setup by 0.06 ns on 3 endpoints, slew on 93
pins, one capacitance pin and clock-pin slew on 14 pins at tt; its frozen
pins, pin order and outline match revision A's, and its LEF abstract is
byte-identical. The rtl check failed in both runs on registers fed by a bit
that synthesis merged (below). Figures on SRAM paths are estimates from the
typical-only model.

| target | limit | revision A | revision B | run, commit |
|---|---|---|---|---|
| bench runs on RTL | 12 of 12 pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass | closure 5 sign-off, 043f979 |
| coverage | 90% of lines and branches | pass (8 of 8 items) | pass (8 of 8 items) | closure 5 sign-off, 043f979 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | 27 of 30, 18 of 20 | CI run, 29a47d9; revision B: 67980fe |
| pixels per cycle, updates per cycle, latency | 4.0, 1.0, 8 cycles | 4.0, 1.0, 8 to 8 | 4.0, 1.0, 8 to 8 | CI run, 29a47d9; revision B: 67980fe |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | -0.442 ns, 4 of 23,560 endpoints, u_coef1.rd_data[0] to u_lane1.u_gainmul.high_q[19] through hold buffer hold14490 (closure 4: -3.668 ns) | -0.058 ns, 3 of 24,394 endpoints, u_regs.top_select[14] to u_regs.br_rdata[8] | closure 5 sign-off, stages of 4681eec, ECO 95d0b8c |
| hold at ss, tt and ff | >= 0 | met (closure 4: -0.060 ns at ff) | met | closure 5 sign-off, 043f979 |
| revision B's defect decision after routing | WNS >= 0 | | +1.556 ns at E2 (u_engine.compare_carry_q), +3.611 ns on the running mean, +4.346 ns to new_defect_q, at ss on the sign-off extraction (closure 4: -4.941 ns at global routing) | query of closure 5's revision B sign-off parasitics |
| slew, capacitance, fanout | Liberty and SDC limits | 97 pins over 1 ns slew at ss (wire8853/A 1.507 ns), none at tt and ff, capacitance clean (closure 4: 1,601 and 9) | slew 93 pins at ss (two antenna diodes at 3.69 ns) and 8 at tt; 1 pin over capacitance (199.8 fF) | closure 5 sign-off, 043f979 |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass (closure 4: 0.503 ns, 27 pins at 170 ps) | clock-pin slew 209 ps on 14 of 11,977 pins | closure 5 sign-off, 043f979 |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | ss: u_cov2 dout1 margin -0.079 ns, u_cov3 clk1 0.546 ns; tt: u_cov2 dout1 -0.104 ns; ff: u_cov2 dout1 -0.109 ns, u_cov2 clk1 -0.009 ns; port registers pass | 3 items fail at ss, 4 at tt, 9 at ff; worst u_coef2 dout0 margin -0.205 ns at ss (u_memport2.coef_rdata_q[19]) | `make clock-arrival-final` on closure 5, 527974d |
| scan shift, four-state simulation, utilization (own) | pass | pass; 16 of 16 chains | pass; 16 of 16 chains | `make -k` own checks, closure 5, 043f979 |
| floorplan check on the routed database (own) | pass | pass; utilization 45.43% beside 43.0% at freeze | pass; utilization 45.93% | `make check-floorplan-final` and `make revb-check-floorplan-final`, closure 5, 043f979 |
| global routing | no overflow | 0 (closure 4: 50) | 0 | closure 5 global routing and repair stages, 4681eec |
| detailed routing, DRC, LVS, antennas, routing (`signoff`) | clean | pass, 0 markers | pass, 0 markers | closure 5 sign-off, 043f979 |
| rtl (`signoff`) | pass | 72 of 11,718 registers unmatched, all fed by a merged exp2_q[9] (closure 4: pass) | 48 of 12,129, the same cause | closure 5 sign-off, 043f979 |
| revision B frozen against A: pins, pin order, outline; macros and die (own script); LEF abstract | identical | | pass; compare script passes; LEF byte-identical | closure 5 sign-off and own checks, 043f979 |
| `signoff` checks passed | all | 25; failed: rtl, slack, electrical, record | 25; failed: rtl, slack, clocks, electrical, record | closure 5 sign-off, 043f979 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 6.04 mW each (estimate) | | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | pass | pass | closure 5 sign-off, 043f979 |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` from the routed database | built by `make revb-views` | own checks, closure 5, 043f979 |
| instances | about 35,000 (ceiling 70,000) | 54,073 synthesised | 55,734 synthesised | synthesis, closure 5, 4681eec |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um (7.315 mm2), macro rows at 628.40 and 1,994.60 um | the same, frozen | closure 5, 4681eec |
| signal layers | met1 to met4 | met1 to met4 | met1 to met4 | floorplan check, closure 5, 043f979 |

Figures on SRAM paths are estimates from the macro's typical-only model.

## Status

Closed: the specification, interface and review table (doc/), the bit-exact
model, the RTL of every unit at full size (frozen; the register file's decode and
byte merge restructured in closure 4, proven sequentially equivalent by
`scripts/regs_equiv.sh`), the self-checking testbench at full coverage, both
modes' constraints, and a flow that runs every stage: synthesis, floorplan,
power grid, placement, scan stitching (16 chains by location), clock trees
with the gated branches, SRAM pins and `axi_clk` balanced to the register
tree, timing repair at ss and ff, global and detailed routing, antenna
repair, an ECO stage on extracted parasitics, fill, GDS and hand-off views.
Revision B is a patch set in eco/ on revision A's sources and a flow on
revision A's grid database; its skip decision is split over two stages.
Our own checks (scan shift, four-state simulation, utilization, clock
arrival, floorplan, the revision comparison and the LEF comparison) run from
`make signoff` and each fails on its bad input.

Open, each listed in `signoff/pending` with its figure:

- Revision A's setup (-0.442 ns, 4 endpoints) and slew (97 pins at ss). The
  ECO stage's hold repair, at a 0.10 ns margin, inserted 580 delay cells on
  its estimate of each new net; one (`hold14490`) sits on a capture
  register's output ahead of a setup-critical multiplier and drives 70 fF at
  1.05 ns of slew. A second ECO round on the extraction of the rerouted
  database, repairing slew and setup with hold held, was not run.
- Revision B's setup (-0.058 ns on the register file's read answer), slew,
  one capacitance pin and 14 clock pins at 209 ps at tt.
- The rtl check: synthesis merged bit 9 of some float adders' `exp2_q`
  into bit 8 (always equal), and the check finds no partner for it and
  leaves the registers it feeds unmatched (72 in revision A, 48 in B).
  Listed as merged registers, the check stopped because its random runs
  never moved them. Keeping the registers' names through synthesis is the
  fix; it needs a rebuild from synthesis.
- SRAM clock pins (own clock-arrival check on the routed database): the
  clock tree stage pads each pin to 0.25 ns past its latest capture register
  in clkbuf_2 steps on estimated wires, and on the routed wires some land
  outside the window.
- `runs/signoff.csv` is not recorded while timing is missed, so the
  `record` check fails.
- The middle gap of the lower macro row carries 273 nets, 65% of its free
  tracks, beside the core clock's trunk; it ended without overflow.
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
