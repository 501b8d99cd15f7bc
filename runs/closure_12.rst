==========
Closure 12
==========

Closure 12 lays out both revisions again with the antenna models that the
routing stages and the sign-off command use. It keeps closure 11's sources,
outline, pins, macros, grid and clock tree. A check of closure 11's GDS,
which counts the gates, diffusion and metal of the layout itself, found
nets over the technology LEF's side-area ratios that ``check_antennas``
passed, in the flow and in the sign-off command alike:

.. code-block:: text

   revision A: 13 nets, worst u_regs.acc_wdata[11]/D (net7032): 5384 on met4, against 3487
   revision B: 34 nets, worst _41635_/A (net10435): 9253 on met3, against 5938

Cause
=====

The kit's LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 um2 as well as its ``ANTENNADIFFAREA``, and
OpenROAD adds a pin's gate area to the gates of the net. Each diode that
``repair_antennas`` inserted therefore raised the gate area under the ratio
as if it were a gate, while the diode's diffusion raised the limit. On a
scratch DEF of one net, an ``inv_1`` input with 100 um of met4 and one
diode joined on met3, ``check_antennas`` read 239.14; the side area over
the inverter's gate alone gives 659.17, which it read once the diode's pin
had lost its gate area. The scratch files are not in the repository. The limits of the report match the diodes of each
net: 3,487 on ``u_regs.acc_wdata[22]/D`` is five diodes and the driver.
The nets of the report carry the same names in this closure's databases.

The SRAM inputs had a second, smaller fault. The flow's LEF copy gives each
input 0.06 um2 of gate. ``make sram-antenna`` extracts the macro's layout at
the layer of each pin:

.. code-block:: text

   pins     direction layer count   side area um2     gate um2   diffusion um2
   addr0    INPUT     met3      7   112.19-114.37         0.60            0.00
   addr1    INPUT     met4      4     25.11-95.83         0.60            0.00
   clk0     INPUT     met3      1           50.18         0.22            0.00
   din0     INPUT     met4     32           24.02         0.60            0.00
   dout0    OUTPUT    met4     32          105.62         0.00            0.55
   dout1    OUTPUT    met4     32           50.14         0.00            0.55

Fix
===

The global-route repair stage sets both models before its antenna repair,
and every later database carries them (76f9137). The diode's pin loses its
gate area. Each SRAM input takes its measured gate area less the macro's
own side area over 400, the least ratio of the technology LEF, which gives
0.097 to 0.540 um2. Wherever the outside wiring then meets a ratio of 400 or
more on that area, the whole net meets it on the real gate. The outputs
keep no antenna data, so the router judges their outside wiring with no
diffusion and the limit of 400. ``make antenna-model`` reads both models in
each final database, and ``make antenna-model-bad`` fails on the placed CI
database, which has the kit's diode and the LEF copy's 0.06 um2.

Builds
======

Both revisions were built from an empty build folder. The first build had
the diode model alone and the LEF copy's SRAM inputs. Revision A's ECO met
every target after round 4, and its sign-off gave SIGNOFF PASS (29
passed), but the SRAM nets held 4,043 of its 10,772 diodes. Revision B's
ECO ended with four ``u_cov3`` din0 pins over the slew limit, each routed
about 1 mm round the macro from the north face with 38 to 41 diodes:

.. code-block:: text

   revision B, first build, after round_4, on extracted parasitics:
   worst slack max 0.077
   u_cov3.u_macro/din0[28]                 1.00    1.38   -0.38 (VIOLATED)
   u_cov3.u_macro/din0[21]                 1.00    1.36   -0.36 (VIOLATED)
   u_cov3.u_macro/din0[30]                 1.00    1.21   -0.21 (VIOLATED)

The second build ran from the global-route repair stage, with the SRAM
models, on the first build's global-route databases.

.. list-table::
   :header-rows: 1

   * - figure
     - first build, A
     - second build, A / B
   * - violations at global routing, before repair
     - 2,251
     - 2,174 / 2,192
   * - jumpers at global routing
     - 1,628
     - 1,618 / 1,576
   * - diodes at global routing
     - 9,351
     - 7,231 / 7,610
   * - diodes in the final database (on SRAM nets)
     - 10,772 (4,043)
     - 7,615 (845) / 8,012 (674)
   * - antenna repeaters of the ECO
     - 6
     - 3 / 0
   * - ECO
     - met after round 4
     - met after round 3 / met after round 4

Closure 11's diode count was not recorded.

Sign-off
========

``make -k -j2 signoff SIGNOFF_ARGS=--record`` ran on the second build's
final databases and ended with status 0. The sign-off command's antenna
check read each routed database with the models above.

.. code-block:: text

   revision A
   misses after round_3: none
   round 4 not needed: setup, hold, slew, capacitance and antennas are met on the extraction of round_3
   SIGNOFF PASS colcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna nets: 0 nets break an antenna rule
   port_skew/func/ss_100C_1v60/core_clk: 0.24595 ns (at most 0.5), u_engine.cov_q[25][18]/CLK at 3.422, mean 3.176
   slew/func/tt_025C_1v80: 118.91 ps (at most 150), u_lane2.l3_column[5]/CLK; 0 of 11955 pins over
   setup +0.110379 ns, hold +0.089024 ns at ff; mutants: all 93.3 %, control 75 %
   SRAM address and mask pins: worst 0.343 ns at ss (u_coef2.u_macro/addr1[5]), 0.211 ns at tt, 0.154 ns at ff
   clock arrival: PASS at ss, tt and ff; least read-capture margin +0.058 ns at ff (u_coef3 dout0)
   ANTENNA MODEL PASS

.. code-block:: text

   revision B
   misses after round_4: none
   SIGNOFF PASS colcal_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   antenna nets: 0 nets break an antenna rule
   port_skew/func/ss_100C_1v60/core_clk: 0.22399 ns (at most 0.5), u_engine.cov_q[2][14]/CLK at 3.455, mean 3.231
   slew/func/tt_025C_1v80: 112.67 ps (at most 150), u_memport2.cov_addr[1]/CLK; 0 of 12364 pins over
   setup +0.117221 ns, hold +0.09693 ns at ff; mutants: all 93.3 %, control 80 %
   SRAM address and mask pins: worst 0.365 ns at ss (u_cov2.u_macro/addr1[5]), 0.224 ns at tt, 0.160 ns at ff
   clock arrival: PASS at ss, tt and ff; least read-capture margin +0.031 ns at ff (u_coef3 dout0)
   ANTENNA MODEL PASS
   REVISION COMPARE PASS; LEF of revision B identical to revision A's

.. list-table::
   :header-rows: 1

   * - figure
     - closure 11, A / B
     - closure 12, A / B
   * - setup at ss
     - +0.137 / +0.193 ns
     - +0.110 / +0.117 ns
   * - hold at ff
     - +0.088 / +0.097 ns
     - +0.089 / +0.097 ns
   * - port skew at ss, ``core_clk``
     - 0.240 / 0.219 ns
     - 0.246 / 0.224 ns
   * - clock-pin slew at tt
     - 119.05 / 114.4 ps
     - 118.91 / 112.67 ps
   * - worst read-capture margin at ff
     - +0.055 / +0.033 ns
     - +0.058 / +0.031 ns
   * - clock power
     - 21.04 / 22.06 mW
     - 21.04 / 22.08 mW
   * - total power
     - 93.25 / 95.20 mW
     - 93.28 / 95.22 mW
   * - hold buffers, final database
     - 860 / 935
     - 865 / 923
   * - utilization
     - 45.04 / 45.61%
     - 45.07 / 45.65%

Clock power still misses release 1.1's target, as before, and stays on the
pending list.

Not checked
===========

The GDS check that found the nets was not run here; no such check is in
the repository. The router sees neither the macro's own metal on its
outputs nor the driver diffusion behind them. A reading of each final
database's verbose antenna report for the 512 nets of dout pins, adding
that metal and diffusion by hand and keeping the script out of the
repository, put every load at most 33% of its limit (``u_memport2``
``cov_rdata_q[20]`` in revision A). The 7,615 and 8,012 diodes lie on about
1,300 nets each; whether repeaters would serve those nets better was not
tried.
