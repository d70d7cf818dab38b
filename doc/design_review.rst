Rumba-RX design review
======================

Before design work started, *Rumba-RX implementation plan* was reviewed by reviewers who had no part in
it, from the requirements and the plan alone. They worked concrete cases through it step by step
(areas and pin counts against the floorplan, budgets across boundaries and corners, clocks, power
and the design's own hazards) and reported only faults shown by a failing case. Every fault was
fixed in the plan. The last column names the testbench run (by its ``test=`` plusarg) or the flow
run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - While only TRAIN is sent the stream repeats every 28 UI, and a frame on another rising pair still passes the clock-bit and parity test. With a TRAIN code of 0xA5 and a zero payload, offsets 0, 3, 6, 8 and 25 all pass, and the lanes then frame at different offsets and never meet on SOL. A flat green line (0x00FF00) gives a second valid frame at UI 9.
     - The framer acquires only on the whole TRAIN symbol, matched 8 times in a row at one offset. TRAIN has no matching rotation and at least 8 transitions. A framed lane never re-acquires on data, and the CDR holds its phase on an empty window.
     - ``test=framing``, reference model self-test over the 27 rotations
   * - DR-2
     - high
     - Ports 2 and 3 were turned by 90 degrees. Their SRAMs' Metal4 supply pins then run parallel to the Metal5 straps, no via lands, four SRAMs float, and the Metal2 signal pins end up on a vertical edge.
     - Every SRAM is placed in R0 or MX. Ports 2 and 3 are unrotated pairs stacked along the east edge.
     - CI floorplan check, grid check, signoff lvs
   * - DR-3
     - high
     - With the register block clocked only by writes, a level soft reset of lane 0 cuts off the only path that could clear it. Because a CRC error or an overrun is not a write, no sticky cause is ever set. Error counters without read-back are dead logic.
     - Written fields sit behind a gate opened by writes, and sticky causes are clocked on set and clear. Soft resets are fixed-length pulses from ``clk_rst``, lane 0 cannot be reset or disabled by a register, and the counters are removed.
     - ``test=registers``, ``test=errors``
   * - DR-4
     - high
     - In standby lane 0's CDR and framer, all of ``pkt_dec``, ``clk_rst`` and ``clk_mon`` kept running. That is 4,650 of 26,000 cells (17.9%) and the busiest ones, for an estimated 19 to 27% of full-load power against the 18% limit.
     - ``pkt_dec`` is split. Only ``cfg_dec`` stays on for lane 0, and deskew and ``pkt_dec`` sit behind the pixel-path gate. The always-on branch is held to 12% of the cells, and the window is chosen with the standby ratio.
     - cell count at first synthesis, ``test=standby`` and ``test=workload`` power, standby power check
   * - DR-5
     - medium
     - One blanking can carry a 214-transfer packet for one port, but a port sends only about 180 in its blanking. Sustained, each line starts about 68 cycles later, and after about 7 lines one is dropped.
     - A port takes at most one packet of up to 16 words a line into a 16-word queue. A packet that does not fit is dropped whole and flagged. Queued words also go out whenever the port is idle.
     - ``test=workload``, ``test=queue``
   * - DR-6
     - medium
     - The macro sat flush against the core edges. The core ring, 4.5 to 16.5 um outside the core, then put supply metal 5 to 30 um from the macro, inside its 40 um halo.
     - The macro sits at least 60 um in from both core edges, which keeps the ring and the straps outside the halo.
     - CI floorplan check
   * - DR-7
     - medium
     - Data and forwarded clock launched on the same edge leave the driver no hold window. The 30 mA pad into 10 pF takes 4.1 ns at slow and 1.85 ns at fast, and 5% OCV on the unshared paths gives an output hold of about -0.7 ns (fast) and -1.0 ns (slow).
     - The forwarded clock toggles on the falling edge of ``clk_core`` and rises 12.5 ns after the data launch, for about 5 ns of setup and 4 ns of hold margin. The SDC and a testbench assertion state the same phase.
     - signoff timing, phase assertion in ``test=workload``
   * - DR-8
     - medium
     - A standby write landed with the ports at about transfer 80 of 1,152 and froze the pins mid-line. Lanes 1 to 3 dropped with symbols still in the deskew. On exit ``lock`` stayed high and the ports strobed a stale line.
     - Standby is sequenced. Entry waits for the line being received and the last load strobe, then holds the gated blocks in reset, which empties the deskew, and closes their gates. Exit enables the lanes, opens the gates and releases the resets after a settling time. ``lock`` is the AND of the enabled lanes' lock.
     - ``test=standby``, ``test=standby_config``
   * - DR-9
     - medium
     - The macro has no PLL-lock pin. A lost ``clk_out`` froze core and ports with ``lock`` high, and ``fault`` could not rise because its only path was a core register. At power-up and restart the core left reset on an unsettled clock.
     - ``fault`` comes from a reference-domain flop ORed with the core causes, and ``lock`` is gated by clock-good. ``clk_mon`` holds the core and port resets until the clock has been in range.
     - ``test=clock_loss``
   * - DR-10
     - medium
     - In standby a CRC-good packet for a port's queue reached a gated ``col_port`` and was lost without trace.
     - A downstream packet in standby is dropped with the configuration-drop cause. Register packets are still taken.
     - ``test=standby_config``
   * - DR-11
     - low
     - The kit's supply pads join the ring's core rails and would tie AVDD and AVSS to the core supply.
     - AVDD, AVSS and the lane pads are ``sg13g2_IOPadAnalog``, the pads nearest the macro.
     - signoff lvs, grid check
   * - DR-12
     - low
     - The 10 pF board load exceeds every output pad's Liberty limit (2.63 pF for the 30 mA pad at slow).
     - Column pins use ``sg13g2_IOPadOut30mA``, with its outside pins timed from the pad's tables.
     - signoff timing
   * - DR-13
     - low
     - The trim and lane-enable outputs have 8.333 - 2.9 - 0.25 = 5.18 ns. A tree of about 3.3 ns at slow leaves about 1 ns for clock to output and wire.
     - The registers sit at the macro's east edge, and clock insertion is held to 3 ns at slow.
     - ``make macro-timing``, the macro-interface row of ``make clock-tree``. Still open for the whole tree, whose far column registers reach 3.36 ns and SRAMs 3.37 ns in the run of record at 71e2453, while the macro-interface registers stay within 2.21 ns (``signoff/pending``, ``clock_tree``)
   * - DR-14
     - low
     - A tie cell for each tied SRAM pin adds about 2,000 cells, and the placed count may pass 31,000 even at the smallest window.
     - Tied inputs share tie cells up to a fanout of 8. If 31,000 is still out of reach, the planned size is corrected.
     - cell count at first synthesis and at placement. 31,000 was out of reach, and the planned size is corrected to about 21,000 placed cells (*Rumba-RX implementation plan*, Units)
   * - DR-15
     - low
     - The clock gate with a test enable, ``sg13g2_slgcp_1``, is on the platform's don't-use list.
     - The flow takes it off the list.
     - cell count at first synthesis

A second review of the same kind worked cases through the specification. Its cases and their fixes
follow, with the sections of *Rumba-RX interface* that now define the behaviour.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - A lane that frames at a wrong offset while TRAIN is sent stays there, because TRAIN at that offset never gives four broken symbols in a row. After a standby exit such a lane never recovers.
     - A framed lane returns to hunting after 600 symbols without an error-free TRAIN, SOL or IDLE. No rotation of TRAIN or IDLE decodes as a pixel or a known control symbol (sections Framer and Symbols).
     - ``test=hazards``, reference model self-test
   * - R2-2
     - high
     - Repeating a bit at a phase wrap inserts wrong data.
     - The wraps are defined. From phase 2 to 0 the new cycle's first pick is dropped (5 bits). From 0 to 2 the previous cycle's sample 17 is put ahead of the six picks (7 bits) (section CDR).
     - ``test=hazards``
   * - R2-3
     - medium
     - The clock monitor's soft reset resets the whole core.
     - It restarts only the measurement. Clock-good and the reset hold are flops that only ``rst_n`` resets and only a completed measurement or a loss changes (section Clock monitor).
     - ``test=resets``, ``test=clock_loss``
   * - R2-4
     - medium
     - Standby entry waits forever when a lane loss has broken the line in flight.
     - The wait is bounded to two line periods (5,334 cycles). The unfinished line is then discarded and the deskew flushed (section Standby).
     - ``test=standby``
   * - R2-5
     - medium
     - A line start can meet a port that is already sending configuration.
     - The line start is a held request. While it is pending no port starts a burst, and all four ports start once every port is idle (section Column ports).
     - ``test=port_timing``, ``test=hazards``
   * - R2-6
     - high
     - A flat colour can imitate TRAIN and frame a hunting lane at a false offset.
     - TRAIN is chosen so that every rotation starting at another rising pair has K = 1 and an unknown code, checked over all 27 rotations (section Symbols).
     - ``test=hazards``, ``test=framing``, reference model self-test

The plan of the correctable-error change (*Rumba-RX implementation plan*, Correctable-error change)
was reviewed in the same way against the released design of 1.1. Its cases and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E-1
     - high
     - A frozen list that names the wells, Activ, GatPoly or the implants stops the frozen check, because they are not layers of the technology LEF. A new Via1 whose Metal1 enclosure overhangs a narrow pin changes Metal1.
     - The frozen list holds only TopVia1 to TopMetal2. Every layer up to Cont is compared by an XOR of the GDS against 1.1, and Metal1 is among the changed masks (*Rumba-RX integration notes*, Engineering changes).
     - ``signoff`` frozen, ``make base-xor``
   * - E-2
     - high
     - Routed the way the base flow's ECO stage routes, the change destroys and routes again every signal wire of the chip, which moves the +0.0015 ns hold path. Diodes from antenna repair add cells.
     - Only the changed nets are routed, on a copy where every other net is held as special wiring, and the start and result are compared wire by wire. Antennas are repaired by jumpers and by routing a net again alone, never by diodes.
     - ``make eco-1`` (eco_compare), ``signoff`` goals cells_added and nets_rerouted, worst hold path before and after
   * - E-3
     - high
     - A flag on ``clk_colw`` rises one core cycle ahead of cause 4 and fails equivalence. Cause 9 behind ``u_cause_gate`` is never clocked while only the new flag is high, because the gate's enable is the OR of causes 0 to 8 and the clear write. The cause gate's leaf may have no free sink.
     - The flags are registered on ``clk_port`` beside ``uncorrectable_q``, and cause 9 and its enable on the ungated core clock beside ``fault_core``, on a leaf with two free sinks.
     - ``signoff`` equiv, ``test=standby_config`` with its second case ``corrected``
   * - E-4
     - medium
     - ECC_INJ flips the named bit in every port's words at once, so a flag of one port left unconnected survives every test that uses it.
     - The test flips one bit in one bank of one port's SRAM at a time, for every port and bank, through the testbench's own SRAM model.
     - ``corrected`` (at RTL and in ``make gatesim-final``), ``make eco-test-released``
   * - E-5
     - medium
     - No database of 1.1 was kept, so the start of the change cannot be shown to be the released chip, and the change's configuration has no rows in the run record, so ``record`` fails.
     - The run of record rebuilds 1.1 and compares its netlist and SPEF with the sums of the 1.1 hand-off manifest. The change's configuration gets its own rows, renewed with ``--record`` on a trial database.
     - run of record, ``signoff`` record

The mapping of the cones onto spares was then reviewed on the routed trial database by a reviewer
with no part in it, through the chain splices, the clock leaves, the nearest free spares, the
longest new routes and simulated input cases. No fault of the change was found. Its rows correct
the plan's text and the way the hold path is reported.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ER-1
     - low
     - The plan gave 101 spare flops left. The base layers hold 108 and the change uses 6, so 102 are left.
     - The plan and the integration notes give 102.
     - ``make check-floorplan`` with ``SPARES_USED``
   * - ER-2
     - low
     - The plan gave 11 groups in use. The connection table uses 10.
     - The plan gives 10.
     - ``make check-floorplan`` with ``SPARES_USED``
   * - ER-3
     - low
     - The flops of ports 0 and 2 are not in the group nearest ``ecc_uncorrectable`` (``col0_0`` at 167 um against ``col0_1`` at 142 um, ``col2_0`` at 81 um against ``pixel_7`` at 60 um).
     - The plan states the choice and its reason.
     - connection table, run record of the change
   * - ER-4
     - low
     - The worst hold path of 1.1 read -0.009 ns at fast with the flow's own SPEF and +0.010 ns on the trial with another extraction, so two parasitic sources cannot give a before-and-after figure.
     - The slack is reported on the start and on the change, each with its sign-off parasitics, in both modes, by ``make eco1-hold-path``.
     - ``make eco1-hold-path``, ``signoff`` slack

The section Power of *Rumba-RX implementation plan*, with its measures for release 2.0, was
reviewed in the same way by a reviewer with no part in it, through standby entry and exit, scan
shift and capture with the new gates, a gate's enable timing at slow, hold at fast on the new
leaves, the registers at the receiver macro, and the first SRAM access after a reset. Its
findings follow, with the findings of the review of release 1.2 that the plan answers. Measure P4
was added after the first 2.0 run and reviewed on its own in the same way, on the tree-step
databases with and without it (rows P-4 to P-8).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P-1
     - high
     - The tree trials read insertion on placement estimates with the clocks still ideal, so no clock net had a wire. With the wires, a ``buf_8`` root buffer for the tree builder put the latest sinks 0.17 to 0.36 ns later (``clk_port`` flops 3.45 to 3.67 ns), not 0.03 ns, against the target that no sink comes later than in 1.2.
     - The clock report propagates the clocks before estimating and fails on any clock net without parasitics. P1 is built as a sizing of the 1.2 tree after the tree step, which moves the latest sink by 0.03 ns for a saving of 41% in the trial, and the plan states the insertion cost.
     - ``make clock-tree CLOCK_SPEF=placement`` on the trial databases, ``clock_tree`` row of the 2.0 run of record
   * - P-2
     - low
     - The macro-interface report without SPEF estimates parasitics before propagating the clocks, so at the tree step it read sample-bus hold at fast of +0.53 ns where the wired clock gives +0.05 ns.
     - The report propagates the clocks first.
     - ``make macro-timing`` on a tree-stage database
   * - P-3
     - low
     - The SRAM gate sits at the SRAM pin, so the buffers that fed the SRAM clock now feed the gate and still switch on every edge. Only the gate-to-SRAM net is gated (3.8 fF).
     - P2's estimate and cause are restated from a tree trial with the gates (-0.16 mW unscaled, from fewer balancing buffers).
     - ``make power-breakdown`` at the 2.0 run of record
   * - PR-1
     - high
     - A root and branch gates moved beside ``clk_out`` with the trunks left to the tree builder gave 3.61 and 3.84 ns and twice the hold endpoints, so the insertion target and the standby trunk pull apart unless the trunk itself is designed and its hold cells are counted.
     - The root and gates stay. The power measures do not depend on the trunk, the trunk is named as the next attempt at DR-13 with its hold cells counted, and P1 is chosen on wired insertion (P-1).
     - ``make clock-tree``, hold buffers of the run of record
   * - PR-2
     - medium
     - The standby window starts while lane 0 still carries line and IDLE symbols, so a saving there would not be a saving in a panel's standby.
     - ``make power`` also measures standby over the stretch with lane 0 on TRAIN only, found from the simulated symbol, with the same limit and target.
     - ``make power``
   * - PR-3
     - medium
     - The worst hold path of 1.2 is a chain link inside one unit, between a gated and an ungated register of the ``clk_wr`` branch, which no chain order removes.
     - The plan names it, and its hold cells count against P3.
     - ``make chain-links``
   * - PR-4
     - medium
     - Commit d646b80 keeps the 1.2 testbench as a patch, so its lock check fails against the new lock, while the baseline needs the 1.2 database.
     - 1.2 is rebuilt at its commit and judged by the sums of its hand-off, kept in ``releases/`` (``make release-check``).
     - *Power analysis of release 1.2*, ``make release-check``
   * - PR-5
     - high
     - The locked bench calls the SRAM fault package and needs cause 9, so a first commit of the testbench alone breaks the bench, coverage, mutants and the power check's builds.
     - The testbench, its SRAM model and fault package, cause 9 in the RTL and the ``corrected`` run came in one commit, with the SRAM model named in the sign-off configuration.
     - ``signoff`` lock, bench, coverage and mutants in CI
   * - P-4
     - medium
     - The two trunk nets of P4 span 1.5 and 1.7 mm with five gates each and carry no non-default rule, while the root net has one. On placement estimates the far gates (ports 0 and 2) see 0.30 ns of clock slew at typical and 0.33 ns at slow and take 0.40 ns to their output.
     - Left in 2.0 and listed. A later tree gives the trunk nets the root net's double spacing and splits the trunk so that no net runs far beyond 800 um. The clock report should list the slew at every gate's clock pin.
     - ``signoff`` clocks and electrical, ``make clock-tree`` on the 2.0 run of record
   * - P-5
     - medium
     - The clean-up after the gate trunk queued each old leaf net once per gate (10 entries for 5 nets), so a removed net was read again after it had been destroyed, and a net that drove only a port would have counted as unloaded.
     - The queue holds net names, each once, every net is found again before use, and a net with a port is kept. On the placed 2.0 database the tree step gives the same database as before the fix.
     - tree-step log, database sums before and after the fix
   * - P-6
     - low
     - The forwarded-clock taps of ports 0 and 2 stay on the gate output, which then drives two inputs (0.23 ns slew at slow). In shift, port 1's toggle flop moves from 0.19 to 0.49 ns before its port's mean.
     - Left in 2.0, within the port budgets. Taking every tap from its branch buffer is left to a later tree.
     - ``signoff`` clocks (port skew) on the 2.0 run of record
   * - P-7
     - low
     - The P4 row counted the trunk's 0.58 pF only in standby, although it switches at full load as well.
     - The full-load estimate and the total are restated (-0.1 mW).
     - ``make power`` at the 2.0 run of record
   * - P-8
     - low
     - The flow appends a number to the names of the clock buffers that it inserts (``clkbuf_root7285``), so the floorplan check never found ``clkbuf_root`` and did not hold the spare flops to dont_touch after the tree.
     - The check finds the root buffer by prefix. It passes on the final database of the run at e6cd15a and fails when one spare flop's dont_touch is cleared.
     - ``make check-floorplan``

Release 2.1: speed grade
------------------------

The plan of release 2.1, one die signed off at 120 MHz in ``func`` and at 132 MHz in ``func132``,
was reviewed by reading against the requirements and the released design (SR-1 to SR-5). The
section Speed grade of *Rumba-RX implementation plan*, with its measures and the changed
constraints and flow scripts, was then reviewed by a reviewer with no part in it, through the
crossing in both modes at slow and fast, hold at fast on the column and port branches, scan
capture and shift at 30 MHz, the lane enables, the phase loop, standby entry and exit, a reset in
mid-traffic with an access in the first cycle after it, the forwarded clock's phase at 66 MHz,
and the constraints as each mode reads them (SR-6 to SR-9). Measures S2 as built with its hold
session, S5 and S6 were reviewed in the same way on the second 132 MHz trial (SR-10 and SR-11). The testbench's thirteen runs passed
at 30.303 ns on the RTL in that review. Of the runs named in the last column, those on 2.1
(``signoff``, ``make grade-census``, the own checks in both grades and ``make handoff``) were made
on the run of record at b079035 (*Run of record at b079035 (release 2.1)*), where each passes;
the others name the database that they ran on.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - ``design.json`` already lists the twelve testbench runs that ``signoff`` accepts, so a run added at ``+period_ns=30.303`` fails the design check, and the own power check fixes the period at 33.333 ns.
     - ``design.json`` keeps its twelve runs. The RTL runs, ``make gatesim-final`` and ``make power`` take the period as an option, and the run record names each run at 30.303 ns.
     - ``make bench-rtl``, ``make gatesim-final`` and ``make power`` at both periods
   * - SR-2
     - high
     - Synthesis (ABC at 8,333 ps), the flow's repairs, the ECO stage and the own checks read only ``func.sdc``, so no repair sees 7.576 ns and the +0.249 ns of 2.0 becomes about -0.51 ns.
     - The 132 MHz grade drives synthesis, every repair and the ECO stage, with ``func`` and ``shift`` checked beside it (S1). Each own check takes the mode.
     - ``signoff`` slack in the three modes at every corner, own checks in ``func132``
   * - SR-3
     - medium
     - ``func.sdc`` bounds the crossings, ``rst_n``, the scan inputs, the test pins and the status outputs at 8.0 ns, more than one 7.576 ns period, and the specification's ``max_delay_ns`` has no mode, so a copied bound would pass while the clock monitor's Gray count could be read across two steps.
     - Each such bound is the core period less the setup uncertainty and at most 8.0 ns: 7.326 ns at 132 MHz.
     - ``signoff`` sdc and slack in ``func132`` (the constraints as read)
   * - SR-4
     - medium
     - The reset crossings (``rst_n``, ``u_clk_mon.clock_good``) were listed for ``func`` only, and the crossings check searches every mode, so sign-off would fail in ``func132`` while CI, which does not run crossings, stayed green.
     - Listed for ``func132`` in the commit that brings the mode. ``signoff run --only crossings,timing`` ran on the 2.0 database before the flow (10 of 10).
     - ``signoff`` crossings
   * - SR-5
     - medium
     - The worst path of 1.2 holds seven delay cells (4.45 ns) with its launch clock later than its capture (2.847 against 2.733 ns), and such cells come from repairs that time slow and fast in one mode (sixteen cells on a path with 0.82 ns of real hold slack), so rebalancing branches alone would keep them.
     - The census gives each hold group's slack from single-corner sessions. Hold is repaired only in sessions with a mode for each corner.
     - ``make grade-census`` on 2.0 and 2.1, ``signoff`` hold at fast
   * - SR-6
     - medium
     - S2 expected most of the 689 hold cells of the repairs after the tree and after global routing to go. With the fast corner alone, 777 endpoints of 2.0 miss hold without their cells (worst -0.396 ns at ``u_col1.data[0]/SCD``): SRAM inputs behind the P2 gates, ``u_deskew.buffer_q``, scan links from column into port registers, and the removal at ``u_sync_port``. Only the crossing cells are false. Left to the ECO stage, which holds every unchanged cell in place and routes every wire again, some 550 cells would go in after routing.
     - Hold is repaired after the tree in a session of its own with ``func132`` and ``shift`` as a mode for each corner (``flow/hold.tcl``), global routing repairs setup only, and the ECO stage takes what routing adds.
     - hold session log, ``make grade-census`` on 2.1, ``signoff`` hold and removal at fast, ``make antenna-strict``
   * - SR-7
     - medium
     - The own checks read only ``func`` and ``shift``. On 2.0, ``make macro-timing`` passes with the lane enables at +0.66 ns, while ``func132`` gives -0.312 ns at ``u_afe/lane_en[3]``, so the macro-interface report could not fail for the faster grade.
     - Every timing-side own check takes the mode, and ``make signoff`` runs the mode-dependent ones in ``func`` and ``func132``.
     - ``make macro-timing CHECK_MODE=func132`` fails on the 2.0 database
   * - SR-8
     - low
     - ``make handoff`` wrote only the ``func`` and ``shift`` constraints, and a renamed copy of ``func132.sdc`` cannot find ``func.sdc`` beside it.
     - The hand-off carries a self-contained ``rumba_rx_func132.sdc``, written from ``func.sdc`` with the grade set first.
     - ``make handoff``, the 132 MHz SDC read alone on the final database
   * - SR-9
     - low
     - The plan gave recovery and column hold as unchanged at 132 MHz and the column setup as +1.66 ns, while the reports give the toggle flop's half-period recovery and the column hold 0.379 ns lower and +1.622 ns at ``col1_data[0]``.
     - The figures are corrected.
     - the plan's section Speed grade
   * - SR-10
     - high
     - When ``u_afe/clk_out`` is over its 0.2 pF limit (0.2045 pF at slow on the first trial's routing), the ECO stage buffers it beside the root mux. The session then leaves 3,787 register clock pins unclocked and times 2,498 of 14,090 setup endpoints, so it read +1.813 ns where the design had -0.840 ns, skipped its setup repair and routed on. Sign-off then failed setup at ``u_col1.data[1]`` (-0.763 ns) and removal at ``u_sync_port`` (-0.188 ns). S5 keeps that net at 0.164 pF only on the present route.
     - The ECO stage stops on a macro clock output over its limit, stops when a scene times fewer endpoints than on the database as read, and stops on any setup or hold miss after its last round.
     - ECO stage on the first trial's routed database (stops at ``clk_out``; with that stop taken out, stops on the endpoint count), ``signoff`` setup and removal
   * - SR-11
     - medium
     - ``make grade-census`` has no session for the hold repair after the tree, so its 486 cells would be booked to global routing, which repairs setup only.
     - The census has a session ``tree_hold`` for ``4_2_cts_hold.odb``, left out only for release 2.0.
     - ``make grade-census`` on 2.1

Timing checks after release 2.1
-------------------------------

After release 2.1, two timing checks were found to cover less than the requirements ask. The
failing cases are measured on 2.1 rebuilt from its own flow on the machine of the run of record
at eecd4a0, and the last column names the check that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 36 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - TR-1
     - high
     - Soft resets are asserted from ``lane_run_q``, ``pix_run_q`` and ``port_run_q`` (through ``u_sync_port``) straight through the clear pins of the registers that they reset, and registers outside the reset sample the result at the next core edge. OpenSTA times no path through a clear pin unless ``sta_preset_clear_arcs_enabled`` is set, and neither sign-off nor the flow set it. On 2.1 rebuilt from its commit, the port reset reaches ``u_cfg_dec``, ``u_clk_rst.state_q``, ``u_cfg_regs.cause`` and their clock gates late: -1.653 ns at slow in ``func132`` and -0.896 ns in ``func`` on sign-off's parasitics, so a downstream word could be written into a queue that is being cleared.
     - The ECO stage times these paths in every mode and repairs them, also after routing (``flow/reset_assertion.tcl``), and ``make clear-paths`` times them at every corner on sign-off's parasitics inside ``make signoff``.
     - ``make clear-paths`` (fails on the 2.1 rebuild and with 1 pF on the port reset, ``make clear-paths-test`` on three registers)
   * - TR-2
     - medium
     - ``make macro-timing`` read the flow's nominal extraction at slow and fast, while sign-off scales it by 1.12 and 0.88. On 2.1 the lane enables read +0.906 ns in ``func132`` at slow against +0.727 ns on sign-off's parasitics.
     - The report runs after sign-off on each corner's sign-off SPEF, and the hand-off carries it.
     - ``make parasitic-checks``; the lane-enable figure equals sign-off's worst setup path at slow
