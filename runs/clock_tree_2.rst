=====================================
Clock tree 2: gated branches balanced
=====================================

``make cts`` on the same stitched trial outline with the balancing steps of
``flow/cts.tcl``: 75 ``clkbuf_16`` behind the gates toward the free tree's
5.884 ns (ss, late), 43 delay cells on the 16 SRAM clock pins, and 21
``clkbuf_16`` at the ``axi_clk`` root.

.. code-block:: text

   gated branches: 75 buffers toward 5.884 ns at ss
   SRAM pins: 43 delay cells
   axi_clk aligned by 21 buffers: mean arrival at ss 5.383 ns, core_clk 5.451 ns
   [INFO RSZ-0032] Inserted 1629 hold buffers.

The clock arrival script on ``cts.odb`` (ss, placement-estimated wires):

.. code-block:: text

   clock     set                pins      min     mean      max     skew  off mean   limit
   core_clk  all flip-flops    11412    4.902    5.471    6.335    1.433
   core_clk  port registers      172    5.348    5.474    5.737    0.388     0.266   0.500
   core_clk  SRAM clk0, clk1      16    5.797    6.102    6.335    0.539     0.865   0.500
   axi_clk   all flip-flops      103    5.355    5.413    5.486    0.131
   axi_clk   port registers       92    5.355    5.418    5.486    0.131     0.073   0.750

The read-capture rule passed on every macro and port at all three corners, and
the script passed at tt and ff. At ss it failed only on the SRAM pins' spread:
the ``clkdlybuf4s25_1`` steps of about 0.3 ns overshot, leaving ``u_cov3``'s
``clk1`` 0.865 ns after the mean. The step is now a ``clkbuf_2``.

.. list-table::
   :header-rows: 1

   * - figure (ss, estimated wires)
     - tree 1
     - tree 2
   * - core_clk skew over all flops (ns)
     - 2.484
     - 1.433
   * - port registers from the mean (ns)
     - 1.07
     - 0.266
   * - axi_clk mean less core_clk mean (ns)
     - -4.2
     - -0.07
   * - hold buffers
     - 2,132
     - 1,629
   * - read-capture rule
     - fails
     - passes

Setup repair stopped at -0.272 ns on ``u_core_rst.sync_q[0]/D``. The reset
pins' input delay was referred to the registers' mean arrival, which put the
tree's 5.4 ns inside the 6.25 ns bound of a path that ignores clock latency.
Both SDCs now refer the reset pins to the clock's edge at the port, and the
shift mode's bound is half the 50 ns shift cycle. These figures come from
placement-estimated wires and were not carried to routing: the outline was
solved again before routing (global routing 1).
