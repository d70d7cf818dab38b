Rumba-RX implementation plan
============================

Rumba-RX is a four-lane embedded-clock panel-link receiver with line buffers. It takes the timing
controller's link through the receiver macro ``rx_afe``, recovers and deskews the four lanes,
decodes the packets, holds each 1,920-pixel, 24-bit line in eight two-port SRAMs and sends it to
four column drivers over 10-bit ports with forwarded clocks. The chip is one level, ``rumba_rx``,
implemented flat in IHP SG13G2. It contains about 31,000 placed standard cells, eight
``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs, the receiver macro and an 88-pad ring. The core runs at
120 MHz and the column ports at 60 MHz. Pins, link format, registers and the behaviour at every port
are defined in *Rumba-RX interface*.

Data flow
---------

The macro delivers 18 samples a cycle for each lane on ``sample[71:0]``, that is 6 UI sampled three
times. Each lane's CDR picks 5 to 7 bits a cycle from them, and its framer builds 28-UI symbols. The
deskew aligns the four lanes on the start of line, and the packet decoder hands groups of four
pixels to the line writer. The line writer adds the SEC-DED check bits and writes each pixel into
the bank of its column port. Configuration packets are read from lane 0 ahead of the deskew by
``cfg_dec``, which writes the chip registers or the addressed port's downstream queue.

A lane carries one pixel every 28 UI. A line of 480 symbols a lane therefore takes 2,240 of the
2,667 core cycles of a 45 kHz line. The segments fill in pixel order, and only one bank in the chip
is written at any time, at 0.86 words a cycle. Once a line's last pixel is written, the four port
sequencers read their banks on the port clock and send 1,152 words each. With the load strobe and a
full configuration burst a line takes at most about 1,180 of the 1,333 port cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock branch
     - function
     - cells at 24 UI (estimate)
   * - ``clk_rst``
     - always on
     - root clock mux, port-clock gate, branch gates, reset synchronizers, soft-reset pulses
     - 150
   * - ``cdr`` (4)
     - lane 0 always on, lanes 1 to 3 each gated
     - transition vote over the window, phase pick, bit slip and repeat, lock
     - 3,600
   * - ``framer`` (4)
     - as ``cdr``
     - symbols from 5 to 7 bits a cycle, TRAIN acquisition, clock-bit strip, error flag
     - 6,400
   * - ``deskew``
     - pixel path
     - four symbol buffers of eight, alignment on SOL
     - 2,000
   * - ``cfg_dec``
     - always on
     - lane 0 configuration packets, CRC-16
     - 700
   * - ``pkt_dec``
     - pixel path
     - symbol types, line start, pixel index
     - 1,100
   * - ``cfg_regs``
     - always on, fields behind a gate opened by writes
     - write-only registers, macro trims and lane enables, sticky fault causes
     - 1,200
   * - ``line_wr``
     - line writer
     - pixel to segment and address, SEC-DED encode, four write buses
     - 2,200
   * - ``col_port`` (4)
     - port k on the core side, port clock on the read side
     - write stage, two banks, sequencer, SEC-DED decode, 24-to-10 packing, 16-word queue
     - 7,600
   * - ``line_ctl``
     - line writer, port clock
     - common line start, ``col_load``, overrun detection
     - 300
   * - ``clk_mon``
     - reference
     - core clock measurement, clock-good, core reset hold
     - 250

The table adds up to about 25,500 synthesized cells at the planned window of 24 UI. Repair and hold
buffers, shared tie cells and the clock tree bring this to about 31,000 placed cells (estimate).
Tied SRAM inputs share tie cells up to a fanout of 8. SRAMs, clock gates, the root clock mux and
synchronizers are instantiated through the wrappers ``lbuf_ram``, ``clk_gate``, ``clk_mux``,
``sync_bit`` and ``rst_sync``. The receiver macro has an RTL stub with ports only, and its
behavioural model belongs to the testbench.

The CDR decision window ``CDR_WINDOW_UI`` (12 to 48 UI in steps of 6) moves the count most. It is
set after the first synthesis to the value whose placed count comes nearest 31,000 within the
standby budget below, because lane 0's CDR keeps a quarter of what the window adds running in
standby. If no value in the range reaches 31,000, the planned size is corrected instead. The
synthesized and placed counts and the chosen window are kept in the run records.

The first synthesis gave about 16,000 cells at 24 UI, well below the table, because every unit came out
smaller than estimated (a CDR of about 460 cells against 900, a framer of about 600 against 1,600).
The whole range of the window moves the count by only about 1,000 cells. The window is therefore
set to 42 UI, the largest value whose standby power stays within its limit (48 UI misses it by
0.05 points). At 42 UI synthesis gives 16,892 cells and placement 19,026, so the planned size is
corrected to about 21,000 placed cells once the clock tree and hold repair are added (estimate).
The routed chip of the run *Run of record at 71e2453* holds 22,957 cells.
The figures are in the run records Standby and full-load power of the first netlist and Column
outputs at their pads.

Clocks
------

.. csv-table::
   :header: clock, source, period, waveform, mode

   ``clk_core``, macro pin ``u_afe/clk_out``, 8.333 ns, from the macro, func
   ``clk_port``, "port-clock gate output, generated from ``clk_core``", 16.667 ns, "edges 1, 2 and 5 of ``clk_core`` (high 4.167 ns)", func
   ``clk_col0`` to ``clk_col3``, "ports ``col0_clk`` to ``col3_clk``, generated from ``clk_core``", 16.667 ns, "edges 4, 6 and 8 of ``clk_core``", func
   ``clk_ref``, port ``ref_clk``, 33.333 ns, 50%, func
   ``clk_scan``, "port ``ref_clk``, through the root mux", 33.333 ns, 50%, shift

The root mux ``clk_mux`` takes ``u_afe/clk_out``. It selects ``clk_out`` in normal operation and
``ref_clk`` when ``test_mode`` is high. The tree builder places the mux near the die centre, and a
``sg13g2_buf_16`` beside it drives the tree, because the mux alone cannot drive the wire back to the
always-on registers at the macro. One tree from the mux drives every core and port register,
and paths between ``clk_core`` and ``clk_port`` are timed as ordinary synchronous paths of one core
period. The upper half of each tree's levels is routed at double spacing (the tree builder's
non-default rule) against crosstalk on the long trunks.

Branch clock gates sit directly after the root for lanes 1, 2 and 3, the pixel path (deskew with
``pkt_dec``), the line writer, the core side of each column port, and the port clock. Lane 0,
``cfg_dec``, the register write path, ``clk_rst`` and the fault logic stay on the ungated branch.
Every gate is ``sg13g2_slgcp_1`` with its test enable on ``test_mode``. Synthesis adds enable gating
below the branch gates with the same cell, which the flow takes off the platform's don't-use list.
The flow puts the test enable of those inferred gates on ``scan_en``, so that a capture cycle in
test mode keeps every register enable of the RTL.

The port clock is a gated clock, not a flop-divided one. Its gate passes every second ``clk_core``
pulse. ``clk_port`` therefore shares the root and the tree with ``clk_core`` and is balanced with
it. Its high time of 4.167 ns is well above the SRAM's 0.4 ns minimum pulse width.

Each forwarded clock ``col<k>_clk`` is driven by a toggle flop on the falling edge of ``clk_core``
(a flop with an inverted clock, behind a wrapper), which toggles while its port sends. It has a 50%
duty cycle and rises three half core periods, 12.5 ns, after the port clock edge that launches the
data. The SDC declares it as a generated clock on the output port with the edges given above, and a
testbench assertion checks the same phase. Each port's data flops and toggle flop are placed
together at its channel end so that their paths to the pads match. The toggle flop and its release
flop take the clock from a buffer of their own, fed from the column branch at the point whose
arrival matches the port's data flops. The tree builder would otherwise delay them with the rest
of the branch to the core tree's latency, about 1 ns behind the port registers, which in shift
mode share ``clk_scan`` with them.

The toggle flop is released from reset by a rising-edge flop beside it, one core cycle after the
port reset, and not by the port reset itself. The port reset comes from a synchronizer in
``clk_rst`` across the die, and straight into the falling-edge flop its recovery check would have
half a core period for that distance. The enable follows the port's first send by a core cycle,
so the clock is still stopped when the toggle flop leaves reset. In test mode the toggle flop's
reset comes from ``rst_n``, as every other reset does.

The reference clock feeds the macro's PLL and ``clk_mon``. It is asynchronous to ``clk_core`` and
``clk_port``, and signals cross between them only through ``sync_bit`` and ``rst_sync``. The
clock-loss cause is held in a reference-domain flop, and ``fault`` therefore rises without the core
clock.

Resets and modes
----------------

``rst_n`` is asserted asynchronously and released through a ``rst_sync`` in each of the core, port
and reference domains. ``clk_mon`` also holds the core and port resets until the core clock has been
measured in range, at power-up and after a loss. Soft resets are fixed-length pulses timed in
``clk_rst``, and register fields are reset by the core reset alone (``rst_n`` or the clock monitor's
hold), never by a soft reset. The reset of each domain and what it
leaves visible are given in *Rumba-RX interface*, section Resets.

A soft reset is asserted from a core register, ``lane_run_q`` and ``pix_run_q`` directly and
``port_run_q`` through ``u_sync_port``, straight through the clear pins of the registers that it
resets. Registers outside that reset (``u_cfg_dec``, ``u_cfg_regs``, the standby sequencer,
``u_line_ctl``, ``u_line_wr``, ``u_deskew``, ``u_clk_mon``) then sample the result at the next
core edge, and the SRAMs and clock gates likewise. Sign-off times no path through a clear pin, so
these paths are timed with OpenSTA's clear and preset arcs enabled (``flow/reset_assertion.tcl``),
and the ECO stage repairs them with the rest. A path is left untimed where its endpoint is
cleared by the same assertion, because the endpoint is overwritten once its own clear arrives,
and where the assertion comes from ``rst_n`` or the clock monitor's core hold. These two have no
relation to the clocks that they reach and hold the core and port registers in reset for 4.3 us
or more after they end. On the 2.1 layout the longest path ran from ``port_run_q`` through the
port reset across the die to the column registers and back to the standby sequencer's clock gate,
8.4 ns from the clock pin of ``port_run_q``, and missed by 1.653 ns at slow in ``func132``.

.. csv-table::
   :header: mode, set by, clocks, use

   func, ``test_mode`` low, "``clk_core``, ``clk_port``, ``clk_col0`` to ``clk_col3``, ``clk_ref``", normal operation and standby
   shift, ``test_mode`` and ``scan_en`` high, ``clk_scan``, scan shift at 30 MHz

Standby is a register setting within func, not a mode of its own. It changes only resets, clock gate
enables and ``lane_en`` at the macro, and every path it leaves running is timed in func. Its
sequence is given in *Rumba-RX interface*, section Standby.

In shift mode every clock gate is open and the reset synchronizers are bypassed. Scan then controls
every reset pin through ``rst_n``. Full scan uses three chains of equal length from ``scan_in[2:0]``
to the outputs listed in *Rumba-RX interface*, section Chip pins. The four falling-edge toggle flops
sit at the head of a chain, ahead of the rising-edge flops, so that the chain shifts one bit a cycle
without lockup latches. Each chain starts on a toggle flop and ends on the data flop of the column
pin that its scan-out mux drives, so that both chain ends are port registers on the port clock's
balance point.

From release 2.0 the chains are ordered by logic region (section Spare cells gives the regions), so
that a chain link joins two regions only where the chain moves on to its next region. With three
chains, eight regions, four toggle flops at the heads and the receiver split between two chains,
nine such links are needed, and the plan below has exactly nine. Within a region the always-on
units' flops come first, and a stopped register then seldom takes a toggling scan input in
standby.

.. csv-table::
   :header: chain, head, regions in order

   0, "toggle flops of ports 0 and 3", "port 3, pixel path, configuration, port 0"
   1, toggle flop of port 1, "clock and reset (reference flops first), receiver, port 1"
   2, toggle flop of port 2, "receiver, port 2"

Ordering by region does not remove every tight hold link. The worst hold path of 1.1, from
``u_col0.line_done`` to ``u_col1.cfg_q`` at +0.0015 ns at fast, joined two regions and cannot come
back. The worst of 1.2, from ``u_line_wr.wb_data[45]`` to ``u_line_wr.wb_en[0]`` at +0.0035 ns,
joins a gated and an ungated register of one unit on the ``clk_wr`` branch, which no chain order
changes. On the 2.0 placement the same kind of link (``wb_data[9]`` to ``wb_en[0]``) reads +0.08 to
+0.095 ns at fast after the tree, and any hold cell on it counts against P3 (section Power). ``make
chain-links`` reports the worst link at the fast corner and every link between regions.

Pad ring
--------

.. csv-table::
   :header: side, signal pads, supply pads, pads

   north, "``col0_data[9:0]``, ``col0_clk``, ``col1_data[9:0]``, ``col1_clk`` (22)", 3 IOVDD/IOVSS pairs, 28
   east, "``col2_data[9:0]``, ``col2_clk``, ``col3_data[9:0]``, ``col3_clk``, ``col_load`` (23)", 3 IOVDD/IOVSS pairs, 29
   south, "``ref_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``lock``, ``fault`` (9)", 3 VDD/VSS pairs, 15
   west, "``lane_p[3:0]``, ``lane_n[3:0]`` (8)", "2 AVDD/AVSS pairs, 2 VDD/VSS pairs", 16

The ring holds the 88 pads of an 88-lead QFN. Signal pad cells are listed in *Rumba-RX interface*,
section Chip pins. Core supply uses ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and the I/O supply
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. AVDD and AVSS use ``sg13g2_IOPadAnalog`` because
the kit's supply pads join the ring's core rails. On the west edge the AVDD/AVSS pads are the
lowest, followed by the lane pads and then the core supply pairs. Column pads are grouped by port in
front of their SRAM pair's channel ends, and core supply enters only on the south and west.

The east edge holds the most pads and sets the die. Its 29 pads of 80 um take 2,320 um, and about
140 um of fillers between supply pads (estimate) make a row of 2,460 um. Each end adds a 180 um
corner cell, a 70 um bond pad and 70 um to the seal ring::

   die  = 2,460 + 2 x (180 + 70 + 70)  = 3,100 um
   core = 2,460 - 2 x 30               = 2,400 um

The die is therefore about 3.1 mm square. Inside the pad cells 2,460 um remain, and a gap of 30 um
on each side holds the core ring and its connections to the pads. The ring consists of 5 um
TopMetal1 and TopMetal2 rings 2 um apart at a 4.5 um offset and lies 4.5 to 16.5 um outside the
core. The core is about 2.4 mm square (5.76 mm²).

Floorplan
---------

The core utilization, macros included, follows from the areas::

   rx_afe           450 x 450 um                     0.20 mm²
   SRAMs            8 x 685.49 x 219.77 um           1.21 mm²
   standard cells   31,000 x about 20 um²            0.62 mm²
   total            2.03 mm² of 5.76 mm²             about 35%

This is within the 53% allowed at the start. The average cell area is an estimate, assuming about a
fifth of the cells are scan flops of 63 to 69 um² and most of the rest 7 to 15 um². The routed
chip of the run *Run of record at 71e2453* has 0.51 mm² of standard cells and a utilization
of 33.6%.

The receiver macro is placed in R0 at the core's south-west corner, at least 60 um in from the west
and south core edges. Its 40 um halo then starts 20 um inside the core edge, 24.5 um clear of the
ring's inner edge, and the grid is cut around it. The halo carries a placement blockage, and a
routing blockage covers the macro on Metal1 to Metal5. AVDD and AVSS reach the macro from its own
pads by straps below TopMetal1 that cross the core ring and never join the core grid. The CDRs,
framers, sample capture and trim registers are placed against the macro's east edge, with the root
mux at ``clk_out``. Deskew, decoders and registers follow to the east and north, and the line writer
is placed near the core's centre.

Each column port slice is a pair of SRAMs facing each other across a channel. The pair measures
685.49 um by 2 x 219.77 + 120 um, about 686 x 560 um. The upper SRAM is placed in R0 and the lower
in MX, so that the Metal2 signal pins, which lie on one long edge, face the channel in both. No SRAM
is rotated, because its Metal4 supply pins run north-south and must be crossed by the horizontal
Metal5 straps. The channel holds the port's write stage, sequencer, configuration queue and tie
cells. A port's 1,900 cells at about 20 um² fill about 46% of the 82,000 um² channel (estimate).

Ports 0 and 1 are placed side by side along the north edge, port 0 to the west. Ports 2 and 3 are
stacked along the east edge, port 2 above, with their channel mouths toward the east pads. The north
row takes 1,372 um of the 1,714 um left west of the east column, and the north-east corner is left
to logic. Each write bus runs from the line writer to its channel with a register at each end. Each
sequencer's 11 outputs leave its channel at the ends toward its pads.

Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry only the grid. The die carries
the seal ring and fill.

Power grid
----------

.. csv-table::
   :header: layer, use, width, pitch for each net

   TopMetal2, "core ring, horizontal straps", "5 um ring, 10 um straps", 150 um
   TopMetal1, "core ring, vertical straps", "5 um ring, 10 um straps", 150 um
   Metal5, "horizontal straps over each SRAM, onto its Metal4 supply pins", 4 um, 40 um
   Metal1, rails along the standard cell rows, 0.44 um, one row (3.78 um)

The SRAM pins ``VDD!`` and ``VDDARRAY!`` connect to VDD and ``VSS!`` to VSS. Because the ``VDD!``
pins cover only the 47 um of each SRAM next to its signal pins, the Metal5 pitch stays below 47 um
to land at least one VDD strap on them. AVDD and AVSS are separate nets with their own pads and
straps, and have no path to VDD or VSS.

The static drop limit is 3% per rail, 36 mV of 1.2 V, and the flat chip takes all of it. Of this,
24 mV is given to the TopMetal straps and 12 mV to the ring, the via stacks, Metal5 and the rails.
Full-load power is estimated at about 47 mW, of which about 40 mW is logic and clock tree for 31,000
cells at 120 MHz and about 7 mW the SRAMs. The SRAM figure comes from the typical Liberty (42 pJ a
write, 36 pJ a read) at 86.4 million writes and reads a second. The grid is sized for 50 mA a rail,
about a quarter above the estimate.

With supply entering only from the south and west, the farthest SRAM pairs lie about 2.4 mm from the
feeding ring edge. As the worst case, each vertical TopMetal1 strap is taken as fed from the south
ring alone over the full core height L = 2,400 um. It carries an even share of the current along its
length and, at its far end, its share of the pair at the north edge. A pair with its channel is
estimated at 7 mA while its bank is written (4.3 mW for the write, 0.9 mW for the read and about
3 mW of channel logic). With the sheet resistance R = 0.021 ohm/sq, strap width w and pitch p::

   even share   = 50 mA x (p / 2,400) x R x L / (2 w)     = 0.525 mV x p / w
   far pair     = 7 mA / (686 / p) x R x L / w             = 0.514 mV x p / w
   total        = 1.04 mV x p / w   <=  24 mV   gives   p / w  <=  23

Straps 10 um wide at a 150 um pitch (p / w = 15) give 15.6 mV, which still meets 24 mV if the
current is half again the estimate. TopMetal2 (0.0145 ohm/sq) with the same straps gives 10.8 mV for
the east pairs fed from the west. Below the straps, the 5 um rings between supply pads add about
3 mV, the Metal1 rails about 0.1 mV between straps at 20 mA/mm² of dense logic, and the Metal5
straps less than 0.1 mV (all estimates). The measured full load is lower than estimated, 26.2 mW
in the standard cells and 1.2 mW in the SRAMs at the typical corner, and the static drop on the
routed chip is 4.3 mV (0.36%) on VDD and 3.7 mV (0.31%) on VSS (``make ir``, run *Run of record
at 71e2453*).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
   * - macro sample bus into the core
     - 2.9 ns after ``clk_out`` at slow, 1.2 ns at fast
     - captured at the macro's east edge, hold-buffered
   * - core to macro trims and lane enables
     - setup 2.9 ns before ``clk_out``
     - registers at the macro edge, clock insertion at most 3 ns at slow
   * - column data and ``col_load``
     - output delay 7.5 ns against ``clk_col<k>``, hold 0, 10 pF board load
     - about 5 ns of setup and 4 ns of hold margin
   * - scan shift
     - 10 ns input and output budgets at 30 MHz
     - column and scan pins
   * - SRAM read
     - 6.6 ns access at slow within 16.667 ns
     - port clock
   * - phase loop
     - at most 4 cycles
     - capture and count, vote applied to the same samples (2 cycles)

Timing uses 250 ps setup and 50 ps hold uncertainty with 5% OCV. Setup is checked at the slow corner
and hold at the slow and fast corners. Cell delays below are from the slow Liberty (1.08 V, 125 C)
unless a fast figure is given.

The trim and lane-enable registers must reach the macro 2.9 ns before the next ``clk_out`` edge,
which leaves 8.333 - 2.9 - 0.25 = 5.18 ns for clock insertion, clock to output and wire. The
insertion is estimated from the root mux and its buffer (about 0.33 ns), a branch gate and an
enable gate ``sg13g2_slgcp_1`` (about 0.33 ns each) and five to six buffer levels of
``sg13g2_buf_8`` at about 0.34 ns, 2.7 to 3.0 ns in all. Insertion is therefore held to 3 ns. With
``sg13g2_dfrbp_1`` at about 0.53 ns clock to output, 0.2 ns of wire and 5% OCV on the launch path,
about 1.2 ns of margin remains (estimate). On the routed chip these registers see the clock at most
2.21 ns after ``clk_out``, and the lane enables keep 1.14 ns of setup slack at slow. The whole tree
reaches 3.37 ns on ``clk_core`` and 3.31 ns on ``clk_port``, because the far column registers lie
3.8 mm from the macro's clock pin (run *Run of record at 71e2453*).

The sample bus arrives 2.9 ns after ``clk_out`` at slow and 1.2 ns at fast, while the capture flops
see the clock only after the tree's insertion. Hold is therefore short by a few tenths of a
nanosecond at both corners (estimate), and the capture flops take hold buffers. Their setup slack of
about 7 ns (estimate) absorbs the buffers. Because the loop has no spare stage, the capture must
stay a single register at the macro edge.

Column data is launched on the port clock edge and the forwarded clock rises 12.5 ns later. The
driver needs the data 7.5 ns before that edge, which leaves 12.5 - 7.5 = 5.0 ns of setup margin. The
next data change comes at 16.667 ns, 4.17 ns after the clock edge, which is the hold margin. Both
paths run through a flop and an ``sg13g2_IOPadOut30mA`` into 10 pF (about 4.1 ns at slow and 1.85 ns
at fast), and their delays largely cancel. OCV on the unshared parts takes about 0.5 ns from each
margin (estimate). Because the pad's Liberty limit of 2.63 pF lies below the board load, its outside
pins are timed from the pad's tables, which extend to 30 pF.

Scan shift has 33.333 ns. A scan output path through the ``ref_clk`` pad, the tree, a flop and the
30 mA pad takes about 8 ns (estimate), well inside the 23.3 ns left after the 10 ns budget. A scan
input with a minimum delay of 0 arrives about 3 ns ahead of the clock at its first flop at slow
(estimate). The three scan input paths therefore take delay cells for hold.

The SRAM's read output settles 6.6 ns after ``B_CLK`` at slow (6.56 to 6.86 ns over the Liberty's
range), which leaves about 9.5 ns for SEC-DED decoding and packing before the next port clock edge.
Note that a path from a port-clock register to a core-clock register gets only one core period. The
SRAM output therefore never reaches a core register directly, and the uncorrectable-error flag is
registered on the port clock first.

The phase loop, from a sample at the macro pin to the picker using the phase decided from it, takes
two cycles of the four allowed. The samples are captured, their transitions are counted, and the
vote over the window that already includes them selects the picks of those same samples as they
leave the first delay stage. The phase register that follows holds the decision for the wrap logic
and the status output. The status outputs
``lock`` and ``fault`` and the static inputs ``rst_n``, ``test_mode`` and ``scan_en`` have no board
budget, and the SDC bounds them by a maximum delay with a written reason.

Standby budget
--------------

In standby lane 0 stays locked on TRAIN, lanes 1 to 3, the pixel path and the ports are held in
reset behind closed gates, and every output is static. The specification allows standby
standard-cell power, clock tree included, of at most 18% of full load. To meet it the always-on
branch is budgeted at no more than 12% of the placed cells. From the units table it holds about
3,550 cells (lane 0's CDR and framer 2,500, ``cfg_dec`` 700, ``clk_rst`` 150, and about 200 cells of
the register write path and fault logic), about 11.5% of 31,000 (estimate). This is close to the
budget, and the window is therefore chosen with the standby ratio in view. ``clk_mon`` also runs in
standby, on the reference clock.

Standby and full-load power are measured on the final netlist with the testbench's activity
(``test=standby`` and ``test=workload``). The measured figures and the always-on cell count are kept
in the run records.

Power
-----

Release 2.0 is a new base with all layers, with the function of release 1.2 and less
standard-cell power at full load and in standby. Power is measured as in 1.2. ``make power``
simulates the routed netlist with the testbench's ``workload`` and ``standby`` runs, counts the
activity of every net over each run's window, and reads it into OpenSTA at the typical corner
(1.20 V, 25 C) with the flow's SPEF. Standby is also measured over the part of its window in which
lane 0 carries TRAIN only, because the window starts while lane 0 still carries line and IDLE
symbols. ``make power-breakdown`` divides the same figures by cell class, clock domain and unit.
SRAM figures rest on the kit's Liberty and are estimates.

.. list-table:: Targets of release 2.0
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0 target
   * - full-load standard-cell power, clock tree included
     - 26.220 mW
     - at most 23.60 mW
   * - standby standard-cell power, whole window and TRAIN only
     - 4.089 and 4.067 mW
     - at most 3.68 mW each
   * - standby of full load
     - 15.6%
     - at most 18%
   * - clock insertion at slow, registers and SRAMs
     - 3.41 ns
     - at most 3 ns, none later than in 1.2

Baseline
~~~~~~~~

The breakdown of the 1.2 final database follows (``make power-breakdown`` on the rebuild of commit
d646b80, *Power analysis of release 1.2*). A clock buffer whose direct loads include a register or
SRAM clock pin is a leaf buffer, any other clock buffer a trunk buffer. Clock wires carry the share
of each clock net's switching power that belongs to its wire capacitance. Register clock pins carry
each register's internal power with only the clocks toggling, and the pin share of the clock nets'
switching power at register clock pins.

.. csv-table:: Standard-cell power of release 1.2, mW
   :header: class, cells, full load, standby

   root mux and root driver, 2, 0.023, 0.023
   trunk buffers, 689, 5.833, 0.603
   branch gates, 10, 0.048, 0.026
   register gates, 200, 0.527, 0.054
   leaf buffers, 823, 4.406, 0.728
   clock wires, "1,575 nets", 2.158, 0.435
   register clock pins, "4,564", 5.517, 1.069
   register data, "4,564", 4.443, 0.684
   hold and repair buffers, "4,816", 1.656, 0.180
   combinational logic, "12,824", 1.609, 0.286
   total, "23,928", 26.220, 4.089
   "SRAMs (not in the total, OpenSTA)", 8, 1.181, 0.003

The clock network, from the root mux to the register clock pins, draws 18.5 mW at full load (71%)
and 2.9 mW in standby (72%). In standby, 3.76 mW are in ``clk_core`` and 0.15 mW in ``clk_ref``;
lane 0's CDR and framer take 2.38 mW of it. The 20 largest consumers by instance and by net are
clock buffers in both states, led by the ``clk_wr`` leaf at (1533, 1801) um at full load and by the
``clk_core`` trunk buffers between the die centre and the branch gates in standby.

Four findings set the measures.

- Every one of the 1,512 clock buffers but a handful is an ``sg13g2_buf_16``. The tree builder is
  given no buffer list, so it builds each tree level with its root buffer, the largest in the
  library, and the post-tree script adds ``sg13g2_buf_16`` for the root, the fanout splits and the
  forwarded-clock taps. A ``buf_16`` has 17 fF of input capacitance against 8.6 fF for a
  ``buf_8``, and a leaf drives at most eight flops (23 fF) and some 100 fF of wire. Trunk and leaf
  buffers take 10.2 mW at full load and 1.3 mW in standby.
- The SRAM clocks run on every edge of their branch, while a write port is enabled on 9% of its
  edges and a read port on 18% of its port clock edges (workload run). An idle edge costs the SRAM
  nothing in the kit's Liberty, but the buffers that drive only SRAM clock pins take 0.79 mW.
- Lane 0's window sums in ``u_cdr0`` (84 ungated registers a CDR) take new data on 13.6% of their
  edges and draw 0.46 mW in standby. The sums are a pipeline of running totals with no enable in
  the RTL, so they are not gated in 2.0. A moving sum with a delay line of counts would change the
  CDR's structure and is left for a later release.
- In standby, 42 stopped registers see toggling scan data from always-on registers ahead of them
  in their chains, which costs 72 uW with the buffers on those links.

OpenSTA counts an SRAM's access energy as if the memory enable and the write or read enable were
independent pins, although one net drives both, and so squares the enable duty. The counted
accesses of the workload run at the Liberty's 42.3 pJ a write and 36.0 pJ a read give 6.8 mW for the
eight SRAMs at full load, against OpenSTA's 1.18 mW. Both figures are reported, and neither is in
the standard-cell totals.

Measures
~~~~~~~~

Each measure below keeps every cell in the function's service, and each clock gate has its test
enable. The estimates come from the tree step run on one placed database of the 2.0 RTL without
the SRAM gates, with placement parasitics on the propagated clocks and every clock gate open
(*Power analysis of release 1.2*, Tree trials). Such a figure leaves out the routed wire and the
real gate activity, so the full-load estimate scales the clock network's measured share of 1.2
(13.6 mW of clock cells and clock net switching) by the trial's relative change, and the standby
estimate scales the ``clk_core`` and ``clk_ref`` part of it (1.8 mW) in the same way.

.. list-table:: Power budget of release 2.0
   :header-rows: 1
   :widths: 8 42 12 12 26

   * - id
     - measure
     - full load, estimate
     - standby, estimate
     - measured
   * - P1
     - Clock buffers sized to their loads. The tree is built as in 1.2. Each clock buffer but the
       root buffer after the mux and the forwarded-clock taps then takes the smallest of
       ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose input capacitance is at
       least an eighth of its load, in three passes so that a smaller child lightens its parent.
       In the trial 1,308 of 1,405 buffers became smaller, the clock cells fell from 8.95 to 5.25
       mW (-41%), the latest sink moved from 3.45 to 3.47 ns and the hold buffers drawn after the
       tree from 89 to 51.
     - -5.6 mW
     - -0.74 mW
     - with P2 and P3, as limited below: -2.80 mW full load, -0.47 mW standby (run at e6cd15a)
   * - P2
     - SRAM clock gates. Each SRAM port's clock passes a ``sg13g2_slgcp_1`` enabled by that port's
       memory enable (write enable on A, read enable on B), with its test enable on ``test_mode``.
       The gate sits at the SRAM pin, so the buffers that feed it still switch on every edge. The
       saving comes from the tree builder, which balances the gated SRAM clocks with 222 delay
       buffers instead of 263 and drives them with 32 buffers instead of 52. The sixteen gates
       draw 32 uW. A trial of the tree step with the gates gave -0.16 mW.
     - -0.28 mW
     - 0
     - in P1's figure, not measured on its own (register gates +0.036 mW)
   * - P3
     - Scan chains ordered by logic region, with the always-on units' flops first in each region
       (section Resets and modes), so that few stopped registers take a toggling scan input in
       standby. The region order changes the chain links, whose hold cells count at full load.
     - 0, less any new hold cells
     - -0.07 mW
     - in P1's figure, not measured on its own
   * - P4
     - Branch gate drive and trunk. After the tree, a ``sg13g2_buf_16`` beside each branch gate
       takes the gate's loads, and the ten gates leave the root tree's leaves for two
       ``sg13g2_buf_16`` of their own on the root buffer's net, five gates each, grouped by
       location. Root-tree buffers and dummy loads left without a load are removed. Aimed at the
       insertion target (section Clock insertion). The power estimate counts the hold buffers of
       the tree step (1,152 before, 501 after, about 0.3 uW each at full load) against the two
       trunk nets (about 0.3 pF each, always on) and the ten branch buffers.
     - -0.1 mW
     - +0.1 mW
     - +0.08 mW full load, -0.09 mW standby (run of record against the run at e6cd15a)
   * - total
     -
     - -6.0 mW (20.2 mW)
     - -0.7 mW (3.38 mW)
     - -2.72 mW (23.505 mW), -0.55 mW (3.539 mW)

The first 2.0 run (*First 2.0 run at ea75859*) built P1 as a sizing of every clock buffer of the
1.2 tree, with P2 and P3, and measured 20.546 mW at full load (-5.67 mW) and 3.580 mW in standby
(-0.51 mW), 17.4% of full load. The standby estimate was a third too high. The same run reached
the far sinks up to 0.41 ns later than 1.2 and failed the port skew of ``clk_port`` and one leaf
slew, so P1 is now limited as follows: buffers that drive clock pins are sized everywhere, the
buffers above them only in the always-on tree (no branch gate ahead of or behind them), the
tree builder's delay buffers keep their size, and ``buf_4`` takes at most four times its input.
Routed trials show that most of the later insertion comes with the 2.0 placement and its tree
and not with the sizing: with only the leaves sized, the latest ``clk_core`` flop still came at
3.67 to 3.74 ns, behind a branch gate that drives 0.15 pF at a slew of 0.9 ns. A routed trial of this rule
measured 23.420 mW at full load and 3.618 mW in standby (3.599 mW with lane 0 on TRAIN only) and
passed ``signoff`` clocks and slack, with the latest sinks at 3.65 ns (flops) and 3.69 ns
(SRAMs).

The standby ratio then comes to about 16%. The clock root and the branch gates are not moved. The
tree trials with the root and gates beside ``clk_out`` (*Port registers, clock root and trunk
rule*) doubled the hold endpoints, whose cells switch at full load, and P1 alone covers the power
targets by the estimate above.

Smaller clock buffers on the upper levels make the tree slower. With ``sg13g2_buf_8`` as the tree
builder's root buffer, which puts that size on every level, the clock cells fell by 36% but the
latest sinks came 0.17 to 0.36 ns later, and with ``sg13g2_buf_4`` by 50% and 0.32 to 0.77 ns
later. Sizing after the tree keeps ``buf_16`` where a buffer drives a long wire and saves more.

Clock insertion
~~~~~~~~~~~~~~~

In 1.2 the latest sinks are 3.34 ns (``clk_core`` flops), 3.41 ns (SRAMs) and 3.21 ns (``clk_port``
flops) from ``u_afe/clk_out`` at slow after routing (DR-13, ``clock_tree`` in ``signoff/pending``).
The routed trials of P1 put the latest 2.0 sinks 0.3 ns later than that, and the paths show why.
The tree builder clusters the ten branch gates with always-on flops at the leaves of the root
tree, so a gate's clock came down five or six levels that cross the die and back, and reached the
gate 1.05 to 1.50 ns after ``clk_out`` where the root buffer beside the mux switches at 0.4 ns.
The gate of port 1, an ``sg13g2_slgcp_1``, then drove 0.15 pF at a slew of 0.92 ns and took
0.86 ns. The tree builder delays every other branch towards the latest one (224 delay buffers,
up to eight in series on the line writer's branch), so the slow branch set the insertion of the
whole tree.

P4 answers both causes after the tree is built. On the placed 2.0 database the tree step's
figures at slow, with placement parasitics, were as follows.

.. csv-table::
   :header: tree, clk_core flops, clk_core SRAMs, clk_port flops, clk_port SRAMs, hold buffers of the tree step

   "P1 (kept rule)", 3.33 ns, 3.27 ns, 3.46 ns, 3.38 ns, "1,152"
   "P1 and a buffer after each gate", 3.23 ns, 3.04 ns, 3.29 ns, 3.21 ns, "1,081"
   "P1 and P4", 2.75 ns, 2.67 ns, 2.72 ns, 2.65 ns, 501

A buffer put after each gate ahead of the tree builder was not built below (the builder builds no
tree under a buffer that roots a net), which left 136 sinks on one delay buffer, so P4 goes in
after the tree. The placement figure differed from the routed one by -0.41 to +0.26 ns in the
trials of P1, so the run of record decides. The registers at the receiver's pins stay on the root
tree (2.29 ns on the placement figure). A trunk with fewer, stronger stages on the upper signal
layers was not needed for this step and is not built.

The run of record of 2.0 (*Run of record at 6813a1c (release 2.0)*) measured the latest sinks at
2.453 ns (``clk_core`` flops), 2.452 ns (SRAMs), 2.713 ns (``clk_port`` flops) and 2.506 ns
(``clk_port`` SRAMs) at slow after routing, so DR-13 is met and every class comes earlier than in
1.2. The registers at the receiver's pins reach 2.218 ns, 0.04 ns later than in 1.2, because P1
sizes the always-on tree that they stay on.

Spare cells
-----------

The base layers carry a field of unused gates and flops, so that a functional fix found after
release can be made in the metal and via layers alone. A likely fix in this design changes a
condition in control logic, a counter or a register bit, or carries a signal a few hundred microns
to a new load. Every spare group therefore holds the cells below, 28 cells in all with its ties.

.. csv-table::
   :header: cell, in a group, use

   ``sg13g2_nand2_1``, 4, changed condition
   ``sg13g2_nor2_1``, 4, changed condition
   ``sg13g2_a21oi_1``, 2, "AND-OR-invert, a condition with a qualifier"
   ``sg13g2_inv_1``, 4, polarity
   ``sg13g2_mux2_1``, 2, "select, or a register's hold path"
   ``sg13g2_xor2_1``, 2, "compare, or a counter bit"
   ``sg13g2_buf_4``, 2, a wire across a region
   ``sg13g2_sdfrbp_1``, 2, "counter or register bit, asynchronous reset and scan"
   ``sg13g2_tielo``, 6, "shared ties, at most 8 inputs each"

The 20 gates, two flops and two buffers of a group cover a typical fix of one to two dozen gates and
a few flops from one group or two neighbouring ones. The spare flops are scan flops, because every
functional register of the chip is. A fix that uses one connects its ``SCE`` to ``scan_en`` and
splices it into the chain of the nearest chain flop on the same clock and edge (that flop's ``Q``
to the spare's ``SCD``, and the spare's ``Q`` to the next flop's ``SCD``), so that chain grows by
one flop and the scan shift simulation is given the new length.

Groups are placed by logic region. A region is the set of registers named for its units, and
every other cell belongs to the region with the most registers nearby. The count comes from two
rules. First, a region gets one group for each 1,000 of its placed cells, and one at least, placed
at the middles of equal parts of its cells. Second, further groups go to the register that is
farthest from any group, until every register of the region lies within 280 um of a group's
origin. A group is about 40 um wide, and the floorplan check holds every register within 300 um
of a group's centre. The ports' output registers along the pad rows and the line writer's
registers along the write buses need most of the second kind. With the placed counts of the run of
record of release 1.0 this gives the following.

.. csv-table::
   :header: region, registers named, placed cells (1.0), by logic, for reach, groups

   column port 0, "``u_col0``, ``u_pad_col0*``", "2,164", 2, 4, 6
   column port 1, "``u_col1``, ``u_pad_col1*``", "1,928", 2, 4, 6
   column port 2, "``u_col2``, ``u_pad_col2*``", "2,331", 2, 5, 7
   column port 3, "``u_col3``, ``u_pad_col3*``", "2,400", 2, 7, 9
   receiver, "``u_cdr*``, ``u_framer*``, ``u_deskew``", "9,780", 10, 0, 10
   pixel path, "``u_pkt_dec``, ``u_line_wr``, ``u_line_ctl``", "1,945", 2, 9, 11
   configuration, ``u_cfg_*``, 965, 1, 2, 3
   clock and reset, ``u_clk_*``, 915, 1, 1, 2
   total, , "22,428", 22, 32, 54

The 54 groups hold 1,512 cells and 20,200 um2 (374 um2 a group), 3.9% of the cell area of
release 1.0 and 0.35 points of core utilization. Their leakage at the typical corner is 4.7 nW a
group, 0.25 uW in all, against 4.05 mW of standby standard-cell power, so the standby ratio moves
by less than 0.01 points (1.1 uW at the slow corner).

The 2.0 base is placed again by the same rule, and its own placement gives 52 groups of 28 cells,
1,456 cells in all (``flow/spares.tcl`` on the placement of the run of record of release 2.0).

.. csv-table::
   :header: region, groups (1.0 and 1.1), groups (2.0)

   column port 0, 6, 5
   column port 1, 6, 6
   column port 2, 7, 7
   column port 3, 9, 9
   receiver, 10, 10
   pixel path, 11, 10
   configuration, 3, 3
   clock and reset, 2, 2
   total, 54, 52

A spare is held as follows while it is unused. Every input, a flop's ``CLK``, ``D``, ``SCD``,
``SCE`` and ``RESET_B`` included, is tied low by a tie cell of its own group. A flop is therefore
held in reset with ``Q`` low, and because its clock pin is on a tie net it is no sink of the tree.
Outputs are left open. No group is placed in the receiver macro's 40 um halo or in an SRAM's
keep-out. The spare gates, their ties and the tie nets are set dont_touch once they are joined to
the supply, which keeps them through repair (global_connect skips a dont_touch cell's pins). The
tree builder stops on a flop that is dont_touch (ODB-0370), so the spare flops are set dont_touch in
the hook that runs after the tree, and until then they are kept because no timing path or clock
reaches them.

Correctable-error change (release 1.2)
--------------------------------------

Release 1.2 adds fault cause 9 (*Rumba-RX interface*, Correctable memory errors) to the chip of
release 1.1 as a change in the signal metal and via layers. The RTL change is kept as patches under
``eco/`` and applied to a copy of the sources. The patched RTL is synthesized only to be compared
with the changed layout. The layout change starts from the final database of 1.1 and uses its spare
cells (section Spare cells). No cell is added, removed, moved or resized.

Logic
~~~~~

The patched synthesis adds six registers: the four port flags, cause 9 and FAULT_EN bit 9. Their
fan-in cones are mapped by hand onto the spare mix. Nets of the 1.1 netlist that already carry a
needed function are reused, found by comparing random-simulation signatures of every net with the
function wanted. Each port's decoder has its six syndrome bits as nets, four of them in both
polarities, and the D input of ``u_col<k>.ecc_uncorrectable`` is the read valid ANDed with the
uncorrectable decode. The configuration block has ``u_cfg_regs.write_fault_en``, the FAULT_CLR
write decode and ``reg_wr_data[9]``. So a port flag takes seven gates, and cause 9, its enable and
the new term of ``fault_core`` take nine.

.. list-table::
   :header-rows: 1

   * - cone
     - function
     - gates
     - flops
   * - port flag, each port
     - read valid and syndrome not zero and not uncorrectable
     - 3 NAND, 2 NOR, 1 AOI, 1 inverter (port 2: 2 NAND, 3 NOR), 1 buffer to drive the flag across the core
     - 1
   * - cause 9
     - any flag, or cause 9 and not (FAULT_CLR write and data bit 9)
     - 2 NOR, 2 NAND, 1 AOI, 1 inverter
     - 1
   * - FAULT_EN bit 9
     - data bit 9 on a FAULT_EN write, else held
     - 1 mux
     - 1
   * - ``fault_core``
     - its 1.1 next state, or cause 9 and FAULT_EN bit 9
     - 1 AOI, 1 inverter
     - none

Port 0's flag crosses 2 mm of the core and gets two more buffers on its way (antenna, below).

Spares
~~~~~~

Each port's gates come from the group nearest its decoder. Its flop and buffer come from the group
nearest ``u_col<k>.ecc_uncorrectable`` for ports 1 and 3, and for ports 0 and 2 from a group 25 um
farther that has a leaf with a free sink close by (``col0_0`` with the gates, ``col2_0``). Cause 9 and its logic sit in the group beside
``u_cfg_regs.fault_core``, and the enable with its mux in the next one. Four spare pins that lay
under Metal2 of nets that the change keeps could not be reached without moving those wires, so
other spares of the same groups were taken (``eco/connections.csv`` names the spares in use).

.. list-table::
   :header-rows: 1

   * - group
     - region
     - used
   * - ``col0_0``
     - column port 0
     - 3 NAND, 2 NOR, 1 AOI, 1 inverter, 1 buffer, 1 flop
   * - ``col1_0``
     - column port 1
     - 3 NAND, 2 NOR, 1 AOI, 1 inverter, 1 buffer, 1 flop
   * - ``col2_1``, ``col2_0``
     - column port 2
     - 2 NAND, 3 NOR, 1 AOI, 1 inverter; 1 buffer, 1 flop
   * - ``col3_1``, ``col3_8``
     - column port 3
     - 3 NAND, 2 NOR, 1 AOI, 1 inverter; 1 buffer, 1 flop
   * - ``pixel_3``, ``config_0``
     - pixel path, configuration
     - 1 buffer each, on port 0's flag
   * - ``clock_0``
     - clock and reset
     - 2 NAND, 2 NOR, 2 AOI, 2 inverters, 1 flop
   * - ``pixel_10``
     - pixel path
     - 1 mux, 1 flop

The change uses 49 of the 1,188 spare gates and flops (43 gates and 6 flops) in 10 of the 54
groups, and leaves 1,139 (102 flops). Ties whose every input went to logic keep an open output.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

A new flop is clocked from a leaf net of its own clock that has at most seven sinks, so that the
leaf stays within the fanout limit of 8. Port flags take ``clk_port`` leaves (``clknet_4_8_0``,
``clknet_4_13_0``, ``clknet_4_4_0`` and ``clknet_4_2_0`` of ``clk_port_regs``), and cause 9 and its
enable the ungated ``clk_core`` leaf of ``u_cfg_regs.fault_core``, which goes from 6 to 8 sinks.
Port 3's own leaf is left alone, because it is driven by ``eco_clkbuf_19091``, the capture buffer
of the worst hold path of 1.1, and port 1's because that leaf feeds the same buffer. Each reset
and scan enable comes from a buffer of the neighbours' signal that has a free load.

Every new flop is spliced into its chain after a flop of the same leaf, so that the new links see
the skew of a leaf and not of two branches. The chains grow from 1,485, 1,485 and 1,486 flops by
the six new ones.

.. list-table::
   :header-rows: 1

   * - new flop
     - after
     - before
   * - port 0 flag
     - ``u_col0.ecc_uncorrectable``
     - ``u_col0.group_q[64]``
   * - port 1 flag
     - ``u_col1.fill_slot_q[1]``
     - ``u_col1.fill_slot_q[0]``
   * - port 2 flag
     - ``u_col2.ecc_uncorrectable``
     - ``u_col2.beat_q[8]``
   * - port 3 flag
     - ``u_col3.bank_q``
     - ``u_col1.cfg_index_q[1]``
   * - cause 9
     - ``u_cfg_regs.fault_core``
     - FAULT_EN bit 9
   * - FAULT_EN bit 9
     - cause 9
     - ``u_clk_mon.lanes_locked_q``

Routing
~~~~~~~

A changed net is one whose pins change: the 49 new nets, the reused nets that gain a load, the
nets whose pin moves to a new flop (chain links and the old D net of ``fault_core``), and the tie
nets that lose their inputs. The connection table gives 135. Only those nets are routed, in full,
and every other wire must come out unchanged, which bounds the rerouted nets at 135. The router
misreads the wiring of this database (DRT-1010 at off-grid macro and pad pins) and stops in its
pin-access step on the database read from its own file, so the change is routed on a copy read
from DEF, with every other net held as special wiring, and the routed database then takes back
the held wires unchanged. Signals use Metal2 to Metal5 and the clock leaves Metal3 to Metal5, as
in the flow. Metal1 changes where a new Via1 lands on a spare pin and where an old one is taken
off a tie, so Metal1 is among the changed masks. Every layer below it and TopVia1 to TopMetal2 are
held.

Hold and antennas
~~~~~~~~~~~~~~~~~

The new chain links join flops of one leaf and the flag paths cross into the core clock, so hold
is at risk only on the links, which gain no hold cell unless sign-off shows a miss. A miss is
mended with a further spare buffer or a longer wire. The worst hold path of 1.1 (+0.0015 ns at
fast, ``u_col0.line_done`` to ``u_col1.cfg_q/SCD`` through ``eco_clkbuf_19091``) has none of its
nets or leaves changed. Its slack is reported before and after the change.

The rerouted clock leaves carry a second risk, seen in the run of record of 1.2: where such a leaf
runs beside a clock wire of 1.1, it adds a few femtofarads to that wire and moves every path
behind it. Port 2's gated core clock, 38 um beside a rerouted port-clock leaf, cost the worst
setup path 30 ps (+0.647 to +0.617 ns). A later change can route its clock leaves with a wider
spacing to other clock nets.

Port 0's flag, 2 mm long, ended on one NOR input at a Metal3 ratio of 340 against 200. Diodes
would add cells, so long nets get jumpers to a higher layer next to the gate, a net still over the
ratio is routed again alone with a wider margin, and port 0's flag gets two repeaters from the
spare buffers of the groups on its way.

Speed grade
-----------

From release 2.1 one die is signed off at two speeds. Mode ``func`` is the 120 MHz grade and mode
``func132`` the 132 MHz grade, with a 33 MHz reference, a 66 MHz port clock and lanes at 6 UI a
cycle (792 Mbps). The line keeps its 2,667 core cycles, which gives 49.5 kHz at 132 MHz. Scan
shift stays at 30 MHz. The function, the pins, the die, the pad ring and every absolute budget are
those of the 120 MHz grade: 2.9 ns at the receiver macro, 7.5 ns against the forwarded clock into
10 pF at the column pins, and 250 ps setup and 50 ps hold uncertainty.

.. csv-table::
   :header: clock or bound, ``func``, ``func132``

   ``clk_core``, 8.333 ns, 7.576 ns
   "``clk_port``, ``clk_col0`` to ``clk_col3``", 16.667 ns, 15.152 ns
   ``clk_ref``, 33.333 ns, 30.303 ns
   "crossings, ``rst_n``, ``scan_in*``, ``test_mode``, ``scan_en``, ``lock``, ``fault``", 8.0 ns, 7.326 ns
   forwarded clock after the launching port edge, 12.5 ns, 11.364 ns
   column setup margin before the pad (less 7.5 ns), 5.0 ns, 3.864 ns

``constraints/func132.sdc`` sets ``speed_grade`` to 132 and reads ``constraints/func.sdc``, which
takes its periods from that grade. Each one-period bound is the core period less the setup
uncertainty, and never more than the 8.0 ns that the specification allows for ``set_max_delay``,
so the clock monitor's Gray-coded count is read within one step of the faster clock. Every
``func132`` check is a ``func`` check on a shorter period with the same absolute budgets, so the
132 MHz grade is the harder one. Synthesis, the flow's repairs and the ECO stage are driven by
it, and ``func`` and ``shift`` are checked beside it in the ECO stage and by ``signoff``.

Release 2.0 at 132 MHz
~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only crossings,timing`` with the ``func132`` mode was run on the final database of
the run of record at 6813a1c (release 2.0, netlist equal to the hand-off manifest). The
configuration reads, and crossings (10 of 10), constraints, exceptions, clocks and electrical pass
in all three modes. Only setup in ``func132`` at slow fails.

.. csv-table:: Release 2.0 in ``func132``, sign-off parasitics, ns
   :header: corner, setup, failing endpoints, TNS, hold

   slow, -0.508, 6 of 9579, -1.718, +0.062
   typical, +1.744, 0, 0, +0.064
   fast, +2.395, 0, 0, +0.046

Hold and removal are those of ``func``, because the shorter period keeps the same edges. Two
checks lose half a core period (0.379 ns): the recovery of the forwarded clock's toggle flop, a
half-period check (+2.533 to +2.154 ns at slow), and the hold at the column pins (+4.131 to
+3.752 ns at slow). The column pins lose one and a half core periods of setup (+2.758 to
+1.622 ns at ``col1_data[0]``). The port skew of ``clk_port`` is 0.349 ns against a bar of 0.5 ns,
and the status pins keep +0.885 ns against their 7.326 ns bound.

.. csv-table:: Failing endpoints of release 2.0 in ``func132`` at slow
   :header: launch, capture, slack, class

   ``u_clk_rst.lane_on_q[3]``, ``u_afe/lane_en[3]``, -0.312 ns, macro interface
   ``u_col2.queue_count_q[2]``, "``u_col2.data[1]``, ``data[4]``, ``data[6]``", "-0.508, -0.363, -0.336 ns", ``clk_core`` to ``clk_port``
   ``u_col1.queue_count_q[4]``, "``u_col1.data[6]``, ``data[4]``", "-0.138, -0.062 ns", ``clk_core`` to ``clk_port``

Each of the five crossing paths runs through four ``sg13g2_dlygate4sd3_1`` hold cells (2.73 ns on
the worst one) although its launch clock arrives after its capture clock (2.455 against 2.336 ns
at slow on the worst one). A zero-cycle hold check between two branches of one root, with the
later branch launching, needs no delay. The cells come from the flow's repairs after the clock
tree and after global routing, which time slow and fast in one mode, where the generated
``clk_port`` takes the slow latency at the fast corner. Without parasitics, the same database
gives ``u_col1.data[9]`` a fast hold slack of -0.20 ns in a session with both corners in one mode
and +0.20 ns in a session with the fast corner alone. The worst path also ends in an ``sg13g2_o21ai_1`` that drives
100 fF at a slew of 1.03 ns (1.17 ns). The lane-enable path holds a 0.67 ns hold cell ahead of an
``sg13g2_buf_1`` and an ``sg13g2_inv_1`` that each drive eight loads (0.47 and 0.90 ns).

The own checks on the same database in ``func132`` (``CHECK_MODE=func132``, period 30.303 ns, the
flow's SPEF) give the lane enables -0.100 ns at slow in ``make macro-timing`` (+0.657 ns in
``func``), an IR drop of 0.31% and 0.33% (0.28% and 0.30%), and 25.854 mW at full load and
3.891 mW in standby (3.870 mW on TRAIN only, 15.1% and 15.0% of full load) in ``make power``. The
testbench's twelve runs pass at 30.303 ns on the routed netlist (``make gatesim-final``) and on the
RTL (``make bench-rtl``), and the workload's line takes 2,666 cycles at both periods.

Hold and repair buffers of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-census`` counts the 4,093 hold and repair buffers of 2.0 (the power breakdown's class)
by the flow session whose database first holds them, and times each hold cell in sessions that
load one corner each, on the sign-off parasitics, with and without the delay of every hold cell.

.. csv-table:: Hold and repair buffers of release 2.0
   :header: cause, global placement, placement repair, tree step, global routing, ECO stage, total

   fanout, "1,424", 888, , , , "2,312"
   "slew, capacitance or wire length", 607, 37, , 60, , 704
   pad-net split and setup, , 42, , 3, , 45
   "hold, ``clk_core`` to ``clk_port``", , , 111, 75, 0, 186
   "hold, scan links", , , 211, 38, 14, 263
   "hold, within ``clk_core``", , , 345, 60, 66, 471
   "hold, within ``clk_port`` or ``clk_scan``", , , 75, 15, 19, 109
   "hold, reset release", , , 3, , , 3
   total, "2,031", 967, 745, 251, 99, "4,093"

Of the 1,032 hold cells, 466 sit on paths whose fast hold slack is positive without them: 273 of
the tree step's 745, 158 of the 188 after global routing and 35 of the ECO stage's 99. Those are the
misses that a session with both corners in one mode reads and a single-corner session does not.
183 of the 186 cells on the ``clk_core`` to ``clk_port`` crossing are of that kind, because at fast
the crossing's paths launch at 0.912 ns and capture at 1.175 ns on average (its worst hold path at
0.943 and 1.169 ns), and the launching register's
clock-to-output delay covers the difference. Within ``clk_core`` and ``clk_port``, on the scan
links and at the reset release, most cells are needed: without them, SRAM inputs behind the P2
gates, the deskew buffer, scan links from column into port registers and the removal check at
``u_sync_port`` miss hold by up to 0.40 ns at fast. The tree step's database holds 745 hold cells,
although its log reports 501 inserted.

Measures
~~~~~~~~

.. list-table:: Measures of release 2.1
   :header-rows: 1
   :widths: 6 46 24 24

   * - id
     - measure
     - estimate
     - measured
   * - S1
     - The 132 MHz grade drives the flow: ABC maps at 7,576 ps, the flow reads ``func132`` for
       its repairs, and the ECO stage repairs with ``func132`` at each corner and checks ``func``
       and ``shift`` beside it. The own checks take the mode and the testbench period as
       variables.
     - every repair sees the 7.326 ns paths; a few more cells from synthesis
     - setup in ``func132`` at slow -0.508 to +0.727 ns. The synthesized netlist equals that of
       2.0 but for source paths, because ABC maps for area and does not read the period.
   * - S2
     - Hold is repaired only where each corner has a mode of its own. The repair after the tree
       fixes setup only and is followed by a hold repair in a session of its own
       (``flow/hold.tcl``) with ``func132`` and ``shift`` as a mode for each of the slow and fast
       corners, on placement parasitics. The repair after global routing fixes setup only, and
       the ECO stage repairs the hold that routing adds for all nine scenes on extracted
       parasitics.
     - the four hold cells leave each crossing path (up to +2.7 ns); about 466 fewer hold cells
       than in 2.0
     - 2 hold cells on the ``clk_core`` to ``clk_port`` crossing against 186, both positive
       without their delay at fast, and none on its worst setup path (+0.884 ns at slow); 486 cells in the hold session and
       87 in the ECO stage, 573 against 1,032, of which 152 are positive without their delay at
       fast (466 in 2.0)
   * - S3
     - Lane enables. With S1 the setup repair sizes the two fanout-8 drivers, and with S2 the
       hold cell stays only if single-corner timing needs it.
     - -0.31 ns to about +0.5 ns
     - +0.727 ns in ``func132`` at slow, the worst path of the chip
   * - S4
     - Gate trunk nets with the root net's double spacing (design review P-4). The trunk is not
       split, because the far gates' clock pins reach the insertion target already.
     - a few hundredths of a nanosecond at the far gates
     - not measured on its own; latest ``clk_core`` flop 2.380 ns (2.453 in 2.0)
   * - S5
     - The receiver's clock output, 1.7 mm to the root mux, takes the same double spacing. In the
       first 132 MHz trial it came out at 0.205 pF at slow against the macro pin's 0.2 pF limit
       (2.0: 0.185 pF), and the ECO stage then put a buffer on it, 0.18 ns ahead of every clock
       sink.
     - some 10% less capacitance on that net, no buffer at ``clk_out``
     - 0.164 pF against 0.2045 pF on the first trial's route, no buffer
   * - S6
     - The ECO stage repairs setup to a margin of 0.2 ns, because routing the whole design again
       cost the worst path of 2.0 0.13 ns after its repair.
     - the worst path keeps at least +0.05 ns after the ECO stage's routing
     - -0.933 to +0.487 ns by three upsized cells, +0.728 ns after routing

The measured figures are those of the run of record at b079035 (*Run of record at b079035
(release 2.1)*), whose layout equals that of the second trial at e96dd0b after the ECO stage of
commit 23eda29 (*First 132 MHz trials at 3f04d9d and e96dd0b*). The counts of hold cells come
from ``make grade-census`` on that run's final database with the sign-off parasitics.

Left as they are, with their reasons:

- The forwarded-clock taps of ports 0 and 2 stay on the gate output (design review P-6). Port
  skew is judged against the same 0.5 ns bar in both modes; 2.0 keeps 0.349 ns and 2.1
  0.402 ns.
- The longest ``clk_port`` branch (eleven ``sg13g2_buf_16`` stages to ``u_col1.data[0]``) is not
  rebuilt. It sets the port skew above, and the column pins keep 1.62 ns at 132 MHz.
- No RTL is pipelined. Every failing path but the lane enable carries four hold cells, and no
  report asks for less logic depth. ``CDR_WINDOW_UI`` stays at 42 and the phase loop at 2 cycles.

In the run of record at b079035 release 2.1 meets setup and hold in ``func132``, ``func`` and
``shift`` at every corner (+0.727 ns of setup in ``func132`` at slow, +1.180 ns in ``func``,
+0.031 ns of hold at fast), and every own check passes in both grades: the macro interface, the
clock insertion (at most 2.720 ns), the power targets at 120 MHz (23.402 mW, 3.482 mW, 14.9%;
25.742 mW and 3.830 mW reported at 132 MHz) and the IR drop (0.30% at most). The figures that
moved the wrong way against 2.0, each within its bar, and their causes are in that run record.

Sign-off
--------

The chip is judged by the installed ``signoff`` command with the specification's limits for
level ``rumba_rx``, in modes func, func132 and shift. The project's own short scripts cover what the
command does not measure: the phase loop, standby power against full load, a scan shift
simulation through every chain, a four-state reset simulation in which no control output is
unknown after reset, a check of the placed floorplan against this plan (utilization, halo and
keep-outs, pin sides, SRAM orientation, chains and routing layers), and the macro-interface
timing report. Slack, drop, power and cell counts come from these runs and are kept in the run
records. A miss stays on the pending list with its figure until it is met.
