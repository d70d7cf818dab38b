Rumba-RX integration notes
==========================

Rumba-RX sits on the display module between the timing controller's four-lane link and four
column drivers. The die is 3.1 mm square, carries an 88-pad ring for an 88-lead QFN and contains
the digital core at 120 MHz, eight line-buffer SRAMs and the receiver macro ``rx_afe``. Pins,
link format, registers, resets and standby are defined in *Rumba-RX interface*, and the
floorplan, clocks and timing budgets in *Rumba-RX implementation plan*. Neither is repeated here.

Speed grades
------------

One die is signed off at two speeds, and the reference clock alone sets the grade. No register or
pin selects it, and the clock monitor judges the core clock by its cycle count in 32 reference
cycles (120 to 136), which is 128 at both speeds.

.. csv-table::
   :header: figure, 120 MHz grade (``func``), 132 MHz grade (``func132``)

   ``ref_clk``, 30 MHz (33.333 ns), 33 MHz (30.303 ns)
   core clock from the receiver macro, 120 MHz, 132 MHz
   link lanes, 720 Mbps, 792 Mbps
   port clock and ``col<k>_clk``, 60 MHz, 66 MHz
   line period, "2,667 core cycles, 45 kHz", "2,667 core cycles, 49.5 kHz"
   scan shift, 30 MHz, 30 MHz
   hand-off constraints, ``rumba_rx_func.sdc``, ``rumba_rx_func132.sdc``

The chip's budgets are the same at both speeds. Whether a part can be used at 132 MHz also
depends on the parts around it, which this block does not cover. The receiver macro's views carry
the same 2.9 ns sample-bus and control budgets at both speeds, and its operation at 792 Mbps (PLL
range, sampling and lane tolerance) must be confirmed by the macro's own characterization. Each
column driver must take 66 MHz with the same 7.5 ns before the rising edge of ``col<k>_clk`` into
10 pF, which its data sheet decides.

Hand-off views
--------------

The Makefile runs OpenROAD-flow-scripts from ``$FLOW_HOME``. The flow writes its results to
``build/flow/results/ihp-sg13g2/rumba_rx/base``, and the ECO stage (``make eco``) repairs the
routed database as the flow variant ``eco`` in ``build/flow/results/ihp-sg13g2/rumba_rx/eco``
(``FINAL`` below). ``make finish`` adds the seal ring and metal fill to the streamed GDS, and
``make views`` writes the chip's abstract and timing views. ``make signoff`` runs all of them
from a clean checkout, then the sign-off command and the project's own checks on ``FINAL``.

.. csv-table::
   :header: view, target, file

   pad table, source file, "``flow/pad_table.csv``, and *Rumba-RX pad table*"
   "constraints, modes func, func132 and shift", source files, "``constraints/func.sdc``, ``constraints/func132.sdc``, ``constraints/shift.sdc``"
   receiver macro abstract and timing, source files, "``views/rx_afe.lef``, ``views/rx_afe_slow.lib``, ``_typ.lib``, ``_fast.lib``"
   synthesized netlist, ``make synth``, ``build/flow/results/ihp-sg13g2/rumba_rx/base/1_2_yosys.v``
   "routed netlist, SDC, SPEF", ``make eco``, "``FINAL/6_final.v``, ``6_final.sdc``, ``6_final.spef``"
   chip GDS with seal ring and fill, ``make finish``, ``FINAL/rumba_rx.gds``
   chip LEF and Liberty, ``make views``, "``build/views/results/ihp-sg13g2/rumba_rx/eco/rumba_rx.lef``, ``rumba_rx_slow.lib``, ``_typ.lib``, ``_fast.lib``"
   "SPEF by sign-off corner", ``make signoff``, "``build/signoff/rumba_rx/parasitics/<corner>.spef``"
   hand-off folder, ``make handoff``, "``build/handoff/``"
   "macro-interface timing on sign-off's SPEF", ``make parasitic-checks``, ``macro/6_final_<mode>_<corner>.rpt`` in the flow's reports
   "reset assertion through clear pins", ``make parasitic-checks``, ``clear/<mode>_<corner>.rpt`` in the flow's reports
   standby and full-load power, ``make power``, ``build/power/standby/`` and ``full_load/``
   clock insertion and skew, ``make clock-tree``, ``clock/6_final_<corner>.rpt`` in the flow's reports

The own checks take ``RESULTS`` and ``STAGE`` (``SPEF`` for a routed stage), and ``make
final-checks`` runs them all on ``FINAL``. The flow itself times with ``flow/flow.sdc``, which
reads ``func.sdc`` with ``test_mode`` and ``scan_en`` left free, and ``6_final.sdc`` is written
from it. Sign-off uses the two mode files, and so should any timing of the integrated chip.
Note that a generated clock on an output port gets no source latency from the timer.
``flow/mode_timing.tcl`` therefore gives each ``clk_col<k>`` its measured delay through the
toggle flop and the pad, and a run with the SDC alone times the column outputs against a
forwarded clock with no delay.

The flow streams in the layouts of the SRAMs, the pads and the bond pads. The receiver macro has
no GDS in the repository, and its outline stays empty of fill.

Hand-off folder
~~~~~~~~~~~~~~~

``make handoff`` runs ``make views`` and then copies the views of the released chip into
``build/handoff`` under the names below, together with ``manifest.tsv``, which gives each file's size in bytes and
its SHA-256. None of these files is kept in the repository. The folder is removed and written
again on every run. If a view is missing or empty, the target fails with the name of each such
view and leaves no folder behind. ``make finish`` and the sign-off run must therefore have
completed on the same database first.

The views are those of the chip that this checkout builds: ``RELEASE_FINAL`` is the ECO stage's
final folder (``FINAL``, ``build/flow/results/ihp-sg13g2/rumba_rx/eco``) and ``RELEASE_SIGNOFF``
its sign-off run (``build/signoff/rumba_rx``). Releases 1.1 and 1.2 are rebuilt at their own
commits, and ``make release-check`` compares such a rebuild with the sums of its hand-off, kept in
``releases/``.

.. csv-table::
   :header: file, made by, copied from, use

   ``rumba_rx.gds``, ``make finish``, ``RELEASE_FINAL/rumba_rx.gds``, "layout with seal ring and fill, for mask data preparation"
   ``rumba_rx.v``, ``make eco``, ``RELEASE_FINAL/6_final.v``, "routed netlist, for gate-level simulation and for timing with the SPEF"
   ``rumba_rx.lef``, ``make views``, "``rumba_rx.lef`` in the views folder", "abstract of the die with its pins and obstructions, for placing the chip as a block in a larger design"
   "``rumba_rx_slow.lib``, ``_typ.lib``, ``_fast.lib``", ``make views``, "the same names in the views folder", "timing model of the chip at each corner, for timing it as a block"
   "``rumba_rx_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``", ``make signoff``, "``<corner>.spef`` in ``RELEASE_SIGNOFF/parasitics``", "parasitics of the routed netlist at each sign-off corner"
   "``rumba_rx_func.sdc``, ``rumba_rx_func132.sdc``, ``rumba_rx_shift.sdc``", source files, "``constraints/func.sdc``, ``func132.sdc``, ``shift.sdc``, each written out whole", "constraints of the three modes, as used at sign-off"
   "``rumba_rx_macro_func_slow.rpt``, ``_func_fast.rpt``, ``_func132_slow.rpt``, ``_func132_fast.rpt``", ``make parasitic-checks``, "``6_final_<mode>_<corner>.rpt`` in the flow's ``macro`` reports", "macro-interface timing on sign-off's SPEF, for the receiver macro's designers"

The Liberty corners slow, typ and fast are those of the SPEF files with the same prefix. Each
Liberty file is written in an OpenROAD session of its own from ``6_final.sdc`` and the ECO
stage's ``6_final.spef``, so it models the chip as the flow times it, with ``test_mode`` and
``scan_en`` free. All three files name their library ``rumba_rx`` and must be loaded as separate
corners. The arcs of the forwarded clock pins ``col<k>_clk`` are referred to the pins themselves
with negative delays, and the fall delay of the rising-edge arc of ``col0_clk`` has differed by
up to 4.4 ns between runs on the same database. These arcs are not fit for board timing, which
follows the budgets in Board-level timing. Note that the manifest's checksum of a Liberty file
can change for the same reason.

The sign-off run extracts the routed database once with the kit's OpenRCX rules and writes one
SPEF per corner. The corners differ only in the capacitance unit of the header (``*C_UNIT``),
which is 1.12 pF at slow, 1 pF at typ and 0.88 pF at fast, and wire resistance is the same in
all three.

The chip GDS is written with zero timestamps, and every SPEF copy in the folder carries the fixed
header line ``*DATE "0"``. The netlist, the LEF and the SPEF files of a rebuild from the same commit
therefore equal the released ones byte for byte, and their checksums in the manifest can be compared
directly. The Liberty files do not always repeat: between the runs at 5a0803f and 3d4ec6a, whose
final databases are the same file, the slow and fast Liberty files differed only in the arcs of
the forwarded clock pins described above. A difference in them is therefore judged by their arcs,
with those arcs left out. The GDS does not repeat byte for byte either. Between the runs at
71e2453 and 93aa798, whose DEF files are the same, the chip GDS files differed in the order of
their shapes, and between 5a0803f and 3d4ec6a they differed again at the same size. Two chip GDS files are compared instead by an XOR
of every layer (``strmxor`` of KLayout), which reported no difference for both pairs and must
report none.

The chip LEF and Liberty are made in ``build/views`` (``VIEWS_WORK``), which links
``6_final.odb``, ``6_final.sdc`` and ``6_final.spef`` from ``RELEASE_FINAL`` instead of writing
beside them. The database and sign-off run of another build can therefore be collected without writing
to that build, while ``HANDOFF`` and ``VIEWS_WORK`` keep their defaults in this checkout:

.. code-block:: sh

   make handoff RELEASE_FINAL=<build>/flow/results/ihp-sg13g2/rumba_rx/eco \
     RELEASE_SIGNOFF=<build>/signoff/rumba_rx

Pad ring
--------

The pad table ``flow/pad_table.csv`` is the source of the ring. It gives each pad its number,
side, order, offset along the side, instance and cell, and ``flow/pad.tcl`` places the ring from
it. The pads are numbered 1 to 88 anticlockwise in the layout view, from the north end of the
west side.

.. csv-table::
   :header: side, pads, signal pads, supply pads, count

   west, 1 to 16, "``lane_p[3:0]``, ``lane_n[3:0]`` on ``sg13g2_IOPadAnalog`` (8)", "2 AVDD/AVSS pairs on ``sg13g2_IOPadAnalog``, 2 VDD/VSS pairs", 16
   south, 17 to 31, "``ref_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[2:0]`` on ``sg13g2_IOPadIn`` (7), ``lock``, ``fault`` on ``sg13g2_IOPadOut4mA`` (2)", 3 VDD/VSS pairs, 15
   east, 32 to 60, "``col2_data[9:0]``, ``col2_clk``, ``col_load``, ``col3_clk``, ``col3_data[9:0]`` on ``sg13g2_IOPadOut30mA`` (23)", 3 IOVDD/IOVSS pairs, 29
   north, 61 to 88, "``col1_data[9:0]``, ``col1_clk``, ``col0_clk``, ``col0_data[9:0]`` on ``sg13g2_IOPadOut30mA`` (22)", 3 IOVDD/IOVSS pairs, 28

The 12 analog pads are all on the west side: the four AVDD and AVSS pads (13 to 16, the
southernmost) and the eight lane pads (5 to 12) above them. VDD and VSS use ``sg13g2_IOPadVdd``
and ``sg13g2_IOPadVss``, and IOVDD and IOVSS use ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. Core supply enters only on the south and west sides.

.. csv-table::
   :header: supply, pads, nominal, timed range

   "VDD, VSS", "1, 3, 18, 24, 31 and 2, 4, 17, 23, 30", 1.2 V, 1.08 to 1.32 V
   "IOVDD, IOVSS", "33, 46, 60, 61, 74, 87 and 32, 45, 59, 62, 75, 88", 3.3 V, 3.0 to 3.6 V
   "AVDD, AVSS", "13, 15 and 14, 16", 1.2 V, 1.08 to 1.32 V

AVDD and AVSS have no connection to VDD or VSS on the die and must be supplied on their pads by
the module. In release 2.1 the core's standard cells draw 23.4 mW at full load and 3.5 mW in
standby at 120 MHz, and 25.7 mW and 3.8 mW at 132 MHz, at the typical corner from the
testbench's activity on the routed netlist (``make power`` at each reference period; *Run of
record at b079035 (release 2.1)*), about 19.5 mA and 2.9 mA from VDD at 120 MHz and 21.5 mA and
3.2 mA at 132 MHz. The SRAMs come on top, estimated by OpenSTA at 0.365 mW at 120 MHz and 0.401 mW at 132 MHz. The
receiver macro's own supplies are in neither figure, and its typical Liberty gives a placeholder
of 12.0 mW at 120 MHz and 13.2 mW at 132 MHz. Pad and I/O supply currents are not measured.

Power-up and reset
------------------

The specification gives no order between the three supplies. Seen from the module, the chip
comes up in this sequence:

1. The supplies are applied with ``rst_n`` low. ``test_mode`` and ``scan_en`` are held low in
   normal operation. ``scan_in[2:0]`` have no function there and should be tied to a fixed
   level.
2. ``ref_clk`` runs at 30 MHz before ``rst_n`` is released. The macro multiplies it by four and
   has no PLL-lock pin, and the chip judges the core clock by itself. The specification sets no
   minimum low time for ``rst_n``, and the four-state reset simulation holds it low for 8
   reference cycles.
3. After the release the clock monitor holds the core and port resets until the core clock has
   been in range for four measurements, about 4.3 us. In the four-state reset simulation the
   core reset was released 4,349 ns after ``rst_n``. Until then the column outputs are idle and
   ``lock`` and ``fault`` are low.
4. The timing controller trains the link by sending only TRAIN on the enabled lanes, which are
   all four after reset. ``lock`` rises once the core clock is good and each enabled lane is
   locked, within 400 symbols a lane (11,200 UI, about 15.6 us at 720 Mbps).
5. Configuration follows in blanking, as register packets on lane 0. The registers are write-only
   and return to their reset values with ``rst_n`` and with the clock monitor's core hold.
   Settings other than the reset values (TRIM, LANE_EN, FAULT_EN) must be written again after
   either, and causes set during training can be cleared with FAULT_CLR. The trim codes of the
   receiver macro are not given in its views.

The registers, fault causes, soft resets and the behaviour after a loss of the core clock are
given in *Rumba-RX interface*, sections Registers, Resets and Clock monitor.

Board-level timing
------------------

Column ports
~~~~~~~~~~~~

Each column driver samples on the rising edge of its ``col<k>_clk``. Data and forwarded clock
leave through identical ``sg13g2_IOPadOut30mA`` pads, and their pad delays largely cancel.

.. csv-table::
   :header: figure, value

   forwarded clock ``col<k>_clk``, "60 MHz (16.667 ns) or 66 MHz (15.152 ns), 50% duty cycle, running only while the port sends"
   data and ``col_load`` launch, "port clock edge, one and a half core periods (12.5 or 11.364 ns) before ``col<k>_clk`` rises"
   next data change, 4.17 or 3.79 ns after the rising edge of ``col<k>_clk``
   output delay against ``clk_col<k>``, "7.5 ns maximum, 0 ns minimum"
   board load, "10 pF on each column pin, ``col<k>_clk`` and ``col_load`` included"
   margin by design, "5.0 ns setup and 4.17 ns hold at 120 MHz, 3.86 and 3.79 ns at 132 MHz, less about 0.5 ns of OCV each (estimate)"
   sign-off slack after routing and the ECO stage, "+2.68 ns setup (``col2_data[0]``, slow), +3.75 ns hold (``col_load``, slow), +3.78 ns hold (fast)"

``col_load`` is shared by the four column drivers, and its 10 pF must cover all four inputs and
the trace. It is timed against each of the four forwarded clocks with the same budget. The edge
on which it is high is defined in *Rumba-RX interface*, section Line burst. The 10 pF lies above
the 2.63 pF that the pad's Liberty allows at the slow corner. The column pins are therefore timed
from the pad's delay tables, which reach 30 pF, and the sign-off configuration lists them with
that reason.

Status, reset and reference clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: pin, assumption in the constraints, timing

   "``lock``, ``fault``", "5 pF, one CMOS input on the module with its trace", "static levels, bound from register to pin of 8 ns (7.326 ns at 132 MHz), no hold check"
   ``ref_clk``, driven like ``sg13g2_buf_4``, "33.333 ns, 50%, asynchronous to the link"
   ``rst_n``, driven like ``sg13g2_buf_4``, "asynchronous, released through a synchronizer in each domain"
   "``test_mode``, ``scan_en``", driven like ``sg13g2_buf_4``, held low in func

``lock`` and ``fault`` have no board budget and must be treated as asynchronous by the timing
controller. ``fault`` is driven from the reference domain and can rise while the core clock is
stopped. The specification gives no load for these pins, and the 5 pF is the project's figure.
It lies above the 0.66 pF that the ``sg13g2_IOPadOut4mA`` Liberty allows at the slow corner, and
the pad's delay tables reach 10 pF.

The core clock follows ``ref_clk`` at four times its frequency. The chip is verified with
``ref_clk`` within 10 ppm of 30 MHz (33 MHz in the 132 MHz grade), a 50% duty cycle and no
jitter: sign-off times a reference period of 33.333 ns (30.303 ns) with a quarter of it as the
core period, and the testbench drives the same period. A faster reference shortens every path
by the same fraction. At 100 ppm the core period loses 0.8 ps, against a least setup slack of
+0.459 ns at 132 MHz in the *Run of record at eecd4a0*, but no run has been made there. The link is asynchronous to the reference,
and the testbench runs the lanes from -80 to +100 ppm against it (the workload at +100 ppm) with
up to 0.08 UI of uniform random jitter.

Test mode and scan
------------------

With ``test_mode`` high, ``ref_clk`` drives all registers through the root mux, the clock
gates are open and the reset synchronizers are bypassed. ``scan_en`` high selects shift. The
chip has full scan in three chains, shifted at 30 MHz from ``ref_clk``, and the tester strobes
all column pins with the same budget. Capture with ``scan_en`` low is neither a mode of the
constraints nor simulated yet.

.. csv-table::
   :header: pin, use in shift, budget against ``clk_scan`` (33.333 ns)

   ``ref_clk``, scan clock, clock
   "``test_mode``, ``scan_en``", held high, static
   ``scan_in[2:0]``, inputs of chains 0 to 2, "input delay 0 to 10 ns"
   ``rst_n``, "held high, driven by the tester like a scan input", "input delay 0 to 10 ns"
   "``col0_data[0]``, ``col1_data[0]``, ``col2_data[0]``", outputs of chains 0 to 2, "output delay 0 to 10 ns, 10 pF"
   other column pins and ``col_load``, functional value, "output delay 0 to 10 ns, 10 pF"
   "``lock``, ``fault``", "static, ``lock`` low", 8 ns bound from register to pin

.. csv-table::
   :header: chain, input, output, scan flops, first flop, last flop

   0, ``scan_in[0]``, ``col0_data[0]``, "1,485", ``u_col1.u_fwd.clk_out``, ``u_col0.data[0]``
   1, ``scan_in[1]``, ``col1_data[0]``, "1,485", ``u_col2.u_fwd.clk_out``, ``u_col1.data[0]``
   2, ``scan_in[2]``, ``col2_data[0]``, "1,486", ``u_col0.u_fwd.clk_out``, ``u_col2.data[0]``

The counts above are those of the scan shift simulation on the final databases of the runs
*Run of record at 71e2453* and *Run of record at 3d4ec6a (release 1.1)*, which are the same. The chains are stitched after
global placement and their order changes with each placement, so test patterns must be taken
from the final database. Every chain starts with a falling-edge toggle flop of a forwarded clock
(chain 0 with two of them), so every ``scan_in`` is captured on the falling edge of ``ref_clk``.
Each chain ends on the data flop of the pin that its scan-out mux drives. From release 2.0 the chains are
ordered by logic region (*Rumba-RX implementation plan*, Resets and modes). In the first 2.0 run
(*First 2.0 run at ea75859*) they held 1,504, 1,479 and 1,479 flops, chain 0 starting with the
toggle flops of ports 0 and 3.

The forwarded clock pins also launch on the falling edge in shift. The tester strobes them with
the same 10 ns budget as the data pins, but counted from the falling edge of ``ref_clk``, half a
period after the data pins' strobe. Scan inputs and outputs are timed from the mean clock arrival
at the registers, and ``rst_n`` must be held high while the chains shift.

Receiver macro
--------------

``rx_afe`` (instance ``u_afe``) is a black box of 450 x 450 um, placed in R0 at the core's
south-west corner at least 60 um in from the west and south core edges. Its pins, timing arcs
and behavioural model are described in *Receiver macro*.

.. csv-table::
   :header: view, file

   abstract, ``views/rx_afe.lef``
   timing and power, "``views/rx_afe_slow.lib``, ``views/rx_afe_typ.lib``, ``views/rx_afe_fast.lib``"
   synthesis stub with ports only, ``rtl/rx_afe.sv``
   behavioural model for the testbench, "``tb/rx_afe_model.sv``, ``tb/rx_link_pkg.sv``"
   layout, none in the repository

A 40 um halo around the macro carries a placement blockage, and TopMetal1 and TopMetal2 are
blocked over the macro and its halo to keep the core straps out. Metal1 to Metal5 are blocked
over the macro body, and no core signal crosses it. The macro is powered only from AVDD and
AVSS, which have their own analog pads (13 to 16) and two ports each on the macro's west edge.
They are connected by straps on Metal3 to Metal5 that pass under the core ring west of the macro
and are never tied to the core grid (``flow/analog_supply.tcl``). Each lane pin presents 45 fF,
and the views give no termination or input range for the lanes.

The macro interface is timed after sign-off on the final database with each corner's sign-off
SPEF, 5% OCV and the macro's own Liberty (``make macro-timing``, run by ``make parasitic-checks``
in both grades), and the hand-off carries the four reports. The sample bus is launched by
``clk_out`` and captured in the CDRs, and the trim and lane-enable registers must reach the macro
2.9 ns before the next edge. Hold is the same in both grades. The worst pin of each group in the
*Run of record at eecd4a0*:

.. csv-table::
   :header: pin group, "setup at slow, ``func`` (ns)", "setup at slow, ``func132`` (ns)", hold at slow (ns), hold at fast (ns)

   "``sample`` lanes 0 to 3", 5.844 (``sample[32]``), 5.087 (``sample[32]``), 0.951 (``sample[21]``), 0.266 (``sample[21]``)
   ``lane_en``, 1.490 (``lane_en[3]``), 0.733 (``lane_en[3]``), 2.652 (``lane_en[2]``), 0.969 (``lane_en[2]``)
   ``trim``, 2.055 (``trim[1]``), 1.298 (``trim[1]``), 2.437 (``trim[5]``), 0.948 (``trim[5]``)

The phase loop from a sample at the macro pin to the pick that uses it is 2 core cycles on every
lane (``make phase-loop-final``), against the limit of 4. The registers at the macro's
pins see the clock at most 2.21 ns after ``clk_out`` at slow.

Engineering changes
-------------------

The base layers hold spare cells in groups over every logic region, as given in *Rumba-RX
implementation plan*, section Spare cells. Each spare is named ``spare_<region>_<group>_<kind>``
(for example ``spare_col2_3_nand1``), and ``make spares`` lists every one with its cell, location,
group and nearest logic region in ``spares.csv`` among the flow's reports. The list is written from
a database of the build and is not kept in the repository.

Every layer up to Cont is base: the wells, Activ, GatPoly, the implants and Cont, and the Activ
and GatPoly fill with them. Every cell pin is on Metal1 and signals route on Metal2 to Metal5, so a
metal-only change alters Via1 to Via4 and Metal2 to Metal5 and their fill, and Metal1 where a Via1
enclosure lands on or leaves a pin. TopVia1, TopMetal1, TopVia2 and TopMetal2 carry the core grid
and the pads and stay as released.

A metal-only change is made on the released ``FINAL/6_final.odb`` in this order:

1. The RTL change is made as a patch, synthesized, and its changed registers' fan-in cones are
   mapped onto the spares of the nearest groups with ``spares.csv``.
2. In an OpenROAD session on the released database, dont_touch is cleared on each spare that is
   used and on its tie net, since the database refuses to reconnect a pin of a dont_touch cell
   (ODB-0370).
3. ``global_route -start_incremental`` is started, the spare pins are moved from their tie nets
   to the logic nets, the old drivers are disconnected where the function changes, a spare flop
   is clocked from the nearest leaf buffer of its clock and spliced into the nearest chain,
   ``odb::dbWire_destroy`` is run on every net whose pins changed, and ``global_route
   -end_incremental`` and ``detailed_route`` route them again.
4. No cell is added, removed, moved or resized, and no filler is touched. The session fails if
   any instance's master, location or orientation differs from the released database.
5. The result is written as ``6_1_fill.odb`` with its SDC in a new flow variant, which ``make
   do-6_report do-gds`` extracts and streams. ``make finish`` then draws fill again, and an XOR of
   the base layers against the released GDS must be empty.
6. The change has its own sign-off configuration with the same limits, a ``[frozen]`` table and
   its own targets, and the scan shift simulation is given the new chain lengths.

Release 1.2 change
~~~~~~~~~~~~~~~~~~

Release 1.2 is the chip of 1.1 with fault cause 9 (*Rumba-RX interface*, Correctable memory
errors), made on the spares in this way and not in the order above in every step:

- The RTL, model, testbench and the new case are patches under ``eco/``, applied by ``make
  eco-src`` to a copy in ``build/eco1/src``. ``make eco-synth`` synthesizes the copy for the
  equivalence check only.
- ``eco/connections.csv`` is the connection table: every spare pin and moved pin with its net and
  reason. ``make eco-1`` applies it to the final database of 1.1 with ``flow/eco1.py`` and routes
  the 135 changed nets. Because the router misreads this database's own wiring and stops while it
  stores pin access on a database read from its file, the routing runs on a copy read from DEF, in
  which every other net is held as special wiring. ``scripts/eco_compare.py`` then fails if any
  cell differs from the start in master, place, orientation or state, or if any other net's
  wiring differs.
- Antennas are mended by jumpers and by routing a net again alone. No diode is added.
- The flow's final report and GDS follow in the variant ``eco1``, then ``make finish``, and ``make
  base-xor`` compares the base layers with the GDS of 1.1.
- The change's sign-off configuration was ``signoff/rumba_rx_eco1.toml``. The patches, the table and that configuration are kept at commit d646b80 and left main with release 2.0.

Metal1 is among the changed masks of 1.2, together with Via1 to Via4 and Metal2 to Metal5, because a
Via1 added on a spare pin or taken off a tie changes the Metal1 enclosure where it overhangs a
narrow pin. The wells, Activ, GatPoly, the implants, Cont and their fill, and TopVia1 to TopMetal2,
are held as released.

The views of 1.2 against those of 1.1, both written from the run of record of 1.2 (*Run of record
at d3a771f (release 1.2)*):

- GDS: only the changed masks differ; the base layers XOR empty.
- Netlist and SPEF: the connections of the 49 spares and the 135 rerouted nets.
- LEF: the same pin and obstruction blocks, the pins listed in another order.
- Liberty: the same pins in another order; apart from the forwarded clock pins, the arcs of 13
  pins moved by at most 19 ps (``rst_n`` at slow), because a few rerouted clock-leaf nets run
  beside clock wires of 1.1 and add a few femtofarads to them. Clock and reset timing at the
  pins is otherwise that of 1.1.
- SDC: unchanged.

A board or module team that timed 1.1 can keep its budgets: the worst setup slack inside the chip
falls by 30 ps to +0.617 ns at slow and every column output stays within the budgets of Board-level
timing.

After 1.2, 1,139 of the 1,188 spare gates and flops remained in the base of 1.1, 102 of them flops,
in all 54 groups (*Rumba-RX implementation plan*, Correctable-error change, lists the 49 in use).

Changes on releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a new base with all layers, in which cause 9 is part of the RTL. Its spare field is
placed again by the rule of *Rumba-RX implementation plan*, Spare cells, on the 2.0 placement, so
every spare is free. Release 2.1 is a new base again, with the same rule on its own placement
(54 groups, every spare free). The method of 1.2 applies to the next change on either as follows;
on 2.1 every step that times the change does so in ``func132``, ``func`` and ``shift``, as the
ECO stage of 2.1 does with its nine scenes, and ``make release-check CHECK_RELEASE=2.1`` judges
the start.

- The patches and the connection table go under ``eco/`` again, and ``make eco-src``, ``make
  eco-synth`` and ``make eco-1`` (``flow/eco1.py``, ``scripts/eco_compare.py``, ``make
  base-xor``) run on ``FINAL/6_final.odb`` of the 2.0 build. ``eco/`` holds neither yet, so
  ``make eco-1`` stops at the missing table.
- The start is judged against the 2.0 hand-off by ``make release-check CHECK_RELEASE=2.0`` once
  its manifest is kept in ``releases/``.
- The change needs a sign-off configuration of its own with a ``[frozen]`` table and its goals,
  written after ``signoff/rumba_rx_eco1.toml`` of commit d646b80.
- The rerouted clock leaves of 1.2 moved 1.1's clock timing by coupling, so a change on 2.0 routes
  its clock leaves with a wider spacing to other clock nets (*Rumba-RX implementation plan*,
  Correctable-error change, Hold and antennas).
- The new SRAM clock gates of 2.0 sit on the SRAM clock pins, so a change that adds an SRAM access
  path must also drive the gate's enable.
- The ten branch gates of 2.0 take their clock from two trunk buffers of their own beside the root
  buffer, not from the root tree (*Rumba-RX implementation plan*, Clock insertion), so a change
  that adds a branch gate joins it to the nearer trunk buffer.

Change after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

The chip that this checkout builds differs from release 2.1 only in its ECO stage, which times and
repairs the assertion of the soft resets through clear pins (*Rumba-RX design review*, TR-1).
The function, pins, views' formats and constraints are those of 2.1. Its figures, hand-off views
and macro-interface reports are those of the *Run of record at eecd4a0*. On 2.1 the port reset
reaches ``u_cfg_dec``, the standby sequencer and ``u_cfg_regs.cause`` up to 1.653 ns late at
slow in ``func132`` and 0.896 ns in ``func``, so a downstream word can be written into a queue
that the reset is clearing, without the configuration-drop cause.

Sign-off status
---------------

The sign-off state, the run of record and every open item with its figure are given in the
status table of the README and in ``signoff/pending``.
