Port registers, clock root and trunk rule
=========================================

The clean-checkout run failed ``clocks`` in shift at the slow corner with a port skew of 1.55 ns
against 1.0 ns, and missed the 3 ns insertion of *Rumba-RX design review*, DR-13. This run
traced the skew to the tree above the port registers, tried a clock root built by script at
the receiver macro, and built the trunk with a non-default rule. Every variant below was run as
the flow's tree step (``make cts``, 4 threads) from a placed database of the current scripts and
timed at the slow corner with placement parasitics.

Port skew
---------

In shift every port register is on ``clk_scan``. ``signoff`` on the database of record of the
previous run (``--only clocks``) gave::

    fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.5495 ns (at most 0.99999),
         u_col1.u_fwd.clk_out$_DFFE_NN0P_/CLK at 4.911, mean 3.361; 2 of 47 port registers over

The forwarded-clock toggle flop of a column port is clocked from the column branch
(``u_clk_rst.u_gate_col<k>``), whose registers the tree builder delays to the core tree's
latency. Its path at slow with that run's SPEF::

    0.807   20.277 v u_clk_rst.u_gate_col1.u_icg/GCLK (sg13g2_slgcp_1)
    0.402   20.679 v delaybuf_147_clk_core/X (sg13g2_buf_16)
    ...     (five more delay buffers, 0.11 ns each)
    0.111   21.364 v clkbuf_regs_9_clk_core/X (sg13g2_buf_16)
    0.169   21.854 ^ _17602__7268/Y (sg13g2_inv_1)

The port's data and load flops are on the port clock's own tree, about 1 ns earlier. The other
registers over the limit were the ends of the scan chains. The first flop of a chain captures
``scan_in`` and its last drives a column pin through the scan-out mux, so both are port
registers, and the location order had put core registers there (``u_cfg_dec.in_payload[2]`` at
2.58 ns).

Two changes fix the structure at the port registers.

- ``flow/post_cts.tcl`` gives the toggle flop and the release flop of each forwarded clock a
  buffer of their own, fed from their branch at the point whose arrival matches the mean of the
  port's data flops, less 0.35 ns for the buffer and the inverter. The release flop moves with
  the toggle flop, so the half-period recovery path between them keeps its margin.
- ``flow/scan_stitch.tcl`` starts each chain on a forwarded-clock toggle flop (the fourth one
  follows the first head) and ends it on the data flop of the pin that its scan-out mux drives.
  Each chain still holds its falling-edge flops first.

The flow's log of the kept variant::

    forwarded clock 0 tapped at u_clk_rst.u_gate_col0.gclk_regs (2.426 ns against a port mean of 2.859 ns)
    forwarded clock 1 tapped at delaynet_150_clk_core (2.483 ns against a port mean of 2.859 ns)
    forwarded clock 2 tapped at u_clk_rst.u_gate_col2.gclk_regs (2.424 ns against a port mean of 2.859 ns)
    forwarded clock 3 tapped at delaynet_76_clk_core (2.465 ns against a port mean of 2.859 ns)
    scan chain 2: 1486 flops, u_col0.u_fwd.clk_out$_DFFE_NN0P_ to u_col2.data\[0\]$_DFF_PN0_
    scan chain 0: 1485 flops, u_col1.u_fwd.clk_out$_DFFE_NN0P_ to u_col0.data\[0\]$_DFF_PN0_
    scan chain 1: 1485 flops, u_col2.u_fwd.clk_out$_DFFE_NN0P_ to u_col1.data\[0\]$_DFF_PN0_

The spread below is the largest distance of a port register's ``clk_scan`` arrival from the
mean of all port registers, read with OpenSTA in shift at slow. It is a working figure for
comparing variants and is not the sign-off check, which counts arrivals from a different
reference (its mean was 0.69 ns lower on the same database).

.. csv-table::
   :header: database, port registers, spread (ns), farthest

   previous run of record, routed and extracted, 47, 1.48, scan chain head at 2.58 ns; forwarded clock of port 1 at +1.13 ns
   taps only (chains as before), 47, 1.70, scan chain heads; every forwarded clock within 0.3 ns
   taps and chain ends (kept), 45, 0.07,

Clock root at the receiver
--------------------------

The tree builder moves the root mux and the branch gates to the centres of their sinks: the mux
stood at (938, 654) um beside ``u_afe/clk_out`` after placement and at (1585, 1546) um after the
tree. As the structural attempt for DR-13, ``flow/pre_cts.tcl`` placed the mux and the ten
branch gates beside the macro's clock pin and held them there (``FIRM``), and the post-tree
script then put an ``sg13g2_buf_16`` after each gate. Neither was kept.

.. csv-table::
   :header: tree, clk_core max (ns), clk_port max (ns), hold endpoints after the tree
   :widths: 40, 15, 15, 20

   gates where the tree builder puts them (kept), 3.027, 3.584, "1,388"
   "root and gates at the receiver, no gate buffer", 5.222, 4.305, "3,481"
   "root and gates at the receiver, a buffer after each gate", 3.607, 3.836, "2,663"

Without a buffer the single-drive gate took 1.15 ns into the trunk (0.398 pF, 2.37 ns slew). With
one, the trunks still cross the die from the southwest corner. The latest port flop lies 3.8 mm
of Manhattan distance from ``u_afe/clk_out``, and the buffered trunk covers about 0.6 ns a
millimetre at 200 um stages, so with the mux, the root buffer, the gate and the last level the
far registers cannot come under about 3.3 ns from this source. The 87 registers at the
receiver's own pins, which DR-13 protects, reach at most 2.24 ns (``make clock-tree`` on the
database of record of the previous run), and ``scripts/clock_tree.tcl`` now reports them on a
row of their own.

Trunk rule
----------

The tree had been built with ``-apply_ndr none`` because repair after the tree was known to stop
with ODB-0445 on the root's rule. With ``-apply_ndr half`` the tree builder gave the upper half of
each tree's levels (540 nets) a rule of double spacing at default width, for example::

    CTS_NDR_0 Metal2 width 200 spacing 420 (default 200 and 210, nm)

Repair after the tree and the global-route step's repair both ran without ODB-0445. Global
routing of the kept variant::

    Total          4115423        222486            5.41%             0 /  0 /  0

The rule is kept. Its effect on detailed routing and on DRC is judged in the next run.

Not done
--------

The working spread figure is an own reading, so the sign-off check on the next routed database
decides the port skew. Insertion above 3 ns on the far column registers remains after four
attempts, with the cause given above.
