First sign-off pass
===================

The flow of record was run to GDS, then the ECO stage, seal ring and fill, a full ``signoff run``
in both modes at the three corners, and the project's own checks on the final database. The
database is that of the run *Always-on delay buffers* (``build/flow3``: placement of the flow of
record at commit 262cf8f's RTL and constraints, tree and routing with the delay buffers taken
out). Its floorplan step ran before the inferred clock gates' test enables were moved onto
``scan_en``, so this database still has them on ``test_mode``.

Stages
------

``make eco`` (36 minutes at 8 threads) read the routed database, extracted it with the kit's rules
at each corner, and timed func and shift at every corner in a mode of its own. It added four
clock buffers for slow clock pins, resized three drivers over their slew limit and inserted 96
hold cells, which met every scene at its own extraction. It then routed every net again along
the kept guides (the router misreads the flow's wires on this database), with three antenna
rounds, and wrote the variant ``eco``. ``make finish`` (216 s) added the seal ring at 25 um from
the die edge and tiled fill on Activ and Metal1 to Metal5.

.. csv-table::
   :header: scene, "before ECO, setup / hold (ns)", "after repair, setup / hold (ns)"

   func slow, +0.484 / -0.120 (3 endpoints), +0.484 / +0.119
   func fast, +3.079 / -0.104 (30 endpoints), +3.079 / +0.050
   func typical, +2.467 / -0.107 (5 endpoints), +2.467 / +0.095
   shift slow, +3.128 / -3.871 (7 endpoints), +3.115 / +0.119
   shift fast, +5.914 / -1.637 (34 endpoints), +5.829 / +0.050
   shift typical, +4.881 / -2.465 (9 endpoints), +4.791 / +0.095

Sign-off
--------

``signoff run signoff/rumba_rx.toml -D build=build/flow3 -j 8 --record`` took 112 minutes. Its verdicts, check by check::

    N/A frozen the configuration freezes nothing
    PASS lock 2 of 2 items passed, 0 s
    N/A rebuilt no [[rebuilt]] view is listed
    PASS design 14 of 14 items passed, 2 s
    PASS size 2 of 2 items passed, 6 s
    PASS structure 6 of 6 items passed, 22 s
    PASS crossings 8 of 8 items passed, 42 s
    PASS equiv 6 of 6 items passed, 48 s
    PASS placement 3 of 3 items passed, 133 s
    PASS bench 15 of 15 items passed, 140 s
    OPEN antenna 0 of 1 items passed, 153 s
    PASS coverage 3 of 3 items passed, 162 s
    PASS parasitics 3 of 3 items passed, 167 s
    FAIL electrical 17 of 19 items passed, 169 s
    PASS slack 36 of 36 items passed, 173 s
    OPEN power 0 of 1 items passed, 178 s
    OPEN ir 0 of 1 items passed, 178 s
    PASS corners 12 of 12 items passed, 178 s
    PASS clocks 10 of 10 items passed, 248 s
    PASS constrained 19 of 19 items passed, 250 s
    PASS exceptions 3 of 3 items passed, 259 s
    PASS sdc 22 of 22 items passed, 259 s
    OPEN gatesim 12 of 13 items passed, 270 s
    PASS grid 15 of 15 items passed, 273 s
    PASS macros 11 of 11 items passed, 297 s
    OPEN routing 5 of 6 items passed, 537 s
    PASS mutants 2 of 2 items passed, 801 s
    PASS rtl 6 of 6 items passed, 1227 s
    PASS lvs 26 of 26 items passed, 2084 s
    PASS drc 3 of 3 items passed, 6738 s
    N/A levels no macro is a hardened block with a gds and no netlist
    PASS goals 1 of 1 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    N/A record 13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rumba_rx (not signed off): 23 passed; failed: electrical; open: gatesim, routing, antenna, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Every timing check passed: setup, hold, recovery, removal and gating in func and shift at the
slow, typical and fast corners, clock slew and port skew, the SDC's budgets and exceptions.
Crossings, structure, equivalence with the synthesized netlist and with the RTL passed, and so
did DRC (main and extra rules with density, 112 minutes, 1,345 Pad.fR markers at the bond pads
noted by the command) and LVS. The verdict is FAIL because electrical had no row in
``signoff/pending`` when the run started. The row has been added since. What stays open:

- electrical: six pins at the slow corner over Liberty's 2.507 ns slew, worst ``_18644_/A`` at
  2.855 ns. The ECO stage judged slew before its full reroute, where these nets were within
  the limit.
- antenna: ``clknet_1_0_1_clk_wr_regs`` at ``u_line_wr.wb_en[2]/CLK``, Metal2 ratio 235.9
  against 200, after three antenna rounds.
- gatesim, power and ir (``tool:``): the final netlist does not build in the command, whose
  stand-in for ``sg13g2_IOPadAnalog`` drives the AVDD and AVSS nets from themselves.
- routing top_layer (``tool:``): the port terminals on the bond pads' TopMetal2.

Own checks
----------

``make final-checks`` on the final database:

.. csv-table::
   :header: check, result

   four-state reset simulation (Icarus) on the routed netlist, "pass, no unknown control output"
   phase loop, "pass, 2 cycles on every lane (limit 4)"
   scan shift, "pass, chains of 1,486, 1,484 and 1,486 flops"
   macro interface timing, "pass at slow and fast"
   floorplan and scan targets, "pass, utilization 33.8%"
   signal layers, "pass, no signal or clock wire above Metal5"
   clock tree, "fail at slow: clk_core flops 2.17 to 3.77 ns, clk_port up to 4.23 ns against 3 ns; fast passes"
   standby power, "pass, 4.531 of 27.123 mW, 16.7%"
   testbench on the routed netlist, "fail: 5 of 6 runs pass, port_timing fails in test mode"

``port_timing`` fails because this database's inferred clock gates still take their test enable
from ``test_mode``. In a capture cycle their registers then load on every clock and ignore the
RTL's enables, and ``fault`` rises. With those 195 pins tied low in a copy of the netlist the run
passes. ``flow/scan_swap.tcl`` now connects them to ``scan_en``, which the next run of the flow
will carry.

The insertion delay of 3 ns from the design review is missed because the tree runs from the
receiver macro in the southwest corner to the SRAMs beside the north and east pads. A buffer
distance of 250 um gained 0.16 ns at placement (run *Always-on delay buffers*).

Not checked in this run: the strict antenna deck on the GDS (only ``check_antennas`` ran), and
the flow of record from a clean floorplan with the ``scan_en`` connection.
