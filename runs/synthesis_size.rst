=======================================
Synthesis size and the window count
=======================================

The first synthesis of the full RTL (eight windows) mapped with a delay-oriented
ABC script (``strash; ifraig; dch -f; map -B 0.9`` followed by buffering and
sizing) gave 97,571 cells. The same netlist mapped with ABC's ``&nf`` mapper at
the same delay target gave 55,786 cells, so the flow now maps with ``&nf``
(flow/abc_delay.script).

Adders then became Kogge-Stone carry trees
(``synth -extra-map +/choices/kogge-stone.v``), since the ripple chain of the
lane's 21-bit sum took 11 ns at ss.

``NUM_WINDOWS`` was set to 4, the smallest accepted count, because even then the
design is well above the planned 35,000 instances. Each window costs about 430
cells in the qualifier and 210 in the register file.

Count by unit, ``make synth`` at commit 7520a29 (``build/colcal-ci/synth_units.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``u_engine``
     - 29,354
     - 17,500
   * - ``u_lane0`` to ``u_lane3``
     - 11,470
     - 9,200
   * - ``u_qual`` (4 windows)
     - 1,732
     - 3,200 (8 windows)
   * - ``u_regs`` and ``u_axi``
     - 7,556
     - 2,600
   * - ``u_memport0`` to ``u_memport3``
     - 3,116
     - 1,800
   * - wrappers, synchronisers, top
     - 409
     - 300
   * - total
     - 53,637
     - about 34,600

The count includes 47 inferred clock gates. It is within the locked ceiling
(70,000 cells, with 1.5 times that allowed for the synthesised netlist) but 53%
over the planned size. The causes:

- The engine has thirteen 15x15 floating-point multiplies of about 1,000 cells
  each, seven floating-point adds of about 670, a 5-stage reciprocal, and about
  3,200 flip-flops that carry operands down its 30 stages.
- The register file's settings use synchronous reset with an enable, which the
  clock-gate pass does not gate, so each of its 1,450 flip-flops costs a
  multiplexer as well.

Not tried yet: gating the register file's enable flip-flops, narrower
multiplies in the engine's covariance update, and sharing the carried operands.
