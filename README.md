Rumba-RX
========

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers, built as a full chip
in IHP SG13G2 at 120 MHz. It recovers four 720 Mbps lanes from the analog receiver macro
`rx_afe`, frames and deskews them, decodes line and configuration packets, holds each
1,920-pixel, 24-bit line in eight two-port SRAMs and drives four column drivers over 10-bit
ports with forwarded 60 MHz clocks. The die is pad-limited at 3.1 mm square with an 88-pad ring.

![placed chip](runs/rumba_rx_place.png)

The picture shows the placed database of the run *Column outputs at their pads* (`make image`).

Status
------

Targets against the figures measured so far. Slack is at the slow corner (1.08 V, 125 C) with
5% OCV and 250 ps setup uncertainty, at placement with ideal clocks, from the run *Column outputs
at their pads* on commit 5f75e7e; nothing has been routed yet. The bench, mutant and power figures
are from commit 3ba02d1, whose RTL is the same.

| target | limit | measured | from |
|---|---|---|---|
| core clock | 120 MHz, WNS within 5% of the period (-0.42 ns) at placement | func +0.339 ns, shift +0.339 ns | `make timing`, placed database |
| column outputs | 7.5 ns output delay against the forwarded clock, 10 pF | +2.90 ns setup (worst pin) | same |
| hold | 50 ps uncertainty, slow and fast | -0.398 / -0.168 ns, not yet repaired (repair follows the clock tree) | same |
| line period | 2,667 core cycles at 45 kHz | 2,666 (workload, +100 ppm) | bench `test=workload` |
| phase loop | at most 4 cycles | 2 cycles on every lane, synthesized netlist | `make phase-loop` |
| standby power | at most 18% of full load | 17.7% (standard cells, ideal clocks, estimate) | `make power` |
| macro sample bus and controls | 2.9 ns slow, 1.2 ns fast after `clk_out`; 2.9 ns setup | worst slack +4.63 ns setup, +1.19 ns hold (sample); +3.60 ns setup (lane_en), +0.11 ns hold (trim), placement with ideal clocks | `make macro-timing` |
| utilization | at most 53% at the start | 31.9% | `make check-floorplan` |
| placed cells | about 31,000 planned | 19,026 (16,892 synthesized) at a 42 UI window; planned size corrected | *Rumba-RX implementation plan*, Units |
| static IR drop | 3% per rail | 0.27% VDD, 0.56% VSS (placed grid, feed at the south and west pads, estimate) | `make ir` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` |

The chip is not signed off. The flow of record stops at placement, and every open item is listed
in `signoff/pending`. A routed trial of an earlier snapshot (run *Route trial*) reached a GDS with
0 router violations and 0 antenna violations; `signoff` then read func setup as met (+0.074 ns)
and found func hold 0.066 ns short at the fast corner, the shift mode unrepaired, and clock
insertion of 3.1 to 4.0 ns against the 3 ns budget. Its script fixes are in the flow, which has
since routed the current design once (run *Flow of record through routing*: no overflow, no
router or antenna violation, flow WNS -0.11 ns on the port reset into the forwarded-clock flops,
23 hold misses), without a sign-off run yet.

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
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks, pad table |
| `scripts/` | own checks: floorplan, placed design, standby power |
| `signoff/` | `signoff` configuration, locked limits and open items |
| `doc/` | specification, implementation plan, design review, macro views |
| `runs/` | run table, run records, layout picture |

Tools
-----

The project needs the installed `signoff` command (the sign-off checks), OpenROAD-flow-scripts
with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

Test command
------------

    make ci

It runs the model's self-test and checks that the generated cases are current, then
`signoff run signoff/rumba_rx.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with the placed-design check (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` on the placed database and the
floorplan check. `.ci/run` installs what it needs and calls it. On this machine a clean clone
takes about 15 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`, `make image`, and the
project's own checks `make check-floorplan`, `make power` (standby against full-load power),
`make reset-x` (four-state reset simulation), `make phase-loop`, `make scan-shift`,
`make macro-timing` and `make ir` (static drop on VDD and VSS).
