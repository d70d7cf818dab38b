Rumba-RX releases
=================

Each release is an annotated tag on a commit of main. Its run of record, a ``make signoff`` in a
fresh clone, is described in the run record named below, and its hand-off views are kept as
sums in ``releases/``. The current release and its targets are in the README.

Release 2.0
-----------

Release 2.0 is the annotated tag ``2.0`` on commit e36d74b. It is a new base with all layers:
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

Its commit holds the same RTL, constraints, flow, scripts and ``signoff`` configuration as commit
6813a1c, the commit of the run of record; the commits between them change only ``README.md``,
``doc/``, ``runs/``, ``releases/`` and ``signoff/pending``.

- Run of record: *Run of record at 6813a1c (release 2.0)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 111 minutes. Three earlier 2.0 runs (ea75859, e6cd15a,
  704ff84) are listed there with what each failed.
- Against 1.2: full load 23.505 mW (26.220), standby 3.539 mW (4.089), latest sink 2.452 ns
  (3.41), setup at slow +0.249 ns (+0.617), hold at fast +0.046 ns (+0.0035), 23,920 placed
  cells (24,468), 6.1% less cell area, 3.5% less wire.
- Hand-off: ``make handoff``, with the sums of its views kept in ``releases/rumba_rx_2.0.tsv``. A
  rebuild at commit 6813a1c or at the tag is judged against them by `make release-check
  CHECK_RELEASE=2.0 CHECK_NETLIST=build/flow/results/ihp-sg13g2/rumba_rx/eco/6_final.v
  CHECK_PARASITICS=build/signoff/rumba_rx/parasitics`.

Release 1.2
-----------

Release 1.2 is the annotated tag ``1.2`` on commit d646b80. It is the chip of 1.1 with fault cause 9,
the correctable memory error (*Rumba-RX interface*, Correctable memory errors), made in the signal
metal and via layers (Metal1 to Metal5 and Via1 to Via4) on the spare cells; *Rumba-RX
integration notes*, Release 1.2 change, gives the changed masks and the spares left. At that
commit the released ``rtl/``, ``model/``, ``tb/``, cases and constraints are those of 1.1, and the
change is kept as patches under ``eco/`` with its connection table and its own sign-off
configuration, ``signoff/rumba_rx_eco1.toml``. Its commit holds the same sources, flow, scripts and
``signoff`` configurations as commit d3a771f, the commit of the run of record; the commits between
them change only ``README.md``, ``doc/``, ``runs/`` and ``signoff/pending``.

Release 1.2 is rebuilt at its own commit, in a clone of its own with an empty build folder::

    git checkout d646b80
    make gds NUM_CORES=8 && make eco NUM_CORES=8
    make finish RESULTS=build/flow/results/ihp-sg13g2/rumba_rx/eco && make eco-1 NUM_CORES=8

``make signoff`` at that commit does the same and signs off both configurations. Its ``signoff`` lock
check fails against today's locked testbench, which d646b80 keeps as a patch, so a rebuild of 1.2
is judged by the sums of its hand-off, kept in ``releases/rumba_rx_1.2.tsv``. From this checkout,
with the rebuilt clone at ``CLONE``::

    make release-check CHECK_RELEASE=1.2 \
      CHECK_NETLIST=CLONE/build/eco1/flow/results/ihp-sg13g2/rumba_rx/eco1/6_final.v \
      CHECK_PARASITICS=CLONE/build/signoff/rumba_rx_eco1/parasitics

The netlist and the sign-off SPEF of the three corners must carry the sums of the 1.2 hand-off.
The GDS is not compared, because it differs in bytes between runs of the same flow.

- Run of record: *Run of record at d3a771f (release 1.2)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 117 minutes.
- Verdicts: 1.1 rebuilt, SIGNOFF OPEN with 26 passed as in 1.1; the change, SIGNOFF OPEN with 27
  passed, open only on the four ``tool:`` rows of 1.1, each with a stand-in own check that passes.
- Against 1.1: setup at slow +0.617 ns (+0.647), hold at typical +0.059 ns (+0.066), port skew
  of ``clk_scan`` 0.540 ns (0.537), standby 4.089 mW (4.073), all through clock wires of the change
  that run beside clock wires of 1.1, traced in the run record; hold at fast +0.0035 ns (+0.0015),
  the 1.1 hold path +0.0183 ns (+0.0015); 13.3 mm more wire; no cell changed.
- The new case ``corrected`` fails on the 1.1 RTL and passes at RTL and on the routed netlist.
- Hand-off: ``releases/rumba_rx_1.2.tsv`` holds the sums of the views of 1.2, and
  ``releases/rumba_rx_1.1.tsv`` those of 1.1.

Release 1.1
-----------

Release 1.1 is the annotated tag ``1.1`` on commit 3b7fa03. It is release 1.0 with a field of spare cells in the base
layers, so that a later functional fix can be made in the metal and via layers alone. The RTL,
constraints and ``signoff`` limits are unchanged. Its commit holds the same RTL, constraints, flow,
scripts and ``signoff`` configuration as commit 3d4ec6a, the commit of the run of record; the
commits between them change only ``README.md``, ``doc/``, ``runs/`` and ``signoff/pending``.

What 1.1 adds:

- A stage after global placement (``flow/spares.tcl``) places 54 groups of 28 cells (NAND, NOR,
  AND-OR-invert, inverters, 2:1 muxes, XOR, buffers, reset scan flops and shared ties), 1,512
  cells in all, over the logic regions, with every register within 300 um of a group; *Rumba-RX
  implementation plan*, section Spare cells, derives the mix, count and places.
- ``make spares`` lists every spare; the floorplan check holds them to the plan; *Rumba-RX
  integration notes*, section Engineering changes, gives the base layers and the steps of a
  metal-only change.
- The chip GDS is written without timestamps and the hand-off SPEF with a fixed date; the
  integration notes say which views repeat byte for byte and how the others are compared.
- ``make worst-paths`` and ``make hold-buffers`` report the worst path of each mode and corner and the
  hold cells by clock branch.

Run of record and verdict:

- Run of record: *Run of record at 3d4ec6a (release 1.1)*, `make signoff NUM_CORES=8
  SIGNOFF_JOBS=6` in a fresh clone, 198 minutes.
- Verdict: SIGNOFF OPEN, 26 checks passed, open on gatesim, power, ir and routing top_layer, the
  same four ``tool:`` rows as in 1.0, each with a stand-in own check that passes.
- Against 1.0: setup at slow +0.647 ns (+0.612), hold at fast +0.002 ns (+0.013), standby 15.6%
  (15.5%), 24,468 placed cells (22,957), 3.9% more cell area, 1.0% more wire. The hold and
  standby changes and their causes are in the run record.
- Open rows in ``signoff/pending``: the four ``tool:`` rows, ``clock_tree`` (insertion up to 3.41 ns
  against 3 ns at slow, four attempts) and ``antenna_strict`` (no marker in 1.1, but the cause seen
  in 1.0 stays in the design; four attempts, one untried idea).
- Hand-off: ``make handoff``, as in 1.0; ``runs/signoff.csv`` holds the figures of the run of record.

Release 1.0
-----------

Release 1.0 is the annotated tag ``1.0`` on commit f909c3b. Its commit holds the same RTL, constraints, flow,
scripts and ``signoff`` configuration as commit 71e2453, the commit of the run of record; the
commits between them change only ``README.md``, ``doc/``, ``runs/`` and ``signoff/pending``.

- Run of record: *Run of record at 71e2453*, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a
  fresh clone, 193 minutes.
- Verdict: SIGNOFF OPEN, 26 checks passed, open on gatesim, power, ir and routing top_layer,
  each a fault of the command with a stand-in own check that passes.
- Open rows in ``signoff/pending``: those four ``tool:`` rows, ``clock_tree`` (insertion up to 3.37 ns
  against 3 ns at slow, four attempts; the registers at the receiver macro's pins reach 2.21 ns)
  and ``antenna_strict`` (one SRAM address input at 222.7 against the 220 that may stand, three
  attempts).
- Hand-off: ``make handoff`` writes GDS, netlist, LEF, Liberty at three corners, SPEF at three
  corners and the SDC of both modes into ``build/handoff``, with a manifest of sizes and SHA-256
  sums; *Rumba-RX integration notes* describes them.
- At tag ``1.0``, ``runs/signoff.csv`` holds the figures of its run of record.

