Run of record at d3a771f (release 1.2)
======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit d3a771f, with an empty
build folder, nothing changed during the run and no other run on the machine. It is the run of
record of release 1.2. It rebuilt release 1.1 from the frozen flow (to GDS, the ECO stage, seal
ring and fill) and then ran, side by side, the sign-off and own checks of 1.1 and the change of
1.2 (``make eco1-signoff``: ``make eco-1`` on the rebuilt database, then the change's sign-off,
its own checks and the new case on the 1.1 RTL). After both: the start check against the 1.1
hand-off, the hold cells of 1.1, the 1.1 hold path on both databases, the hand-off of 1.2 and the
worst paths of 1.2. It took 117 minutes:

.. csv-table::
   :header: step, start, minutes

   "flow to GDS, ECO stage, seal ring and fill (1.1)", 22:44, 47
   "``signoff run`` of 1.1, beside its own checks (32 minutes)", 23:31, 58
   "``make eco-1`` (synthesis of the patched copy, edit, two routing rounds, comparison, report, GDS, seal ring and fill, base-layer XOR)", 23:31, 11
   "``signoff run`` of the change, beside its own checks (37 minutes)", 23:42, 59
   "start check and hold cells of 1.1, then (after the change's sign-off) hold path, hand-off, worst paths", 00:29, 13

DRC took 58 minutes in each sign-off, and the two DRC runs overlapped.

``make signoff`` ended with exit code 2 because the own check ``clock-tree`` failed on the
insertion limit, on both databases, as in 1.1 (see Own checks). Every other step passed.

The start is release 1.1
------------------------

``make eco1-start-check`` compared the rebuilt final netlist and the three sign-off SPEF files of
1.1 with the hand-off manifest of 1.1 (``eco/release_1.1_manifest.tsv``)::

    start equals release 1.1: netlist and SPEF at 3 corners
    8a819c31323d7815251364f8a4ce76f5b13ae3e1974b55110ec7015eeb95b387  .../eco/6_final.odb

The database's sum is the one that the trial of the change recorded on a copy of the 1.1 run of
record's database, so this run rebuilt the same database. Views of 1.1 were also written from this
run after it ended (``make handoff RELEASE_FINAL=... RELEASE_SIGNOFF=build/signoff/rumba_rx
RELEASE_VARIANT=eco HANDOFF=build/handoff_1.1``): netlist, LEF, typical Liberty, the three SPEF
files and both SDC files have the sums of the 1.1 manifest. The slow and fast Liberty files differ
in the forwarded clock arcs only, and the GDS differs byte for byte, as between the 1.1 runs at
5a0803f and 3d4ec6a (*Rumba-RX integration notes*, Hand-off views).

Sign-off of 1.1
---------------

::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The verdict of the 1.1 run of record: the same 26 checks passed (DRC 3 of 3 in 3,468 s, LVS 26
of 26 in 1,414 s, slack 36 of 36, clocks 10 of 10, rtl 6 of 6, mutants, coverage, record 15 of
15), and the same four checks open on the four ``tool:`` rows, each failing on the same line as in
1.1. The figures line equals the 1.1 run's::

    figures: bench_line_cycles=2666 synth_cells=16820 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.3267e+05 wire_length_um=1.6003e+06 period_ns=33.333 setup_slack_ns=0.64659 hold_slack_ns=0.001538 timed_endpoints=23641 exceptions=18 excepted_endpoints=250 max_delays_ns=8

The change
----------

``make eco-1`` on the rebuilt database::

    eco1: 166 connections, 49 spares used, 135 nets changed
    eco1: 22833 nets held with 389611 shapes, 134 open
    eco1: round 0: 134 nets routed in 109 s
    eco1: antenna ratio broken on eco1_flag_2 eco1_flag_d_3
    eco1: 22965 nets held with 393188 shapes, 2 open
    eco1: round 1: 2 nets routed in 116 s
    cells: 285376 at the start, 0 added, 0 removed, 0 moved, 0 resized
    nets: 135 changed, 135 with new wiring, 23173 others compared
    eco_compare: passed
    base_xor: passed, 28 layers equal

The same lines as try 4 of the trial (*Trial of the correctable-error change on the 1.1
database*), except the routing times, and every sign-off figure below equals the trial's.

Sign-off of the change
----------------------

::

    SIGNOFF OPEN rumba_rx_eco1 (not signed off): 27 passed; open: gatesim, routing, power, ir; not applicable: rebuilt, levels, faults

Passed: lock, design, size, structure, equiv (6 of 6, against the synthesis of the patched copy),
rtl (6 of 6, 1,581 s), crossings, bench (15 of 15, the new case ``corrected`` run after
``standby_config``), coverage (lines 99.49%, branches 99.23%), mutants (30 of 30 and 20 of 20 in
control), placement, macros, grid, antenna, DRC (3 of 3, 3,512 s, with the same 1,345 markers
inside the kit's pads left out as in 1.1), LVS (26 of 26, 1,394 s), corners, parasitics, slack (36
of 36), clocks (10 of 10), electrical, sdc, constrained, exceptions, frozen (11 of 11: base layers,
ports, pins, pin order, outline, clock tree with the six new clock sinks excepted, TopVia1 to
TopMetal2), goals (7 of 7: no cell added, removed, moved or resized, 135 nets rerouted against a
bound of 135) and record (15 of 15). The four open checks are the ``tool:`` rows of 1.1 under the
change's name, each failing on the same line as in 1.1 and in the trial. The figures::

    figures: bench_line_cycles=2666 synth_cells=16921 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.3267e+05 wire_length_um=1.6136e+06 period_ns=33.333 setup_slack_ns=0.61689 hold_slack_ns=0.003545 timed_endpoints=23671 exceptions=18 excepted_endpoints=250 max_delays_ns=8

Release 1.2 against 1.1
-----------------------

Both columns come from this run: 1.1 is the rebuilt base, whose figures equal those of the 1.1
run of record. Slack is sign-off's worst per mode and corner, with extracted parasitics and 5% OCV
(the ``slack`` check's tables). The shift setup figures include the maximum delay of the
``fault`` output.

.. csv-table::
   :header: figure, 1.1, 1.2, change

   "setup slack, func, slow (ns)", +0.647, +0.617, -0.030
   "hold slack, func, slow (ns)", +0.077, +0.077, 0.000
   "setup slack, func, typ (ns)", +2.419, +2.416, -0.003
   "hold slack, func, typ (ns)", +0.066, +0.059, -0.007
   "setup slack, func, fast (ns)", +2.933, +2.931, -0.002
   "hold slack, func, fast (ns)", +0.0015, +0.0035, +0.0020
   "setup slack, shift, slow (ns)", +1.261, +1.261, 0.000
   "hold slack, shift, slow (ns)", +0.077, +0.077, 0.000
   "setup slack, shift, typ (ns)", +3.887, +3.887, 0.000
   "hold slack, shift, typ (ns)", +0.066, +0.059, -0.007
   "setup slack, shift, fast (ns)", +5.219, +5.219, 0.000
   "hold slack, shift, fast (ns)", +0.0015, +0.0035, +0.0020
   "column ports at slow, func: setup ``col2_data[0]``, hold ``col_load`` (ns)", "+2.772, +3.712", "+2.791, +3.705", "+0.019, -0.007"
   "port skew, ``clk_scan`` in shift at slow (ns)", 0.537, 0.540, +0.003
   "port skew, ``clk_port`` in func at slow (ns)", 0.144, 0.141, -0.003
   "standby of full load, typical (%)", 15.6, 15.6, 0.0
   "standby, full load (mW)", "4.073, 26.180", "4.089, 26.220", "+0.016, +0.040"
   "IR drop VDD / VSS (%)", 0.35 / 0.32, 0.35 / 0.32, 0.00
   "clock insertion at slow, worst flop / SRAM (ns)", 3.337 / 3.407, 3.336 / 3.407, 0.000
   "wire length (um)", "1,600,333", "1,613,634", "+13,302"
   "vias", "181,484", "181,974", +490
   "nets rerouted (bound 135)", , 135,
   "spares in use, free gates and flops", "0, 1,188", "49, 1,139", 49
   "placed cells, cell area (um2)", "24,468, 532,673", "24,468, 532,673", 0
   "DRC, LVS", "pass, pass", "pass, pass",

Five figures move the wrong way, all by a few picoseconds and far from their limits. Each was
traced stage by stage on the two databases with their sign-off parasitics (``scripts/worst_paths.tcl``
with ``PATHS_TO`` on the same endpoint), and the changed nets beside the wires that gained load
were found by their parallel run within 1 um on the same layer. They have one cause: clock wires
of the change run beside clock wires of 1.1. The six new flops hang from existing leaves, and the
leaf nets that gained a sink were routed again (they are among the 135 nets).

- Setup at slow, func, -30 ps, on the same path as in 1.1 (``u_col2.queue_q[35]`` to
  ``u_col2.data[5]``). The launch clock arrives 24 ps later: the gated clock
  ``u_clk_rst.u_gate_col2.gclk`` of port 2's core branch carries 60.10 fF against 56.43 fF, since
  the rerouted port-clock leaf ``clknet_4_4_0_clk_port_regs`` runs 38 um beside it on Metal3, which
  slows the gate's output by 17 ps and the next buffer by 5 ps. The data path adds 6 ps at
  ``_18601_``, one of whose other inputs (``net4406``) runs 15 um beside the rerouted ``net4567``
  on Metal3, and whose output slew the timer takes as the worst of its inputs.
- Hold at typical, func and shift, -7 ps, on a path into port 2's write register
  (``u_line_wr.wb_data[70]`` to ``u_col2.write_data_q[10]``, +0.073 ns in 1.1): the same gated
  clock, now on the capture side, arrives 14 ps later.
- Port skew of ``clk_scan`` in shift, +3 ps: the latest port register, ``u_col1.u_fwd.clk_out``,
  is clocked 11 ps later and the mean of the port registers 8 ps later. On its way the reference
  clock trunk ``clknet_0_ref_clk_core`` gains 6.4 fF from the rerouted ``clk_core`` leaf
  ``clknet_5_30__leaf_clk_core_regs`` (79 um beside it on Metal3), ``clknet_1_1_0_ref_clk_core``
  4.7 fF from the same leaf (46 um on Metal5) and port 1's forwarded clock net ``clknet_fwd_1`` 9.9
  fF from the rerouted port-clock leaf ``clknet_4_13_0_clk_port_regs`` (212 um on Metal4).
- Column port hold, -7 ps: ``col_load`` is held against ``col1_clk``, port 1's forwarded clock,
  which leaves the chip 6.7 ps later through the same ``clknet_fwd_1``.
- Standby power, +16 uW at typical (+0.4%), 15.6% of full load as in 1.1. The whole rise is in
  the ``clk_core`` domain of the power check's table (3.752 to 3.768 mW): its registers +10 uW,
  with 17 more cells counted in the domain (3,039 to 3,056), among them the cause-9 flop, which the
  ungated core clock clocks in standby too, and its tree +5 uW (1.855 to 1.860 mW), the new sink
  and wire on the clock leaves. The port flags' flops are on the gated port clock, which stops in
  standby.

Hold at fast gains 2 ps: the worst path of 1.1 (the chain link into ``u_col1.cfg_q``) gains 16.7
ps and is no longer the worst; the worst is now ``u_line_wr.wb_data[45]`` to
``u_line_wr.wb_en[0]/SCD`` at +0.0035 ns (+0.0019 ns in 1.1). The wire grows by 13.3 mm, the new
wire of the 135 nets less their old wire.

Hold path of 1.1
----------------

``make eco1-hold-path``, the worst hold path of 1.1 at fast, on the start and on the change, each
with its own sign-off parasitics:

.. csv-table::
   :header: mode, 1.1 (ns), 1.2 (ns)

   func, +0.0015, +0.0183
   shift, +0.0015, +0.0183

None of its cells, nets or clock leaves changed. The trial gave the same figures.

Own checks
----------

.. csv-table::
   :header: check, 1.1 (this run), 1.2 (this run)

   ``reset-x-final``, "pass, core reset released 4,349 ns after ``rst_n``", "pass, the same"
   ``phase-loop-final``, "pass, 2 cycles", "pass, 2 cycles"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops", "pass, chains of 1,486, 1,488 and 1,488 flops, 4,462 scan flops"
   ``macro-timing``, pass at slow and fast, pass at slow and fast
   ``check-floorplan``, pass, "pass with the connection table: 49 spares in use (13 ``nand2``, 11 ``nor2``, 6 each of ``a21oi``, ``buf_4``, ``inv_1`` and ``sdfrbp_1``, 1 ``mux2``) connected as listed, 1,463 cells free and tied"
   ``check-layers``, pass, pass
   ``clock-tree``, "fail at slow on the insertion limit: ``clk_core`` flops to 3.337 ns, SRAMs to 3.407 ns; ``clk_port`` flops to 3.205 ns, SRAMs to 3.012 ns; pass at fast", "fail at slow on the insertion limit: ``clk_core`` flops 1.151 to 3.336 ns (208 of 3,671 above 3 ns), SRAMs to 3.407 ns; ``clk_port`` flops 2.757 to 3.207 ns (3 of 737 above), SRAMs to 3.013 ns; pass at fast; largest clock net fanout 8"
   ``power``, "pass, 15.6%", "pass, 15.6%"
   ``ir``, "pass, 0.35% and 0.32%", "pass, 0.35% and 0.32%"
   ``gatesim-final``, "pass, 6 of 6 runs", "pass, 7 of 7 runs with the copy's testbench, ``corrected`` among them (897 us simulated in 436 s)"
   ``antenna-strict``, pass with no marker, pass with no marker
   ``spares``, "1,512 spares in 54 groups", "1,512 spares in 54 groups"
   ``base-xor``, , "pass, 28 layers equal, Metal1 reported apart"

``make eco-test-released`` ran the new case on the 1.1 RTL, and it failed as it must: "fault did not
go 1 within 2000 ns" after the flip of bit 20 at address 10 of port 2's bank 1, the bench stopping
at 20 errors.

Worst paths of 1.2
------------------

``make worst-paths`` on the final database of 1.2 and its sign-off parasitics; the eight reports
are in ``runs/worst_paths_d3a771f.txt``, and their slacks equal the sign-off figures.

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, +0.617, ``u_col2.queue_q[35]``, ``u_col2.data[5]``
   func, slow, hold, +0.077, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem/A_DIN[26]``
   func, fast, setup, +2.931, ``u_col2.clock_run_q``, ``u_col2.u_fwd.clk_out`` (falling edge)
   func, fast, hold, +0.0035, ``u_line_wr.wb_data[45]``, ``u_line_wr.wb_en[0]/SCD``
   shift, slow, setup, +1.261, ``u_clk_mon.fault``, port ``fault`` (maximum delay 8 ns)
   shift, slow, hold, +0.077, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem/A_DIN[26]``
   shift, fast, setup, +5.219, ``u_clk_mon.fault``, port ``fault``
   shift, fast, hold, +0.0035, ``u_line_wr.wb_data[45]``, ``u_line_wr.wb_en[0]/SCD``

``make hold-buffers`` on 1.1 gave the same hold cells as the 1.1 run of record (1,714 from the
flow, 78 from the ECO stage); the change adds none.

Hand-off of 1.2
---------------

``make handoff`` wrote the views of 1.2 into ``build/handoff``:

.. csv-table::
   :header: view, bytes, SHA-256 (first 16 digits), against 1.1

   ``rumba_rx.gds``, "150,271,590", 6b0dc072a45203e3, "changed masks only (base-layer XOR empty)"
   ``rumba_rx.v``, "3,175,057", 27cff8f07d1d26cc, "the 49 spares' new connections"
   ``rumba_rx.lef``, "30,406", 804e6b5e83cbc2ff, "same pins and obstructions, pins listed in another order"
   ``rumba_rx_slow.lib``, "21,184", 68906603bfb924e7, "arcs of 13 pins, at most 19 ps (``rst_n``) apart from the forwarded clocks; pins in another order"
   ``rumba_rx_typ.lib``, "21,169", 6ff6e615b83a1642, as slow; at most 13 ps
   ``rumba_rx_fast.lib``, "21,175", cd7a77a75f9543e3, as slow; at most 9 ps
   ``rumba_rx_slow_1p08V_125C.spef``, "30,730,203", 0d4a3697a26e2b2d, the rerouted nets
   ``rumba_rx_typ_1p20V_25C.spef``, "30,730,200", 7be989b4ada60431, the rerouted nets
   ``rumba_rx_fast_1p32V_m40C.spef``, "30,730,203", 35b10b91e481f8b7, the rerouted nets
   ``rumba_rx_func.sdc``, "4,730", 72e8881a7d405494, unchanged
   ``rumba_rx_shift.sdc``, "4,206", c16bd0c54a88c97f, unchanged

The LEF and Liberty were compared with the 1.1 views of this run pin by pin: the LEF's pin and
obstruction blocks are the same text, and the Liberty pins are the same set, whose timing values
differ by the amounts above, besides the forwarded clock pins ``col<k>_clk``, which differ between
runs of the same database too. The Liberty cell's ``area`` is 1,217 less in 1.2 (6,780,961.5
against 6,782,178.5) although no cell changed; the abstract writer's source of that figure was not
traced.

Record
------

``signoff run --only lock,design,size,bench,placement,routing,parasitics,slack,exceptions,constrained,record
--record`` on this run's 1.1 database, and the same with ``frozen`` and ``goals`` on the change's
configuration, wrote ``runs/signoff.csv`` again with the same content as the file renewed on the
trial, 13 figures of each configuration. The ``record`` checks of the full runs above had passed
15 of 15 on each.

Layout picture
--------------

``runs/rumba_rx_1.2.png`` (``make image`` on the final database of 1.2 with ``IMAGE_NETS`` set to
the change's list of changed nets and ``IMAGE_USED_SPARES`` to ``eco/connections.csv``) shows the
49 spares in use in dark red and the 135 rerouted nets in magenta, over the spare groups in orange.

Still open
----------

- The four ``tool:`` rows of each configuration and the clock insertion limit, as in 1.1
  (``signoff/pending``).
- The mutant draw put no mutant in the new logic of 1.2; nine hand mutants of it were caught during
  the trial and are not kept in the repository. The position of the set-and-clear case in the
  ``corrected`` sweep was placed by hand.
- The Liberty ``area`` difference above is not explained.
