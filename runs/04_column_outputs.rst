Column outputs at their pads
============================

This run places the column output registers at their pads, shares the tie
cells in smaller groups, times the forwarded clocks properly before the clock
tree, and brings the constraints through the early sign-off run. Synthesis was
rerun from the current RTL (4,452 scan flops, 195 clock gates).

Column outputs
--------------

In shift the forwarded clock pins launch on the falling edge of the scan
clock, so the toggle flop, its wire and the 30 mA pad have 6.7 ns. The toggle
flops sat far from their pads and drove the pad, the toggle feedback and the
next scan flop over 0.29 pF, which cost 1.11 ns.

``flow/column_outputs.tcl`` runs before global placement. It starts from each
``sg13g2_IOPadOut30mA`` pad, follows its core pin back to the register, or to
the scan-out mux and the register on its functional input, and fixes them in
the row at the core edge in front of the pad (48 cells: 44 column pins,
``col_load`` and three scan-out muxes). ``flow/pad_nets.tcl`` runs before the
repair of placement. It takes the placer's buffers off the 45 pad paths and
puts every other load of the driver behind one ``sg13g2_buf_1`` at the driver,
so the pad net carries only the pad::

    column output cells fixed at their pads: 48
    column pad paths: 41 placer buffers removed, 42 nets buffered

The toggle flop now drives 0.05 pF and all four forwarded clocks leave
equally::

    u_col3.u_fwd.clk_out$_DFFE_NN0P_/Q   0.051   0.334   0.526   17.192
    u_pad_col3_clk/pad                  10.000   2.439   4.481   21.673
    1.410   slack (MET)

Forwarded clocks at placement
-----------------------------

A generated clock on an output port gets no source latency from the timer,
before or after the tree, so the column data were timed against an edge at
the pin with no delay at all. ``flow/mode_timing.tcl`` now gives each
``clk_col<k>`` the measured delay from the falling edge of its toggle flop's
clock through the flop and the pad as source latency, early for the setup
check of the column data and late for the hold check. Before the tree the
register clocks are ideal, so the data and the forwarded clock are launched
from the same edge.

.. list-table::
   :header-rows: 1

   * - corner
     - source latency, late (ns)
     - early (ns)
   * - slow
     - 4.994 to 5.007
     - 4.471 to 4.483
   * - fast
     - 2.191 to 2.196
     - 1.961 to 1.965

In func at the slow corner the column outputs keep 2.90 ns of setup slack
(``col0_data[0]``) and 3.46 to 4.21 ns on the other ports. ``col0_data[0]``,
``col1_data[0]`` and ``col2_data[0]`` pass through the scan-out mux, whose
register also drives the next scan flop, so they are the slowest bits.

Tie cells
---------

``flow/tie_share.tcl`` now shares a tie over at most 4 pins of one instance,
with a macro's pins taken in order along its edge. Groups of 8 had run across
two SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tie cells
     - 259
     - 525
   * - largest tie fanout
     - 8
     - 4
   * - worst slew at a tie load
     - 1.619 ns (``u_col3.u_bank0.u_mem/A_BM[0]``)
     - 0.011 ns

Constraints
-----------

The early sign-off run on the last placement failed in three checks, and
``scripts/check_placed.tcl`` found the same faults. Each was fixed in the
constraints or in the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - item
     - fix
   * - shift case analysis without a reason
     - a reason above each ``set_case_analysis``
   * - analog pads derated 5% with a view alike at every corner
     - 10% cell derate on ``sg13g2_IOPadAnalog``
   * - inputs without a driving cell
     - ``sg13g2_buf_4`` on every digital input, and the same driver in a
       ``[[timing.port]]`` entry
   * - ``lock`` and ``fault`` without a load
     - 5 pF, one CMOS input on the module with its trace, and their outside
       pins under ``[[timing.macro_pin]]``
   * - ``rst_n`` in shift without a budget
     - the scan pins' 10 ns in a ``[[timing.port]]`` entry for shift
   * - ``scan_in`` without an input delay in func
     - the bound of an asynchronous input, as in the flow
   * - ``u_afe/clk_out`` without a clock in shift
     - ``clk_afe`` on the macro pin, its crossings with the scan clock
       bounded at 8 ns, and the root mux's ``clk_out`` arc disabled

Every object query in both files now goes through a helper that stops the read
on an empty match. After the changes the early run reads::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL rumba_rx (not signed off): 4 passed

Results
-------

Placement at the slow corner before any setup or hold repair:

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - func, worst setup slack
     - -2.236 ns
     - 0.339 ns
   * - func, column outputs
     - -2.236 ns (ideal forwarded clock)
     - 2.899 ns
   * - func, registers and macros (``clk_core``)
     - 1.631 ns
     - 1.653 ns
   * - shift, worst setup slack
     - -1.112 ns
     - 0.339 ns
   * - shift, forwarded clock pins
     - -1.112 ns
     - 1.410 ns
   * - hold, slow and fast
     - -0.407 and -0.169 ns
     - -0.398 and -0.168 ns
   * - standard cell area after repair
     - 398,629 um²
     - 415,649 um²
   * - global placement overflow
     - 0.099
     - 0.098

The worst setup slack in both modes is now ``fault`` against its 8 ns bound
(5 pF behind the 4 mA pad). ``check_placed.tcl`` and ``check_floorplan.py``
pass on this placement.

Open points
-----------

- The 5 pF on ``lock`` and ``fault`` is the project's figure. The
  specification gives no load for the status pins.
- One ``A_DIN`` pin of two SRAMs sees 0.61 ns of slew against 0.6 ns, and one
  repair buffer drives 0.33 pF against 0.30 pF. Both are left to the repair
  after the tree.
- In a run where the placer's buffers on the port reset were lost, the
  recovery check of the toggle flops (half a core period, from
  ``u_clk_rst.u_sync_port``) missed by 3.2 ns. With them it holds 1.31 ns,
  but the path crosses the chip to the pads and must be watched after the
  tree.
- The forwarded clock latency is set by the timing report only. After the
  tree the report propagates the other clocks and takes the same measurement,
  which has not been run yet. The flow's own repair sees the forwarded clocks
  without latency.
- In shift the forwarded clock pins are timed against the scan clock at the
  ``ref_clk`` pin, so the tree's insertion (about 3 ns at slow, by the plan's
  estimate) will come out of their 1.41 ns after the tree. The toggle flop
  launches on the falling edge in test mode too, and only a rising-edge launch
  in shift or a wider tester budget for these four pins removes the half
  period.
- Hold is not repaired before the tree.
