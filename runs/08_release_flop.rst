Forwarded-clock release flop
============================

The run *Flow of record through routing* ended with the port reset's recovery into the
forwarded-clock toggle flops as its only setup miss. Each ``clk_fwd`` now has a rising-edge
release flop beside its toggle flop, and the toggle flop leaves reset from it one core cycle
after the port logic (*Rumba-RX implementation plan*, Clocks). The same pass changed the shift
constraints and the bound on ``lock`` and ``fault``. The flow was run from a clean build folder
to GDS (``make gds NUM_CORES=8``, 46 minutes), and sign-off was run on the routed database for
the layout and timing checks (``--only placement,macros,grid,routing,antenna,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions``).

The recovery miss is gone. The release flop's own path has 2.32 ns of slack at the slow corner::

    Startpoint: u_col3.u_fwd.release_q$_DFF_PN0_
    Endpoint: u_col3.u_fwd.clk_out$_DFFE_NN0P_
    2.32   slack (MET)

.. list-table::
   :header-rows: 1

   * - item
     - *Route trial*
     - this run
   * - func setup, slow
     - +0.074 ns
     - -0.019 ns (1 endpoint, ``u_col3.queue_q[4]`` to ``u_col3.data[4]``)
   * - func hold, slow / typical / fast
     - -0.041 / -0.003 / -0.066 ns
     - -0.061 / -0.056 / -0.064 ns
   * - shift forwarded-clock output setup
     - -5.50 ns
     - met
   * - shift ``rst_n`` removal
     - -4.29 ns
     - not timed, ``rst_n`` held high
   * - shift hold, slow
     - -3.89 ns (``scan_in``)
     - -2.77 ns (``u_clk_mon.loss_q`` to ``u_clk_mon.u_sync_loss.stage1_q/D``)
   * - ``clk_scan`` port skew
     - 3.14 ns
     - 0.76 ns (limit 1.0)
   * - clock-pin slew, typical
     - 156 ps
     - 185 ps (``u_line_wr.wb_en[1]``)
   * - routing shorts
     - 
     - 4 (AVDD and AVSS bond pads not on their nets)

The flow's own reports read -0.68 ns setup after routing, against -0.019 ns at sign-off. The
flow times both corners in one session, where the generated ``clk_port`` takes the slow
latency up to its gate at the fast corner too, so hold repair put sixteen delay cells into
``u_col3.queue_q[4]`` to ``u_col3.data[4]``. In a session with the fast corner alone, that
path has 0.82 ns of hold slack.

The first form of ``shift.sdc`` took the scan and column budgets from the mean clock arrival.
Sign-off failed it (``input_delay/shift: [4.241, 14.24] ns against the pin edge``), because the
specification times those pins against the ``ref_clk`` pin. The budgets are now against the pin
edge, and the scan-input hold that this brings back is repaired in the ECO stage, which times
the shift mode. The bound on ``lock`` and ``fault`` is taken from their registers, since the
4 mA pad alone takes 5.6 ns into 5 pF at the slow corner.

Still open after this run: shift hold, clock-pin slew, the bond-pad shorts, standby power and
the 62 port terminals on the bond pads' TopMetal2 (see ``signoff/pending``).
