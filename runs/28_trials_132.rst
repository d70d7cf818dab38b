First 132 MHz trials at 3f04d9d and e96dd0b
============================================

Two runs of ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` took the flow of release 2.1 from the RTL of
2.0 to sign-off, with synthesis, the flow's repairs and the ECO stage driven by ``func132``
(*Rumba-RX implementation plan*, Speed grade). The first ran in a fresh clone of commit 3f04d9d.
The second ran at commit e96dd0b from the first run's placed database, whose inputs the commit
does not change, and built the tree, routing, ECO stage and sign-off again. Neither is a run of
record. The analysis of 2.0 at 132 MHz that set the measures is in the plan and was made by
``signoff run --only crossings,timing`` with the ``func132`` mode and by ``make grade-census``.

First trial: hold left to the ECO stage
---------------------------------------

With the repairs after the tree and after global routing limited to setup, the ECO stage read
the routed database with 392, 638 and 482 hold endpoints failing at slow, fast and typical. It
also found ``u_afe/clk_out`` over its 0.2 pF limit (0.2045 pF at slow) and buffered it. That
buffer left 3,787 register clock pins unclocked in the ECO session, which then timed 2,498 of
14,090 setup endpoints, read +1.813 ns where the design had -0.840 ns, skipped its setup repair
and drew 492 hold cells. Sign-off failed::

    fail setup/func132/slow_1p08V_125C: -0.76336 ns (at least 0), u_col1.queue_count_q[0]$_DFFE_PN0P_/Q to u_col1.data[1]$_DFF_PN0_/D
    fail removal/func132/slow_1p08V_125C: -0.18836 ns (at least 0), u_clk_rst.port_run_q$_DFFE_PN0P_/Q to u_clk_rst.u_sync_port.stage1_q$_DFF_PN0_/RESET_B
    fail slow_1p08V_125C: 2 of 21794 loaded nets have no or partial parasitics (unrouted or open?): spare_col3_2_tie0_net, spare_pixel_6_tie2_net

The crossing path of the first failure carries no hold cell any more, which S2 aims at. It fails
on weak drivers into long wires (an ``sg13g2_o21ai_1`` into 135 fF, an ``sg13g2_buf_1`` into
193 fF), which the ECO stage would have sized had it timed the clocks. The removal at
``u_sync_port`` is a real hold miss (launch at 1.42 ns, capture at 2.58 ns at slow) that the
ECO stage's hold repair did not take.

Second trial: hold session, clock output spacing, setup margin
---------------------------------------------------------------

Commit e96dd0b adds the hold session after the tree (S2), the double spacing on the receiver's
clock output (S5) and the ECO stage's 0.2 ns setup margin (S6). The hold session found 852
endpoints and put in 486 cells, and repaired the removal at ``u_sync_port`` (-0.23 to +0.81 ns on
placement parasitics). The clock output came out at 0.164 pF at slow and was not buffered. The
ECO stage read -0.933 ns at slow in ``func132`` with 6, 32 and 15 hold endpoints, upsized three
cells to +0.487 ns, added 87 hold cells, and kept +0.728 ns after routing. Sign-off::

    SIGNOFF FAIL rumba_rx (not signed off): 24 passed; failed: parasitics, record; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

.. csv-table:: Second trial against release 2.0, sign-off parasitics
   :header: figure, "2.0 (6813a1c)", second trial (e96dd0b)

   "setup, ``func132`` slow / typical / fast", "-0.508 / +1.744 / +2.395 ns", "+0.727 / +1.894 / +2.489 ns"
   "setup, ``func`` slow", +0.249 ns, +1.180 ns
   "setup, ``shift`` slow", +1.559 ns, +1.546 ns
   hold at fast (every mode), +0.046 ns, +0.031 ns
   "port skew, ``clk_port`` / ``clk_scan``", "0.349 / 0.584 ns", "0.402 / 0.652 ns"
   "hold cells (tree step or hold session, global routing, ECO stage)", "745, 188, 99", "486, 0, 87"
   placed cells, "23,920", "23,413"
   cell area, "500,060 um2", "492,379 um2"
   wire length, "1,556,625 um", "1,543,588 um"
   "DRC, LVS", "3 of 3, 26 of 26", "3 of 3, 26 of 26"

The own checks of that commit ran in ``func`` only: every one passed, with 23.402 mW at full
load, 3.482 mW in standby (3.464 mW on TRAIN only, 14.9% of full load), the latest sinks at slow
at 2.380 ns (``clk_core`` flops), 2.455 ns (SRAMs), 2.720 ns (``clk_port`` flops) and 2.163 ns
(registers at the macro pins), the lane enables at +1.663 ns of setup at slow, an IR drop of
0.27% and 0.25%, 13 of 13 testbench runs on the routed netlist, and no marker in the strict
antenna deck. The port skew of ``clk_port`` grew by 0.05 ns, still within its 0.5 ns bar.

The record check failed on three figures that the third mode changes: timed endpoints 37,790
against 23,704, excepted endpoints 330 against 252, and ``max_delays_ns`` 15.326 against 8 (the
bounds of 8.0 and 7.326 ns together). ``runs/signoff.csv`` is renewed for 2.1 from a database of
the final flow.

Open nets in extraction
-----------------------

Both trials place the spare field the same way, and in both the extraction splits two spare tie
nets in two at every corner, while LVS finds them whole. In ``spare_col3_2_tie0_net`` the pins of
``spare_col3_2_nand1`` to ``nand3`` are cut from the tie cell, in ``spare_pixel_6_tie2_net`` the
pins of ``spare_pixel_6_aoi0`` and ``inv1``. In each net the cut lies at a short Metal3 jog
(0.96 and 1.92 um) between two Via2 cuts. Ordering the nets' wires again (``odb::orderWires``)
before extraction leaves both split. The flow's own extraction shows the same, through
``report_parasitic_annotation``.

On the second trial's routed database the ECO stage was run again with the changes that
followed (commits cd93728 and later):

- With ``u_afe/clk_out`` over its limit on the first trial's routing, the stage now stops. With
  that stop taken out, it stops on the endpoint count (2,498 of 14,090 in scene ``slow``).
- Routing an open net again alone closed one of three nets open after the ECO stage's routing,
  and moving the tie cell 5 um closed neither of the other two, because the router repeats its
  pin access.
- Moving the cut-off pins to another tie cell of the spare group (6 pins of
  ``spare_col3_2_tie0_net`` to ``spare_col3_2_tie2``, 4 of ``spare_pixel_6_tie2_net`` to
  ``spare_pixel_6_tie4``) closed both nets, and the second target net then came out open after
  the last of three rounds. With five rounds, and pins never moved to a net that has been open,
  the stage closed all of them (``spare_pixel_6_tie4_net`` to ``spare_pixel_6_tie5`` in round 3)
  and reported no net open after routing, with the same slack as the second trial (+0.728 ns
  in ``func132`` at slow, +0.031 ns of hold at fast). Sign-off did not run on that database.

Not checked or still open
-------------------------

- The own checks in ``func132`` and at 30.303 ns ran on the 2.0 database only (plan, Speed
  grade), not on either trial.
- No run of record of 2.1 exists yet, and the census of 2.1 is not made.
- The open spare tie nets fail sign-off's parasitics check on both trials. The ECO stage of
  commit 23eda29 closes them on the second trial's database, which sign-off has not judged.
