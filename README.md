Rumba-RX
========

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers, built as a full chip
in IHP SG13G2 at 120 MHz. It recovers four 720 Mbps lanes from the analog receiver macro
`rx_afe`, frames and deskews them, decodes line and configuration packets, holds each
1,920-pixel, 24-bit line in eight two-port SRAMs and drives four column drivers over 10-bit
ports with forwarded 60 MHz clocks. The die is pad-limited at 3.1 mm square with an 88-pad ring.

![routed chip](runs/rumba_rx_final.png)

The picture shows the final database of the run *Clean-checkout run at c995acb* (`make image`),
with the receiver macro in the southwest corner and the eight SRAMs along the north and east pads.

Status
------

The chip is not signed off. The latest clean-checkout run is `make signoff` in a fresh clone of
commit 75284c6 (run record *Clean-checkout run at 75284c6*): the flow to GDS, the ECO stage, seal
ring and fill, a full `signoff run` in the modes func and shift at the slow, typical and fast
corners, the own checks on the final database, and `make handoff`. Its verdict is SIGNOFF FAIL:
25 checks passed, among them DRC, LVS, slack, electrical, antenna, mutants and record, and
`clocks` failed only on its pending row for port skew in shift, which that run passed (0.58 ns
against 1.0 ns) and which has since been removed. A clean-checkout run of the commit without that
row has not yet been made. Own checks `clock-tree` and `antenna-strict` fail (below). The table
gives the run at 75284c6 where its record holds the figure, and the run at c995acb (run record
*Clean-checkout run at c995acb*) elsewhere. Slack is at sign-off, with extracted parasitics and
5% OCV.

| target | limit | measured | from |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup and 50 ps hold uncertainty, slow corner | met in func and shift at every corner: worst +0.305 ns (func, slow; run at 75284c6) | `signoff` slack |
| hold | slow and fast corners | met in func and shift at every corner: worst +0.028 ns (fast; run at 75284c6) | `signoff` slack |
| column outputs | 7.5 ns output delay against the forwarded clock, 10 pF | met at every corner | `signoff` slack |
| macro sample bus and controls | 2.9 ns input and output delay | met: sample bus +5.74 ns setup and +0.41 ns hold, trim and lane enables +1.25 ns setup and +0.92 ns hold (worst of slow and fast) | `make macro-timing` |
| phase loop | at most 4 cycles | 2 cycles on every lane, routed netlist | `make phase-loop-final` |
| standby power | at most 18% of full load, clock tree included | 15.5% (4.050 of 26.111 mW, typical corner, routed netlist) | `make power POWER_STAGE=6_final` |
| static IR drop | 3% per rail | not judged by `signoff` (see below); 0.36% on VDD and 0.31% on VSS | `make ir` |
| clock insertion | at most 3 ns at the slow corner (design review) | 1.19 to 3.28 ns on `clk_core` flops (SRAMs to 3.30), 2.59 to 3.25 ns on `clk_port` (run at 75284c6): missed; registers at the receiver macro's pins at most 2.18 ns | `make clock-tree` |
| port skew | port registers within 3% of the period of the clock's mean arrival (1 ns for `clk_scan`) | met: 0.58 ns for `clk_scan` in shift at slow, 0.12 ns for `clk_port` in func (run at 75284c6) | `signoff` clocks |
| line period | 2,667 core cycles at 45 kHz | 2,666 (workload, +100 ppm) | bench `test=workload` |
| die outline | 3.1 mm square, at most 9,610,000 um2 | 3,100 x 3,100 um | `make check-floorplan`, `signoff` goals |
| utilization | at most 53% at the start | 33.6% | `make check-floorplan` |
| placed cells | about 21,000 planned (corrected from 31,000), at most 42,000 | 22,504 (16,820 synthesized) | `signoff` size |
| DRC and LVS | no violation | DRC 3 of 3 items, LVS 26 of 26 items pass | `signoff` drc, lvs |
| antennas | kit's rules, and its deck with a diode counted only from the layer that joins it | kit's rules pass; the strict deck marks one SRAM address input at 222.1 (220 may stand) in the run at 75284c6: missed | `signoff` antenna, `make antenna-strict` |
| mutants | 85% of 30, 70% of 20 in control | pass (30 of 30 and 20 of 20 with the tests of commit aa16793) | `signoff` mutants |
| coverage | 90% of lines and branches | passes | `signoff` coverage |

The other non-passing items are listed in `signoff/pending`. Four items are faults of the command, tried again in the runs at c995acb and 75284c6 with
`signoff` 1.6d, and the project's own smallest check stands in for each:

- gatesim and power: the final netlist does not build in `signoff`, whose stand-in model of
  the analog pad drives its pad pin from itself on the AVDD and AVSS nets ("Wire inputs its own
  output, creating circular logic"). `make gatesim-final` runs the testbench on the routed
  netlist with the kit's models (6 of 6 runs pass), and `make power POWER_STAGE=6_final`
  measures standby and full-load power.
- ir: it needs the power check's figure. `make ir` is the own estimate.
- routing top_layer: the 62 port terminals on the bond pads' TopMetal2 are counted as routing.
  `make check-layers` finds no signal or clock wire above Metal5.

The run at 37b2460 stopped in the ECO stage (run record *Clean-checkout run at 37b2460*), fixed
in 75284c6. No release has been made, because no run of record is signed off.

Layout of the repository
------------------------

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rumba_rx.sv` is the top with the pad ring |
| `tb/` | testbench and the receiver macro's behavioural model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected port bursts |
| `views/` | receiver macro LEF, Liberty at three corners, their generators and an arc check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, the project's hooks, the ECO stage, seal ring and fill, pad table |
| `scripts/` | own checks: floorplan, layers, placed design, reset, phase loop, scan shift, macro timing, clock tree, power, gate-level runs |
| `signoff/` | `signoff` configuration, locked limits and open items |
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
this machine a clean clone takes about 12 minutes.

`make signoff` rebuilds the chip from a clean checkout: the flow to GDS, `make eco`, `make
finish`, then `signoff run` and `make final-checks`, which runs the own checks on the final
database (`reset-x-final`, `phase-loop-final`, `scan-shift`, `macro-timing`, `check-floorplan`,
`check-layers`, `clock-tree`, `power`, `ir`, `gatesim-final`, `antenna-strict`) beside it, and
last `make handoff`, which collects the hand-off views into `build/handoff` (*Rumba-RX integration notes*, Hand-off views).
It takes about three and a half hours on 8 cores, half of it in DRC.
