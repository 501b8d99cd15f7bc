=================================
Sign-off 1: the whole first pass
=================================

``signoff run signoff/colcal.toml -j 10`` on the routed database and GDS of
routing 1 (solved outline 3,300.33 x 2,200.22 um, router stopped after two
rounds), both modes at ss, tt and ff, with parasitics extracted by the
command. Times are the command's, from its start.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  gatesim      24 of 24 items passed, 881 s
   FAIL  antenna      0 of 1 items passed, 811 s
   FAIL  slack        28 of 36 items passed, 1079 s
           fail setup/func/ss_100C_1v60: -13.016 ns (at least 0), u_regs.acc_addr[0]/Q to u_regs.omin[37]/D; 2025 of 23446 endpoints miss
           fail hold/func/ss_100C_1v60: -1.1821 ns (at least 0), u_axi.br_req$_SDFF_PN0_/Q to u_regs.state[2]/D; 128 of 23442 endpoints miss
   FAIL  electrical   7 of 19 items passed, 1079 s
           fail slew/func/ss_100C_1v60: 24752 pins over; worst ANTENNA_2130/DIODE 10.33 ns (at most 1)
   FAIL  clocks       13 of 16 items passed, 1372 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.65136 ns (at most 0.5), u_core_rst.sync_q[0]/CLK at 8.652, mean 8.001
           fail slew/func/tt_025C_1v80: 646.93 ps (at most 150), u_memport3.coef_csb$_SDFF_PN1_/CLK; 52 of 11507 pins over
   PASS  ir           2 of 2 items passed, 1544 s
   FAIL  routing      4 of 20 items passed, 1845 s

The layout misses come from one cause. Detailed routing stopped after two
rounds with 74,173 markers, and the first pass has no repair after global
routing: at estimated wires the tree's setup slack was +0.242 ns, at global
routing -1.165 ns, and on the extracted layout -13.0 ns, where detoured nets
carry slews of up to 10 ns into their loads. Hold at ss fails on the crossing
from ``axi_clk`` to ``core_clk`` (``u_axi.br_req`` to ``u_regs.state``), so the
alignment of the two trees must be checked on routed wires.

Two failures were of the configuration: ``structure`` lacked an ``[[allow]]``
for the ten AXI address and protection bits that the slave ignores, and
``crossings`` failed on a shift-mode reset entry in a mode that the command
does not search. Both were corrected after the run.

``rtl`` finds 1,752 of 11,426 registers whose next states differ from the RTL,
with 264 registers of the RTL and 262 of the netlist left without a partner,
among them the 2-D array registers of the engine (``u_engine.a2_carry_q``).
``equiv`` proves the final netlist equal to the synthesised one, and the bench
passes on both netlists from four starts each, so the comparison's pairing of
renamed registers is the first suspect; it is not settled.

The SRAMs take 4.44 mW each from their Liberty at 80 MHz, and the configuration
adds 1.6 mW to reach 6.04 mW (review finding B3; an estimate). Static IR drop
is 0.04% on VDD and 0.03% on VSS at 90.8 mW, fed over the 120 met5 pin shapes
of each rail, which shows little of a real feed.

``runs/signoff.csv`` is not written, since these figures describe an unrepaired
layout.

``make views`` built every hand-off view from this database in 6 minutes:
the LEF abstract (62 KB), Liberty models at ss, tt and ff (one session each),
the netlist with and without supply pins, SPEF at max, nominal and min RC
(about 105 MB each), the SDC and the pin order. They describe the unrepaired
layout, so none is handed over yet.
