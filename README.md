Rumba-RX
========

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers, built as a full chip
in IHP SG13G2 at 120 MHz. It recovers four 720 Mbps lanes from the analog receiver macro
`rx_afe`, frames and deskews them, decodes line and configuration packets, holds each
1,920-pixel, 24-bit line in eight two-port SRAMs and drives four column drivers over 10-bit
ports with forwarded 60 MHz clocks. The die is pad-limited at 3.1 mm square with an 88-pad ring.

![routed chip](runs/rumba_rx_final.png)

The picture shows the final database of the run *Sign-off from a clean checkout* (`make image`),
with the receiver macro in the southwest corner and the eight SRAMs along the north and east pads.

Status
------

The chip is not signed off. The figures below are from the run *Sign-off from a clean checkout*:
`make signoff` in a fresh clone, which ran the flow to GDS at commit 1c4f6e2 and the ECO stage,
seal ring and fill, a full `signoff run` in the modes func and shift at the slow, typical and fast
corners and the own checks at commit 60a765d. That run's ECO stage dropped the router's patch
wires, so its database failed the minimum-area rules. The ECO stage of commit 76033f1 was run
again on the same routed database, and the rows marked (ECO) are from a partial `signoff run` on
that database, which is the database of record. RTL freeze is declared at commit 5f034ca. Slack is
at sign-off, with extracted parasitics and 5% OCV.

| target | limit | measured | from |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup and 50 ps hold uncertainty, slow corner | met in func and shift at every corner: worst +0.298 ns (func, slow) (ECO) | `signoff` slack |
| hold | slow and fast corners | met in func and shift at every corner: worst +0.006 ns (fast) (ECO) | `signoff` slack |
| column outputs | 7.5 ns output delay against the forwarded clock, 10 pF | met at every corner (ECO) | `signoff` slack |
| macro sample bus and controls | 2.9 ns input and output delay | met, slow and fast | `make macro-timing` |
| phase loop | at most 4 cycles | 2 cycles on every lane, routed netlist | `make phase-loop-final` |
| standby power | at most 18% of full load, clock tree included | 15.6% (4.079 of 26.219 mW, typical corner) | `make power POWER_STAGE=6_final` |
| static IR drop | 3% per rail | not judged by `signoff` (see below); 0.29% on VDD and 0.36% on VSS (ECO) | `make ir` |
| clock insertion | at most 3 ns at the slow corner (design review) | 1.20 to 3.49 ns on `clk_core`, 2.65 to 3.26 ns on `clk_port`: missed | `make clock-tree` |
| port skew | port registers within 3% of the period of their mean arrival (1 ns for `clk_scan`) | 1.55 ns for `clk_scan` in shift at slow: missed (ECO) | `signoff` clocks |
| line period | 2,667 core cycles at 45 kHz | 2,666 (workload, +100 ppm) | bench `test=workload` |
| utilization | at most 53% at the start | 33.6% | `make check-floorplan` |
| placed cells | about 31,000 planned | 22,469 (16,820 synthesized) at a 42 UI window; planned size corrected | *Rumba-RX implementation plan*, Units |
| DRC and LVS | no violation | LVS passes 26 of 26 items. DRC failed on the full run's database with 24,710 minimum-area markers on Metal2 to Metal4 and one Metal2 spacing marker, from the dropped patch wires; not run on the database of record, where the router's rules pass (ECO) | `signoff` drc, lvs |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | passes | `signoff` coverage |

The full run's verdict is SIGNOFF FAIL: routing and DRC failed on the missing patch wires, clocks
on the port skew, record on the moved figures, and antenna and electrical because both passed
while `signoff/pending` still listed them. gatesim, power and ir stayed open. Every open item now
stands in `signoff/pending` with its figure. Four of them are faults of the command, tried again with `signoff` 1.6d, and the
project's own smallest check stands in for each:

- gatesim and power: the final netlist does not build in `signoff`, whose stand-in model of
  the analog pad drives its pad pin from itself on the AVDD and AVSS nets. `make gatesim-final`
  runs the testbench on the routed netlist with the kit's models (6 of 6 runs pass), and `make
  power POWER_STAGE=6_final` measures standby and full-load power.
- ir: it needs the power check's figure. `make ir` is the own estimate.
- routing top_layer: the 62 port terminals on the bond pads' TopMetal2 are counted as routing.
  `make check-layers` finds no signal or clock wire above Metal5.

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
`check-layers`, `clock-tree`, `power`, `gatesim-final`) beside it. It takes about three and a half hours on
8 cores, half of it in DRC. `make views` writes the chip's LEF and Liberty.
