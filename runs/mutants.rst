=======
Mutants
=======

``signoff run signoff/colcal.toml --only design,bench,mutants`` on the RTL of
commit 7520a29 with the bench of f7ccbbe caught 27 of 30 mutants over all
modules (bar 26) and 18 of 20 in control logic (bar 14). Before the bench was
sharpened the same draw gave 22 of 30 and 16 of 20.

The bench gained two tasks at the end of the ``collisions`` run and one more
check in ``regs``:

- held write-back collisions: lines of 30 to 46 pixels bring the next read of a
  column onto its write-back cycle, on the ``coef`` and ``cov`` read ports of
  every lane, with updates that must leave both words unchanged;
- the covariance hold threshold: a correlated P and a forgetting factor set so
  that 1 - lambda lies 10% below s, so no update may be held, with the exact
  ``UPDATES`` count over windows whose edges fall on different residues;
- three long pixels on lane 3, so ``LINE_ERR.LONG`` of that lane is seen.

Survivors, none of which changes a port or a register under any input that the
specification allows:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``u_cov1`` capture register loaded every cycle
     - its only user takes it at the edge after a taken read, so the extra
       loads are never used
   * - ``u_lane1.u_gainmul.low_q[4]`` inverted
     - only product bits 7:0 change, and the sum uses bits 26:8
   * - ``gate_test_en`` with ``test_mode`` inverted
     - in the functional mode every gate is then open, and every gated stage
       already loads only from an enabled stage
   * - ``u_memport1.acc_busy`` loses ``acc_issued | acc_taken``
     - the held access is issued again; writes repeat the same word, reads
       return the first capture, and the extra done pulses end before the
       bridge can start another access
   * - ``u_d`` zero count for bit 11
     - needs operands of opposite sign, but d = lambda + s has both at or
       above zero
