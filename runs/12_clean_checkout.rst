Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` was run in a fresh clone of commit 1c4f6e2. The flow
ran to GDS in 44 minutes. The ECO stage then stopped in its first post-route round on its own
script error (``invalid command name "NULL"``, a hold cell looked up under the name given to
``insert_buffer``, which appends a number to it). After the fix (commit 60a765d, ECO script only)
was pulled into the same checkout, ``make signoff`` was started again. It found the flow's stages
current and ran the ECO stage (32 minutes), seal ring and fill, the sign-off command and the own
checks. The clock tree is that of the run *Clock root and post-route repair*.

ECO stage
---------

The stage met every scene before the reroute, and the post-route rounds mended the one hold
endpoint that the reroute broke::

    eco: after timing repair
    eco: slow setup   0.259 ns  hold   0.051 ns (0 endpoints)  slew 0  capacitance 0
    eco: fast setup   3.099 ns  hold   0.050 ns (0 endpoints)  slew 0  capacitance 0
    eco: 22382 nets routed again
    eco: routed, electrical round 0
    eco: fast setup   3.116 ns  hold  -0.003 ns (1 endpoints)  slew 0  capacitance 0
    eco: 1 hold endpoints given a delay cell
    eco: 1 cells changed after routing, 2 nets routed again
    eco: routed, electrical round 1
    eco: slow setup   0.298 ns  hold   0.112 ns (0 endpoints)  slew 0  capacitance 0
    eco: fast setup   3.116 ns  hold   0.006 ns (0 endpoints)  slew 0  capacitance 0

Sign-off
--------

The full run's verdicts, check by check::

    PASS lock, design, size, structure, equiv, bench, crossings, coverage, placement,
         parasitics, slack (36 of 36), corners, constrained, exceptions, sdc, grid, macros,
         lvs (26 of 26), mutants (28 of 30, 20 of 20 in control), rtl, goals
    FAIL antenna, electrical: nothing fails under their rows in signoff/pending
    FAIL clocks: port_skew/shift/slow_1p08V_125C/clk_scan 1.5495 ns (at most 0.99999),
         u_col1.u_fwd.clk_out$_DFFE_NN0P_/CLK at 4.911, mean 3.361; 2 of 47 port registers over
    FAIL routing: rules/Min_Area/Metal2 15752, Metal3 2242, Metal4 610, Metal_Spacing/Metal2 3
         note: no wire has a patch: extract_parasitics drops them, so write the database and
         the DEF before it
    FAIL drc: rule/M2.d 20909, M3.d 2994, M4.d 807, M2.b 1 (6,164 s)
         note: not counted: 1345 markers inside black boxes, where a bond pad meets its I/O cell
    FAIL record: cell_area_um2 5.0897e+05, recorded as 5.1969e+05; excepted_endpoints 260,
         recorded as 256
    OPEN gatesim, power, ir, routing top_layer (tool: rows)
    SIGNOFF FAIL rumba_rx (not signed off): 21 passed; failed: routing, antenna, drc, clocks,
         electrical, record; open: gatesim, power, ir

The second ``make signoff`` took 2 hours and 21 minutes. DRC took 103 minutes of it, beside the
other checks.

The minimum-area failures come from the post-route rounds of the ECO stage. They extracted the
rerouted design in the ECO's own session, and ``extract_parasitics`` removes the router's patch
wires from the database that is then written. The extraction now runs on a copy of the database
in a session of its own (``flow/eco_extract.tcl``). The ECO stage was run again with that change
on the same routed database, at 6 threads (``build/s3/eco3``). Its figures equal those above to
the picosecond, and a partial run (``signoff run --only
routing,antenna,electrical,slack,clocks,parasitics,placement``) gave::

    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    OPEN  routing      5 of 6 items passed    (top_layer only, a tool: row)
    FAIL  clocks       9 of 10 items passed   (port_skew, as above)
    antenna and electrical: nothing fails

The routing rules, which include minimum area on Metal2 to Metal4, pass on that database. DRC and
LVS were not run on it. LVS passed on the full run's database, which has the same cells and nets.
``runs/signoff.csv`` was written from that database (``--record``) with the checks that give
its figures.

Two mutants survive the testbench: the clock monitor's sample gate with its clock inverted
(``rtl/clk_gate.sv`` line 8 in ``u_clk_mon.u_sample_gate``), and bit 1 of the fifth soft-reset
timer stuck at 0 in its non-zero test (``rtl/clk_rst.sv`` line 98). No test yet checks the phase of
the monitor's sample window or the length of that soft-reset pulse.

The port skew in shift mode is new. The tree of the run *Clock root and post-route repair* moved
the first column port's forwarded-clock flop behind its branch gate, which drives 0.158 pF at a
0.81 ns slew (0.745 ns), and six delay buffers that balance the port's registers against its
SRAMs. The first sign-off pass read 0.989 ns here, against the same limit.

Own checks
----------

``make final-checks`` ran beside the sign-off command on the full run's database:

.. csv-table::
   :header: check, result

   four-state reset simulation (Icarus), "pass, no unknown control output"
   phase loop, "pass, 2 cycles on every lane (limit 4)"
   scan shift, "pass, chains of 1,486, 1,484 and 1,486 flops"
   macro interface timing, "pass at slow and fast"
   floorplan and scan targets, "pass, utilization 33.6%"
   signal layers, "pass"
   clock tree, "fail at slow: clk_core 1.20 to 3.49 ns, clk_port 2.65 to 3.26 ns, against 3 ns; fast passes"
   standby power, "pass, 4.079 of 26.219 mW, 15.6% (typical)"
   testbench on the routed netlist, "pass, 6 of 6 runs"

The testbench's ``port_timing`` run now passes on the routed netlist, since this floorplan has the
inferred clock gates' test enables on ``scan_en``. ``make ir`` on the database with the patch wires
gave a worst static drop of 0.29% on VDD and 0.36% on VSS at an activity of 0.12 (21.9 mW of
standard cells and 15.1 mW of SRAMs), fed from the south and west supply pads.

The kit's antenna deck, in a stricter form that counts a net as protected only by a diode of
more than 0.16 um2, was run on the full run's GDS in 22 minutes.
It marks one gate at (1983.9, 1180.1) um with a Metal2 ratio of 199.9, on rule Ant.b for each
layer from Metal2 up.

.. csv-table::
   :header: figure, first sign-off pass, this run

   func setup at slow, +0.673 ns, +0.298 ns
   hold at fast, +0.033 ns, +0.006 ns
   slew violations, 6, 0
   antenna violations, 1, 0
   clock insertion at slow (clk_core / clk_port max), 3.77 / 4.23 ns, 3.49 / 3.26 ns
   clk_scan port skew at slow, 0.989 ns, 1.550 ns
   standby / full load, 16.7%, 15.6%
   testbench on the routed netlist, 5 of 6, 6 of 6
   placed cells, "22,916", "22,469"
   cell area, "519,688 um2", "508,968 um2"
