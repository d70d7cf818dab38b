Analog supply and static drop of the core grid
==============================================

This run connects the receiver macro to its own AVDD and AVSS pads and estimates the static drop
of the core grid at placement. Both were run on a fresh build with ``NUM_CORES=4``, first with the
grid as it stood and then with the analog straps.

Analog supply
-------------

AVDD and AVSS are supply nets of their own. ``flow/analog_supply.tcl`` is sourced by
``flow/pdn.tcl`` before ``pdngen`` runs. It finds the four pads of the pad table whose function is
AVDD or AVSS, puts each pad's pin ``pad`` on its net and draws one strap from each pad to one of
the macro's supply ports. The core grid never takes these nets.

``sg13g2_IOPadAnalog`` has no supply pin for the core side. Its pins are ``pad``, ``padres``,
``vdd``, ``vss``, ``iovdd`` and ``iovss``. The pin ``pad`` has a second port on the core edge,
24.77 um wide on Metal2 and Metal3, and the straps start there. ``padres`` is a Metal2 pin
0.29 um wide behind the kit's secondary protection resistor (587 ohm, ``rppd``), so it cannot
carry supply current. ``vdd`` and ``vss`` are the pad ring's core rails and stay on VDD and VSS.

Every strap is 10 um wide. It leaves its pad on Metal3, climbs to Metal5 through Via3 and Via4
arrays of 21 x 21 cuts in the 18 um gap between the pads and the ring, passes under the
TopMetal1 and TopMetal2 ring and turns toward its port in one of two columns, 15 um either side
of the halo's west edge. It ends inside the 20 x 10 um Metal5 port. Pads and ports lie in the same
order, and the columns are chosen so that no two straps cross.

.. list-table::
   :header-rows: 1

   * - pad
     - net
     - pad port centre, y (um)
     - macro port centre, y (um)
     - column x (um)
   * - ``u_pad_avss0``
     - AVSS
     - 363.49, rising to 407.14 in the gap
     - 453.14
     - 399.8
   * - ``u_pad_avdd0``
     - AVDD
     - 448.49
     - 481.14
     - 369.8
   * - ``u_pad_avss1``
     - AVSS
     - 533.49
     - 509.14
     - 369.8
   * - ``u_pad_avdd1``
     - AVDD
     - 618.49
     - 537.14
     - 399.8

Under the ring each Metal1 rail has a via stack up to TopMetal1, with pads on Metal2 to Metal5,
so a strap crossing a rail's end would short to VDD or VSS. The 141 short rows between the core's
west edge and the halo (29.3 um wide, 0.016 mm² in all) are therefore removed before the grid is
built. With those rows kept, ``pdngen`` left the rails under the straps unconnected and stopped::

    [WARNING PDN-0178] Remaining channel (355.2000, 396.6800) - (384.4800, 419.8000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

``u_pad_avss0`` lies below the halo, in front of the full rows under the macro, so its strap rises
in the gap first and crosses the ring above them. The Metal3 end of each strap on its pad is also a
pin of its net. Without a block pin ``check_power_grid`` stops with ``PSM-0025 AVDD does not
contain any terminals``.

Checks
------

``scripts/check_placed.tcl`` now runs ``check_power_grid`` on AVDD and AVSS as well, and checks
that no AVDD or AVSS shape touches a shape of another supply net on the same layer (a via counts
with its outline on both its metals). On the placed database::

    pass  check_power_grid AVDD
    pass  check_power_grid AVSS
    pass  AVDD and AVSS straps drawn (40 shapes)
    pass  AVDD and AVSS touch no other supply net ()

The check was seen to fail on a copy of the placed database with one AVSS Metal5 box added at
(322, 380) to (360, 390) um, across the ring's via stacks::

    FAIL  AVDD and AVSS touch no other supply net (AVSS/VDD on Metal5 at (338.7, 381.15), ...)
    make: *** [Makefile:47: check-placed] Error 1

Static drop
-----------

``make ir`` runs ``flow/ir_drop.tcl`` on ``$(STAGE).odb`` (default ``3_place``) with the typical
Liberty, ``constraints/func.sdc`` and placement parasitics, and runs ``analyze_power_grid`` on
VDD and VSS. It fails when either rail drops more than 3% of 1.2 V.

Power comes from one activity of 0.12 against ``clk_core`` on every net (``IR_ACTIVITY``), at
which the standard cells draw 16 mW. The workload's full load lies between 13.6 and 17.9 mW in the
run record Standby and full-load power of the first netlist. The SRAMs draw their own Liberty power at the
same activity, about 21 mW, three times the plan's 7 mW. The estimate is therefore on the high
side. The receiver macro is on AVDD and AVSS and draws nothing from the core grid. The pads stay
on the core nets, because the straps from the ring to the pad ring land on their rails, and each
pad is given the negative of its own Liberty power, since PSM adds a set power to the Liberty
figure.

The nets are fed only at the five VDD and five VSS pads on the south and west edges. For each pad,
the feed points are the net's TopMetal2 straps from the core ring onto the pad ring within 80 um
of the pad (11 points for VDD, 21 for VSS), written as ``-vsrc`` files. Nothing is fed at the north
and east pads. Layer resistance is the platform's ``set_layer_rc`` for Metal1 to Metal5 and the
vias, and the technology LEF's for TopMetal1 and TopMetal2.

.. list-table::
   :header-rows: 1

   * - figure
     - before (no analog straps)
     - after
   * - standard-cell power (mW)
     - 15.84
     - 15.98
   * - SRAM power (mW)
     - 21.12
     - 20.54
   * - VDD worst drop
     - 3.29 mV, 0.27%
     - 3.25 mV, 0.27%
   * - VSS worst drop
     - 9.38 mV, 0.78%
     - 6.72 mV, 0.56%

::

    ir VDD worst drop 3.25 mV, 0.27% of 1.2 V, limit 3.0%: pass
    ir VSS worst drop 6.72 mV, 0.56% of 1.2 V, limit 3.0%: pass

The worst VDD point lies in the core at (1115, 994) um. The worst VSS point is the root clock mux
``u_clk_rst.u_root_mux`` at (935, 657) um, just east of the halo. The halo cuts the VSS TopMetal1
strap at x = 900 um, so the rails there are fed from the strap at x = 976 um alone. Before the
change the mux sat at x = 928 um, farther from that strap, which accounts for the higher figure.

The grid was left as it is in ``flow/pdn.tcl``, since both rails are well inside the limit.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch for each net (um)
   * - TopMetal1, TopMetal2
     - ring, 2 um apart, 4.5 um from the core
     - 5.0
     - 
   * - TopMetal1
     - vertical straps
     - 8.0
     - 75.6
   * - TopMetal2
     - horizontal straps
     - 8.0
     - 75.6
   * - Metal5
     - straps over each SRAM
     - 2.4
     - 12.0
   * - Metal1
     - rails
     - 0.44
     - one row

These straps are denser than the plan's 10 um at 150 um (p / w = 9.5 against 15). At ten times the
activity (118 mW of standard cells and 60 mW of SRAMs, about 150 mA) the grid before the change
still held VDD to 16.6 mV (1.38%) and VSS to 21.0 mV (1.75%). At an activity of 4 (381 and
162 mW) the target failed as it should::

    ir VDD worst drop 52.90 mV, 4.41% of 1.2 V, limit 3.0%: FAIL
    ir VSS worst drop 47.60 mV, 3.97% of 1.2 V, limit 3.0%: FAIL
    make: *** [Makefile:141: ir] Error 1

CI
--

``make ci-place ci-floorplan-check`` passed on the build with the analog straps (``0 failed`` in
both modes and in the floorplan check). The early sign-off run on its ``3_place.odb`` ended with
``SIGNOFF PARTIAL``, with lock, exceptions, constrained and sdc passed. An early run does not
judge the grid.

Not checked
-----------

- The lane nets are not routed yet. They reach their Metal5 pins past the AVDD strap from
  ``u_pad_avdd1``, which leaves 20 um free between its column and the macro.
- Neither the straps nor their via arrays have been through the kit's DRC deck, and LVS of AVDD
  and AVSS waits for the macro's layout.
- The drop on AVDD and AVSS was not estimated.
- This is the project's own estimate. Sign-off's ir check uses the workload's power with extracted
  parasitics, and feeds each net at its block pins on pads.
