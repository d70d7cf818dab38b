Standby and full-load power of the first netlist
================================================

The standard-cell power of Rumba-RX was estimated on a hierarchical synthesis of the RTL, at the
typical corner (1.20 V, 25 C), with the activity of the testbench's own runs ``test=workload`` and
``test=standby``. The specification limits standby standard-cell power, clock tree included, to
18% of full load (*Rumba-RX implementation plan*, section Standby budget).
The estimate was made at the planned window ``CDR_WINDOW_UI`` of 24 UI and at 48 UI, the second
from a build copy of the RTL.

How it was run
--------------

``python3 scripts/power/standby_check.py`` runs every step and exits with 1 when standby exceeds
18% of full load or when a step cannot run. ``--window-ui 48`` repeats it on a copy of the RTL.

1. The testbench is built unchanged by Verilator with the design's files and kit models, plus a
   harness top that instantiates it and dumps the design for a window given by plusargs. Both
   runs pass on this build.
2. The bench prints no marker for either window, so the harness reports the ``col_load`` strobes,
   the edges of ``lock`` and the stretches without a forwarded-clock edge. Full load runs from the
   third to the seventh load strobe of ``test=workload``, four line periods of 22.2 us. Standby
   starts 2 us after the later of the last load strobe and the last rise of ``lock``, ends 0.5 us
   before ``lock`` falls on the exit, and is the longest such stretch without a forwarded-clock
   edge. The check also requires that ``clk_lane[3:1]``, ``clk_pix``, ``clk_wr``,
   ``clk_colw[3:0]`` and ``clk_port`` have no edge in the standby dump.
3. Yosys synthesizes the RTL with the hierarchy kept, the kit's typical standard-cell Liberty and
   the flow's clock-gate insertion (``sg13g2_slgcp_1``, at least 4 flops a gate).
4. OpenSTA's ``read_vcd`` annotates leaf-cell pins only, so each RTL signal of the dump is found by
   name in the netlist and its changes are written again on the pin that drives its net. The
   result is read with ``read_vcd -scope power_bench/bench/dut``. ``clk_core`` is defined on
   ``u_afe/clk_out`` at 8.333 ns and reaches every branch through the root mux and the gates,
   ``clk_ref`` on ``ref_clk`` at 33.333 ns. Both are ideal, with a 0.15 ns transition.

The check fails when OpenSTA annotates fewer pins than the dump holds (a wrong scope), when fewer
than 95% of the flops take their activity from the dump, or when the report is incomplete.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 24 UI
     - 48 UI
   * - synthesized standard cells
     - 18,082
     - 19,144
   * - always-on cells
     - 2,195 (12.1%)
     - 2,470 (12.9%)
   * - full load (116.74 to 205.64 us)
     - 15.650 mW
     - 17.908 mW
   * - standby (138.10 to 203.25 us)
     - 3.239 mW
     - 3.778 mW
   * - standby against full load
     - 20.7%
     - 21.1%
   * - flops annotated from the dump
     - 4,319 of 4,373
     - 4,583 of 4,637
   * - check
     - fails
     - fails

The always-on cells are those under ``u_cdr0``, ``u_framer0``, ``u_cfg_dec``, ``u_cfg_regs``,
``u_clk_rst``, ``u_clk_mon`` and the top level's own cells (27). At 24 UI the standby power lies in
these units:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - full load, mW
     - standby, mW
   * - ``u_cdr0``
     - 457
     - 1.433
     - 1.451
   * - ``u_framer0``
     - 562
     - 0.846
     - 0.828
   * - ``u_clk_rst``
     - 327
     - 0.940
     - 0.430
   * - ``u_cfg_dec``
     - 454
     - 0.383
     - 0.278
   * - ``u_clk_mon``
     - 223
     - 0.212
     - 0.212
   * - ``u_cfg_regs`` and top level
     - 172
     - 0.043
     - 0.018
   * - gated branches
     - 15,887
     - 11.793
     - 0.022

OpenSTA's groups at 24 UI, full load and then standby::

   Sequential           1.152066e-02  ...  12.7%
   Combinational        2.888751e-03  ...   3.2%
   Clock                1.240633e-03  ...   1.4%

   Sequential           2.480195e-03  ...   9.1%
   Combinational        5.029344e-04  ...   1.9%
   Clock                2.561360e-04  ...   0.9%

   standby 3.239 mW of full load 15.650 mW: 20.7% (limit 18%)
   standby_check: FAIL: standby is 20.7% of full load, above 18%

Cause
-----

The standby target is missed at both windows. The four lanes take 9.2 mW, 59% of full load,
while the pixel path and the ports are light, so lane 0's CDR and framer alone come to 14.6% of
full load and 70% of standby. The register write path, ``cfg_dec``, ``clk_mon`` and the root of the
clock network add the rest. The gated branches fall to 22 uW in standby, so the gating itself works.
At 24 UI standby must come down to 2.817 mW, 0.42 mW less, to meet 18%. The larger window adds
1,062 cells and raises the ratio, because lane 0's CDR grows with the others.

The result does not depend on the choice of window. Until 164.6 us lane 0 still carries the rest
of a line and IDLE, which the chip ignores in standby. The last 33 us of the stretch, when lane 0
carries only TRAIN (170.0 to 203.25 us), give 20.4%, and the standby of ``test=standby_config``
gives 20.4%. No change was made here. *Rumba-RX design review*, DR-4,
estimated 19 to 27% for the earlier, larger always-on branch, and the smaller branch still misses.

The synthesized count at 24 UI is 18,082 cells against about 25,500 in the plan's units table
(estimate). The CDRs come to about 460 cells a lane and the framers to about 580, against 900 and
1,600 planned.

What the estimate leaves out
----------------------------

- The clock tree's buffers. The clock network is ideal, so the figures hold the root mux, the clock
  gates and the load of every clock pin, but not the tree.
- Wire capacitance. Nets carry pin loads only, as nothing is placed.
- Glitches. Activity comes from a zero-delay RTL simulation. Nets that lost their RTL names in
  synthesis get activity propagated by OpenSTA, as do 54 flops whose outputs were re-encoded
  (state machines) or inverted.
- Scan flops, repair and hold buffers, and tie-cell sharing, which the flow adds later.
- Other corners. The typical corner keeps leakage below 10 uW, and at the slow, hot corner it
  would weigh on standby more than on full load.
- The SRAMs, which are not standard cells. Their typical-only view gives 1.18 mW for all eight at
  full load, well below the plan's estimate of about 7 mW, and this was not checked further. The
  receiver macro (12.0 mW from its own Liberty) and the pads are left out as well.

Failures seen on bad inputs
---------------------------

The full-load window given as the standby window
(``--standby-test workload --standby-window 116735.668:205637.446``) fails before the ratio is
taken::

   standby_check: FAIL: the standby window is not standby, gated clocks toggle (clk_colw[0]
   21336 edges, ..., clk_lane[1] 21336 edges, ..., clk_port 10668 edges, clk_wr 21336 edges)

A standby report cut in the middle of its unit table fails to parse::

   standby_check: FAIL: /work/main/build/power/w24/standby/power.rpt is incomplete (unit table)

A missing Liberty file stops OpenSTA with exit status 1, which the check reports as a failed
step. A wrong ``-scope`` leaves 0 pins annotated, which the check rejects.
