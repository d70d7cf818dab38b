Always-on delay buffers
=======================

Standby power was measured for the first time on a routed netlist, with the clock tree, on the
database of *Flow of record through routing* (``make power POWER_STAGE=6_final``, typical corner,
activity from a zero-delay simulation of the routed netlist running the bench's workload and
standby runs)::

    full load: sequential 9.340, combinational 3.039, clock 16.694 mW
    standby:   sequential 1.636, combinational 0.412, clock 4.448 mW
    standby 6.496 mW of full load 29.074 mW: 22.3% (limit 18%)

The 17.7% measured on the synthesized netlist had ideal clocks. In standby 180 clock nets still
toggle at 120 MHz, and 102 of them are delay buffers (``delaybuf_*_clk_core``). The tree builder
balances the ungated part of the core tree, which reaches only the always-on registers near the
receiver macro, against the gated branches that cross the die to the SRAMs. It did so with 262
delay buffers, 115 of them ahead of every clock gate: 20 between the root mux and the ungated
register tree, and chains of 4 to 19 ahead of the enable gates of the always-on units.

Two settings of the tree builder did not help. ``-delay_buffer_derate 0`` still gave 262 delay
buffers (``CTS-0036 inserted 262 delay buffers``, from the latency balancing across the gates),
and a buffer distance of 250 um in place of 100 um cut the longest insertion at placement only
from 3.24 to 3.08 ns. Neither is kept.

``flow/post_cts.tcl`` now removes the delay buffers that lie ahead of every clock gate before
the timing repair. The always-on registers are then clocked earlier than the gated ones, which
the repair answers with hold cells on the paths between them. The flow was run again from the
placed database with this change (``build/flow3``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - delay buffers removed / left
     - 0 / 262
     - 112 / 147
   * - standby / full load (typical)
     - 6.496 / 29.074 mW, 22.3%
     - 4.529 / 27.085 mW, 16.7%
   * - standby clock power
     - 4.448 mW
     - 2.441 mW
   * - func setup / hold at slow, extracted
     - +0.103 / -0.087 ns
     - +0.484 / -0.120 ns
   * - func hold at fast, extracted
     - -0.098 ns, 38 endpoints
     - -0.104 ns, 30 endpoints

The power figures before the change are those of the route1 database above, and the timing
figures before it are from the same flow run without the change (``build/flow2``). The timing
figures are from the ECO stage's own extraction, before its repairs. The flow's
reports read 0.00 ns setup after routing, and detailed routing needed four antenna rounds.
