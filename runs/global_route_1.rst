===========================================
Global routing 1: overflow in the trial outline
===========================================

Global routing of the trial outline (3,120 x 2,080 um, 47-48% utilization,
placement density 0.55) after clock tree 1, on met1 to met4 with layer
adjustments of 0.45, 0.35, 0.1 and 0.1. The flow's own run (100 congestion
iterations) was stopped after 20 iterations in 20 minutes with no end in sight,
and a probe with three iterations and ``-allow_congestion`` gave the figures:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            659734        211573           32.07%            11 /  2 / 8239
   met2            734509        202292           27.54%             2 / 11 / 17002
   met3            763957        187053           24.48%             9 /  1 / 4333
   met4            515592         65705           12.74%             1 /  4 / 5135
   Total          2673792        666623           24.93%            23 / 18 / 34709
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0303] Global routing runtime = 00:13:28

Average usage is a quarter, so the overflow is local. Binning the congestion
report by 100 um tiles shows 71% of it in gcells of zero capacity over the two
macro rows between x = 800 and 2,300 um (the SRAM blocks met1 to met4), fed by
a hot spot in band B between x = 1,300 and 1,800 um. The layout picture of
placement 2 shows why: global placement at a density of 0.55 packed the logic
into the middle two thirds of band B, and the router spilled over the macros
rather than through the 70 um gaps.

Fix, for the next run: the outline solved at 43% from the clock tree's
figures (3,300.33 x 2,200.22 um, below), global placement at a density of
0.45 with routability-driven inflation, so that the logic fills band B.
Detailed routing was not run on the trial outline.
