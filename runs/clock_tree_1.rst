==============================================
Clock tree 1: stock balancing of gated branches
==============================================

First run of ``make cts`` on the stitched trial outline (3,120 x 2,080 um),
with the SRAM clock pins taken off the net for the build and hung afterwards,
behind a ``clkbuf_2`` and a ``clkdlybuf4s25_1``, on the ungated net above their
capture registers' gate. Timed at ss with placement-estimated wires and the
functional SDC read again on the propagated tree.

The tree builder treated the 43 clock gates of ``core_clk`` as macro sinks and
balanced them against the free register tree with chains of up to 14
``clkbuf_16`` delay buffers, but the engine's branch (5,872 flops behind one
gate) came out far earlier than the rest:

.. code-block:: text

   Clock core_clk
     3.540         network latency u_engine.u_k1_a2.high_carry_q[7]/CLK
             6.024 network latency u_memport3.cov_rdata_q[17]/CLK
   ---------------
     3.540   6.024 latency
             2.484 skew
   Clock axi_clk
     1.185         network latency u_axi.s_axi_rdata[22]/CLK
             1.448 network latency u_axi.br_wdata[30]/CLK

``axi_clk`` is timed as a related clock of ``core_clk``, so its 4 ns shallower
tree put every crossing path 4 ns out of hold, and repair strung five
``dlygate4sd3_1`` on each (``u_axi.br_addr[5]`` to ``u_regs.acc_addr[3]``
carried 5 ns of delay cells). Hold repair inserted 2,132 buffers in all.

The clock arrival script (``make clock-arrival``) failed the read-capture rule
of the second review's case 3 on several macros, with the macro's edge up to
87 ps before its capture registers', and port registers lay up to 1.07 ns from
the mean arrival against 0.5 ns.

Fix, in ``flow/cts.tcl``: after the build, buffers behind each ``core_clk``
gate bring its registers to the free tree's mean arrival; each SRAM pin gets
delay cells until its edge is at least 0.25 ns after its latest capture
register's at ss; and a chain of ``clkbuf_16`` at the ``axi_clk`` root brings
its mean arrival to ``core_clk``'s. The result is clock tree 2.

Detailed figures of this run were not kept beyond the lines above; the
database was replaced by clock tree 2.
