=============
Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second time on the same basis. Each row is a
case that failed on the plan, worked step by step. All are rated serious. The
last column names the test or run that covers it in this repository.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - id
     - failing case
     - fix
     - covered by
   * - O1
     - A lane clock gate keyed on the input alone stops the clock three edges
       after the last pixel of a line, so the last columns stay in the
       pipeline until the next pixel arrives.
     - The lane gate is enabled while its input register or any stage holds a
       valid pixel.
     - Bench runs ``gaps`` and ``workload``: every pixel leaves exactly 8
       cycles after it entered, and no ``out_valid`` appears in a gap.
   * - O2
     - With an uncentred regressor the steady covariance spans 2^22, and
       rounding to 11 or 12 significant bits makes d = lambda + u^T P u
       negative, so the gain runs away.
     - The regressor is centred on a per-lane pivot and scaled to order one,
       s = u^T a is clamped at zero so d >= lambda, and the packed format was
       fixed from the model's stability runs.
     - Model tests of 20,000 updates at one level, at levels 200 DN apart and
       2,000 DN apart; bench run ``engine`` against the model.
   * - O3
     - The reference is the previous die's output with its own noise, so the
       gain is biased low and the bias compounds from die to die.
     - None to the method, which the requirements define. Gain and offset
       limits and the offset-only mode bound the drift; the specification
       states the drift that the model shows.
     - Model test of 300 chained dies in offset-only mode; bench run
       ``engine`` exercises the limits and the offset-only mode.
   * - L1
     - A core reset in mid-line restarts the column counter at 0 for a pixel
       of a later column, so wrong coefficients are used and written.
     - After release a lane waits for ``CTRL.RUN`` and a line start, and the
       engine for a die start of each lane.
     - Bench run ``reset_core``: no output before the next line start, no
       memory write before the next die start, correct output after.
   * - L2
     - With the settings in the AXI register file, an AXI reset alone changes
       the quadratic coefficient and mu in mid-die.
     - Settings live in ``core_clk`` registers reset only by ``core_rst_n``.
     - Bench run ``reset_axi``, with the reset placed in every cycle of a
       bridge transfer.
   * - L3
     - A clock gate inferred by synthesis with its test pin tied low blocks
       the scan chains through its registers.
     - Every gate is ``sdlclkp`` with its test pin driven by ``scan_en`` or
       ``test_mode``.
     - Floorplan and scan check in CI (fails on a tied test pin); scan shift
       simulation through every chain once the chains are stitched.
   * - L4
     - Over a flat window nothing is learned across u, so P grows by 1/lambda
       per update and d goes negative within one die.
     - Forgetting stops above a programmed ceiling, d >= lambda by the clamp,
       g and o saturate at programmed limits, and each guard is counted.
     - Model test of 20,000 updates at one flat level; bench run ``engine``
       in which the ceiling and saturation act and are counted.
   * - L5
     - A clipped output enters the fit as the next die's reference and pulls
       the gain of a bright column down.
     - The lane passes a clip flag, and no update is made when the sum was
       clipped or x or y is 0 or 4,095.
     - Bench run ``clip``: coefficients of clipped columns are unchanged.
   * - B1
     - OpenROAD's floorplan utilization leaves out taps, tree and repair
       buffers, so an outline sized on it reads well over 43% at sign-off and
       the end channels shrink below 50 um.
     - Utilization is ``signoff``'s ``utilisation_pct``; the outline is solved
       from revision A's routed figures at RTL freeze and set with explicit
       die and core areas.
     - The project's utilization script on the routed database; the CI
       floorplan check holds utilization, end channels and gaps.
   * - B2
     - The locked cell ceiling of 70,000 passes a netlist three times the
       planned size.
     - None to the limit, since instance counts are estimates. The design is
       sized by ``NUM_WINDOWS`` and the README reports the count against
       35,000.
     - The first synthesis count by unit in runs/.
   * - B3
     - Adding 6 mW to the macro's own Liberty power counts the SRAM power
       twice.
     - The limits add 1.6 mW per macro to the 4.42 mW that the Liberty
       charges at 80 MHz.
     - The power report of the first full run.
   * - B4
     - Only ``dout1``, ``addr1[1:0]`` and ``clk1`` face band B. The other
       read-address pins and ``csb1`` sit on the right and bottom faces, and
       the engine is too far from ``dout1`` to take data in half a cycle.
     - Read-address registers sit beside their macro corner, capture
       registers within 100 um of ``dout1``, and the engine takes the
       ``cov`` data one cycle later.
     - CI floorplan check of macro orientation and register distances; the
       placed run's SRAM paths (estimates from the typical-only model).
   * - B5
     - Bench goals at exactly the ideal rate fail on fill cycles, and a
       maximum latency of 8 passes a latency that wanders.
     - The figures are measured over steady stretches, and a goal holds the
       latency spread at zero.
     - Bench run ``workload`` prints the four figures; every run fails on a
       change of latency.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - With x at the pivot, p11 winds up past the ceiling, forgetting stops
       for the whole matrix, and p22 then falls like 1/n, so offset drift is
       corrected ever more slowly.
     - While the ceiling acts and s <= 1 - lambda, P is written back
       unchanged.
     - Model test: an offset step after a long flat run recovers at the
       programmed rate, and fails without the hold.
   * - R2
     - With the pivot inside the offset, the 27-bit coefficient word leaves
       3 fraction bits, so residuals under about 6 DN at lambda 0.99 never
       move the offset.
     - The pivot is added after the gain multiply so the offset holds only
       the correction with 5 fraction bits, and write-back rounds with a
       reproducible LFSR dither.
     - Model test: slow drift is tracked at lambda 0.999, and stalls
       without the dither.
   * - R3
     - Read data becomes invalid just after the macro's next rising edge,
       which STA does not model (it times a falling-edge launch), so a
       capture clock later than ``clk1`` passes sign-off and fails in use.
     - Each capture register's clock must arrive before its macro's ``clk1``
       by more than the skew and the register's hold time.
     - ``scripts/clock_arrival.tcl`` (``make clock-arrival``) after clock
       tree synthesis, at every corner, for both read ports.
   * - R4
     - An asynchronous reset assertion just before a clock edge can reach
       the macro's port-0 registers at different times and corrupt a column
       that must survive the reset.
     - Both resets are sampled by two-flop synchronisers and act
       synchronously on assertion and release; clock gates open during
       reset.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both`` at the
       minimum length with memory read-back; the CI floorplan check fails on
       any register with a reset or set pin (seen to fail on its bad input).
   * - R5
     - After a core reset the pivots are cleared but the coefficients kept,
       so a lane restarts with valid but wrong pixels.
     - ``CTRL.RUN`` is cleared by ``core_rst_n``; a lane outputs nothing until
       software sets it again and a line start arrives.
     - Bench run ``reset_core``.
   * - R6
     - A fill during updates competes with write-back for port 0, and an
       update that read its column before the fill can overwrite P0 with old
       covariance.
     - A fill is refused with SLVERR while updates are enabled or the engine
       holds an update; while a fill runs, memory accesses and setting
       ``UPD_EN`` are refused.
     - Bench runs ``regs`` and ``collisions``.

Floorplan review
================

The macro rows changed after routing 1: the gaps were widened from 70 to
149 um and the end channels narrowed from 169.7 to about 51.5 um, on the same
outline and pin order. One reviewer, given only the requirements and the
specification, worked the changed floorplan again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - A 51.35 um end channel is narrower than the 54.4 um period of the
       met4 straps, so for a third of all strap offsets one end channel holds
       no VDD or no VSS strap, and its rows' rails float.
     - medium
     - Not a fault of this grid: the power grid stage puts VDD at 38.30 um
       and VSS at 41.58 um in the west channels, and VSS at 3,251.18 um and
       VDD at 3,278.38 um in the east ones (placement 4).
     - The floorplan check counts both nets' straps in each end channel.
   * - F2
     - The specification put ``csb1`` and the other read-address pins on the
       macro's right face near its outer edge, and port 0 on its outer
       face. In the LEF only ``addr1[6:2]`` lie there; ``csb1`` sits 20 um
       from the band B face, ``addr1[8:7]`` on the outer face and the port-0
       controls on the left face.
     - low
     - The specification now states each group's face. Timing holds: every
       read-address register reaches its pins within 0.5 mm.
     - Placement timing report, class ``sram_inputs``.
   * - F3
     - 51.35 um and 149 um are not whole sites, so the macros cannot sit
       where the specification's table put them.
     - low
     - The table gives the positions as placed on the 0.46 um grid: end
       channels of 51.52 um and gaps of 149.04, 148.58 and 149.04 um.
     - The floorplan check's ``end_channels`` and ``macro_gaps`` items.
   * - F4
     - Transport from lane 1 and 3's input registers at the west edge to
       their read-address registers in the east channel is 3.6 to 4.2 mm,
       not about 2.9 mm.
     - low
     - The budget table gives 3.6 to 4.2 mm; at 1 ns/mm buffered it fits
       one cycle.
     - Placement timing report, class ``lanes``.
   * - F5
     - The core sits 15.29 um inside the die on the east, not about 11 um.
     - low
     - Corrected in the specification.
     - Floorplan check, item ``outline``.

Second floorplan review
=======================

For closure 5 the macro rows were moved out to about 200 um from the north and
south edges of the core (row tops at 628.40 and 1,994.60 um), on the same
outline, pins, gaps and end channels. One reviewer, given only the
requirements and the specification, worked the changed floorplan again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F6
     - The band heights did not follow from the row tops: the specification
       gave the core 10.75 um inside the die on the north and south, which
       puts band C at 201.11 um and band A at 203.03 um, and it did not say
       in which coordinates the row tops are given.
     - low
     - The core starts 10.88 um inside the die on the south and 10.62 um on
       the north (10.75 um was their mean). The specification now gives die
       coordinates and derives the bands as 203.16 and 200.98 um.
     - Floorplan check, items ``outline`` and ``macro_legal``.
   * - F7
     - The floorplan figure put the registers in band C and listed the
       settings among the nets that cross near the middle. About 430 setting
       bits would then cross the lower row, more than the 316 nets counted
       there, so the figure contradicts the count it was moved for.
     - low
     - The figure and the crossing paragraph now leave the register file out
       of band C. Only the AXI slave's requests and memory accesses, the
       fill words and the write-back cross.
     - ``scripts/row_crossings.tcl`` on the placed database of closure 5.
   * - F8
     - An AXI read of a memory returns port-0 data, captured in the outer
       band against ``clk0``, but the specification stated the read-capture
       rule for port 1 only. A late branch to the port-0 capture registers
       would return a word that is already changing.
     - medium
     - Not a fault of the design: the clock tree stage pads ``clk0`` as well
       as ``clk1`` of every macro against its own capture registers, and the
       clock arrival script judges both ports of all eight macros (items
       ``capture/<macro>/dout0`` and ``balance/<macro>/clk0``). The
       specification now states the rule for both ports.
     - ``make clock-arrival`` after the clock tree and ``make
       clock-arrival-final`` on the routed database, 16 macro clock pins.
   * - F9
     - The move was judged on a count for each row at global placement,
       while routing 1 failed at the mouths of single gaps. If the lower
       row's 316 crossings gathered in its middle gap with the clock trunk,
       they would fill about 73% of its tracks.
     - low
     - The crossings of each gap and the overflow are counted on the global
       routes of closure 5 (runs/closure_5.rst).
     - Global routing of closure 5 and ``scripts/row_crossings.tcl`` on its
       routes.
   * - F10
     - Over the outer bands the met4 straps reach met5 only within the band,
       and the specification gave no met5 pitch. A pitch over about 200 um
       could leave a band with no VDD or no VSS strap.
     - low
     - Not a fault of this grid: the met5 straps repeat every 54.4 um, so each
       outer band has three or four straps of each net. The specification
       now gives the pitch.
     - Static IR drop in the sign-off command.

Revision B review
=================

One reviewer, given only the requirements and the revision B sections,
worked the skip rule. The rule keeps the one running mean per lane that the
requirements define, so a finding that needs another mean is answered by a
stated limit. Two findings changed the rule within that (B-R2, B-R3). Rows
whose fix or test is not yet in the specification, model, RTL or bench are
marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - B-R1
     - One lane with windows at two noise levels (1 and 5 DN): at multiple 3
       the columns just past the edge are skipped on most visits, and about
       ten are marked as defects within 1,600 lines.
     - high
     - None to the rule, which the requirements define per lane. The
       specification now states that a lane's windows must pass areas of
       one noise level, and no longer claims that multiples of 3 and above
       mark no column in practice. Fixed as a statement.
     - Model test ``test_two_noise_levels_in_one_lane``, 40 visits at 1
       and 5 DN and a multiple of 3.
   * - B-R2
     - A column whose residual starts above the threshold (after a fill, or
       a cleared defect written with a wrong offset) is skipped from its
       first visit and marked again.
     - medium
     - A fill now turns the rule off in every lane until 1,024 decided
       updates of that lane have followed it, two per column for full-width
       windows (model, RTL and bench patches). The specification adds that
       the fill's covariance must match the error of its coefficients for
       two updates to settle a column, and that a cleared column is marked
       again unless the written coefficients meet the threshold. Fixed.
     - Model tests ``test_settling_after_a_fill``,
       ``test_settling_with_a_small_covariance`` and
       ``test_fill_during_a_skip_run``; bench runs ``skip_rule`` and
       ``skip_resets``, settling of every lane after a fill up to its
       1,024th update.
   * - B-R3
     - A column with its defect bit set still steps the lane's mean, so a
       1,000 DN defect hides a 20 DN outlier in the next 70 columns on every
       line.
     - medium
     - Updates of a column whose word has D set no longer step the mean
       (model, RTL and bench patches). Fixed.
     - Model test ``test_marked_column_leaves_the_mean``; bench runs
       ``skip_rule`` and ``skip_resets``, which read ``MEAN_ABS`` against
       the bench's mean after every step with marked columns in the line.
   * - B-R4
     - The skip decision, a lane select, MULT x M and a 23-bit compare in one
       stage, adds up to about 13.5 ns at ss.
     - medium
     - Registered. The carry-save form alone, with -4r folded in by one row
       of full adders and the lane decoded at E1, still took about 15 ns at
       ss at global routing. E2 now registers MULT x M - 4r in carry-save
       form, with the rule's enable and the lane's settling state, and E3
       resolves the sign and forms the skip field. Every input is still
       taken at E2, so the decisions are unchanged. On the synthesized
       netlist without placement, E2 takes 6.4 ns and E3 3.9 ns at ss,
       against 10.7 ns for the single stage, and the mean's own loop at E2
       7.3 ns. Open until revision B's placement and routing give the slack.
     - Bench runs of revision B on unchanged vectors; revision B placement
       and routing timing reports (open).
   * - B-R5
     - With noise-free residuals the mean falls to 0 and any residual is
       skipped at every multiple.
     - low
     - None; a sensor's residual always carries noise, which the
       specification now states. Fixed as a statement.
     - Model test ``test_mean_at_the_bottom_of_its_range``; bench run
       ``skip_rule``, mean at the bottom of its range.
   * - B-R6
     - In lines of 38 pixels or fewer a column's second update reads its
       count and defect bit before the first is written.
     - low
     - Stated in the specification as a condition, which the model's
       64-pixel line limit already implies. Fixed as a statement.
     - Bench run with 16-pixel lines (open: not written, because neither
       the model nor the bench claims exact results for lines below 64
       pixels, so such a run could only check for unknown or missing
       outputs).
   * - B-R7
     - ``SKIPS.DEFECT`` has no atomic read and clear, so a defect counted
       between software's read and write is lost to the counter.
     - low
     - None; ``IRQ_STATUS.DEFECT`` is set again and software scans the
       memories, which the specification now says. Fixed as a statement.
     - Bench run of a defect in the cycle of the ``SKIPS`` write (open: the
       bench cannot see in which core cycle a register write takes effect,
       so it could make the meeting but not judge it; ``SKIPS`` is built
       from revision A's counter, whose clear wins).
   * - B-R8
     - After a core reset the mean restarts at its top, so a run's stored
       count is cleared by the first accepted update, not continued.
     - low
     - Corrected in the specification: an outlier decided while the
       restarted mean is high is accepted and ends the run, and only a
       residual above 2,047.97 DN or a later one continues it. Fixed.
     - Model test ``test_core_reset_in_a_skip_run`` (column 20 ends its
       run, column 480 continues); bench run ``skip_resets``.
   * - B-R9
     - Revision A's interface says ``irq`` is the OR of ``IRQ_STATUS`` and
       ``IRQ_ENABLE``; revision B says a bit set in both.
     - low
     - The RTL raises ``irq`` for a bit set in both (the OR of their AND);
       revision A's text now says so.
     - Bench runs ``regs`` (revision A) and the revision B interrupt run.
   * - B-R10
     - A column stuck at 0 or 4,095 fails the clip rule, is never decided and
       never marked.
     - low
     - Stated in the specification as what the defect bit cannot show.
       Fixed as a statement.
     - Model test ``test_stuck_column_is_never_decided``.

Clock plan review
=================

The clock tree plan of release 1.1 (specification, section "Clock tree") was
reviewed from the requirements and the specification's clocking, memory,
floorplan and budget sections alone, before the first full build of the
plan. The delays in the cases are the review's own estimates. Each row says
whether the plan changed and which check judges the case in the release
build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The capture registers of a port of ``u_coef0``, the macro farthest
       from the trunk, fall under up to four clones or leaves on two taps,
       whose common point is the west band feed. With 0.35 ns of lead at ss
       about 0.15 ns is left at ff, which OCV (0.07 ns), hold uncertainty
       (0.05 ns) and balance steps can take.
     - serious
     - Not changed: the macro pin still hangs on the clock input of its
       capture registers' gate, or on their leaf net, with the 0.35 ns lead
       set at ss, and the ECO stage judges the rule at ff on the extraction
       and moves delay cells. Grouping each port's registers under one
       clone was not tried.
     - The clock-arrival script at ss, tt and ff on both ports of every
       macro, on the sign-off extraction; the command's hold check at ff.
   * - C2
     - A clone's clock arrives at the tap, 0.6 to 1.0 ns before the
       registers that launch its enable, and the enable now fans out to up
       to 54 clones over band B, so its buffer tree costs another 1.2 to
       1.5 ns.
     - serious
     - The stage repairs the enable nets right after cloning, and its setup
       repair runs on the built tree (the worst gating check of the first
       probes read -1.5 ns before repair, the committed probe +0.007 ns
       after it). The enable register is not duplicated.
     - The command's setup check at ss (clock-gating checks) on the routed
       design.
   * - C3
     - The east and west port registers straddle the middle of band B, the
       boundary between two rows, so they sit on two taps whose common point
       is the band feed; OCV and balance steps take about 0.4 ns of the
       0.5 ns port skew limit.
     - serious
     - Not changed: the port registers have no tap of their own; every
       branch is balanced to the mean arrival of all ``core_clk``
       registers.
     - The command's clocks check (port skew) and its port budgets at ss.
   * - C4
     - Read-address and ``csb1`` registers beside a macro's right face lie
       in an outer row, on the south or north feed, while ``clk1`` comes from
       band B, so hold at the macro's inputs may need padding after the
       ECO stage moves drivers.
     - minor
     - Not changed. The ECO stage repairs hold on the extraction after its
       moves.
     - The command's hold check at ss and ff on the routed design.
   * - C5
     - Chains stitched before cloning hop between branches whose common
       point is the root or a spine inverter, so direct shift hops can miss
       hold at ff; a clone with its test pin undriven would stop only its
       own group.
     - minor
     - Every clone takes the gate's test-enable net. No lockup latch is
       added; shift hold is repaired with the functional paths.
     - Scan shift simulation through all 16 chains on the final netlist;
       the command's shift-mode hold check; the floorplan check's clock
       gate test pins on the routed database.
   * - C6
     - The split between the west and east spines runs through the middle
       of the engine, so paths across it share only the root inverter and
       OCV costs 0.2 to 0.25 ns of setup.
     - minor
     - Not changed.
     - The command's setup and hold checks.
   * - C7
     - ``axi_clk`` has its own pin, so the whole insertion of both trees is
       derated on paths between the clocks, and the skew between the two
       pins at the boundary adds to them.
     - minor
     - The integration notes require the two pins' rising edges aligned;
       the ``axi_clk`` root is delayed to ``core_clk``'s mean at ss only.
     - The command's setup and hold checks between the clocks.
   * - C8
     - Balance buffers only add delay, so branches later than the mean stay
       late, and steps of 0.2 ns leave up to 0.2 ns between neighbours.
     - minor
     - The step balances to the mean of all registers in rounds, a light
       branch root with ``clkbuf_4`` steps of 0.25 ns; the spread is
       reported (standard deviation 0.17 ns at ss in the committed probe).
     - Clock tree 5 record; the command's hold check at ff.
   * - C9
     - An inferred gate behind another gate hung on a tap would bypass the
       outer gate, and hung on the outer clone it is one gate later.
     - minor
     - Only gates on the root net go to a tap; the two gates behind the
       engine's gate stay on their parent's branch and are balanced after
       it.
     - The command's ``equiv`` and ``gatesim`` checks.
   * - C10
     - The outer feeds run about 990 um, not the 680 um that the table of
       levels gave, since their ribs start at the tap rows.
     - minor
     - Corrected in the specification.
     - The clock tree stage's slew figures on estimates; the command's slew
       check.
   * - C11
     - The trunk runs up the middle gap of the lower row beside about 150
       switching nets, and sign-off does not time crosstalk.
     - minor
     - Open: the planned stages carry no non-default rule.
     - Not covered.

Port-0 review
=============

The sharing of port 0 between write-backs, AXI accesses and fills
(specification, sections "Memories", "Update conditions" and "Engine
pipeline", and the interface's outcomes where requests meet) was reviewed
from the requirements, the specification and the interface alone after the
held write-back entry was replaced. The timings in the cases are the
review's own, taken from the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - The bound on an AXI read was not derived, and the documents did not
       say at which stage the wait flag stops a pixel. Read at the pixel's
       arrival, the last write-back leaves the read past the stated bound.
     - medium
     - The flag is sampled at the engine's intake (t+8). The bound is
       measured from the address handshake to ``RVALID`` and stated in
       the interface.
     - Bench run ``collisions`` (reads while one lane stays served,
       answered in 1,068 core cycles against a bound of 1,112).
   * - P2
     - An ``axi_rst_n`` of minimum length while a read waits in the core:
       the core finishes the read first, so the first access after the
       reset can wait about 1,060 cycles.
     - medium
     - Not changed: the interface states the wait and its bound.
     - Not covered by a test.
   * - P3
     - Revision B, lines of 37 pixels or fewer: a second update of a column
       reads the coefficient word before the first one's write-back, so it
       can write a defect bit back clear, or count a defect twice.
     - medium
     - Not changed: the specification limits the skip rule's exactness to
       longer lines, and the model to lines of 64 pixels or more.
     - Not covered by a test.
   * - P4
     - Lines of 34 to 37 pixels: the covariance read meets or follows the
       write-back but the coefficient read comes before it, so the next
       update takes a new P with old coefficients. Revision B's text put
       the boundary at 38.
     - low
     - The specification states both boundaries and the mixed outcome,
       and revision B's boundary is 37.
     - Bench run ``collisions`` (served lines of 38 and 39 pixels).
   * - P5
     - With column 0 written back every cycle, an AXI read of it returns
       the word last written before it is taken, not the word of the
       write-back that it first met, as revision B's row said.
     - low
     - Corrected in the interface.
     - Bench run ``collisions`` (reads while one lane stays served).
   * - P6
     - The served lane returns to lane 0 at a die start, and stays put
       while lane 0 sends nothing, so a column can be updated in
       consecutive lines. The requirements' update of a column at most
       once in four lines then does not hold.
     - low
     - Not changed: the service order is the specification's. Write-back
       no longer depends on the spacing, since a read of the column in the
       cycle of its write-back returns the written word.
     - Not covered by a test.
   * - P7
     - A ``PERF_CLEAR`` in the cycle of a write-back, ``FILL_COV`` written
       while the fill's column is staged, and a core reset during a fill
       have no stated outcome.
     - low
     - Open: outside the port-0 change.
     - Not covered.
