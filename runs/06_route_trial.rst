Route trial
===========

The back end of Rumba-RX was run once from a copy of the working tree as it stood between the runs
*Test pins free in the flow* and *Column outputs at their pads* (RTL at a 24 UI window, while the
enable gating for standby was being added), to find what the flow needs before the real run. The
copy was synthesized and placed afresh, because the RTL had changed since the last placed database. It then went through the clock tree, timing repair at the slow and fast
corners, global and detailed routing with antenna repair, fill cells and GDS, all with 8 threads
under ``build/trial``. The kit's seal ring (``sealring.py``, 10 s) and metal fill (``filler.py``
with ``-rd no_activ``, 416 s) were then added to a copy of the GDS.

Results
-------

Placement and clock tree are timed per corner by ``make timing`` (func, placement parasitics),
global and detailed route by the flow's own reports (both corners in one session), and the last
rows by sign-off on the extracted layout (302 s for timing and layout). The placement figure is
the 8 ns bound on ``lock``, which holds 0.39 ns after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - overflow
     - router DRC
     - standard cells
     - run time
   * - placement (ideal clocks)
     - -0.254 / -0.254
     - -0.165
     - 
     - 
     - 18,074
     - 401 s
   * - clock tree and repair
     - 0.355 / 0
     - -0.148 (slow -0.214)
     - 
     - 
     - 20,825
     - 141 s
   * - global route and repair
     - -0.47 / -1.27
     - met within 0.05 margin
     - 0
     - 
     - 21,638
     - 533 s
   * - detailed route
     - -0.33 / -0.60
     - -0.26
     - 
     - 0
     - 21,651
     - 1,274 s
   * - sign-off, func
     - 0.074 / 0
     - -0.066 (slow -0.041)
     - 
     - 0
     - 21,651
     - 
   * - sign-off, shift
     - -5.503
     - -1.982 (slow -4.289), ``rst_n`` removal
     - 
     - 
     - 
     - 

The tree has 1,535 clock buffers (all ``sg13g2_buf_16``), no net over a fanout of 8, and 251
delay buffers from latency balancing. Repair added 1,038 hold buffers after the tree and 385 at
global route. Latency at the register clock pins, placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - slow: min, mean, max (ns)
     - slow spread
     - fast: min, max (ns)
     - fast spread
   * - ``clk_core`` registers
     - 3.140, 3.590, 3.962
     - 0.823
     - 1.469, 1.940
     - 0.471
   * - ``clk_port`` registers
     - 3.331, 3.518, 3.792
     - 0.462
     - 1.613, 1.940
     - 0.328
   * - SRAM ``A_CLK`` and ``B_CLK``
     - 3.249, 3.758
     - 0.509
     - 1.525, 1.893
     - 0.368
   * - ``clk_ref`` registers
     - 1.820, 1.960, 2.058
     - 0.238
     - 0.994, 1.117
     - 0.123

The SRAM clock pins lie inside the register spread, so they were left on the tree as built.
On the extracted layout sign-off puts the mean register arrival of ``clk_core`` at 3.52 ns and of
``clk_port`` at 3.09 ns at the slow corner (1.56 and 1.39 ns at fast).
Global route used 5.1% of the derated resources (Metal2 11.3%, Metal3 9.7%) with the adjustments
below, and 111 antenna violations went to 0 with 51 diodes. Detailed route went from 6,551
violations to 0 in nine iterations (938 s), and its antenna round added 13 diodes. Fill used
``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. Sign-off reads 21,651 placed cells, 498,000 um²
and 33.4% utilization. On the workload it gives 166 mW at the typical corner, 126 mW of it in the
pads, and a static drop of 3.6 mV (0.30%) on VDD and on VSS.

LVS on the GDS without seal ring and fill (Magic, 1,112 s) passed 25 of 26 items. The one
failure is the analog supply pads, whose pad pins have no net in the database while the GDS joins
each to its bond pad::

    fail shorts: 4 shorts: the unconnected pin u_pad_avdd0/pad ... with the unconnected pin IO_BOND_u_pad_avdd0/pad ...

DRC of the same GDS found no marker in the front-end rules and in four of the six extra decks.
Its density rules gave 184 markers, all of them window and global density (``M1Fil.h`` to
``M5Fil.h``, ``M1.j`` to ``M5.j``, ``AFil.g``), as expected of a layout without fill. The tiled
back-end rules and two extra decks had not ended after 50 minutes.

Faults and fixes
----------------

The clock tree step crashed in its latency balancing::

    [INFO CTS-0122] Clock net "clk_afe" is skipped for CTS because it is not connected to any output instance pin ...
    [WARNING CTS-0179] No paths found for pin u_framer0.sym_valid$_DFF_PN0_/CLK.
    Signal 11 received
     3# cts::LatencyBalancer::balanceLatencies(int)

The tree builder times each tree from the net its root drives, but ``clk_core`` starts one net
earlier on ``u_afe/clk_out``, so it found no arrival at any core register. Dropping the generated
clocks alone did not help. ``flow/pre_cts.tcl`` (``PRE_CTS_TCL``) now moves ``clk_core`` to the
root mux output and drops ``clk_port`` and ``clk_col*`` for the tree step only. The constraints
are read again after it.

The tree step leaves only ``clk_core`` and ``clk_ref`` propagated, and reading the constraints
again brings back ``clk_port`` and the forwarded clocks as ideal clocks. ``flow/post_cts.tcl`` now
propagates every clock but the forwarded ones, and gives each forwarded clock the latency of its
toggle flop and pad, as ``make timing`` does. That latency has no corner. Taken early from the fast
corner and late from the slow one, it drew hold buffers into the column data paths, and
``col_load`` still missed hold by 2.745 ns after repair. The slow value is now set for both, and
hold at the column pins is left to sign-off, which passes output setup and hold there at every
corner.

Two flow-only paths then remained at the column pins, because ``flow.sdc`` leaves ``test_mode``
free: ``test_mode`` to ``col0_data[0]`` under the 8 ns test-pin bound (required 0.25 ns, -7.3 ns),
and the chain end through ``u_scan_mux0/A1`` against ``clk_col0`` (-4.1 ns). ``flow/flow.sdc``
now cuts both.

Global route stopped on its pin access::

    [ERROR DRT-0302] Unsupported multiple pins on bterm col0_clk

``place_io_terminals */pad`` in ``flow/pad.tcl`` matches the bond pads' ``pad`` pins as well as
the pad cells', so each of the 62 signal ports had two terminals. The run went on with the pad-edge
terminals removed from ``4_cts.odb``. ``place_io_terminals IO_BOND_*/pad`` gives one terminal per
port on its bond pad, which was checked on a floorplan.

``flow/tie_share.tcl`` gives each new tie net the name of its new tie cell. The Verilog written
from the layout then cannot be read (``ERROR: Failed to detect width for identifier
\_22785__share165``), so sign-off's power and IR checks stopped, and 521 nets had no parasitics.
Naming the net ``${name}_net`` removes all 523 clashes (checked on a floorplan). The second
sign-off run used the routed database with those nets renamed.

The GDS merge stops on the receiver macro, which has no layout (``LEF Cell 'rx_afe' has no
matching GDS/OAS cell``). The platform sets ``GDS_ALLOW_EMPTY`` unconditionally, so the
``Makefile`` must pass ``GDS_ALLOW_EMPTY=RM_IHPSG13_.P_BITKIT_16x2_.*|rx_afe`` to the flow on its
command line, as it does for ``DONT_USE_CELLS``.

Three more changes follow the kit's known traps, and nothing was seen to fail without them. The
tree is built with ``-apply_ndr none`` through ``CTS_ARGS``, which repeats the cluster size and
buffer distance. ``flow/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets the global-route
adjustments to 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. ``FILL_CELLS`` leaves
out the decap cells.

Open points
-----------

- Clock insertion is 3.1 to 4.0 ns at the slow corner, above the 3 ns of *Rumba-RX
  implementation plan*, section Timing budgets. The balancer adds 251 delay buffers so that the
  ungated registers wait for the gated branches, and the port clock's tree crosses the die in
  100 um steps. On the first placement a buffer distance of 250 um gave 2.84 to 3.52 ns, but
  left buffers driving 16 and 32 sinks, and 150 um gave no gain. The trims and lane enables
  reached ``u_afe`` with 0.06 ns to spare at global route and 0.57 ns after routing.
- Shift is not repaired by the flow. Sign-off finds ``rst_n`` removal at -4.289 ns on 4,190 of
  4,260 registers (slow), ``scan_in[1]`` hold at -3.892 ns, the forwarded clock pins at -5.503 ns
  output setup, and a ``clk_scan`` port skew of 3.14 ns, because the ``clk_mon`` registers on the
  reference tree see the clock at 1.32 ns against a mean of 4.46 ns.
- Func hold misses by 0.066 ns at fast on 27 endpoints and by 0.041 ns at slow on one. The flow
  read hold as met within its 0.05 ns margin at global route.
- The flow's last setup figure (-0.33 ns, ``u_col3.queue_count_q[2]`` to ``u_col3.data[1]``, a
  core-to-port path) carries two hold delay cells of 1.15 and 0.71 ns. Sign-off reads func setup as
  met (0.074 ns).
- Electrical: 16 SRAM ``A_DIN`` pins at 0.768 ns slew against 0.595 ns, and
  ``u_clk_rst.u_gate_col1.u_icg/GCLK`` at 331 fF against 300 fF. Clock slew at typical reaches
  156 ps against 150 ps on two pins.
- Routing: the 62 port terminals lie on TopMetal2, above the top signal layer Metal5. Grid: AVDD
  and AVSS have no feed. SDC: no ``[[timing.port]]`` driver entry for ``ref_clk``, ``rst_n`` and
  the scan inputs, and six exceptions without a reason (``func.sdc`` 97 to 100, ``shift.sdc``).
- LVS: AVDD and AVSS have no net on their pads (the four shorts above).
- Not checked: the back-end DRC rules of the routed GDS, and the DRC and density of the sealed
  and filled GDS, whose run was stopped to keep the machine free. The fixes above (port
  terminals, tie nets, clock tree, global route, fill, GDS merge) were carried into the flow
  afterwards, and the flow has not been run past placement with them. The SDC and grid faults
  listed here were already fixed in the flow when the run ended.
