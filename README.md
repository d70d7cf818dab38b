Rumba-RX
========

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers, built as a full chip
in IHP SG13G2 at 120 MHz, and from release 2.1 at 132 MHz as well. It recovers four 720 Mbps
lanes (792 Mbps at 132 MHz) from the analog receiver macro `rx_afe`, frames and deskews them,
decodes line and configuration packets, holds each 1,920-pixel, 24-bit line in eight two-port
SRAMs and drives four column drivers over 10-bit ports with forwarded 60 MHz clocks (66 MHz). The die is pad-limited at 3.1 mm square with an 88-pad ring.

![routed chip](runs/rumba_rx_eecd4a0_clocks.png)

The picture shows the final database of the *Run of record at eecd4a0* (`make image-clocks`), with the receiver macro in the southwest corner, the eight SRAMs
along the north and east pads, every clock net in magenta and the 54 spare-cell groups in orange.

Status
------

The chip that this checkout builds is the die of release 2.1, signed off at two speed grades,
120 MHz in mode `func` and 132 MHz in mode `func132` (*Rumba-RX implementation plan*, Speed grade;
section Speed grades below), with one change in its ECO stage: the paths by which a soft reset is
asserted through the clear pins of registers are timed and repaired (section Reset assertion
below). The latest release is still 2.1 (commit 75e54bd, tag `2.1`), on which those paths miss
by up to 1.653 ns (*Rumba-RX design review*, TR-1). The chip is not signed off. The run of
record, `make signoff` in a fresh clone of commit eecd4a0 (run record *Run of record at
eecd4a0*), gave:

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

It is open only on the four `tool:` rows of 2.0, each with a stand-in own check that passes, and
every own check passes in both grades. Every figure below is of that run, with 2.1 in brackets
where it differs, unless another run is named. Slack is at sign-off, with extracted parasitics
and 5% OCV.

| target | limit | 120 MHz (`func`, `ref_clk` 33.333 ns) | 132 MHz (`func132`, `ref_clk` 30.303 ns) | from |
|---|---|---|---|---|
| setup | met at every corner, 250 ps uncertainty | met: +1.180 ns slow, +2.272 typ, +2.868 fast | met: +0.733 ns slow (+0.727), +1.894 typ, +2.489 fast | `signoff` slack |
| hold | met at every corner, 50 ps uncertainty | met: +0.032 ns at fast (+0.031), +0.069 typ (+0.056), +0.074 slow (+0.071) | the same edges: +0.032, +0.069, +0.074 ns | `signoff` slack |
| scan shift, 30 MHz (`shift`) | met at every corner | setup +1.546 ns at slow, hold +0.032 ns at fast; 3 chains shift through | (the same mode) | `signoff` slack, `make scan-shift` |
| reset assertion through clear pins | setup and hold met at every corner, as for every path | met: setup +1.216 ns at slow (2.1: -0.896), hold +0.214 ns at fast | met: setup +0.459 ns at slow (2.1: -1.653), hold +0.214 ns at fast; in `shift` every clear pin is held | `make clear-paths` |
| macro sample bus and controls | 2.9 ns input and output delay, slow and fast | met: sample bus +5.844 ns setup and +0.266 ns hold, trim +2.055 and +0.948 ns, lane enables +1.490 and +0.969 ns (worst of slow and fast) | met: sample bus +5.087 and +0.266 ns, trim +1.298 and +0.948 ns, lane enables +0.733 and +0.969 ns (2.1: +0.727) | `make macro-timing` on sign-off's SPEF, in `make parasitic-checks` |
| column ports | 7.5 ns output delay against the forwarded clock, 10 pF | met: setup +2.798 ns at slow (`col1_data[1]`), hold +4.149 ns (2.1) | met: setup +1.662 ns at slow (`col1_data[1]`), hold +3.771 ns (2.1) | `signoff` slack |
| port skew | within the command's bar: 0.5 ns (`clk_port`), 1 ns (`clk_scan`) | 0.400 ns `clk_port` at slow (0.402); 0.650 ns `clk_scan` in shift (0.652) | 0.400 ns `clk_port` at slow, within 3% of 15.152 ns as well | `signoff` clocks |
| phase loop | at most 4 cycles | 2 cycles on every lane, routed netlist | 2 cycles: the check counts register stages in the netlist, the same at both periods | `make phase-loop-final` |
| full-load power | at most 23.60 mW at 120 MHz; reported at 132 MHz | 23.394 mW (23.402) | 25.732 mW (25.742) | `make power POWER_PERIOD=...` |
| standby power | at most 3.68 mW at 120 MHz, whole window and TRAIN only | 3.483 mW (3.482) and 3.464 mW on TRAIN only | 3.830 mW and 3.810 mW (3.809), reported only | `make power POWER_PERIOD=...` |
| standby of full load | at most 18% at both speeds | 14.9% (14.8% on TRAIN only) | 14.9% (14.8% on TRAIN only) | `make power POWER_PERIOD=...` |
| clock insertion | at most 3 ns at slow (design review DR-13) | met: `clk_core` flops 2.382 ns, SRAMs 2.456 ns; `clk_port` flops 2.717 ns, SRAMs 2.491 ns; registers at the receiver macro 2.172 ns (2.1: 2.380, 2.455, 2.720, 2.498, 2.163) | the same arrivals, the edges being the same | `make clock-tree CHECK_MODE=...` |
| static IR drop | 3% per rail | 0.27% on VDD, 0.25% on VSS | 0.30% and 0.27% | `make ir CHECK_MODE=...` |
| hold and repair buffers | reported by cause | 3,596, of which 573 hold cells | (one netlist for both) | `make grade-census` |
| testbench | twelve cases pass at RTL and on the routed netlist | 12 of 12 at RTL, 13 of 13 runs (with `corrected`) on the routed netlist | 12 of 12 at RTL, 13 of 13 runs on the routed netlist | `make bench-rtl`, `make gatesim-final` with `BENCH_PERIOD` / `GATESIM_PERIOD`; `signoff` bench |
| line period | 2,667 core cycles | 2,666 (workload, +100 ppm), 45 kHz | 2,666, 49.5 kHz | `signoff` bench, `make gatesim-final` |
| die outline | 3.1 mm square, at most 9,610,000 um2 | 3,100 x 3,100 um | (one die) | `make check-floorplan`, `signoff` goals |
| utilization | at most 53% at the start | 33.3% | | `make check-floorplan` |
| cells | about 21,000 placed (corrected from 31,000), at most 42,000 | 23,414 placed (1,512 spare cells in 54 groups), 16,908 synthesized | | `signoff` size, placement |
| DRC, LVS, antennas | no violation; the kit's antenna deck and its strict copy | pass: DRC 3 of 3 items, LVS 26 of 26, antenna; no marker in the strict deck | | `signoff` drc, lvs, antenna, `make antenna-strict` |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass (mutants 100%, lines 99.5%, branches 99.2%) | | `signoff` mutants, coverage |

The bench runs at RTL are `make bench-rtl` at both periods on the same commit after the run. The
hold and repair buffers are counted by `make grade-census` on this run's final database and the
sign-off parasitics. The column-port figures are those of 2.1, because the change leaves those
paths as they were: timed alike on both databases, the worst column setup path moves by 1 ps.

The command's faults, each tried again in the run of record at eecd4a0 with `signoff` 1.6d and quoted
in `signoff/pending`, and the own check that stands in:

- gatesim and power: the final netlist does not build in `signoff`, whose stand-in model of
  the analog pad drives its pad pin from itself on the AVDD and AVSS nets ("Wire inputs its own
  output, creating circular logic"). `make gatesim-final` runs the testbench on the routed
  netlist with the kit's models, and `make power POWER_STAGE=6_final` measures standby and
  full-load power, each at both reference periods.
- ir: it needs the power check's figure. `make ir` is the own estimate.
- routing top_layer: the 62 port terminals on the bond pads' TopMetal2 are counted as routing.
  `make check-layers` finds no signal or clock wire above Metal5.

Reset assertion
---------------

A soft reset is asserted from `lane_run_q`, `pix_run_q` or `port_run_q` straight through the
clear pins of the registers that it resets, and registers outside the reset, the SRAMs and clock
gates among them, sample the result at the next core edge. Sign-off leaves every path through a
clear pin untimed. `flow/reset_assertion.tcl` enables OpenSTA's clear and preset arcs for the ECO
stage, which repairs these paths in every mode and again after its full reroute, and for `make
clear-paths`, which times them in every mode at slow, typ and fast on sign-off's SPEF. A path is
not timed where its endpoint is cleared by the same assertion (a register, a clock gate that
clocks only such registers, or a column output whose forwarded clock's register is cleared), and
the assertions of `rst_n` and the clock monitor's core hold are not timed, each with its reason
in that file (*Rumba-RX implementation plan*, Resets and modes). The check fails on the 2.1
database and with 1 pF added to the port reset (`make clear-paths
CLEAR_EXTRA=scripts/clear_paths/port_reset_load.tcl`), and `make clear-paths-test` passes and
fails on three registers.

Release 2.1
-----------

Release 2.1 is the annotated tag `2.1` on commit 75e54bd. It is a new base with all layers whose
one die signs off at 120 and 132 MHz. The RTL, model, testbench and cases are those of 2.0. What
changes (*Rumba-RX implementation plan*, Speed grade, measures S1 to S6):

- The mode `func132` (`constraints/func132.sdc`, which reads `func.sdc` with the grade set), with
  every one-period bound derived from the core period (7.326 ns at 132 MHz), and its entries in
  the `signoff` configuration and limits.
- Synthesis, the flow's repairs and the ECO stage are driven by `func132`. The repairs after the
  tree and after global routing fix setup only; hold is repaired after the tree in a session of
  its own with a mode for each corner (`flow/hold.tcl`), and in the ECO stage with nine scenes.
- The receiver's clock output and the gate trunk nets carry the tree's double spacing.
- The ECO stage repairs setup to 0.2 ns, stops on a macro clock output over its limit, on a scene
  that times fewer endpoints than as read and on any miss after routing, and routes again the nets
  that extraction finds open.
- The own checks take the mode and the reference period; `make signoff` runs the timing-side
  ones in both grades, and the hand-off carries `rumba_rx_func132.sdc`.

Its commit holds the same RTL, constraints, flow, scripts and `signoff` configuration as commit
b079035, the commit of the run of record; the commits between them change only `README.md`,
`doc/`, `runs/`, `releases/` and `signoff/pending`.

- Run of record: *Run of record at b079035 (release 2.1)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 123 minutes. Two trials before it are in *First 132 MHz
  trials at 3f04d9d and e96dd0b*.
- Against 2.0: setup at slow in `func132` +0.727 ns (-0.508), in `func` +1.180 ns (+0.249), hold
  at fast +0.031 ns (+0.046), 573 hold cells (1,032), 23,413 placed cells (23,920), 1.5% less
  cell area, 0.8% less wire.
- Hand-off: `make handoff`, with the sums of its views kept in `releases/rumba_rx_2.1.tsv`. A
  rebuild at commit b079035 or at the tag is judged against them by `make release-check
  CHECK_RELEASE=2.1 CHECK_NETLIST=build/flow/results/ihp-sg13g2/rumba_rx/eco/6_final.v
  CHECK_PARASITICS=build/signoff/rumba_rx/parasitics`. The flow of b079035 rebuilt on the
  machine of the run at eecd4a0 does not pass it: the routed netlist differs at the same size,
  and sign-off's parasitics check fails on two spare tie nets (*Run of record at eecd4a0*).
- Release 2.0 is judged by its hand-off manifest (`make release-check CHECK_RELEASE=2.0`),
  because its own `signoff` lock check fails against limits that hold `func132`. Rebuilt from
  e36d74b in a fresh clone after the 2.1 run, its netlist and sign-off SPEF at three corners
  equal that manifest (run record of 2.1, Record and hand-off).

Earlier releases
----------------

*Rumba-RX releases* describes each earlier release, what it changed and how it is rebuilt and
judged.

| release | tag and commit | run of record | verdict | hand-off sums |
|---|---|---|---|---|
| 2.0 | `2.0`, e36d74b | *Run of record at 6813a1c (release 2.0)* | SIGNOFF OPEN, 26 passed, open on the four `tool:` rows | `releases/rumba_rx_2.0.tsv` |
| 1.2 | `1.2`, d646b80 | *Run of record at d3a771f (release 1.2)* | SIGNOFF OPEN for 1.1 rebuilt (26 passed) and for the change (27 passed), open on the four `tool:` rows | `releases/rumba_rx_1.2.tsv` |
| 1.1 | `1.1`, 3b7fa03 | *Run of record at 3d4ec6a (release 1.1)* | SIGNOFF OPEN, 26 passed, open on the four `tool:` rows; `clock_tree` and `antenna_strict` pending | `releases/rumba_rx_1.1.tsv` |
| 1.0 | `1.0`, f909c3b | *Run of record at 71e2453* | SIGNOFF OPEN, 26 passed, open on the four `tool:` rows; `clock_tree` and `antenna_strict` pending | none kept |

Layout of the repository
------------------------

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rumba_rx.sv` is the top with the pad ring |
| `tb/` | testbench, the receiver macro's behavioural model and the SRAM model with its fault package |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected port bursts |
| `views/` | receiver macro LEF, Liberty at three corners, their generators and an arc check |
| `constraints/` | SDC for the modes `func`, `func132` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's hooks, the ECO stage, seal ring and fill, pad table |
| `scripts/` | own checks: floorplan, layers, placed design, reset, phase loop, scan shift, macro timing, reset assertion through clear pins, clock tree, power, gate-level runs; spare table, worst paths, hold cells |
| `releases/` | hand-off manifests of the released chips |
| `signoff/` | `signoff` configuration of the chip, locked limits and open items |
| `doc/` | specification, implementation plan, design review, macro views, integration notes, pad table, release history |
| `runs/` | run table, run records, layout pictures |

Tools
-----

The project needs the installed `signoff` command (the sign-off checks), OpenROAD-flow-scripts
with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and Python 3.11.

Test command
------------

    make ci

It runs the model's self-test, checks that the generated cases and the pad table document
are current and that `clear-paths` passes and fails on its three-register case, then `signoff run signoff/rumba_rx.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the placed-design check (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on
the placed database and the floorplan check. `.ci/run` installs what it needs and calls it. On
this machine a clean clone takes about 10 minutes.

`make signoff` rebuilds the chip from a clean checkout: the flow to GDS, `make eco` and `make
finish`. Then `signoff run` and `make final-checks` run side by side; the latter runs the own
checks on the final database (`reset-x-final`, `phase-loop-final`, `scan-shift`,
`check-floorplan`, `check-layers`, `antenna-strict`, `spares`, and `clock-tree`, `ir`,
`power` and `gatesim-final` once in each speed grade). Once sign-off has extracted each corner,
`make parasitic-checks` runs `macro-timing` in both grades and `clear-paths` on its SPEF files.
Last come `make hold-buffers`, `make handoff`, which collects the hand-off views and the
macro-interface reports into `build/handoff` (*Rumba-RX integration notes*, Hand-off views), and
`make worst-paths`. `make gatesim-final`
runs every run of the testbench, as `design.json` lists them, on the routed netlist with the
testbench's SRAM model.

Speed grades
------------

The chip has two speed grades, each with a mode of its own. The mode `shift` is the same for both.

| grade | mode | core clock | `ref_clk` period |
|---|---|---|---|
| 120 MHz | `func` | 8.333 ns | 33.333 ns |
| 132 MHz | `func132` | 7.576 ns | 30.303 ns |

The own checks run in the 120 MHz grade unless told otherwise. A check of one mode takes it in
`CHECK_MODE` (`macro-timing`, `clock-tree`, `hold-buffers`, `ir`), and the checks that go through
the modes take the list in `CHECK_MODES`, by default all three (`timing`, `check-placed`,
`worst-paths`, `chain-links`, `clear-paths`). The simulating checks take the `ref_clk` period in
`POWER_PERIOD` (`power`, `power-breakdown`), `GATESIM_PERIOD` (`gatesim-final`) and
`BENCH_PERIOD` (`bench-rtl`, every run of the testbench on the RTL). For example:

    make macro-timing CHECK_MODE=func132
    make power POWER_PERIOD=30.303
    make bench-rtl BENCH_PERIOD=30.303

The reports of each mode and period are kept apart and name them in their first lines. The power
targets are those of the 120 MHz grade, and at 30.303 ns the power check reports its
figures without judging them. The hand-off carries `rumba_rx_func132.sdc` with `func.sdc` written
into it, because `func132.sdc` reads `func.sdc` from its own folder.
