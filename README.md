# colcal

colcal is the column calibration and correction block of a TDI camera ASIC for
brightfield wafer inspection. It corrects the four 512-column taps of a
2,048-column TDI sensor at four pixels per cycle (gain, offset and a quadratic
term per column, rounded and clipped to 12 bits) and fits each column's gain
and offset by recursive least squares against the reference pixels that the
die-to-die differencing block returns. It is one flat level in sky130hd at
80 MHz with eight 512x32 SRAM macros, built with our own Yosys and OpenROAD Tcl
flow.

Release 1.0: revision A and revision B, both signed off from one `make
signoff` at 6332b36 (closure 9).

![routed layout, revision B of closure 9](runs/routed_closure_9_revb.png)

## Targets and measured results

Closure 9 (runs/closure_9.rst) ran `make -k -j2 signoff SIGNOFF_ARGS=--record`
once, in a fresh clone of 6332b36 with an empty build folder, and it ended
with status 0 after 2 h 19 min of wall time (8 threads a stage, two stages
at a time). Both revisions pass the whole `signoff` command (revision A:
SIGNOFF PASS, 29 checks; revision B: SIGNOFF PASS, 30 checks), and every one
of our own checks passes on both. 6332b36 changed the clock tree stage so
that an SRAM clock pin and its capture registers share the balance buffers
of their clock gate, which cured closure 8's read-capture misses at ff.
A second build from an empty build folder, at c83ec7c (the same flow, with
one more CI test), gave byte-identical final databases and GDS and the same
sign-off figures. Every figure below comes from the first run unless its
row names another. Figures on SRAM paths are estimates from the macro's
typical-only model.

| target | limit | revision A | revision B | run, commit |
| --- | --- | --- | --- | --- |
| bench runs on RTL | 12 of 12 pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass | closure 9 build, 6332b36 |
| coverage | 90% of lines and branches | pass (8 of 8 items) | pass (8 of 8 items) | closure 9 build, 6332b36 |
| mutants caught | 85% of 30, 70% of 20 in control | pass: 27 of 30, 18 of 20 | pass: 27 of 30, 18 of 20 | closure 9 build, 6332b36 |
| pixels per cycle, updates per cycle, latency | 4.0, 1.0, 8 cycles | 4, 1, 8 to 8 | 4, 1, 8 to 8 | closure 9 build, 6332b36 |
| setup at ss, 12.5 ns, OCV and 375 ps | WNS >= 0 | met, +0.123 ns, u_regs.fill_busy to the clock gate _72883_ | met, +0.066 ns, ref_data[3] to u_engine.ref_data_q[3] | closure 9 build, 6332b36 |
| hold at ss, tt and ff | >= 0 | met, +0.103 ns at tt, +0.051 ns at ff | met, +0.097 ns at tt, +0.063 ns at ff | closure 9 build, 6332b36 |
| slew, capacitance, fanout | Liberty and SDC limits | pass; worst slew 0.866 ns at ss (u_coef1.u_macro/addr0[0]) | pass; worst slew 0.784 ns at ss | closure 9 build, 6332b36 |
| clocks (`signoff`): port skew, clock-pin slew at tt | 0.5 ns, 150 ps | pass; port skew 0.488 ns, clock-pin slew 120.3 ps worst | pass; port skew 0.424 ns, clock-pin slew 112.2 ps worst | closure 9 build, 6332b36 |
| SRAM clock pins (own script, second review's case 3) | after their capture registers, by 0 to 0.5 ns, at every corner | pass at ss, tt and ff; worst read-capture margin +0.036 ns at ff (u_coef2 dout0) | pass at ss, tt and ff; worst +0.060 ns at ff (u_coef2 dout1) | clock arrival on each sign-off's extraction, closure 9 build, 6332b36 |
| scan shift, four-state simulation, utilization (own) | pass | pass; 16 of 16 chains; 45.36% | pass; 16 of 16 chains; 45.92% | closure 9 build, 6332b36 |
| floorplan check on the routed database (own) | pass | pass; read-address drivers within 25.1 um of their pins | pass; within 26.6 um | closure 9 build, 6332b36 |
| global routing | no overflow | 0 | 0 | closure 9 build, 6332b36 |
| detailed routing (0 markers), DRC, LVS, routing (`signoff`) | clean | pass, 0 markers | pass, 0 markers | closure 9 build, 6332b36 |
| antennas (`signoff`) | clean | pass | pass | closure 9 build, 6332b36 |
| rtl (`signoff`) | pass | pass, 163 of 11,721 registers on random cycles | pass, 158 of 12,131 registers on random cycles | closure 9 build, 6332b36 |
| revision B frozen against A: pins, pin order, outline; macros and die (own script); LEF abstract | identical |  | pins, pin order, outline: 0 changes (`signoff`); compare script passes; LEF byte-identical to revision A's (`make lef-compare`) | closure 9 build, 6332b36 |
| `signoff` checks passed | all | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | closure 9 build, 6332b36 |
| record (`signoff`) | within 2% of runs/signoff.csv | written by that run (18 figures) | written by that run (18 figures) | closure 9 build, 6332b36 |
| SRAM power at 80 MHz (review finding B3) | about 6 mW each | 6.04 mW each (estimate) |  | whole `signoff` run, routing 1, 68154ee |
| static IR drop | 3% per rail | pass, 0.042% VDD, 0.055% VSS | pass, 0.042% VDD, 0.047% VSS | closure 9 build, 6332b36 |
| hand-off views | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order | built by `make views` | built by `make revb-views` | closure 9 build, 6332b36 |
| instances | about 35,000 (ceiling 70,000) | 53,374 synthesised (`signoff` figure synth_cells) | 55,782 synthesised | closure 9 build, 6332b36 |
| outline | 3:2, 43% utilization at freeze | 3,312.57 x 2,208.38 um (7.315 mm2), macro rows at 628.40 and 1,994.60 um | the same, frozen | closure 6, 9579a84 |
| signal layers | met1 to met4 | met1 to met4 | met1 to met4 | floorplan check, closure 9 build, 6332b36 |
| `make signoff` from an empty build folder | SIGNOFF PASS, own checks pass | SIGNOFF PASS, own checks pass | SIGNOFF PASS, own checks pass | closure 9 build, 6332b36: one run, status 0, 2 h 19 min |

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
split over two stages. Both revisions' routed databases of closures 7, 8
and 9 pass the whole `signoff` command; closure 9's came
from one `make signoff` at one commit from an empty build folder, with our
own checks (scan shift, four-state simulation, utilization, clock arrival,
floorplan, the revision comparison and the LEF comparison) passing on both.
Each of those checks runs from `make signoff` and fails on its bad input.
The clock tree stage puts each clock gate's balance buffers ahead of the
gate, where they also drive the taps of the SRAM clock pins whose capture
registers are behind it (closure 9).

signoff/pending is empty. Open, none of them a failed check:

- The port skew of revision A at ss is 0.488 ns against the 0.5 ns limit
  (`u_lane3.out_die_start`), the figure with the least room in closure 9's
  sign-offs; the worst read-capture margin at ff is +0.036 ns (revision A,
  u_coef2 dout0, whose capture registers are on the free tree).
- The clock tree is not shallower than at sign-off 1: mean insertion of
  `core_clk` is 8.36 ns at ss on closure 9's extraction of revision A
  (5.8 ns on estimated wires then); the skew, slew, hold and read-capture
  targets are met with it.
- The clock tree stage balances only gated branches that arrive early: a
  branch that is already late takes no buffer and stays as it is (up to
  1.369 ns after the free registers' mean at ss at that stage in closure 9).
- The ECO stage's read-capture steps (runs/closure_8.rst) still offer an
  inserted clkbuf_2, whose 0.24 ns allowance came from an estimate that the
  closure 8 probe did not bear out; no step was needed in closure 9, so the
  choice was not exercised again.
- Revision B's `design.json` now names the patched sources by their real
  location, reached from the project's root, so a sign-off from another
  checkout finds them (it did not in closure 7). CI runs revision B's bench
  from this file, but no whole `make signoff` has run with it yet.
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
