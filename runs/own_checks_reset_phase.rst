Reset to known values and the phase loop
========================================

Two of the project's own checks were added and run on the RTL and on the flow's synthesized
netlist. The first simulates the chip in four states through ``rst_n`` and the clock monitor's
core hold and requires every control output to be known afterwards. The second measures the CDR
phase loop on the netlist, from a sample at the receiver macro's pins to the register that holds
the bits picked with the phase decided from it. The specification allows at most 4 cycles for
that loop (*Rumba-RX interface*, section CDR).

Both ran on the current RTL, which had not changed since commit 319039f. The netlist is
``1_2_yosys.v`` from ``make synth`` in a build copy of the flow (4,452 ``sg13g2_dfrbpq_1``, 210
``sg13g2_slgcp_1``, 48 s).

Four-state reset simulation
---------------------------

``make reset-x`` runs ``scripts/reset_x/run.sh`` twice, on the RTL and on the netlist. The
bench ``scripts/reset_x/reset_x_tb.sv`` is the check's own and is built by Icarus (``iverilog
-g2012``, ``vvp``) with the receiver macro's behavioural model and its link package, the kit's
two-port SRAM model with its core model (``-DFUNCTIONAL``), and the kit's standard-cell and pad
models. No register is initialized, so every flop and latch starts at X. ``rst_n`` is X for a
quarter of a reference cycle, low for 8 reference cycles and then released, with ``ref_clk``
running at 33.333 ns throughout. The link lanes carry no data.

These signals are judged, and any bit that is X or Z fails the run:

.. list-table::
   :header-rows: 1

   * - signal
     - where
   * - ``col0_data`` to ``col3_data``, ``col0_clk`` to ``col3_clk``, ``col_load``
     - chip pins
   * - ``lock``, ``fault``
     - chip pins
   * - ``lane_en[3:0]``, ``trim[11:0]``
     - pins of ``u_afe``

They are judged at two points. The first is 16 reference cycles after ``rst_n`` rises, while the
clock monitor still holds the core and port resets. The second is 64 ``clk_out`` cycles after
the core reset is released, which the bench waits for on the core reset net
(``u_clk_rst.rst_core_n`` in the RTL, ``rst_core_n`` in the netlist) for at most 20 us. A
reset that is never released, a build error, a crash or a watchdog time-out also fails the run.

Two kit models needed a copy in the build folder to run under Icarus:

- The RTL drives the chip's outputs from variables, and Icarus cannot join a variable to the inout
  ``pad`` pin of the kit's pad models. The RTL run therefore uses a copy of the pad models in which
  ``pad`` is an output on ``sg13g2_IOPadOut*`` and an input on ``sg13g2_IOPadIn``. The netlist
  connects nets and uses the kit's file unchanged.
- The netlist run gives Q of the kit's flop and latch models a delay of 0.1 ns, because with zero
  delay a flop behind a clock gate can take the new value of a flop on the ungated clock. The
  netlist also passed without that delay.

The receiver macro's model, its link package and the SRAM models compiled under Icarus without
change. Icarus only reports that it ignores ``ifnone`` paths in the kit's specify blocks.

.. list-table::
   :header-rows: 1

   * - run
     - unknown bits at power-up (not judged)
     - core held (783 ns)
     - core running (5,134 ns)
     - result
   * - RTL
     - 62
     - 0
     - 0
     - pass
   * - netlist
     - 62
     - 0
     - 0
     - pass

The core reset was released 4,349 ns after ``rst_n`` in both runs, and the outputs then read
``lock`` = 0, ``fault`` = 0, ``lane_en`` = 1111, ``trim`` = 000 and ``col_load`` = 0. The RTL
run takes 1.5 s and the netlist run 7 s.

Phase loop
----------

``make phase-loop`` runs ``scripts/phase_loop.py`` on the netlist. The script reads the netlist's
cells and their pin directions from the kit's slow Liberty. A cell with an ``ff`` or ``latch``
group counts as a register stage, a clock pin is not followed, a clock gate is not crossed, and a
cell without Liberty (the SRAMs and the macro) ends a path. From the pins ``u_afe/sample[*]`` it
then finds, breadth first, the smallest number of registers that a path passes before it reaches
each pick register ``u_cdr<k>.picked_q[s]``.

Slot s of a lane picks sample 3s + p at phase p. The 15 samples of the lane that slot s never
picks can reach its register only through the transition marks, the window vote and the pick
select, so the stage count from those samples is the vote path, and it is the figure that is
judged. The count from the slot's own three samples is the data path and is printed beside it.
Equal figures mean that the picker selects samples with the phase voted over those same samples.
The lane's figure is the worst of its six slots.

The check fails above 4 cycles, and also when the netlist or a Liberty file is missing, when a
statement cannot be parsed, when ``u_afe`` has no 72-bit ``sample`` pin, when a lane does not have
exactly six pick registers or when a pick register cannot be reached.

.. list-table::
   :header-rows: 1

   * - lane
     - vote path (cycles)
     - data path (cycles)
     - registers on the vote path
   * - 0
     - 2
     - 2
     - ``u_cdr0.capture_q[3]``, ``u_cdr0.count_q[0]``
   * - 1
     - 2
     - 2
     - ``u_cdr1.capture_q[3]``, ``u_cdr1.count_q[2]``
   * - 2
     - 2
     - 2
     - ``u_cdr2.capture_q[3]``, ``u_cdr2.count_q[4]``
   * - 3
     - 2
     - 2
     - ``u_cdr3.capture_q[3]``, ``u_cdr3.count_q[5]``

::

    PHASE LOOP PASS: 2 cycles, limit 4

This is the figure of the implementation plan (*Rumba-RX implementation plan*, section Timing
budgets), capture and count, with the vote over the window that already holds the same samples.
The run takes 4 s.

``--cdr FILE`` synthesizes the four CDRs from another ``cdr.sv`` behind the macro's pins, with
Yosys and the kit's slow Liberty, and measures that netlist. The current ``rtl/cdr.sv`` gives 2
cycles on every lane this way too.

Bad inputs
----------

Each check was run on build copies that break what it guards:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - reset
     - RTL, ``clk_rst`` without the reset of ``lane_on_q``
     - fail, ``u_afe.lane_en[3:1]`` = x while the core is held (3 bits)
   * - reset
     - RTL, ``cfg_regs`` without the reset of ``trim``
     - fail, ``u_afe.trim[11:0]`` = x at both points (24 bits)
   * - reset
     - netlist, ``RESET_B`` of the flop of ``trim[0]`` tied high
     - fail, ``u_afe.trim[0]`` = x at both points (2 bits)
   * - reset
     - netlist file missing
     - fail, compile
   * - phase loop
     - ``cdr.sv`` with two more registers between the mark counts and the vote
     - pass, 4 cycles (data path 2)
   * - phase loop
     - ``cdr.sv`` with three more registers between the mark counts and the vote
     - fail, 5 cycles on every lane
   * - phase loop
     - netlist file missing
     - fail

In the first reset case ``lane_on_q`` takes its value at the first sequencer change once the core
runs, so only the point during the core hold catches it. The phase loop with two more registers
sits exactly at the limit and passes, which is why three were needed to show the failure::

    0          5          2  u_afe/sample[3] -> u_cdr0.capture_q[3] -> u_cdr0.count_pipe_q[22]
                             -> u_cdr0.count_pipe_q[13] -> u_cdr0.count_pipe_q[4] -> u_cdr0.count_q[4]
                             -> u_cdr0.picked_q[0]
    PHASE LOOP FAIL: 5 cycles, limit 4

Not checked
-----------

The reset simulation covers ``rst_n`` and the release of the core hold with ``test_mode`` low and
no link traffic. The soft resets, the standby sequence and a loss of the core clock are not
simulated. In the RTL run the kit's clock gate has zero delay, so registers behind a gate can be
a cycle off in function. That does not change whether a value is known after reset, but the run
is not a functional check.

The phase loop is a structural count on the synthesized netlist. It shows how soon a sample can
reach the pick select, not that the selected phase is the correct one, which the testbench's runs
cover. Scan insertion and the clock tree add no register stages and were not measured again
after placement.
