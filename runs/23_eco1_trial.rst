Trial of the correctable-error change on the 1.1 database
=========================================================

``make eco-1 NUM_CORES=8`` and the change's sign-off and own checks, on a copy of the final
database of *Run of record at 3d4ec6a (release 1.1)*, in the working tree of commits d952dac and
218914e. It is a trial of release 1.2, not its run of record: the start was copied from the build of
the 1.1 run of record and not rebuilt, and DRC was not run on the final routing. The stage took 18
minutes, 7 of them in the two routing rounds.

The start is the released chip. ``make eco1-start-check`` gave the 1.1 hand-off sums for the
netlist and the three SPEF files, and the start database's own sum::

    start equals release 1.1: netlist and SPEF at 3 corners
    8a819c31323d7815251364f8a4ce76f5b13ae3e1974b55110ec7015eeb95b387  .../eco/6_final.odb

Mapping
-------

The patched RTL synthesizes to 16,947 cells against 16,846 for 1.1, with six more flops. ABC maps
the whole netlist again, so the cones were taken from the 1.1 netlist instead: every net of the
final netlist of 1.1 was given a signature by random simulation (8,192 patterns) and matched with
the functions that the cones need. The six syndrome bits of each port were found as nets, bits 0
to 3 in both polarities and bits 4 and 5 true, as well as each port's uncorrectable term ANDed with
the read valid (the D input of ``ecc_uncorrectable``), ``u_cfg_regs.write_fault_en``, the
FAULT_CLR decode ``_03274_``, ``reg_wr_data[9]`` and the D input of ``fault_core`` (``_00193_``).
No net carried the syndrome's OR or the correctable term. The table ``eco/connections.csv`` maps
the rest onto 49 spares, as *Rumba-RX implementation plan*, Correctable-error change, gives. The
same random simulation on the edited database found every new D input equal to its function.

Routing
-------

Routing the 135 changed nets took four tries.

.. csv-table::
   :header: try, way, result

   1, "changed nets routed on the database from its file, every other net held as special wiring", "0 violations after 4 iterations, then a crash in the router's pin-access write-back (DRT, ``updateDbAccessPoints``)"
   2, "as 1, but the changed nets that only gain a load keep their old wire", "4,065 violations at the start, 84 after 8 iterations; given up"
   3, "the changed nets routed on a copy read from DEF, held nets special, wires put back", "0 violations, 3 nets over the antenna ratio repaired by a second round, every other wire unchanged; at sign-off 14 Metal2 spacings and 1 Metal3 short (``eco1_cause_set`` to ``net6810``) against held nets, also an LVS short"
   4, "as 3, with the held wires' rectangle patches held too", "0 violations, routing check clean except the bond-pad row, LVS run below"

Try 3 missed the patches because the shape iterator of the wires leaves out their rectangle
patches (45,003 on this database). Try 4 reads them from the DEF of the routing state. In try 1 the
first table also had four spare pins that lay under held Metal2 and could not be reached; other
spares of the same groups replaced them. Port 0's flag, 2 mm from its flop, broke the Metal3
antenna ratio (340 against 200) in every round, so it got two repeaters from the spare buffers on its
way. ``make eco-1`` of try 4::

    eco1: 166 connections, 49 spares used, 135 nets changed
    eco1: 22833 nets held with 389611 shapes, 134 open
    eco1: round 0: 134 nets routed in 184 s
    eco1: antenna ratio broken on eco1_flag_2 eco1_flag_d_3
    eco1: round 1: 2 nets routed in 186 s
    cells: 285376 at the start, 0 added, 0 removed, 0 moved, 0 resized
    nets: 135 changed, 135 with new wiring, 23173 others compared
    eco_compare: passed
    base_xor: passed, 28 layers equal

``eco_compare.py`` was seen to fail on try 3 before the held wires were put back, with 22,837
differences, and with 9 cells moved when the DEF copy still gave the macros FIRM for LOCKED. The
base-layer XOR found Metal1 0.623 um2 apart (Via1 enclosures) and the Metal1 fill 269 um2 apart,
which is why Metal1 is among the changed masks. Every compared layer was equal.

Sign-off of the change
----------------------

``signoff run signoff/rumba_rx_eco1.toml`` on try 4 with every check but drc and rtl, with
``--record``:

::

    SIGNOFF PARTIAL rumba_rx_eco1 (not signed off): 24 passed; open: gatesim, routing, power, ir; not applicable: record; not run: rtl, drc, rebuilt, levels, faults

Passed: lock, design, size, structure, bench (with the new case as the second case of the
``standby_config`` run), crossings, antenna, placement, parasitics, electrical, slack (36 of 36),
corners, coverage, grid, clocks (10 of 10), exceptions, constrained, sdc, macros, frozen (11 of 11,
with the six new clock sinks excepted), equiv (6 of 6, against the patched synthesis), mutants, LVS
(26 of 26, 2,133 s) and goals (7 of 7: no cell added, removed, moved or resized, 135 nets
rerouted). The open checks are the four ``tool:`` rows of 1.1, each seen again on the same line and
listed under the change's name in ``signoff/pending``. ``record`` wrote the change's 13 rows into
``runs/signoff.csv``. The figures::

    figures: bench_line_cycles=2666 synth_cells=16921 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.3267e+05 wire_length_um=1.6136e+06 period_ns=33.333 setup_slack_ns=0.61689 hold_slack_ns=0.003545 timed_endpoints=23671 exceptions=18 excepted_endpoints=250 max_delays_ns=8

rtl ran on try 3, whose netlist has the same connections, and passed (6 of 6, 2,757 s). drc was not
run on try 4.

Against release 1.1
-------------------

.. csv-table::
   :header: "figure", "1.1 (3d4ec6a)", "change (trial)", "change"

   "setup slack, func, slow (ns)", +0.647, +0.617, -0.030
   "hold slack, func, slow (ns)", +0.077, +0.077, +0.000
   "setup slack, func, typ (ns)", +2.419, +2.416, -0.003
   "hold slack, func, typ (ns)", +0.066, +0.059, -0.007
   "setup slack, func, fast (ns)", +2.933, +2.931, -0.002
   "hold slack, func, fast (ns)", +0.002, +0.004, +0.002
   "setup slack, shift, slow (ns)", +2.578, +2.576, -0.001
   "hold slack, shift, slow (ns)", +0.077, +0.077, +0.000
   "setup slack, shift, typ (ns)", +4.489, +4.488, -0.001
   "hold slack, shift, typ (ns)", +0.066, +0.059, -0.007
   "setup slack, shift, fast (ns)", +5.638, +5.637, -0.000
   "hold slack, shift, fast (ns)", +0.002, +0.004, +0.002
   "wire length (mm)", "1,600.3", "1,613.6", +13.3
   "spares used, free gates and flops", "0, 1,188", "49, 1,139", 49
   "standby ratio (typical, try 3)", 15.6%, 15.6%, 0
   "IR drop VDD, VSS (try 3)", "0.35%, 0.32%", "0.35%, 0.32%", 0
   "DRC, LVS", "pass, pass", "not run, pass", ""

Correction, from *Run of record at d3a771f (release 1.2)*: the three rows of shift setup above were
not sign-off's worst slack, which includes the maximum delay of the ``fault`` output. Sign-off
gives +1.261, +3.887 and +5.219 ns at slow, typical and fast, for 1.1 and for the change alike.

Setup at slow loses 30 ps on the path of 1.1, ``u_col2.queue_q[35]`` to ``u_col2.data[5]``, whose
nets and clock leaves did not change. The loss most likely comes from coupling to the rerouted
nets of port 2's region; the path was not traced stage by stage here. Hold at typical loses 7 ps on a
path into port 2's write register. *Run of record at d3a771f (release 1.2)* traces both to one
gated clock of port 2's branch, which a rerouted port-clock leaf runs beside. The wire grows by 13.3 mm, 22.7 mm of new wire less the old
wires of the changed nets.

The worst hold path of 1.1 (``make eco1-hold-path``, each database with its sign-off parasitics):

.. csv-table::
   :header: mode, 1.1 (ns), change (ns)

   func, +0.0015, +0.0183
   shift, +0.0015, +0.0183

None of its nets or clock leaves changed. The 16.7 ps it gains most likely come from coupling to
rerouted nets, since the capture flop ``u_col1.cfg_q`` lies within 30 um of the rerouted
``u_col3.bank_q`` and ``clknet_4_2_0``. The path was not traced stage by stage.

Own checks
----------

On try 4: ``check-floorplan`` with the table (49 spares in use as connected, the free ones still
tied; seen to fail with one net of the table changed), ``check-layers``, ``scan-shift`` (chains of
1,486, 1,488 and 1,488 flops, six more than 1.1), ``macro-timing`` and the base-layer XOR passed.
``clock-tree`` failed on the insertion limit alone, as in 1.1: ``clk_core`` flops 1.151 to 3.336
ns (3,671 sinks), SRAMs to 3.407, ``clk_port`` flops 2.757 to 3.207 ns (737 sinks). On try 3, whose
netlist has the same connections: ``reset-x-final``, ``phase-loop-final``, ``power`` (standby
15.6%, 4.089 of 26.220 mW), ``ir`` (0.35% and 0.32%) and ``gatesim-final`` with the copy's
testbench, 7 of 7 runs, the new case ``corrected`` among them (897 us simulated in 2,615 s).
``antenna-strict`` on the GDS of try 4 found no marker.

The new case failed on the 1.1 RTL (``make eco-test-released``, 20 errors, first "fault did not go 1
within 2000 ns") and passed at RTL in the change's bench and on the synthesized patched netlist.

The layout picture ``runs/rumba_rx_eco1_trial.png`` (``make image`` with ``IMAGE_NETS`` and
``IMAGE_USED_SPARES``) shows try 4's final database, with the 49 spares in use in red and the 135
rerouted nets in magenta over the spare groups in orange.

Still open
----------

- The run of record of 1.2: ``make signoff`` does not yet rebuild the change beside the base.
- DRC of the change's final GDS.
- The four ``tool:`` rows of the change's configuration and the clock insertion limit, as in 1.1.
