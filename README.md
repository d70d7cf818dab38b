Rumba-RX
========

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers, built as a full chip
in IHP SG13G2 at 120 MHz. It recovers four 720 Mbps lanes from the analog receiver macro
`rx_afe`, frames and deskews them, decodes line and configuration packets, holds each
1,920-pixel, 24-bit line in eight two-port SRAMs and drives four column drivers over 10-bit
ports with forwarded 60 MHz clocks. The die is pad-limited at 3.1 mm square with an 88-pad ring.

![routed chip](runs/rumba_rx_2.0_clocks.png)

The picture shows the final database of release 2.0 from the *Run of record at 6813a1c (release
2.0)* (`make image-clocks`), with the receiver macro in the southwest corner, the eight SRAMs
along the north and east pads, every clock net in magenta and the 52 spare-cell groups in orange.

Status
------

The latest release is 2.0 (commit e36d74b, tag `2.0`), a new base with all layers that has
the function of 1.2, with fault cause 9 in the RTL, and draws less standard-cell power at full
load and in standby (*Rumba-RX implementation plan*, Power). The chip is not signed off. The run
of record, `make signoff` in a fresh clone of commit 6813a1c (run record *Run of record at
6813a1c (release 2.0)*), gave:

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

It is open only on the four `tool:` rows of 1.2, each with a stand-in own check that passes, and every own check passes. Every figure below is of the 2.0 chip in that run. Slack is at sign-off, with
extracted parasitics and 5% OCV.

| target | limit | measured | from |
|---|---|---|---|
| full-load power | at most 23.60 mW (1.2: 26.220 mW), typical corner, routed netlist | 23.505 mW | `make power POWER_STAGE=6_final` |
| standby power | at most 3.68 mW (1.2: 4.089 mW) over the whole window and over its TRAIN-only part, and at most 18% of full load | 3.539 mW and 3.519 mW, 15.1% (15.0% on TRAIN only) | `make power POWER_STAGE=6_final` |
| core clock | 120 MHz, 250 ps setup and 50 ps hold uncertainty, slow corner | met in func and shift at every corner: worst setup +0.249 ns (func, slow; +0.617 in 1.2) | `signoff` slack |
| hold at fast | slow and fast corners | met in func and shift at every corner: worst +0.046 ns (fast) | `signoff` slack |
| macro sample bus and controls | 2.9 ns input and output delay | met: sample bus +5.86 ns setup and +0.26 ns hold, trim +2.20 and +0.97 ns, lane enables +0.66 and +1.14 ns (worst of slow and fast) | `make macro-timing` |
| column ports | 7.5 ns output delay against the forwarded clock, 10 pF | met: worst output setup +1.56 ns at slow (the `fault` output; column pins +3.47 ns at typical, `col1_data[0]`), worst output hold +3.85 ns (`col_load`, fast) | `signoff` slack |
| port skew | port registers within 3% of the period of the clock's mean arrival (1 ns for `clk_scan`) | met: 0.349 ns for `clk_port` at slow, 0.584 ns for `clk_scan` in shift at slow | `signoff` clocks |
| phase loop | at most 4 cycles | 2 cycles on every lane, routed netlist | `make phase-loop-final` |
| static IR drop | 3% per rail | not judged by `signoff` (see below); 0.28% on VDD and 0.30% on VSS | `make ir` |
| clock insertion | at most 3 ns at the slow corner (design review DR-13), no sink later than in 1.2 | met: `clk_core` flops to 2.453 ns and SRAMs to 2.452 ns (1.2: 3.34 and 3.41), `clk_port` flops to 2.713 ns and SRAMs to 2.506 ns (3.21 and 3.01); the registers at the receiver macro's pins reach 2.218 ns (2.17 in 1.2) | `make clock-tree` |
| SRAM power | reported | 0.365 mW at full load by OpenSTA, 6.8 mW by counted accesses (estimates) | `make power-breakdown` |
| line period | 2,667 core cycles at 45 kHz | 2,666 (workload, +100 ppm) | `signoff` bench |
| die outline | 3.1 mm square, at most 9,610,000 um2 | 3,100 x 3,100 um | `make check-floorplan`, `signoff` goals |
| utilization | at most 53% at the start | 33.4% | `make check-floorplan` |
| cells | about 21,000 placed (corrected from 31,000), at most 42,000 | 23,920 placed (1,456 spare cells), 16,908 synthesized | `signoff` size |
| DRC and LVS | no violation | pass: DRC 3 of 3 items, LVS 26 of 26 | `signoff` drc, lvs |
| antennas | kit's rules, and its deck with a diode counted only from the layer that joins it | pass, no marker in the strict deck | `signoff` antenna, `make antenna-strict` |
| gate-level simulation | testbench passes on the routed netlist | 13 of 13 runs pass, `corrected` among them | `make gatesim-final` |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | pass (mutants 100%, lines 99.5%, branches 99.2%) | `signoff` mutants, coverage |

Release 2.1, the 132 MHz speed grade in the mode `func132` beside the 120 MHz grade in `func`
(*Rumba-RX implementation plan*, Speed grade), is in progress and has no run of record yet. Its
second trial, at commit e96dd0b (*First 132 MHz trials at 3f04d9d and e96dd0b*), met setup and
hold in all three modes at every corner (+0.727 ns in `func132` at slow, +0.031 ns of hold at
fast) and passed DRC and LVS, and failed sign-off's parasitics check on two spare tie nets that
extraction splits at a short Metal3 jog, and the record check on the figures that the third mode
changes. Release 2.0 is judged by its hand-off manifest (`make release-check
CHECK_RELEASE=2.0`), because its own `signoff` lock check fails against limits that hold
`func132`. The final database of its run of record, checked against that manifest, was the base
of the 132 MHz analysis.

The command's faults, each tried again in the run of record of 2.0 with `signoff` 1.6d and quoted
in `signoff/pending`, and the own check that stands in:

- gatesim and power: the final netlist does not build in `signoff`, whose stand-in model of
  the analog pad drives its pad pin from itself on the AVDD and AVSS nets ("Wire inputs its own
  output, creating circular logic"). `make gatesim-final` runs the testbench on the routed
  netlist with the kit's models, and `make power POWER_STAGE=6_final` measures standby and
  full-load power.
- ir: it needs the power check's figure. `make ir` is the own estimate.
- routing top_layer: the 62 port terminals on the bond pads' TopMetal2 are counted as routing.
  `make check-layers` finds no signal or clock wire above Metal5.

Release 2.0
-----------

Release 2.0 is the annotated tag `2.0` on commit e36d74b. It is a new base with all layers:
the function of 1.2, with cause 9 and its port flags now in the RTL and in *Rumba-RX interface*,
the testbench of 1.2 as the project's testbench, and these changes for power and insertion
(*Rumba-RX implementation plan*, Power):

- P1: the clock buffers that drive clock pins, and those of the always-on tree, sized to their
  loads after the tree is built.
- P2: a clock gate at each SRAM port, enabled by that port's memory enable.
- P3: scan chains ordered by logic region, always-on flops first.
- P4: a buffer after each branch gate and a trunk of two buffers from the root buffer to the ten
  branch gates.
- A tie cell of its own for each SRAM input whose gate the kit's view puts on Metal3, a diode
  beside every gate that the receiver macro drives, and the spare field placed again (52 groups).

Its commit holds the same RTL, constraints, flow, scripts and `signoff` configuration as commit
6813a1c, the commit of the run of record; the commits between them change only `README.md`,
`doc/`, `runs/`, `releases/` and `signoff/pending`.

- Run of record: *Run of record at 6813a1c (release 2.0)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 111 minutes. Three earlier 2.0 runs (ea75859, e6cd15a,
  704ff84) are listed there with what each failed.
- Against 1.2: full load 23.505 mW (26.220), standby 3.539 mW (4.089), latest sink 2.452 ns
  (3.41), setup at slow +0.249 ns (+0.617), hold at fast +0.046 ns (+0.0035), 23,920 placed
  cells (24,468), 6.1% less cell area, 3.5% less wire.
- Hand-off: `make handoff`, with the sums of its views kept in `releases/rumba_rx_2.0.tsv`. A
  rebuild at commit 6813a1c or at the tag is judged against them by `make release-check
  CHECK_RELEASE=2.0 CHECK_NETLIST=build/flow/results/ihp-sg13g2/rumba_rx/eco/6_final.v
  CHECK_PARASITICS=build/signoff/rumba_rx/parasitics`.

Release 1.2
-----------

Release 1.2 is the annotated tag `1.2` on commit d646b80. It is the chip of 1.1 with fault cause 9,
the correctable memory error (*Rumba-RX interface*, Correctable memory errors), made in the signal
metal and via layers (Metal1 to Metal5 and Via1 to Via4) on the spare cells; *Rumba-RX
integration notes*, Release 1.2 change, gives the changed masks and the spares left. At that
commit the released `rtl/`, `model/`, `tb/`, cases and constraints are those of 1.1, and the
change is kept as patches under `eco/` with its connection table and its own sign-off
configuration, `signoff/rumba_rx_eco1.toml`. Its commit holds the same sources, flow, scripts and
`signoff` configurations as commit d3a771f, the commit of the run of record; the commits between
them change only `README.md`, `doc/`, `runs/` and `signoff/pending`.

Release 1.2 is rebuilt at its own commit, in a clone of its own with an empty build folder:

    git checkout d646b80
    make gds NUM_CORES=8 && make eco NUM_CORES=8
    make finish RESULTS=build/flow/results/ihp-sg13g2/rumba_rx/eco && make eco-1 NUM_CORES=8

`make signoff` at that commit does the same and signs off both configurations. Its `signoff` lock
check fails against today's locked testbench, which d646b80 keeps as a patch, so a rebuild of 1.2
is judged by the sums of its hand-off, kept in `releases/rumba_rx_1.2.tsv`. From this checkout,
with the rebuilt clone at `CLONE`:

    make release-check CHECK_RELEASE=1.2 \
      CHECK_NETLIST=CLONE/build/eco1/flow/results/ihp-sg13g2/rumba_rx/eco1/6_final.v \
      CHECK_PARASITICS=CLONE/build/signoff/rumba_rx_eco1/parasitics

The netlist and the sign-off SPEF of the three corners must carry the sums of the 1.2 hand-off.
The GDS is not compared, because it differs in bytes between runs of the same flow.

- Run of record: *Run of record at d3a771f (release 1.2)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 117 minutes.
- Verdicts: 1.1 rebuilt, SIGNOFF OPEN with 26 passed as in 1.1; the change, SIGNOFF OPEN with 27
  passed, open only on the four `tool:` rows of 1.1, each with a stand-in own check that passes.
- Against 1.1: setup at slow +0.617 ns (+0.647), hold at typical +0.059 ns (+0.066), port skew
  of `clk_scan` 0.540 ns (0.537), standby 4.089 mW (4.073), all through clock wires of the change
  that run beside clock wires of 1.1, traced in the run record; hold at fast +0.0035 ns (+0.0015),
  the 1.1 hold path +0.0183 ns (+0.0015); 13.3 mm more wire; no cell changed.
- The new case `corrected` fails on the 1.1 RTL and passes at RTL and on the routed netlist.
- Hand-off: `releases/rumba_rx_1.2.tsv` holds the sums of the views of 1.2, and
  `releases/rumba_rx_1.1.tsv` those of 1.1.

Release 1.1
-----------

Release 1.1 is the annotated tag `1.1` on commit 3b7fa03. It is release 1.0 with a field of spare cells in the base
layers, so that a later functional fix can be made in the metal and via layers alone. The RTL,
constraints and `signoff` limits are unchanged. Its commit holds the same RTL, constraints, flow,
scripts and `signoff` configuration as commit 3d4ec6a, the commit of the run of record; the
commits between them change only `README.md`, `doc/`, `runs/` and `signoff/pending`.

What 1.1 adds:

- A stage after global placement (`flow/spares.tcl`) places 54 groups of 28 cells (NAND, NOR,
  AND-OR-invert, inverters, 2:1 muxes, XOR, buffers, reset scan flops and shared ties), 1,512
  cells in all, over the logic regions, with every register within 300 um of a group; *Rumba-RX
  implementation plan*, section Spare cells, derives the mix, count and places.
- `make spares` lists every spare; the floorplan check holds them to the plan; *Rumba-RX
  integration notes*, section Engineering changes, gives the base layers and the steps of a
  metal-only change.
- The chip GDS is written without timestamps and the hand-off SPEF with a fixed date; the
  integration notes say which views repeat byte for byte and how the others are compared.
- `make worst-paths` and `make hold-buffers` report the worst path of each mode and corner and the
  hold cells by clock branch.

Run of record and verdict:

- Run of record: *Run of record at 3d4ec6a (release 1.1)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 198 minutes.
- Verdict: SIGNOFF OPEN, 26 checks passed, open on gatesim, power, ir and routing top_layer, the
  same four `tool:` rows as in 1.0, each with a stand-in own check that passes.
- Against 1.0: setup at slow +0.647 ns (+0.612), hold at fast +0.002 ns (+0.013), standby 15.6%
  (15.5%), 24,468 placed cells (22,957), 3.9% more cell area, 1.0% more wire. The hold and
  standby changes and their causes are in the run record.
- Open rows in `signoff/pending`: the four `tool:` rows, `clock_tree` (insertion up to 3.41 ns
  against 3 ns at slow, four attempts) and `antenna_strict` (no marker in 1.1, but the cause seen
  in 1.0 stays in the design; four attempts, one untried idea).
- Hand-off: `make handoff`, as in 1.0; `runs/signoff.csv` holds the figures of the run of record.

Release 1.0
-----------

Release 1.0 is the annotated tag `1.0` on commit f909c3b. Its commit holds the same RTL, constraints, flow,
scripts and `signoff` configuration as commit 71e2453, the commit of the run of record; the
commits between them change only `README.md`, `doc/`, `runs/` and `signoff/pending`.

- Run of record: *Run of record at 71e2453*, `make signoff NUM_CORES=8 SIGNOFF_JOBS=6` in a
  fresh clone, 193 minutes.
- Verdict: SIGNOFF OPEN, 26 checks passed, open on gatesim, power, ir and routing top_layer,
  each a fault of the command with a stand-in own check that passes.
- Open rows in `signoff/pending`: those four `tool:` rows, `clock_tree` (insertion up to 3.37 ns
  against 3 ns at slow, four attempts; the registers at the receiver macro's pins reach 2.21 ns)
  and `antenna_strict` (one SRAM address input at 222.7 against the 220 that may stand, three
  attempts).
- Hand-off: `make handoff` writes GDS, netlist, LEF, Liberty at three corners, SPEF at three
  corners and the SDC of both modes into `build/handoff`, with a manifest of sizes and SHA-256
  sums; *Rumba-RX integration notes* describes them.
- At tag `1.0`, `runs/signoff.csv` holds the figures of its run of record.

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
| `scripts/` | own checks: floorplan, layers, placed design, reset, phase loop, scan shift, macro timing, clock tree, power, gate-level runs; spare table, worst paths, hold cells |
| `releases/` | hand-off manifests of the released chips |
| `signoff/` | `signoff` configuration of the chip, locked limits and open items |
| `doc/` | specification, implementation plan, design review, macro views, integration notes, pad table |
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

It runs the model's self-test and checks that the generated cases and the pad table document
are current, then `signoff run signoff/rumba_rx.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the placed-design check (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on
the placed database and the floorplan check. `.ci/run` installs what it needs and calls it. On
this machine a clean clone takes about 10 minutes.

`make signoff` rebuilds the chip from a clean checkout: the flow to GDS, `make eco` and `make
finish`. Then `signoff run` and `make final-checks` run side by side; the latter runs the own
checks on the final database (`reset-x-final`, `phase-loop-final`, `scan-shift`,
`check-floorplan`, `check-layers`, `antenna-strict`, `spares`, and `macro-timing`,
`clock-tree`, `ir`, `power` and `gatesim-final` once in each speed grade). Last come
`make hold-buffers`, `make handoff`, which collects the hand-off views into `build/handoff`
(*Rumba-RX integration notes*, Hand-off views), and `make worst-paths`. `make gatesim-final`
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
`worst-paths`, `chain-links`). The simulating checks take the `ref_clk` period in
`POWER_PERIOD` (`power`, `power-breakdown`), `GATESIM_PERIOD` (`gatesim-final`) and
`BENCH_PERIOD` (`bench-rtl`, every run of the testbench on the RTL). For example:

    make macro-timing CHECK_MODE=func132
    make power POWER_PERIOD=30.303
    make bench-rtl BENCH_PERIOD=30.303

The reports of each mode and period are kept apart and name them in their first lines. The power
targets of release 2.0 are those of the 120 MHz grade, and at 30.303 ns the power check reports its
figures without judging them. The hand-off carries `rumba_rx_func132.sdc` with `func.sdc` written
into it, because `func132.sdc` reads `func.sdc` from its own folder.
