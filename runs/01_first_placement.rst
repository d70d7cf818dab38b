First placement
===============

The first full RTL was synthesized, floorplanned and placed with the pad
ring, macro placement, power grid, scan swap and scan stitch in
``flow/``. Before the RTL existed, the same scripts had been run on a
throwaway top with the same pads, receiver macro and eight line buffer
macros, which found three script faults (``place_pad`` takes the pad's lower
edge, ``place_bondpad`` takes one list of instances, and a port's net also
reaches its bond pad).

Synthesis
---------

Synthesis gives 15,963 instances, 15,866 of them standard cells. It holds
4,338 registers and 195 clock gates, of which 183 were inferred by
``clockgate`` and had their test pins moved onto ``test_mode`` after the
floorplan::

    scan flops: 4338, flops left unswapped: 0
    clock gates moved onto test_mode: 183

The stock tie repair put one tie cell on every tied macro pin (1,722
``sg13g2_tielo`` and 533 ``sg13g2_tiehi``). It was replaced by
``flow/tie_share.tcl``, which shares each tie over at most 8 neighbouring
pins of one macro (259 tie cells).

The count is about half the plan's 31,000 placed cells at a decision window
of 24 UI. Because the window is an RTL parameter, it is left to the RTL.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells placed
     - 17,727 (14,967 without buffers)
   * - utilization, cells and macros over the core
     - 31.6%
   * - floorplan check
     - 0 failed
   * - ``check_power_grid`` VDD, VSS
     - all shapes connected

Slack at the slow corner, with ideal clocks, by path group (func):

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ns)
   * - ``clk_core``
     - 1.957
   * - ``clk_port``
     - 2.667
   * - ``clk_ref``
     - 6.882
   * - asynchronous (recovery)
     - 1.352
   * - ``clk_col0`` to ``clk_col3`` (column outputs)
     - -1.575

The column outputs are timed against the forwarded clock at its pin. With
ideal clocks the data path carries the 30 mA pad (4.35 ns into 10 pF) while
the forwarded clock, which leaves through an identical pad, is taken at 0, so
these groups only read true once the tree is built. Counting the clock's own
pad and toggle flop, ``col2_data[1]`` has about 3.8 ns of setup margin.

Faults found
------------

Two faults showed in the electrical and shift reports::

    u_scan_mux0/S                           2.51   16.81  -14.30 (VIOLATED)
    _22564_/SCE                             2.51   16.69  -14.18 (VIOLATED)

    Startpoint: rst_n (input port)
    Endpoint: u_col3.data[1]$_DFF_PN0_
     11.600   data arrival time
     -4.379   slack (VIOLATED)

``test_mode`` drives every clock gate's test pin and the scan-out muxes, but
held by case analysis in the flow it was never buffered (16.8 ns of slew). In
shift the reset synchronizers are bypassed, so ``rst_n`` reaches every
register directly, and that path had never been repaired either. The flow's
constraints now leave ``test_mode`` free as well as ``scan_en``, bounded like
an asynchronous input, and shift mode times ``rst_n`` against the scan clock
as the tester drives it. See the next record.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on this placement. On a copy with the
receiver macro moved 30 um west and ``u_col2.u_bank0.u_mem`` turned to R180
it fails with exit status 1::

    FAIL  u_afe inset 39.6 um west, 71.8 um south, at least 60.0
    FAIL  no VDD or VSS shape within 40.0 um of u_afe (221 found: ...)
    FAIL  port 2: bank 0 R180 (R0), bank 1 MX (MX)
    8 failed
