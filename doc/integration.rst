========================
colcal integration notes
========================

Version 1.1: revisions A and B.

colcal is the column calibration and correction block of the camera ASIC. It
takes the four taps of the TDI sensor from the deserializer on the west edge,
sends the corrected pixels to the die-to-die differencing block on the east
edge and takes the reference pixels back from it on the same edge. It is
programmed over AXI4-Lite from the south, and its scan and test pins are on
the north edge.

The block is handed over as one flat hard macro in sky130hd. It contains eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, runs at 80 MHz and sits on a die
of 3,312.57 x 2,208.38 um (7.315 mm2). Signals use met1 to met4. The supply
pins are met5 straps across the whole die, and met5 carries nothing else.

Two revisions are delivered. Revision B adds the skip rule and defect bit of
the specification (section "Revision B: skip rule and defect bit") and keeps
revision A's pins, macros, outline and power grid, so both revisions have the
same abstract. The sign-off state of each revision, with the run that gave it,
is in the README's table of results.

Views
=====

The views of each revision are built by make from that revision's final
routed database into its build folder, which git ignores. They are never
committed. Revision A's come from ``build/colcal/final.odb`` (``make eco``
runs the flow to it), and revision B's from ``build/revb/final.odb``
(``make revb-final``, with ``BUILD_REVB=`` for another folder). ``make views``
and ``make revb-views`` build every view of one revision. Both revisions use
the same rules and scripts, and each view has its own target, with the prefix
``revb-`` for revision B:

.. list-table::
   :header-rows: 1

   * - view
     - target
     - files
     - how it is written
   * - GDS
     - ``make gds``
     - ``final.gds`` in the build folder
     - ``scripts/stream_gds.py`` under KLayout's Python reads the final DEF
       with the technology LEF, the cell LEFs and the run-time SRAM LEF, fills
       every master from the kit's cell and SRAM GDS, and writes the stream
       without timestamps
   * - LEF abstract
     - ``make view-lef``
     - ``colcal.lef``
     - ``scripts/view_lef.tcl`` in OpenROAD, from the outline and the pin
       shapes of the database alone
   * - Liberty timing model
     - ``make view-lib CORNER=ss_100C_1v60`` (and ``tt_025C_1v80``,
       ``ff_n40C_1v95``)
     - ``colcal_ss_100C_1v60.lib``, ``colcal_tt_025C_1v80.lib``,
       ``colcal_ff_n40C_1v95.lib``
     - ``scripts/view_lib.tcl``, OpenSTA's ``write_timing_model`` with that
       corner's SPEF and the functional constraints
   * - netlist
     - ``make view-netlist``
     - ``colcal.v`` without supply pins, ``colcal.pg.v`` with them
     - ``scripts/view_netlist.tcl``, ``write_verilog`` with the fill, decap
       and tap masters removed, then ``write_verilog -include_pwr_gnd``
       without removing any
   * - SPEF
     - ``make view-spef``
     - ``colcal_ss_100C_1v60.spef``, ``colcal_tt_025C_1v80.spef``,
       ``colcal_ff_n40C_1v95.spef``
     - ``scripts/view_spef.tcl``, OpenRCX ``extract_parasitics`` with the
       kit's max, nominal and min rules for ss, tt and ff, then
       ``write_spef``
   * - SDC
     - ``make view-sdc``
     - ``colcal_func.sdc``, ``colcal_shift.sdc``
     - ``scripts/view_sdc.tcl`` reads the ss SPEF and one mode's constraints
       with propagated clocks and writes them with
       ``write_sdc -no_timestamp``
   * - pin order
     - ``make view-pins``
     - ``colcal_pin_order.tcl``
     - ``scripts/view_pins.tcl`` checks that every signal pin of the database
       stands exactly where the build folder's ``pin_order.tcl`` puts it, and
       then copies that file

Files without a folder are in ``views_out`` of the build folder, that is
``build/colcal/views_out`` (``VIEWS_OUT=``) and ``build/revb/views_out``
(``REVB_VIEWS_OUT=``). ``DB=`` names another database for revision A.
``ROUTED=0`` runs the timing views on a placed database with ideal clocks and
parasitics estimated from placement, which is for trials only and gives no
view for hand-off.

Every view is written in an OpenROAD session of its own. Each Liberty model
is written in a session that has loaded its own corner alone, because with
several corners loaded ``write_timing_model`` gives every model the slow
clock-to-output delays. Each SPEF is extracted with its own corner's rules,
and the netlist and SDC sessions load the slow corner alone.

Each view script fails rather than write a partial view. The SPEF is refused
when any signal net has no wiring, and the Liberty model is refused when any
driver with a load has no parasitics in the SPEF. The GDS is refused when a
master of the DEF has no layout, and ``make gds-bad`` shows that on a DEF
with one unknown master.

Notes on the views:

- Every arc of a Liberty model includes the block's clock insertion, so the
  models of release 1.1 moved with the new tree (revision A, closure 10,
  each table's entry at the smallest load or slew, against closure 9's
  models of 1.0):

  .. list-table::
     :header-rows: 1

     * - arc
       - ss, 1.0 / 1.1
       - tt, 1.0 / 1.1
       - ff, 1.0 / 1.1
     * - ``core_clk`` to ``out_data``
       - 8.74-9.16 / 3.72-4.25 ns
       - 4.86-5.09 / 2.08-2.36 ns
       - 3.24-3.38 / 1.40-1.57 ns
     * - ``pix_data`` setup to ``core_clk``
       - -6.45 / -1.31 ns
       - -3.74 / -0.88 ns
       - -2.50 / -0.61 ns
     * - ``pix_data`` hold from ``core_clk``
       - 6.53-6.55 / 1.37-1.40 ns
       - 3.76-3.78 / 0.89-0.92 ns
       - 2.51-2.52 / 0.61-0.63 ns
     * - ``axi_clk`` to ``s_axi_rdata``
       - 9.49-9.84 / 4.25-4.47 ns
       - 
       - 
     * - ``s_axi_wdata`` hold from ``axi_clk``
       - 6.04-6.10 / 1.87-1.90 ns
       - 
       - 

  Against the edge at the clock pin, outputs now change about 5 ns earlier
  at ss, and inputs must arrive, and may change again, about 5 ns earlier.
  Against the edge at the port registers, to which the port budgets refer,
  nothing changed.
- The Liberty models are written in the functional mode, with ``test_mode``
  and ``scan_en`` held at 0, so they carry no shift-mode timing. The library
  is ``colcal_<corner>`` and the cell ``colcal``. The SDC's driving cell is
  kept off the clock ports while the model is written, because
  ``write_timing_model`` would otherwise add that cell's delay to every arc,
  and the parent's own clock tree already carries it.
- The SRAM has a typical model only, which serves every corner. Each Liberty
  model marks itself as an estimate from that model in its library
  ``comment`` attribute, and gives there the number of ports that have a path
  to or from an SRAM at its corner. The script counts them with
  ``find_timing_paths`` before the model is written.
- ``colcal.v`` is the logical netlist, with every physical-only cell (fill,
  decap and taps) left out. ``colcal.pg.v`` holds every cell with its supply
  connections.
- The pin order file holds the signal pins only. The supply pins are made
  later by the power grid stage. Revision B's file is the one that its own
  floorplan wrote from revision A's pins.

The first full pass showed the time and size of the views. ``make views``
built every view from the routed database of routing 1 in 6 minutes, with a
LEF of 62 KB and SPEF files of about 105 MB each (sign-off 1, commit
68154ee). That layout was not repaired, so none of those views was handed
over. The final timing of the views is given in the README's table of
results with its run.

``make signoff`` builds and signs off both revisions, and builds both
revisions' views. For revision B it runs
``signoff run signoff/colcal_revb.toml -D revb=build/revb`` into
``build/signoff/colcal_revb``, our own scan shift, four-state, utilization,
clock arrival and floorplan checks on revision B's files, and the revision
compare and LEF compare below. ``make -k signoff`` runs every one of them
whatever fails first.

Abstract and revision check
===========================

The LEF abstract is written from the outline, the signal pins and the supply
pins alone, never from the cells or the wires. Every routing layer up to
met4 (li1 and met1 to met4) is obstructed over the whole die, except for a
cut-out of one minimum spacing around each pin shape on that layer, so every
signal pin can be reached and the rest of met1 to met4 is blocked. met5 is
not obstructed and holds only the ``VDD`` and ``VSS`` pins. Pins are sorted by
name and shapes by position, so the file does not depend on the order of the
database.

Revision B's floorplan copies revision A's outline, rows, tracks, macros,
signal pins, taps and power grid from revision A's grid database
(``build/colcal/pdn.odb``) in database units, so revision B's abstract must be
byte-identical to revision A's. These targets check it:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lef-compare REVB_DB=build/revb/final.odb``
     - writes revision B's LEF to ``build/colcal/revb_views/colcal.lef`` on
       every run (or takes ``REVB_LEF=``) and fails on any byte that differs
       from revision A's ``colcal.lef``
   * - ``make lef-compare-bad``
     - writes revision A's LEF with ``pix_data[0]`` moved one met3 track north
       (``tests/cases/revision_pin_moved.tcl``) and must see the comparison
       fail
   * - ``make compare-revisions REVB_DB=build/revb/final.odb``
     - ``scripts/compare_revisions.tcl`` compares die area, every pin shape
       (supply pins included) and every macro location and orientation of
       the two final databases in database units, and ends with
       ``REVISION COMPARE PASS`` or ``FAIL``
   * - ``make compare-revisions-bad``
     - compares revision A with itself after moving ``pix_data[0]``, and after
       moving ``u_cov1.u_macro`` one grid step east, and must fail on that item
       alone each time

Revision B's own sign-off configuration (``signoff/colcal_revb.toml``) also
holds its pins, pin order and outline against revision A's final database in
its ``[frozen]`` table. The result of the comparison on revision B's final
database is given in the README's table of results with its run.

Pins
====

The floorplan places every signal pin from a fixed order on each edge, on its
layer's tracks (met3 every 0.68 um from 0.34 um, met2 every 0.46 um from
0.23 um), at the die boundary. It then writes the order with
``write_pin_placement`` to ``build/colcal/pin_order.tcl``, which is the file
that the view copies. The west and east pins are 1.0 x 0.30 um on met3, the
south and north pins 0.28 x 1.0 um on met2.

.. list-table::
   :header-rows: 1

   * - edge
     - layer, pitch
     - pins
     - centred on
     - order
   * - west
     - met3, 6.80 um
     - 60
     - the middle of band B, between the macro rows
     - north to south, lane 0 to lane 3, each lane as ``pix_die_start[k]``,
       ``pix_line_start[k]``, ``pix_valid[k]``, then ``pix_data[12k+11]``
       down to ``pix_data[12k]``
   * - east
     - met3, 5.44 um
     - 112
     - the middle of band B
     - north to south, lane 0 to lane 3, each lane as ``ref_valid[k]``,
       ``ref_data[12k+11:12k]``, ``out_die_start[k]``,
       ``out_line_start[k]``, ``out_valid[k]``, ``out_data[12k+11:12k]``
   * - south
     - met2, 4.60 um
     - 125
     - the middle of the edge
     - west to east, the write address, write data and write response
       channels, then ``core_rst_n``, ``core_clk``, ``axi_clk``,
       ``axi_rst_n``, then the read address and read data channels and
       ``irq``
   * - north
     - met2, 9.20 um
     - 34
     - the middle of the edge
     - west to east, ``test_mode``, ``scan_en``, then ``scan_in[c]`` and
       ``scan_out[c]`` for chains 0 to 15

Buses run from the high bit to the low bit in the order above. The ports and
their meaning are given in the interface description (section "Ports").

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
     - relation
   * - ``core_clk``
     - south, middle
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - reference
   * - ``axi_clk``
     - south, middle
     - 25 ns (40 MHz)
     - 50 ns (20 MHz), in phase with ``core_clk``
     - same source as ``core_clk``, rising on every second ``core_clk``
       rising edge

Both clocks are defined at their pins with no latency, and paths between them
are timed as related clocks without an exception. The parent must therefore
deliver the two pins with their rising edges aligned, and any skew between
the pins adds directly to the crossing paths. The Liberty models carry none
of these paths, so the parent's timing cannot see them. The skew that they
tolerate is the worst setup or hold slack of the paths between the clocks on
the sign-off extraction (``make crossing-skew``), and hold sets it at every
corner:

.. list-table::
   :header-rows: 1

   * - ``axi_clk`` pin against ``core_clk`` pin, revision
     - ss
     - tt
     - ff
   * - later, A
     - 0.656 ns
     - 0.274 ns
     - 0.118 ns
   * - earlier, A
     - 0.669 ns
     - 0.259 ns
     - 0.135 ns
   * - later, B
     - 0.593 ns
     - 0.253 ns
     - 0.106 ns
   * - earlier, B
     - 0.616 ns
     - 0.207 ns
     - 0.100 ns

The parent must keep the skew between the two pins within the smaller figure
of each row at the corner it times. Inside the block an inverter
beside the ``core_clk`` pin starts a planned tree of inverters to 32
regional taps (specification, section "Clock tree"), and a chain of buffers
at the ``axi_clk`` root brings its mean arrival to ``core_clk``'s. The
chip's tree must allow for the block's insertion at each corner, the mean
arrival at the registers on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - clock, revision
     - ss
     - tt
     - ff
   * - ``core_clk``, A
     - 3.18 ns
     - 1.82 ns
     - 1.23 ns
   * - ``core_clk``, B
     - 3.23 ns
     - 1.85 ns
     - 1.25 ns
   * - ``axi_clk``, A
     - 3.37 ns
     - 1.87 ns
     - 1.27 ns

These are the sign-off command's figures of closure 12, on the routed
designs with their extraction.

Release 1.0 had 8.36, 4.69 and 3.12 ns for ``core_clk`` in revision A.

The AXI4-Lite ports and ``irq`` are timed on ``axi_clk``. The parent's AXI
master must launch and capture them on ``axi_clk`` or a clock in its phase.

Uncertainty is 375 ps for setup and 50 ps for hold in both modes, with 5% OCV
on cells and wires and 10% on the SRAMs. The targets hold at ss (1.60 V,
100 C), and hold is also checked at ff. The sign-off run checks setup and hold
in both modes at ss, tt and ff.

Resets
======

Both resets are active low and may change at any time. Each pin enters only
the two-flop synchronizer of its own clock domain, whose output resets that
domain synchronously on assertion and release. Data path registers have no
reset, and every valid, state and control register has one. The memories keep
their contents through either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
     - Lanes, qualifier, engine, settings and the core side of the bridge
       return to their reset values, and ``CTRL.RUN`` is cleared.
       ``out_valid`` is low and pixel and reference inputs are ignored. AXI
       accesses to core registers and memories end with SLVERR, while ``ID``
       is still served. After release every lane waits for ``CTRL.RUN`` and a
       line start, and the engine for ``CTRL.UPD_EN`` and a die start.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles)
     - The AXI slave and the AXI side of the bridge return to idle, and
       ``irq`` is low. The lanes and the engine go on as programmed and the
       settings are kept. An access that the core has already taken completes
       inside the core and its response is dropped. The first access after
       release is served normally.

Both clocks must run while a reset is low. Assertion takes effect 2 or 3
cycles after the pin falls and release 2 or 3 cycles after it rises. An AXI
access to a core register or memory issued within 3 core cycles after
``core_rst_n`` rises may still end with SLVERR, with no effect, and from the
fourth cycle on it is served normally. The specification gives the full
behaviour (section "Resets").

The reset pins are referred to their clock's edge at the port. The way from
the pin to its synchronizer is bound to half a core cycle (6.25 ns) in the
functional mode and to half the shift cycle (25 ns) in shift mode, and hold is
not checked on them. In test mode the synchronizers are bypassed, and the
tester must hold the reset pins steady while it shifts.

Port budgets
============

The budgets below are the delays outside the block. They count from the mean
clock arrival at the block's port registers, not from the clock pin. Once the
tree is built, the constraints refer each delay to the clock pin of the
register nearest that mean (``-reference_pin``), and the written SDC keeps
that reference. The Liberty models are written with these constraints and the
block's propagated clock tree.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay outside (max, min)
     - left inside at ss after uncertainty
   * - ``pix_*``
     - west
     - ``core_clk``
     - input 5.6 ns, 0 ns
     - 6.5 ns to the input register
   * - ``ref_*``
     - east
     - ``core_clk``
     - input 8.1 ns, 0 ns
     - 4.0 ns to the reference register
   * - ``out_*``
     - east
     - ``core_clk``
     - output 8.1 ns, 0 ns
     - 4.0 ns from the output register
   * - ``s_axi_*``, ``irq``
     - south
     - ``axi_clk``
     - input and output 12.5 ns, 0 ns
     - 12.1 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - north
     - ``core_clk``
     - 6.25 ns, 0 ns in the functional mode (idle), 25 ns, 0 ns in shift
     - 
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - north
     - ``axi_clk``
     - 12.5 ns, 0 ns in the functional mode (idle), 25 ns, 0 ns in shift
     - 
   * - ``test_mode``, ``scan_en``
     - north
     - static
     - held by case analysis in each mode
     - 

In shift mode the functional ports keep their functional delays. Every input
is driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF,
and the maximum transition is 1.0 ns. The minimum delays are 0 ns, so the
parent must not change an input before the clock edge as it arrives at the
block's port registers.

Every port register sits within 100 um of its pin and is clocked near the
mean arrival. The pixel input registers and the reference registers have no
logic ahead of them. In placement 2 (commit 4989a05) the port registers lay at
most 45.8 um from their pins. The sign-off command holds the skew of the port
registers to 0.5 ns. Sign-off 1 measured 0.651 ns on its unrepaired routing,
and the figure of the final pass is given in the README's table of results
with its run.

East link
---------

The east budgets leave about a third of a cycle inside the block in both
directions. The differencing block sends its die-buffer reads straight from
its SRAMs' half-cycle read, and it sums our output with that read before its
first register. The reference pixels therefore arrive 8.1 ns after the clock
edge, and our outputs must be valid 8.1 ns before the next one. Each
direction leaves 4.0 ns of the 12.5 ns cycle inside after the 375 ps
uncertainty.

We meet this by placing the reference registers and the output registers
next to the east pins and clocking them near the mean arrival. The
corrected pixel of a pixel presented at cycle t leaves at t+8 for every pixel,
and the reference pixel of the same position must arrive in that same cycle.
The latency is fixed, because the differencing block aligns our output to its
die buffer by a fixed offset.

Supply pins and IR drop
=======================

The block has one supply domain with the nets ``VDD`` and ``VSS``. The cells'
``VPWR``, ``VPB`` and the SRAMs' ``vccd1`` join ``VDD``, and ``VGND``,
``VNB`` and ``vssd1`` join ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, pitch, offset
   * - met5
     - straps across the whole die, extended to the die edge, the block's
       supply pins
     - 3.2 um, 54.4 um, 27.2 um
   * - met4
     - straps over the standard cells
     - 1.6 um, 54.4 um, 27.2 um
   * - met1
     - rails along the rows
     - 0.48 um
   * - SRAM rings
     - the macros' met4 rings, joined by vias from the met5 straps above them
     - 

The chip grid connects to the met5 straps. The parent must route no signal
on met5 over the block, because met5 carries the chip grid only.

The specification's limit is a static IR drop of 3% per rail, with each SRAM
taken as 6 mW. The SRAM's Liberty charges 4.42 mW at 80 MHz, and the sign-off
configuration adds 1.6 mW to each macro to reach 6 mW. The sign-off command
feeds each rail over the block's met5 supply pins, so the 3% is the block's
own share, from its pins to its cells. The drop of the chip grid up to those
pins adds to it, and the chip's budget must leave room for both.

In sign-off 1 (commit 68154ee, an earlier outline of 3,300.33 x 2,200.22 um
and an unrepaired routing) the drop was 0.04% on ``VDD`` and 0.03% on ``VSS``
at 90.8 mW, fed over the 120 met5 pin shapes of each rail. Fed over every
pin, the figure says little about a real feed from the chip grid. The SRAMs
took 4.44 mW each from their Liberty in that run and 6.04 mW with the added
power, an estimate from the macro's typical-only model. The IR drop of the
routed design of the final pass is given in the README's table of results
with its run.

Scan and test
=============

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - functional mode
     - scan shift
   * - ``test_mode``
     - in
     - held at 0
     - held at 1. Bypasses the reset synchronizers, deselects the SRAMs and
       enables every clock gate through its test pin.
   * - ``scan_en``
     - in
     - held at 0
     - held at 1. Selects the scan input of every scan flop and also
       enables every clock gate.
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - in, out
     - idle
     - chains 0 to 13, on ``core_clk``
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - in, out
     - idle
     - chains 14 and 15, on ``axi_clk``

Full scan uses 16 chains. The flops become scan flops at the floorplan, and
the chains are stitched after placement by location, in a serpentine of bands
ten rows high, cut into chains of equal length for each clock. No chain
crosses clocks. Each ``scan_in`` has a ``buf_4`` at the port, and each
``scan_out`` is driven by a ``buf_4`` of its own from the last flop of its
chain. The scan stage writes the chain order, with each flop's position and
clock, to ``build/colcal/scan_chains.tsv``, and ``make scan-shift`` shifts a
pattern through every chain of the final netlist.

Every clock gate is ``sky130_fd_sc_hd__sdlclkp`` with its test pin driven by
``scan_en`` or ``test_mode``. In the RTL the scan ports exist and
``scan_out`` is tied low, so chip-level simulation of scan needs the final
netlist. Only the functional and shift modes are constrained.

SRAM paths
==========

The SRAM has only a typical view (TT, 1.8 V, 25 C), which serves every corner
with a 10% derate. Every figure on an SRAM path is therefore an estimate from
the macro's typical-only model, and so is every Liberty model of the block.

.. list-table::
   :header-rows: 1

   * - path
     - budget or figure
     - source
   * - macro read data to the capture register
     - about 5 ns at ss, half a cycle less 1.1 times the 0.53 ns access,
       the uncertainty and setup (estimate)
     - specification, section "Budgets"
   * - worst SRAM read path
     - slack 4.022 ns at ss, ideal clocks, estimated wires (estimate)
     - placement 3, commit aca78bc
   * - worst path into SRAM inputs
     - slack 10.385 ns at ss, ideal clocks, estimated wires (estimate)
     - placement 3, commit aca78bc
   * - read capture (macro ``clk1`` after its capture registers)
     - worst margin 0.244 ns at ss, SRAM pins 0.27 to 0.41 ns after their
       capture registers, estimated wires (estimate)
     - clock tree 3, commit aca78bc

Read data is invalid again shortly after the macro's next rising edge, which
static timing does not model. Each capture register's clock must therefore
arrive before its macro's ``clk1`` by more than the skew between them plus
the register's hold time. ``make clock-arrival`` checks this at every corner
on the block's own tree, and the parent's timing cannot see it.

The kit's Liberty limits the SRAM address and mask pins to a 40 ps
transition, which no sky130hd cell meets, and its constraint tables for those
pins end at 40 ps. The block holds them to 0.5 ns, the Liberty's default for
the macro's other inputs. The flow's run-time copy of the Liberty carries
0.5 ns in place of 40 ps, and ``make sram-pin-slew`` reads these pins on the
sign-off extraction at every corner. The STA takes no pin-level
``set_max_transition``, so the SDC of the views holds them only to the
design's 1.0 ns, and the sign-off configuration lists the 40 ps as a written
exception.

Known limitations
=================

- Every SRAM figure and every Liberty model of the block is an estimate from
  the macro's typical-only model, derated by 10%.
- Revision B's views are written by ``make revb-views`` with the same rules
  as revision A's; only its LEF abstract is compared with revision A's
  (``make lef-compare``), and the contents of the other views were not read.
- Nets that synthesis holds at a constant (a unit's input tied in its parent
  is not propagated into the unit, whose hierarchy is kept until mapping)
  keep their gates; in revision A one tie-low net reaches 289 input pins. The ECO
  stage sizes up their drivers, since the resizer does not repair them.
- The Liberty models carry no shift-mode timing.
- The read-capture rule of the SRAMs (the capture registers take their clock
  edge before the macro's) is met at ss, tt and ff on both read ports of
  every macro in both revisions of closure 12, with the sign-off extraction;
  the least margin at ff is +0.058 ns in revision A (``u_coef3`` dout0) and
  +0.031 ns (``u_coef3`` dout0) in revision B. These figures are estimates from the
  typical-only model. Each macro clock pin hangs on the clock input of its capture
  registers' clock gate, or on their leaf net where they are free, so that
  the pin and its registers share the tree down to that point.
- Every ordered list of instances in the flow is taken by name, and the scan
  stage destroys its unused cells in name order (closure 10). Revision A's
  databases from synthesis to the final database and netlist came out
  byte-identical in two clones at paths of different lengths. Revision B was
  built in one clone only, and the hand-off views and GDS were not compared
  between clones.
- The IR-drop figure of the sign-off command feeds each rail over every met5
  pin, so it does not show the drop of a feed from the chip grid.
- The die-to-die fit makes each die's output match the previous die's output.
  The reference carries its own noise, so the fitted gain is biased low and
  the bias compounds from die to die. The gain limits and the offset-only mode
  bound the drift (specification, section "Known limitation of the die-to-die
  fit").
- The packed covariance word needs each lane's pivot within about one
  standard deviation of the spread of its raw levels (specification, section
  "Covariance word").
- The model's results match the hardware only for lines of at least 64
  pixels, and only while no AXI read of a lane's memories waits 1,024 cycles,
  after which the hardware takes none of that lane's pixels for updates
  until the read is taken (specification, section "Memories").

Revisions A and B
=================

In revision B the engine skips an update whose residual exceeds a
programmable multiple of its lane's running mean absolute residual, counts the
skips, and marks a column as a defect after eight skips in a row, which freezes
that column's gain and raises the interrupt. Revision B is built from revision
A's sources with the patches in ``eco/`` applied to a copy (``make revb-src``),
in its own build folder ``build/revb``. ``make revb-final`` runs its flow to the
final database and GDS, and needs revision A's grid database
(``build/colcal/pdn.odb``). Its sign-off is
``signoff run signoff/colcal_revb.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - pins, port timing, memory map
     - as above
     - the same
   * - outline, pin placement, macro placement, power grid, LEF
     - as above
     - the same, taken over from revision A's grid database, LEF
       byte-identical
   * - ``ID``
     - 0x434C0001
     - 0x434C0002
   * - ``SKIP_MULT``, ``SKIPS``, ``MEAN_ABS``
     - reserved, read 0
     - threshold multiple and enable, skip and defect counts, running mean
   * - ``IRQ_STATUS.DEFECT``
     - stays 0
     - set by a write-back that sets a defect bit
   * - ``UPDATES``
     - every write-back of the lane
     - accepted updates only
   * - coefficient bits 31:27
     - reserved, written back unchanged
     - consecutive-skip count (30:27) and defect bit (31)
   * - engine write enable
     - one enable writes both macros of the lane
     - a second enable for the covariance macro, low for a skipped update
   * - logic
     - 
     - more, in the engine, mainly at stages E2 and E3 and the write-back
   * - ``core_rst_n`` alone
     - as above
     - also returns ``SKIP_MULT`` to 0x20 (rule off), every running mean to
       its start value, and ``SKIPS``, ``IRQ_STATUS.DEFECT`` and
       ``IRQ_ENABLE`` to 0. The skip field of every coefficient word is kept.
   * - ``axi_rst_n`` alone
     - as above
     - the same. The engine goes on skipping, counting and setting defects,
       and a defect raised during the reset is signalled after release.
   * - sign-off configuration
     - ``signoff/colcal.toml``
     - ``signoff/colcal_revb.toml``, the same limits and a ``[frozen]`` table
       against revision A

The minimum reset lengths are the same for both. Revision B adds no latency
and no pipeline stage. Its skip decision takes its inputs at stage E2, which
revision A keeps free for it, and ends at E3, and it changes the write enable
on the engine's tightest loop. Revision B's slack is given in the README's
table of results with its run.

Revision B's review left findings open, among them that the windows of one
lane must share one noise level, that the rule should be off during a fill
and until the fit has settled, and that a marked column still steps its lane's
mean (design review, section "Revision B review").

Choosing a revision
-------------------

The skip rule awaits the inspector customer's approval on their defect-seeded
wafers, so both revisions are delivered. Because both have the same abstract,
pins and port budgets, the chip's floorplan and routing do not depend on the
choice. The choice is made by the GDS, netlist, Liberty models and SPEF that
are put in.

- Take revision A while the rule is not approved.
- Take revision B once the rule is approved and revision B is signed off.

Software can tell the two apart by ``ID``. Software written for revision A
gets the same memory contents from revision B when it writes bits 31:27 of
every coefficient word as 0, ``FILL_COEF`` included, because revision B with
``SKIP_MULT.EN`` clear then writes the same memory words as revision A. A
defect bit loaded by software freezes the column's gain in revision B whether
the rule is enabled or not.
