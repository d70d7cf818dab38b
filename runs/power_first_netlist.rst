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

After enable gating
-------------------

The always-on units were changed so that a register is clocked only in a cycle in which its value
can change, and the check was run again with the same testbench windows. The pins and the
registers of the register map behave as before, cycle for cycle. The changes are these:

- ``cfg_dec`` takes a symbol only when it is a configuration header or falls within a packet, so
  TRAIN, SOL and IDLE leave it unclocked. Its packet registers sit behind ``u_packet_gate``, which
  is open from a header to the last write or pulse of that packet, and each group below the gate
  loads under a single enable.
- ``clk_rst`` clocks the drain counter only while it counts or clears and gives the six
  soft-reset timers one enable. The sequencer (state, lane and branch enables, ready and run
  flags, monitor restart) is clocked only in a cycle in which one of its registers changes.
- ``clk_mon`` clocks the upper seven bits of its Gray counter through ``u_count_gate``, one cycle
  in eight, and its Gray synchronizers through ``u_sample_gate``, in the two reference cycles before
  a window end and during a restart. The clear, lane status and loss flags load only while a clear
  is under way or an input has changed. ``cfg_dec`` and ``clk_mon`` now take ``test_mode`` for
  their gates.
- ``cdr`` picks the six samples at the vote, from the first delay stage, with the phase that the
  phase register holds two cycles later. Two 6-bit stages replace the second and third 18-bit delay
  stages, and the pick now follows the sample at the macro pin by two cycles instead of four. The
  vote, phase and bit count load only when one of them changes, and the lock counter only while a
  run is counted or cleared.
- ``framer`` clocks its match count and framed flag only on a match or a symbol end while hunting,
  and on a loss of frame.

The always-on units now hold 151 registers on the ungated core clock, against 245 before.

.. list-table::
   :header-rows: 1

   * - figure
     - 24 UI before
     - 24 UI after
     - 36 UI after
     - 42 UI after
     - 48 UI before
     - 48 UI after
   * - synthesized standard cells
     - 18,082
     - 18,277
     - 18,719
     - 19,022
     - 19,144
     - 19,257
   * - always-on cells
     - 2,195
     - 2,310
     - 2,414
     - 2,493
     - 2,470
     - 2,551
   * - full load, mW
     - 15.650
     - 13.566
     - 14.566
     - 15.161
     - 17.908
     - 15.765
   * - standby, mW
     - 3.239
     - 2.297
     - 2.550
     - 2.689
     - 3.778
     - 2.845
   * - standby against full load
     - 20.7%
     - 16.9%
     - 17.5%
     - 17.7%
     - 21.1%
     - 18.05%
   * - check
     - fails
     - passes
     - passes
     - passes
     - fails
     - fails

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - full load at 24 UI, before
     - after
     - standby at 24 UI, before
     - after
     - standby at 48 UI, before
     - after
   * - ``u_cdr0``
     - 1.433
     - 1.156
     - 1.451
     - 1.163
     - 1.969
     - 1.670
   * - ``u_framer0``
     - 0.846
     - 0.823
     - 0.828
     - 0.806
     - 0.815
     - 0.812
   * - ``u_clk_rst``
     - 0.940
     - 0.621
     - 0.430
     - 0.174
     - 0.464
     - 0.208
   * - ``u_cfg_dec``
     - 0.383
     - 0.021
     - 0.278
     - 0.013
     - 0.278
     - 0.013
   * - ``u_clk_mon``
     - 0.212
     - 0.105
     - 0.212
     - 0.105
     - 0.212
     - 0.105
   * - ``u_cfg_regs`` and top level
     - 0.043
     - 0.043
     - 0.018
     - 0.018
     - 0.018
     - 0.018
   * - gated branches
     - 11.793
     - 10.799
     - 0.022
     - 0.022
     - 0.022
     - 0.022

The check at 24 UI now reports::

   standby 2.297 mW of full load 13.566 mW: 16.9% (limit 18%)
   standby_check: PASS: standby is 16.9% of full load

Full load falls by 2.08 mW at 24 UI. Of this, 0.83 mW lies in the CDRs of lanes 1 to 3, which share
the new picker, so the ratio gains less than standby alone. Lane 0's CDR and framer now carry 86%
of standby (1.97 of 2.30 mW). Their remaining registers are the data path (sample capture and
delay, window sums, bit history), which changes every cycle. At 24 UI the margin to the limit is
1.1 points, 0.15 mW, for the clock tree and the wires. 48 UI misses by 0.05 points and 42 UI passes.

A gate ahead of the branch gates, open outside standby, was tried as well. It lowers standby by
23 uW (16.8%) but adds a gate level on every gated branch, which the clock tree has to balance
against the ungated branch that runs in standby, so it was not kept.

The testbench passes every run on the changed RTL. Each changed unit was also simulated against its
previous RTL with random inputs for 2 to 3 million cycles, the CDR at 24 and 48 UI and the clock
monitor with core clocks in and out of range, and no output differed. The Gray synchronizers rely
on a restart lasting three reference cycles or more, which the 16-cycle soft-reset pulse gives with
the core clock in range. A faster clock only raises the first count after the restart. Synthesis
maps equal RTL differently as other units change (three equivalent forms of the framer gave 0.81
to 0.85 mW of standby for ``u_framer0``), so the ratio carries about 0.2 points of noise. The after
figures include the wider ECC_INJ field, which adds 111 cells and 0.016 mW of full load to
``line_wr``.

The flow's synthesis gives 15,979 instances, against 15,963 for the first placement, with 210 clock
gates instead of 195. On that netlist, with ideal clocks and no wires, the new pick and enable
paths keep 4.4 ns of setup slack or more at the slow corner, except where they pass the unbuffered
1,404-pin port reset net on the way into ``cfg_dec``. Timing after placement was not checked.
