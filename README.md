# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

The layout is closure 12 (runs/closure_12.rst): both revisions laid out
again from an empty build folder at 76f9137, whose routing stages count an
antenna diode by its diffusion alone and each SRAM input by the gate area
measured in the macro's layout. Revision A gives SIGNOFF PASS (29 passed)
and revision B SIGNOFF PASS (30 passed), and both pass all of our own
checks.
Release 1.0 is the tag `v1.0` (7a47675), which builds as it was.

![routed layout of revision A, closure 12](runs/routed_closure_12.png)

## Results

Figures come from closure 12's sign-off runs (runs/closure_12.rst) unless a
row names another source. Figures on SRAM paths are estimates from the
macro's typical-only model.

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| bench runs on RTL, coverage, mutants | 12 runs; 90% of lines and branches; 85% of 30, 70% of 20 | pass: 16 of 16 items, 100% of lines and branches, all 93.3%, control 75% | pass: 16 of 16 items, 100% of lines and branches, all 93.3%, control 80% |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.110 ns | met, +0.117 ns |
| hold at ss, tt and ff | >= 0 | met, +0.163 ns at tt, +0.089 ns at ff | met, +0.161 ns at tt, +0.097 ns at ff |
| port skew at ss (`signoff` clocks) | 0.5 ns (`core_clk`), 0.75 ns (`axi_clk`) | 0.246 ns, 0.260 ns | 0.224 ns, 0.230 ns |
| clock-pin slew at tt (`signoff` clocks) | 150 ps | 118.91 ps | 112.67 ps |
| SRAM address and mask pin slew, ss / tt / ff (own `make sram-pin-slew`, sign-off extraction) | 0.5 ns | 0.343 / 0.211 / 0.154 ns, `u_coef2` addr1[5] | 0.365 / 0.224 / 0.160 ns, `u_cov2` addr1[5] at ss |
| slew, capacitance, fanout (`signoff` electrical) | Liberty and SDC | pass | pass |
| SRAM clock pins and read capture (own clock-arrival script) | after their capture registers, by 0 to 0.5 ns, at every corner | pass at ss, tt and ff; worst read-capture margin +0.058 ns at ff (`u_coef3` dout0) | pass at ss, tt and ff; worst read-capture margin +0.031 ns at ff (`u_coef3` dout0) |
| `core_clk` mean register arrival at ss, tt and ff (`signoff`) | at most 4.0 ns at ss | 3.18, 1.82 and 1.23 ns | 3.23, 1.85 and 1.25 ns |
| clock power at the workload (`clock_power_mw`) | 18.08 mW (A), 19.3 mW (B): a third below release 1.0 | 21.04 mW, missed | 22.08 mW, missed |
| total power at the workload (`power_mw`) | reported | 93.28 mW | 95.22 mW |
| hold buffers in the final database (`hold*` instances) | at most 1,211 | 865 | 923 |
| SRAM delay cells on the macro clock pins, final database | as few as the read-capture rule allows | 76 | 79 |
| scan shift, four-state simulation, utilization (own) | pass | 16 of 16 chains, pass, 45.07% | 16 of 16 chains, pass, 45.65% |
| floorplan check on the routed database (own) | pass | pass | pass |
| routing, DRC, LVS, antennas (`signoff`, on the routed database's antenna models) | clean | pass, 0 DRC markers, pass, pass | pass, 0 DRC markers, pass, pass |
| antenna models of the final database (own `make antenna-model`) | no gate area on the diode, the measured gate area on each SRAM input | pass | pass |
| antenna diodes in the final database | reported | 7,615 | 8,012 |
| equiv, rtl, gatesim (`signoff`) | pass | pass, pass, pass | pass, pass, pass |
| static IR drop (`signoff`) | 3% per rail | 0.042% | 0.042% |
| revision B frozen against A, revision compare, LEF | identical | | pass (`signoff` frozen); revision compare passes; LEF identical to revision A's (`make lef-compare`) |
| record (`signoff`) | within 2% of runs/signoff.csv | written by the run (`--record`) | written by the run |
| instances | about 35,000 (ceiling 70,000) | 54,085 synthesised | 56,484 synthesised |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um | the same, frozen |

The crossing paths between `core_clk` and `axi_clk` tolerate the skew
between the two clock pins that the integration notes give for each corner
(`make crossing-skew`). Hold sets it, and at ff `axi_clk` may arrive 0.118 ns
later or 0.135 ns earlier than `core_clk` in revision A, and 0.106 or
0.100 ns in revision B.

## How closure 12 was built

Both revisions were built at 76f9137 from an empty build folder, in one
checkout. The global-route repair stage and every stage after it ran twice:
first with the diode model alone, then with the SRAM inputs' models as well,
from the same global-route databases (runs/closure_12.rst). The sign-off ran
as `make -k -j2 signoff SIGNOFF_ARGS=--record` in the same checkout, with
documents changed since 76f9137, and rebuilt no stage. A clean
`make signoff` at this commit rebuilds everything, since every stage's
content stamp then starts empty.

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
model, the RTL of every unit at full size, the self-checking testbench at
full coverage, both modes' constraints, and a flow that runs every stage
from synthesis to GDS and hand-off views, with an ECO stage in rounds on
extracted parasitics. Revision B is a patch set in eco/ on revision A's
sources and a flow on revision A's grid database; CI applies the patches to
a copy and runs its bench.

The clock tree is the planned one of release 1.1: clock gates with 100 sinks
or more are cloned by quarter region, a fixed tree of `clkinv_16` carries
`core_clk` from the pin to 32 regional taps, and the tree builder makes only
the local trees (specification, "Clock tree"; runs/clock_tree_5.rst).

Port 0 of each lane's SRAM wrappers was mended in both revisions
(specification, "Memories"). Write-backs and fills no longer wait for port 1,
and a port-1 read of the word being written returns it without reading the
macro. An AXI write waits at most one cycle, and an AXI read that has waited
1,024 cycles stops its lane's updates until it is taken. Seven bench tasks
in the `collisions` run cover the mend, each failing on the RTL before it
except the write sweep of `test_lane_writes`, which the old RTL also passes.
The change was reviewed from the requirements, specification and interface
alone (doc/design_review.rst, "Port-0 review"). The SRAM address and mask
pins are held to 0.5 ns by the flow's run-time Liberty and checked by
`make sram-pin-slew`, since this STA takes no pin-level
`set_max_transition`; the sign-off configuration still holds them to the
SDC's 1.0 ns, under its written exception for the kit's 40 ps.

Antennas are judged with each diode counted by its diffusion alone. The
kit's LEF also gives the diode's pin a gate area, which OpenROAD's checker,
in the flow and in the sign-off command, adds to the gates of the net. Each
SRAM input takes the gate area measured in the macro's layout
(`make sram-antenna`) less an allowance for the macro's own metal, in place
of the LEF copy's 0.06 um2. The global-route repair stage sets both models
in the database, and `make antenna-model` reads them in the final databases.

signoff/pending lists what is open against the sign-off or our own scripts:

- `clock_power`: release 1.1's target of a clock network a third below 1.0's at the workload (18.08 mW revision A, 19.3 mW revision B) is missed: closure 12 gives 21.04 mW and 22.08 mW, 22% and 24% below 1.0's 27.12 and 28.9 mW (closure 11 gave 21.04 and 22.06 mW, and closure 10, before the port-0 mend, 20.03 and 21.40 mW). Three attempts at the clock tree stage, judged with closure 9's workload activity on placement estimates: the planned tree with the builder's clkbuf_16 and dummy loads (25.6 mW), clkbuf_8 for every buffer of the builder (stopped: 2,716 clock pins over 0.18 ns of slew), and clusters of 40 (21.6 mW); the flow has clkbuf_8 cluster buffers without dummy loads (21.4 mW). The builder's 1,260 clkbuf_16 tree buffers and the planned tree's 114 clkinv_16 with their wires are the largest parts (runs/clock_tree_5.rst, runs/closure_11.rst)

Open, none of them a failed check:

- Port-0 review cases P2 (the first access after a short `axi_rst_n` can
  wait for a memory read still in the core), P3 (revision B, lines of 37
  pixels or fewer can write a defect bit back clear), P6 (the service order
  can update a column in consecutive lines, against the requirements' once
  in four lines) and P7 (outcomes of a few boundary meetings) are open.
- The bench cannot see the engine's covariance read in the cycle of an AXI
  `cov` write, since memory writes are refused while updates run, so that
  meeting is checked only by response time and memory contents. The fill
  test cannot tell a forwarded word from a fill one cycle later. The starved
  read's lower bound leaves one cycle of margin (1,056 measured against
  1,055).
- Verilator 5.046 evaluates a function call after the first element of an
  assignment pattern to 0, so `test_regs` checks column 0 twice in place of
  two random middle columns. The test is left as it is.
- The macro clock pins still take about five `clkbuf_2` delay cells each
  (76 in revision A), since their capture registers sit below a gate and a
  local tree that the pin does not pass; grouping each port's capture
  registers under one clone (clock plan review, C1) was not tried.
- Clock-plan review cases C3, C6 and C11 are open.
- The GDS check that found closure 11's nets over the antenna ratios (13 in
  revision A, 34 in revision B) is not in the repository and was not run on
  closure 12. The sign-off command's antenna check reads the routed database
  with the models above.
- The router sees neither the SRAM's own metal on its output pins (up to
  106 um2 of met4 side area on dout0) nor the driver diffusion behind them.
  A one-off reading of the dout nets of closure 12, whose script is not in
  the repository, put every load at most 33% of its limit.
- Closure 12's final databases hold 7,615 (revision A) and 8,012
  (revision B) antenna diodes on about 1,300 nets each; repeaters in their
  place were not tried.
- The clock-arrival script's report header says that wire parasitics come
  from placement in every case; the log names the SPEF that it read from the
  sign-off run.
- The port-register set is still collected in four places (global
  placement, the floorplan check, the clock-arrival script and the ECO
  step); only the ECO step now takes the sign-off command's definition.
- Synthesis does not carry a constant into a unit whose parent ties its
  input, since the hierarchy stays until mapping; such nets keep their
  gates, and the ECO stage sizes up their drivers.
- The 32-bit covariance word needs the lane's pivot within about one standard
  deviation of the raw spread, and a fill's diagonal elements at most 64
  (specification, "Covariance word").

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, vector check, `signoff` on lock, design and bench, revision B's bench on a copy of the sources with the eco/ patches applied (`signoff` on design and bench), the flow through global placement with its checks, `signoff run --early` on the placed database, the ECO stage's antenna-report reader on a good and a bad report (`make antenna-parser`), and the antenna-model check on the placed database, which must fail (`make antenna-model-bad`) |
| `make synth`, `make floorplan`, `make pdn`, `make global_place`, `make place`, `make scan`, `make cts`, `make global_route`, `make route`, `make eco` | one flow stage each, from the stage before; a stage runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS for both revisions, the `signoff` command on each, and our own checks: scan shift, four-state simulation, utilization, clock arrival, SRAM address and mask pin slew, the antenna models of the final databases, the floorplan check, the revision comparison and the LEF comparison, and both revisions' views (use `make -k` to run them all whatever fails; `SIGNOFF_ARGS=--record` makes both sign-off runs write runs/signoff.csv) |
| `make sram-pin-slew`, `make sram-pin-slew-bad` | the slew of every SRAM address and mask pin on the sign-off extraction at ss, tt and ff, against 0.5 ns; the bad run holds them to 50 ps and must fail |
| `make antenna-model`, `make antenna-model-bad` | the antenna models that the routed database must state: no gate area on the diode's pin, and on each SRAM input the gate area of the flow's table; the bad run reads the placed database, which has the kit's models, and must fail |
| `make sram-antenna` | what the SRAM macro's own layout joins to each signal pin at the pin's layer: metal side area, gate area and diffusion area |
| `make crossing-skew` | the skew between the `core_clk` and `axi_clk` pins that the paths between the clocks tolerate at each corner, on the sign-off extraction |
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
