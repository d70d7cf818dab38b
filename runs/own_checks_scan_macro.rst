Scan shift and macro-interface timing
=====================================

Two of the project's own checks were added and run on the placed database ``3_place.odb``. The
first shifts a pattern through each of the three scan chains in a netlist simulation. The second
reports every timed path between the core and the receiver macro's digital pins at the slow and
fast corners. Both take the stage as ``STAGE`` (default ``3_place``), so they can be run again on
the routed database.

Scan shift simulation
---------------------

``make scan-shift`` runs ``scripts/scan_shift/run.py``. In test mode the chains start at
``scan_in[2:0]`` and end at ``col0_data[0]``, ``col1_data[0]`` and ``col2_data[0]`` (*Rumba-RX
interface*, section Chip pins). The check runs these steps:

1. ``chains.tcl`` reads the database in OpenROAD and follows each chain from the core pin of its
   ``scan_in`` pad, from each scan flop's ``Q`` to the next ``SCD``, through any buffer or delay
   cell, to pin ``A1`` of a ``u_scan_mux<k>`` and on to its output pad. A net that reaches no
   scan input or more than one, a chain that loops, or a scan flop outside every chain fails the
   check. It then writes the netlist with ``write_verilog``.
2. Yosys writes the combinational cells from the kit's slow standard-cell Liberty
   (``read_liberty``). Every cell with an ``ff``, ``latch`` or ``statetable`` group is deleted
   there and modelled in ``models.v`` from its Liberty function: ``sg13g2_sdfrbpq_1`` and ``_2``
   (``SCE ? SCD : D``, cleared by ``RESET_B``) and the clock gate ``sg13g2_slgcp_1`` (latch on
   ``GATE | SCE`` while ``CLK`` is low). A sequential cell without a model stops the build. Pads
   pass ``pad`` to ``p2c`` and ``c2p`` to ``pad``, the SRAMs are empty with outputs at 0, and
   ``rx_afe`` holds ``clk_out`` and ``sample`` at 0.
3. Verilator builds the netlist with ``scan_shift_bench.sv``. Every flop starts at a random
   value. The bench holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1 and clocks ``ref_clk`` at
   33.333 ns.
4. Each chain gets its own random pattern of twice the longest chain plus 64 bits (2,956), and
   the bench shifts for 5,912 cycles. It reads the three outputs just ahead of each rising edge.
5. The check looks for every delay at which the whole pattern leaves the chain's pin unchanged.
   It passes only when that delay is unique and equals the chain's flop count from step 1.

The tie cells shared by ``flow/tie_share.tcl`` carry the name of the net that they drive, which
Verilator refuses, so such instances take the suffix ``_cell`` in the simulated copy. The
bench changes ``scan_in`` a quarter period after the falling edge, because chain 2 starts with
the four falling-edge toggle flops ``u_col<k>.u_fwd``. The flop model has no delay on ``Q``.
The chains mix flops behind the 195 clock gates with flops on the ungated clocks, and no bit was
lost or gained.

.. list-table::
   :header-rows: 1

   * - chain
     - scan flops
     - first flop
     - output
     - result
   * - 0
     - 1,446
     - ``u_cfg_regs.fault_core``
     - ``col0_data[0]``
     - pattern out after 1,446 cycles
   * - 1
     - 1,446
     - ``u_col2.queue_q[157]``
     - ``col1_data[0]``
     - pattern out after 1,446 cycles
   * - 2
     - 1,446
     - ``u_col0.u_fwd.clk_out``
     - ``col2_data[0]``
     - pattern out after 1,446 cycles

The three chains hold all 4,338 scan flops of the database. A run takes about 30 s with 4 build
jobs: 1.2 to 1.6 s for the trace, 26 to 32 s for the Verilator build and 0.1 s for the shift::

    PASS chain 0: 2956 bits out of col0_data[0] after 1446 cycles
    run time 28.2 s (trace 1.2 s, cells 0.1 s, build 26.5 s, shift 0.0 s)
    scan_shift: PASS, 3 chains, 5912 cycles at 30 MHz

Macro-interface timing
----------------------

``make macro-timing`` runs ``scripts/macro_timing.tcl`` in one OpenROAD session for each corner,
with that corner's standard-cell, SRAM, ``rx_afe`` and pad Liberty. It reads ``constraints/func.sdc``
from the repository root as ``flow/mode_timing.tcl`` does, estimates parasitics from placement and
propagates the clocks once the database holds the tree's ``clkbuf_*`` cells. The pin groups are the
four lanes of ``u_afe/sample`` (paths through each pin) and ``u_afe/lane_en`` and ``u_afe/trim``
(paths to each pin). For every pin the worst setup and hold path is found, and the table gives the
worst of each group together with the macro's own figure: the ``clk_out`` to ``sample`` arc as
the reported path shows it, or the Liberty setup or hold time of the control pin. The worst paths
go to ``build/flow/reports/ihp-sg13g2/rumba_rx/base/macro/<stage>_<corner>.rpt``.

The check fails on a negative slack and on a pin without a constrained path. It also fails
on a stage after placement (``4_cts`` and later) that holds no ``clkbuf_*`` cell, so a routed
database is never timed with ideal clocks. ``lane_en[0]`` is
tied high, because lane 0 is always enabled, so it has no path and is listed in the report as
tied off.

At placement the clocks are ideal, so the capture flops see ``clk_out`` with no insertion. The
figures become final only after the clock tree, when the insertion of up to 3 ns is taken from the
hold slack of the sample bus and from the setup slack of the control pins (*Rumba-RX
implementation plan*, section Timing budgets).

.. list-table::
   :header-rows: 1

   * - pin group
     - check
     - slow, slack (ns)
     - slow, macro figure (ns)
     - fast, slack (ns)
     - fast, macro figure (ns)
   * - ``sample``, lanes 0 to 3
     - setup
     - 4.633 to 4.682
     - arc 3.043 to 3.073
     - 6.663 to 6.686
     - arc 1.262 to 1.273
   * - ``sample``, lanes 0 to 3
     - hold
     - 2.943 to 2.978
     - arc 2.747 to 2.771
     - 1.186 to 1.201
     - arc 1.137 to 1.144
   * - ``lane_en``
     - setup
     - 3.596
     - setup 2.930
     - 6.015
     - setup 1.405
   * - ``lane_en``
     - hold
     - 1.120
     - hold 0.070
     - 0.366
     - hold 0.111
   * - ``trim``
     - setup
     - 4.349
     - setup 2.940
     - 6.323
     - setup 1.407
   * - ``trim``
     - hold
     - 0.493
     - hold 0.067
     - 0.108
     - hold 0.110

The arc is the Liberty's 2.9 ns (slow) and 1.2 ns (fast) at the pin's load, with the 5% derate
late for setup and early for hold. Each session takes about 16 s.

Bad inputs
----------

Each bad input was made in ``build/ownchk2`` and run through the same script or target.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - netlist copy with ``SCD`` of ``u_col0.queue_q[100]`` tied to 0
     - ``FAIL chain 1: pattern never comes out of col1_data[0] whole, 1478 of 2956 bits differ
       after 1446 cycles``, exit status 1
   * - netlist copy with the ``SCD`` pins of ``u_col0.queue_q[100]`` and of the flop after it
       (``u_col0.queue_q[103]``) swapped
     - ``FAIL chain 1: pattern out of col1_data[0] after [1445] cycles, database has 1446
       flops``, exit status 1
   * - a database that does not exist
     - ``scan_shift: FAIL: missing build/ownchk2/none.odb``, exit status 1
   * - slow ``rx_afe`` Liberty without the ``clk_out`` to ``sample`` arc
     - every lane ``no path 18 of 18 pins`` for setup and hold, ``macro_timing: FAIL, 8 checks
       with negative slack or without a path at slow``
   * - slow ``rx_afe`` Liberty with the control setup raised from 2.9 to 7.9 ns
     - ``lane_en`` setup -1.404 ns and ``trim`` setup -0.651 ns, ``macro_timing: FAIL, 2
       checks with negative slack or without a path at slow``
   * - the placed database given as ``5_route.odb``
     - ``macro_timing: FAIL, no clock tree buffers in 5_route`` at both corners
   * - a Liberty file that does not exist
     - ``cannot read file``, exit status 1

In both timing cases the fast corner still passed and ``make`` ended with ``Error 1`` after both
sessions.

Not covered
-----------

- The routed database has not been run. Parasitics are estimated from placement at every stage,
  as in the mode reports.
- The scan simulation has no delays, so it proves the connection of each chain, not its shift
  timing, which the shift mode's timing judges.
- The capture of the scan flops (``scan_en`` at 0) is not simulated.
