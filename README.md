# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

Release 1.1: revision A and revision B with a planned clock tree, from
`make signoff` at a28cacf (closure 10): revision A SIGNOFF PASS with every one of our own checks passing; revision B SIGNOFF FAIL on one clock-pin slew item, listed in signoff/pending with its cause; the clock power target is missed. Release 1.0
is the tag `v1.0` (7a47675), which builds as it was.

![clock tree of revision A, closure 10: the planned inverter tree in red over the local trees](runs/clock_tree_closure_10.png)

## Release 1.1 against 1.0

Closure 10 (runs/closure_10.rst) ran `make -k -j2 signoff
SIGNOFF_ARGS=--record` from an empty build folder at 2bb2ff7. Revision A then
failed the port-skew item alone, so an ECO step was added (40d8b34) and
a28cacf fixed the GDS rule, and `make -k -j2 signoff
SIGNOFF_ARGS=--record` ran again in the same build folder at a28cacf,
where only the ECO stage onward had new inputs (runs/closure_10.rst). Release
1.0's figures are closure 9's (6332b36, the flow of 7a47675). Figures on SRAM
paths are estimates from the macro's typical-only model.

| figure | release 1.0, A / B | release 1.1, A / B | target | met |
| --- | --- | --- | --- | --- |
| `core_clk` mean register arrival at ss, the command's figure on the sign-off extraction | 8.36 / 8.93 ns | 3.17 / 3.18 ns | at most 4.0 ns | yes |
| the same at tt and at ff | 4.69 / 5.00 and 3.12 / 3.33 ns | 1.82 / 1.83 and 1.23 / 1.24 ns | reported | |
| register arrival at ss, tt and ff, least to most (own clock-arrival script, all flip-flops) | not measured | A: ss 2.858 to 4.127 ns, tt 1.623 to 2.314 ns, ff 1.101 to 1.546 ns; B: ss 2.844 to 3.822 ns, tt 1.616 to 2.168 ns, ff 1.099 to 1.457 ns | reported | |
| clock power, the command's `clock_power_mw` at the workload | 27.12 / 28.9 mW | 20.03 / 21.40 mW | at least a third lower: 18.08 / 19.3 mW | no, 26% / 26% lower |
| total power, the command's `power_mw` | 99.18 / 101.95 mW | 91.84 / 94.13 mW | lower | yes |
| hold buffers in the final database (`hold*` instances) | 3,079 / 3,219 (revision A's clock tree stage alone had 2,422) | 963 / 1,153 | at most half of 2,422: 1,211 | yes |
| SRAM delay cells on the macro clock pins, final database | 76 / 79 | 82 / 81 | as few as the read-capture rule allows | reported |
| port skew at ss, the command's clocks check | 0.488 / 0.424 ns | 0.307 / 0.492 ns | at most 0.5 ns, no worse than 1.0's | A yes; B within the limit, worse than 1.0 |
| worst read-capture margin at ff (own clock-arrival script) | +0.036 / +0.060 ns | +0.060 / +0.036 ns | at least 0, no worse than 1.0's | A yes; B worse than 1.0 |
| `signoff` verdict | SIGNOFF PASS, 29 / 30 passed | SIGNOFF PASS, 29 passed / SIGNOFF FAIL, 29 passed | SIGNOFF PASS both | A yes; B no (one clock-pin slew item) |
| own checks | pass | pass / pass (revision B clock arrival run by hand after the make) | pass | yes |
| LEF abstract | closure 9's | byte-identical to closure 9's (`cmp`), and B's to A's (`make lef-compare`) | byte-identical to 1.0's | yes |

Clock power fell by a quarter, not by the third that was asked for: three attempts at the clock tree stage, judged with closure 9's workload activity, are in runs/clock_tree_5.rst and the miss stands in signoff/pending. Revision B's sign-off fails one item: the ECO step that mends port skew moved the clock pin of `u_core_rst.sync_q[0]` onto a long net of a `clkbuf_16` tree buffer, which the ECO stage's clock-pin slew mend cannot size up further, so the pin reads 177.37 ps at tt against 150 ps (runs/closure_10.rst).

## Targets and measured results

Every figure comes from closure 10's second sign-off at a28cacf unless
its row names another.

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| bench runs on RTL, coverage, mutants | 12 runs; 90% of lines and branches; 85% of 30, 70% of 20 | pass (16 of 16 items, 8 of 8, 2 of 2) | pass (16 of 16, 8 of 8, 2 of 2) |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.391 ns | met, +0.085 ns |
| hold at ss, tt and ff | >= 0 | met, +0.136 ns at tt, +0.099 ns at ff | met, +0.146 ns at tt, +0.075 ns at ff |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass; port skew 0.307 ns, clock-pin slew 148.0 ps | fail; port skew 0.492 ns, clock-pin slew 177.4 ps |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | pass at ss, tt and ff; worst read-capture margin +0.060 ns at ff (u_coef0/dout0) | pass at ss, tt and ff, run by hand after the make; worst +0.036 ns at ff (u_coef0/dout0) |
| scan shift, four-state simulation, utilization (own) | pass | scan shift 16 of 16 chains, four-state pass; 44.87% | scan shift 16 of 16 chains, four-state pass; 45.42% |
| floorplan check on the routed database (own) | pass | pass | pass |
| global routing, detailed routing, DRC, LVS, antennas (`signoff`) | clean | no overflow, 0 markers; pass, pass, pass | no overflow, 0 markers; pass, pass, pass |
| equiv, rtl, gatesim (`signoff`) | pass | pass, pass, pass | pass, pass, pass |
| revision B frozen against A: pins, pin order, outline; revision compare; LEF | identical | | pass (`signoff`); revision compare passes; LEF byte-identical to revision A's |
| static IR drop | 3% per rail | pass, 0.042% | pass, 0.042% |
| record (`signoff`) | within 2% of runs/signoff.csv | written by the run (`--record`) | written by the run |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` | built by `make revb-views` |
| instances | about 35,000 (ceiling 70,000) | 53,374 synthesised | 55,782 synthesised |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um, as in 1.0 | the same, frozen |

## Release 1.0

Release 1.0 is the tag `v1.0` (7a47675), signed off from closure 9's
`make signoff` at 6332b36 (runs/closure_9.rst), whose two builds matched
byte for byte in checkouts whose paths had the same length. One more
`make -k -j2 signoff` of 7a47675, in a fresh clone at a path of another
length with an empty build folder and without `--record`, ended with status 2
after 3 h 19 min. Revision A passed the whole command (SIGNOFF PASS, 30
checks with the record check) and all of our own checks. Revision B failed
the record check alone, with `excepted_endpoints` 4,320 against the recorded
4,326 and `timed_endpoints` 49,163 against 49,166; its other 30 checks and
our own checks passed, and its clock-arrival check did not run, since it
waits on that sign-off. Both revisions' figures moved a little (revision A:
setup +0.12345 against +0.12313 ns, hold +0.051573 against +0.051493 ns, port
skew 0.481 against 0.488 ns). The cause was the scan stage, which destroyed
its unused tie cells in the order of their database handles; the buffers
created next took over their ids in that order, and the handles' order
follows the length of every string that the process allocated before, paths
and the environment included. Release 1.0's flow is therefore repeatable
only in a checkout whose path and environment have the same lengths. Since
4299e85 the cells are destroyed in name order (runs/closure_10.rst).

## Status

Closed: the specification, interface and review tables (doc/), the bit-exact
model, the RTL of every unit at full size (frozen since RTL freeze), the
self-checking testbench at full coverage, both modes' constraints, and a
flow that runs every stage from synthesis to GDS and hand-off views, with an
ECO stage in rounds on extracted parasitics. Revision B is a patch set in
eco/ on revision A's sources and a flow on revision A's grid database; CI
applies the patches to a copy and runs its bench.

Release 1.1 replaces the clock tree. Clock gates with 100 sinks or more are
cloned by quarter region, a fixed tree of `clkinv_16` carries `core_clk` from
the pin to 32 regional taps, the gates hang on the taps, and the tree builder
makes only the local trees (specification, "Clock tree"; runs/clock_tree_5.rst).
The plan was reviewed from the requirements and the specification alone
(doc/design_review.rst, "Clock plan review"). The scan stage now destroys its
unused cells in name order, and revision A's databases from synthesis to the
final database came out byte-identical in two clones at paths of different
lengths.

signoff/pending lists what is open against the sign-off or our own scripts:

- `colcal_revb:clocks:slew/*/tt_025C_1v80`: closure 10 (a28cacf): 177.37 ps at u_core_rst.sync_q[0]/CLK against 150 ps, 1 of 11,992 clock pins. The ECO stage's port-skew step moved that register's clock pin one level up its branch, onto the net of a clkbuf_16 tree buffer (clkbuf_1_1__f_clock_free_3000_net) whose far end it now is. The stage's clock-pin slew mend only sizes drivers up, and this one is already the largest: its round-2 log lists it as left. The fix is a buffer beside a moved pin, as the clock tree stage gives each slow clock pin; not written or built (runs/closure_10.rst)
- `clock_power`: release 1.1's target of a clock network a third below 1.0's at the workload (18.08 mW revision A, 19.3 mW revision B) is missed: closure 10 gives 20.03 mW and 21.40 mW, 26% and 26% lower. Three attempts at the clock tree stage, judged with closure 9's workload activity on placement estimates: the planned tree with the builder's clkbuf_16 and dummy loads (25.6 mW), clkbuf_8 for every buffer of the builder (stopped: 2,716 clock pins over 0.18 ns of slew), and clusters of 40 (21.6 mW); the release has clkbuf_8 cluster buffers without dummy loads (21.4 mW). The builder's 1,260 clkbuf_16 tree buffers and the planned tree's 114 clkinv_16 with their wires are the largest parts (runs/clock_tree_5.rst)

Open, none of them a failed check:

- The ECO stage's port-skew step judges its own set of 278 registers (all
  registers within two cells of a port of the floorplan's list, and within
  buffers of the others), while the command judges 197 to 200. It therefore
  moved registers that the command did not count as late, and left revision
  B's worst (`u_engine.a1_carry_q[10][18]`, 0.492 ns after the command's
  mean). The same set is collected in four places (global placement, the
  floorplan check, the clock-arrival script and this step), each with its
  own loop; a shared procedure would change every stage's inputs and was
  left for the next build.
- Revision B's port skew (0.492 ns) and worst read-capture margin at ff
  (+0.036 ns) are within their limits but worse than 1.0's (0.424 ns and
  +0.060 ns); revision A's are better (0.307 ns and +0.060 ns against 0.488
  ns and +0.036 ns).
- The macro clock pins still take about five `clkbuf_2` delay cells each
  (82 in revision A), since their capture registers sit below a gate and
  a local tree that the pin does not pass; grouping each port's capture
  registers under one clone (clock plan review, C1) was not tried.
- Clock-plan review cases C3 (port registers straddling two rows), C6 (the
  root split through the engine) and C11 (no non-default rule on the planned
  stages, whose trunk runs beside about 150 nets in the lower row's middle
  gap; crosstalk is not timed) are open.
- The clock-arrival script's report header says that wire parasitics come
  from placement in every case; the log names the SPEF that it read from the
  sign-off run.
- Revision B's `design.json` names the patched sources by their real
  location, reached from the project's root; CI runs revision B's bench from
  it and closure 10's sign-off of revision B read it.
- Synthesis does not carry a constant into a unit whose parent ties its
  input, since the hierarchy stays until mapping; such nets keep their
  gates, and the ECO stage sizes up their drivers.
- The 32-bit covariance word needs the lane's pivot within about one standard
  deviation of the raw spread (specification, "Covariance word").

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, vector check, `signoff` on lock, design and bench, revision B's bench on a copy of the sources with the eco/ patches applied (`signoff` on design and bench), the flow through global placement with its checks, `signoff run --early` on the placed database, and the ECO stage's antenna-report reader on a good and a bad report (`make antenna-parser`) |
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
