Clean-checkout run at c995acb
=============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit c995acb, with nothing
changed during the run. That commit holds the forwarded-clock taps, the scan chain ends and the
trunk's non-default rule of *Port registers, clock root and trunk rule*, the strict antenna deck
and ``make ir`` among the own checks, and the hand-off target. The flow ran to GDS in 72 minutes,
the ECO stage in 35, seal ring and fill in 4, and ``signoff run`` and the own checks side by side
after that.

Flow and ECO
------------

Detailed routing converged to 0 violations in every round, and the antenna repair ended with
``Found 0 net violations``. The flow's last report gave a worst setup slack of -0.04 ns on the
flow's own estimate. The ECO stage extracted the routed database and repaired it::

    eco: routed database as read
    eco: slow setup   0.370 ns  hold  -0.062 ns (2 endpoints)  slew 2  capacitance 0  clock pins -
    eco: shift fast setup   5.643 ns  hold  -0.244 ns (7 endpoints)
    ...
    eco: 22466 nets routed again
    eco: routed, electrical round 0
    eco: slow setup   0.303 ns  hold   0.119 ns (0 endpoints)  slew 0  capacitance 0  clock pins -
    eco: fast setup   2.804 ns  hold   0.032 ns (0 endpoints)  slew 0  capacitance 0  clock pins -
    eco: shift fast setup   5.637 ns  hold   0.032 ns (0 endpoints)
    [INFO ANT-0002] Found 0 net violations.

The extraction ran on a copy in a session of its own, so the router's patch wires stayed in the
database.

Sign-off
--------

The verdict line::

    SIGNOFF FAIL rumba_rx (not signed off): 24 passed; failed: clocks; open: gatesim, routing, power, ir, record

DRC passed on this database, so the minimum-area markers of the previous run of record are gone
with the extraction on a copy::

    PASS  drc          3 of 3 items passed, 6365 s
        note: not counted: 1345 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

.. csv-table::
   :header: check, result

   "lock, design, size, structure, equiv, crossings, rtl", pass
   "bench, coverage", "pass, 15 of 15 runs"
   mutants, pass (the bench of this commit, 28 of 30 and 20 of 20 before the tests for the last two survivors)
   "placement, macros, grid, parasitics, corners", pass
   "slack, electrical", "pass, 36 of 36 and 19 of 19 items"
   "sdc, constrained, exceptions", pass
   antenna, pass
   lvs, "pass, 26 of 26 items"
   drc, "pass, 3 of 3 items"
   clocks, "fail: port skew in shift at slow, 1.0912 ns against 1.0 ns"
   "gatesim, power, ir, routing top_layer", "open, the command's faults listed in ``signoff/pending``"
   record, "open, 14 of 15 items: 250 excepted endpoints against 260 recorded"

The port skew line::

    fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.0912 ns (at most 0.99999),
         u_col1.u_fwd.clk_out$_DFFE_NN0P_/CLK at 4.377, mean 3.286; 1 of 45 port registers over

The mean is that of every register on ``clk_scan`` (4,473 clock pins), not of the port
registers, whose data flops sit 0.53 to 0.60 ns above it. The taps had aimed the toggle flops
at the port's data flops by the rising edge. The toggle flop switches on the falling edge, which
the ``ref_clk`` pad passes 0.68 ns later than the rising one at slow, and the first port's tap
wire came out slower once routed. Commit 9427056 aims the taps at the clock's mean arrival by the
falling edge, with the pad's lag taken off, from a buffer beside the branch cell. At placement
the four toggle flops then lie 0.01 to 0.23 ns from the shift-mode mean, and the data flops stay
the farthest port registers.

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, "pass, no unknown output or macro control 783 ns after power-up"
   ``phase-loop-final``, "pass, 2 cycles on every lane (limit 4)"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops, each ending on its column pin's data flop"
   ``macro-timing``, pass at slow and fast (below)
   ``check-floorplan``, "pass, die 3,100 x 3,100 um (9,610,000 um2), utilization 33.6%"
   ``check-layers``, "pass, no signal or clock wire above Metal5"
   ``clock-tree``, "fail at slow, pass at fast (below)"
   ``power``, "pass, standby 4.050 mW of 26.111 mW, 15.5% (limit 18%)"
   ``ir``, "pass, 0.36% on VDD and 0.31% on VSS (limit 3%)"
   ``gatesim-final``, "pass, 6 of 6 runs on the routed netlist"
   ``antenna-strict``, "fail, two gates over 220 (below)"

Clock insertion at slow with the routed SPEF (``make clock-tree``)::

    clock     sinks         count     min    mean     max    skew  latest sink
    clk_core  flops          3669   1.155   2.344   3.168   2.013  u_col1.write_data_q[20]$_DFFE_PN0P_/CLK
    clk_core  SRAMs             8   2.420   2.796   3.185   0.765  u_col1.u_bank1.u_mem/A_CLK
    clk_core  macro interface     87   1.164   1.904   2.159   0.994  u_cfg_regs.trim[11]$_DFFE_PN0P_/CLK
    clk_port  flops           733   2.591   2.908   3.232   0.641  u_col1.idle$_DFFE_PN1P_/CLK
    clk_port  SRAMs             8   2.693   2.892   3.093   0.399  u_col3.u_bank1.u_mem/B_CLK

Against the previous run of record (3.49 and 3.26 ns) the core tree's latest flop is 0.32 ns
earlier. 208 of 3,669 core flops and 238 of 733 port flops remain above 3 ns. The 87 registers at
the receiver macro's pins reach at most 2.16 ns, within the 3 ns that DR-13 of *Rumba-RX design
review* asks for them.

Macro interface
---------------

``make macro-timing`` on the final database with its SPEF and 5% OCV, worst pin of each bus::

    pin group      corner check    slack (ns)  worst pin              macro figure (ns)
    sample lane 0  slow   setup         5.742  u_afe/sample[8]        3.048 clk_out arc
    sample lane 0  slow   hold          1.756  u_afe/sample[6]        2.748 clk_out arc
    sample lane 1  slow   hold          1.365  u_afe/sample[22]       2.750 clk_out arc
    sample lane 3  slow   setup         5.850  u_afe/sample[57]       3.054 clk_out arc
    lane_en        slow   setup         1.253  u_afe/lane_en[2]       2.911 setup time
    trim           slow   setup         2.306  u_afe/trim[3]          2.929 setup time
    sample lane 1  fast   hold          0.409  u_afe/sample[22]       1.135 clk_out arc
    lane_en        fast   hold          0.977  u_afe/lane_en[1]       0.116 hold time
    trim           fast   hold          0.915  u_afe/trim[4]          0.116 hold time

The phase loop is 2 cycles on every lane (``make phase-loop-final``)::

    lane  vote path  data path  registers on the vote path
       0          2          2  u_afe/sample[3] -> u_cdr0.capture_q[3] -> u_cdr0.count_q[2] -> u_cdr0.picked_q[0]

Power by clock domain
---------------------

``make power POWER_STAGE=6_final`` at commit f1fd6e2 on this run's final database (typical
corner, routed SPEF, clock tree included; the split was added after c995acb):

.. csv-table::
   :header: part, full load (mW), standby (mW)

   "always-on (``clk_core``, ``clk_ref`` and lane 0)", 4.129, 3.916
   gated branches, 21.982, 0.134
   standard cells in all, 26.111, 4.050
   "SRAMs, from the kit's Liberty", 1.181, 0.003

The receiver macro and its own supplies are in neither figure.

Worst paths
-----------

From the sign-off reports of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, 0.303, ``u_col2.queue_count_q[2]``, ``u_col2.data[5]``
   func, slow, hold, 0.119, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem``
   func, fast, setup, 2.804, ``u_col1.u_fwd.clk_out``, ``u_cdr3.g_boundary[0].g_tap[5].partial_q[3]``
   func, fast, hold, 0.032, ``u_col0.line_done``, ``u_col1.cfg_q``
   shift, slow, setup, 1.254, ``u_clk_mon.fault``, ``fault``
   shift, slow, hold, 0.119, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem``
   shift, fast, setup, 5.219, ``u_clk_mon.fault``, ``fault``
   shift, fast, hold, 0.032, ``u_col0.line_done``, ``u_col1.cfg_q``

The worst setup path runs from a core-clock queue counter into a column data flop on the port
clock, through four hold delay cells that hold repair put on it (``hold7408``, ``hold7409``,
``hold7332`` and ``hold7553``)::

                    0.0268    0.0002   11.0578 ^ u_col2.queue_count_q[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     6   30.8278    0.2106    0.4489   11.5067 ^ u_col2.queue_count_q[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1   10.5552    0.0992    0.7278   12.2344 ^ hold7408/X (sg13g2_dlygate4sd3_1)
     ...
     1   88.5496    1.1392    1.0265   16.3559 ^ _18600_/Y (sg13g2_nor2_1)
     ...
     1  171.0879    1.0794    0.8560   18.3064 ^ place4301/X (sg13g2_buf_1)
                    1.0850    0.0666   18.3731 ^ u_col2.data[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     ...
                    0.0749    0.0158   19.4192 ^ u_col2.data[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500   19.1692   clock uncertainty
                              0.0779   19.2472   clock reconvergence pessimism
                             -0.5707   18.6765   library setup time

Hold at the fast corner is +0.032 ns on the scan data input of a column port register, where the
chain passes from port 0 to port 1 (``u_col0.line_done`` to ``u_col1.cfg_q``), the same figure in
both modes. The previous run of record had +0.006 ns on a scan path inside port 2. The ECO stage
keeps its hold margin of 0.05 ns.

Antennas at the strict deck
---------------------------

The kit's antenna deck with a diode counted only from the layer that joins it
(``make antenna-strict``, 21 minutes) marked two gates above the 220 that may stand::

    FAIL  Ant.b_Metal2 at (1182.1,877.55): sum_m1_m2 289.9 against 200, at most 220 may stand
    FAIL  Ant.b_Metal2 at (791.53,2278.68): sum_m1_m2 222.1 against 200, at most 220 may stand

The first is the scan input (SCD) of ``u_framer1.train_count_q[2]`` on the net ``trim[5]``, which
runs from ``u_cfg_regs.trim[5]`` to the receiver macro's trim input. The second lies 54 um inside
the SRAM ``u_col0.u_bank1.u_mem`` on the net of its ``A_ADDR[3]`` input. The flow's own antenna
check passed both. The SRAM's view gives the input's gate area on Metal3 only, so the flow never
weighs the Metal2 wiring against it, and on the trim net the flow counts the driver as protection
although the router joins it above Metal2. Commit 37b2460 gives the flow a run-time copy of the
SRAM view with the gate area on every layer and places an antenna diode beside every cell input
on the receiver's input nets. The run of the previous record, on its GDS, had one gate at 200.6.

Hand-off
--------

``make handoff`` ran last and collected the 11 views with their manifest::

    rumba_rx.gds                  149,252,328 6ca2ba88b21359ecdd69450cffc90c84764dbd617dcf8de8f0f9a33808185a55
    rumba_rx.v                      3,015,428 da1dc495b136f13eebf08dcb3b892cb26bd950789c6b5de48a2ce1c02b3b3c10
    rumba_rx.lef                       30,406 55e1114b741771ee673e71f0489ef8d822e8485bb3f615b5cb8fe3de5b14411b
    rumba_rx_slow.lib                  21,184 48ad4ad012d5895a56e86f853ec4aa6cb76c290e250b2acdee44de8453dd0c6a
    ...
    handoff: 11 views in /work/clean2/build/handoff

Not done
--------

The port skew fix of 9427056 and the antenna changes of 37b2460 are judged at placement and at
the pre-route step only. A clean-checkout run at 37b2460 was started after this one and had not
finished when this record was written. ``runs/signoff.csv`` was renewed from this run with
``--record``. Clock insertion above 3 ns on the far column registers remains open after four
attempts (``signoff/pending``, ``clock_tree``).
