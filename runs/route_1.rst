========================================
Detailed routing 1: first round and stop
========================================

Detailed routing of global routing 2 (847 overflow, after one round of antenna
repair at a 10% margin: 1,108 jumpers and 5,733 diodes). The first attempt ran
the router with up to 20 rounds. Its first round took 18 minutes on 8 threads
and ended with 109,758 markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 24817 violations.
       Completing 60% with 50956 violations.
       Completing 80% with 74361 violations.
       Completing 100% with 100097 violations.
   [INFO DRT-0199]   Number of violations = 109758.
   [INFO DRT-0267] cpu time = 02:20:35, elapsed time = 00:18:09

The markers grow in steps, each time a band of the die is routed, and
global routing left little overflow, so congestion alone does not explain
them; pin access in the dense middle of band B and at the macro faces is the
first suspect, and the marker report was not yet read by layer and type. At
10 to 15 minutes a round, 20 rounds would not end in the time left, so that
run was stopped in its second round. The flow now stops the router after two
rounds (``-droute_end_iter 1``) and takes the layout to fill, GDS and sign-off
as it stands,
which is why every routing and DRC figure of this pass is far from clean.
Global routing reported a setup WNS of -1.165 ns (TNS -79.4 ns) at ss on its
estimated wires, and hold -0.008 ns at ff.
