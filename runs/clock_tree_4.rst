============
Clock tree 4
============

Clock tree of placement 4. Two changes to the tree stage, both from sign-off 1
of routing 1: the 47 clock gates are upsized from ``sdlclkp_1`` to
``sdlclkp_4``, because each drives its branch's root buffer at the centre of
that branch's registers, and a ``clkbuf_16`` beside the ``core_clk`` pin takes
the tree's first stages off the port, which drove 292 fF at 1.27 ns slew on
the routed first pass.

.. code-block:: text

   clock gates upsized: 47
   gated branches: 35 buffers toward 5.055 ns at ss
   SRAM pins: 85 delay cells
   axi_clk aligned by 18 buffers: mean arrival at ss 4.781 ns, core_clk 4.825 ns
   [INFO RSZ-0046] Found 1390 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1382 hold buffers.
   worst slack max 0.066
   worst slack min 0.039
   Design area 3090359 um^2 43% utilization.

.. list-table::
   :header-rows: 1

   * - figure, at ss on estimated wires
     - clock tree 3
     - clock tree 4
   * - mean arrival of core_clk (ns)
     - 5.782
     - 4.825
   * - axi_clk alignment buffers
     - 23
     - 18
   * - hold buffers
     - 1,719
     - 1,382
   * - WNS, hold after repair (ns)
     - +0.05 (estimate)
     - +0.066, +0.039

The flow's OpenSTA removes common-path pessimism (``sta::crpr_enabled`` is 1,
mode ``same_pin``), so the 5% OCV acts only below the point where launch and
capture branches part. Between ``axi_clk`` and ``core_clk``, which enter on
separate pins, nothing is common and the whole insertion delay is derated,
which is why the shallower tree matters most on that crossing. The trunk
with non-default rules that a deeper change would bring was not built in this
run.
