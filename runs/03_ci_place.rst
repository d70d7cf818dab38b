Placement checks for CI
=======================

``make ci-place`` runs synthesis, the floorplan (pad ring, macros, grid and
scan swap) and placement through detailed placement, and then
``scripts/check_placed.tcl`` on ``3_place.odb`` in one OpenROAD session for
each mode. ``make ci-floorplan-check`` runs ``scripts/check_floorplan.py`` on
the same database. Both take the build folder from ``BUILD``.

The check fails with exit status 1 on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - constraints that match nothing
     - every object query in ``func.sdc`` and ``shift.sdc`` goes through a
       helper that stops the read on an empty match, and any STA warning
       while the file is read fails too
   * - unconstrained endpoints
     - ``check_setup -unconstrained_endpoints``, less the forwarded clock
       ports and the analog lane pins, and less endpoints that keep a setup
       check where only the hold check is cut
   * - clocking
     - register pins with no clock or several clocks, generated clocks
       without a source, combinational loops
   * - macros
     - fixed, inside the core, on the 5 nm manufacturing grid, in the
       floorplan's orientation (``rx_afe`` and bank 0 in R0, bank 1 in MX),
       overlapping no other macro and no pad, bond pad or pad filler
   * - placement and supplies
     - every instance placed, every power and ground pin on a supply net,
       ``check_power_grid`` on VDD and VSS

The first run of the check found 2,829 placement buffers with no supply
connection, because the flow connects new cells only at its final step.
``flow/place_supply.tcl`` now runs ``global_connect`` after detailed
placement.

Run time
--------

From a clean build folder with ``NUM_CORES=4``, while a second flow run
shared the machine, ``make ci-place ci-floorplan-check`` took 10 min 20 s:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - synthesis
     - 38
   * - floorplan, macros, tap rows, grid, scan swap
     - 36
   * - global placement with scan stitch
     - 232
   * - repair and detailed placement
     - 138
   * - ``check_placed.tcl`` in both modes, ``check_floorplan.py``
     - 176

Most of the checks' time goes into ``check_power_grid``.

Bad inputs
----------

Each bad input was made in ``build/flow2/bad`` from the placed database and
checked with the target::

    sed 's#u_gate_port.u_icg/GCLK#u_gate_prt.u_icg/GCLK#' constraints/func.sdc > build/flow2/bad/func_misspelled.sdc
    grep -v "add_delay \[found ports col_load\]" constraints/func.sdc > build/flow2/bad/func_no_col_load.sdc
    cd build/flow2/bad && GOOD_ODB=../results/ihp-sg13g2/rumba_rx/base/3_place.odb openroad -exit macro_overlap.tcl
    make check-placed BUILD=$PWD/build/flow2 CHECK_SDCS=build/flow2/bad/func_misspelled.sdc
    make check-placed BUILD=$PWD/build/flow2 CHECK_ODB=build/flow2/bad/macro_overlap.odb CHECK_SDCS=constraints/func.sdc

``supply_open.tcl`` and ``grid_open.tcl`` were run like ``macro_overlap.tcl``.

.. list-table::
   :header-rows: 1

   * - input
     - made by
     - result
   * - ``func.sdc`` with ``u_gate_port`` spelled ``u_gate_prt``
     - ``sed``
     - ``FAIL func_misspelled.sdc reads without error (... func.sdc: no pins
       matches u_clk_rst.u_gate_prt.u_icg/GCLK)``
   * - ``func.sdc`` without the ``col_load`` output delays
     - ``grep -v``
     - ``FAIL every endpoint constrained in func_no_col_load.sdc (col_load)``
   * - ``u_col1.u_bank0.u_mem`` moved onto ``u_col0.u_bank0.u_mem``
     - ``macro_overlap.tcl`` (``setLocation``)
     - ``FAIL u_col0.u_bank0.u_mem overlaps no macro or pad
       (u_col1.u_bank0.u_mem)``, and the same for the other
   * - VDD pin of ``u_col2.u_fwd`` disconnected
     - ``supply_open.tcl``
     - ``FAIL every power and ground pin on a supply net
       (u_col2.u_fwd.clk_out$_DFFE_NN0P_/VDD)``
   * - the 162 vias from the Metal5 straps of ``u_col0.u_bank0`` to TopMetal1
       removed
     - ``grid_open.tcl``
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``,
       ``FAIL check_power_grid VDD``

Each ended with ``make: *** [Makefile:45: check-placed] Error 1``. Removing the
four VDD ring shapes alone did not fail ``check_power_grid``, because the
straps still join each other. A shape cut off from the grid is what it
reports.

Generated cases
---------------

``make check-cases`` runs the model's self-test, regenerates every case and fails when the result
differs from the committed files. In a scratch clone, one committed word of
``tests/cases/errors/port0.hex`` was changed by hand and committed, and the target then ended
with ``make: *** [Makefile:89: check-cases] Error 1`` after ``git diff`` listed the file.

Not covered
-----------

The check reads the slow corner only, and it judges neither slack nor slew.
Placement legality of the standard cells is left to the detailed placer's own
report.
