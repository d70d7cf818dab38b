RTL freeze
==========

The RTL is frozen at commit 5f034ca. The first sign-off pass called for one RTL change, the
release flop of each forwarded-clock toggle flop (run *Forwarded-clock release flop*, from the
recovery miss ``u_clk_rst.u_sync_port.stage2_q`` to ``u_col2.u_fwd.clk_out``, -0.11 ns after
routing). No report of that pass asks for another. The other misses of the pass are in the
layout, the flow or the sign-off command.

At the freeze the bench passes every run on the RTL, coverage passes at 90% of lines and
branches, and mutants are caught at 28 of 30 and 19 of 20 (run *First sign-off pass*). Coverage
has run in CI since the first landing of the bench. A later RTL change needs a reason from a
report, a review or a failing test, and is named in its commit.

The outline is fixed with the freeze.

.. csv-table::
   :header: figure, value (um)

   die, "0 0 3100 3100"
   core, "355.2 355.32 2745.12 2744.28"
