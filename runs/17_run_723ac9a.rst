Clean-checkout run at 723ac9a
=============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 723ac9a, with nothing
changed during the run. Its flow inputs are those of 75284c6, and the pending row for port skew
was gone. A second run (*Clean-checkout run at 7657b17*) shared the machine from its seventh
minute on, and the run took 192 minutes, of which DRC took 6648 s against 2812 s alone.

Sign-off
--------

The verdict line::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

Only the four ``tool:`` rows stay open, with the same lines as before. Every figure of the
command matched the run at 75284c6 to the last digit (setup +0.304655 ns, hold +0.027571 ns,
port skew in shift 0.57784 ns, cell area 511,006 um2), so the flow repeats exactly at 8 threads.
DRC passed 3 of 3, LVS 26 of 26, clocks 10 of 10 and record 15 of 15.

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, pass
   ``phase-loop-final``, "pass, 2 cycles"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops"
   ``macro-timing``, pass at slow and fast
   ``check-floorplan``, "pass, utilization 33.6%"
   ``check-layers``, pass
   ``clock-tree``, "fail at slow, as in the run at 75284c6 (3.276 ns on ``clk_core`` flops)"
   ``power``, "pass, 4.042 of 26.125 mW, 15.5%"
   ``ir``, "pass, 0.36% and 0.31%"
   ``gatesim-final``, "fail, 4 of 6 runs: resets and standby gave no result in 900 s"
   ``antenna-strict``, "fail, the same SRAM input at 222.1"

The two gate-level runs that failed were stopped by the script's time limit of 900 s for each
run, before they had printed anything. The reset and standby tests simulate 554 and 433 us, and the
routed netlist ran at about 0.4 us a second with the machine shared (the workload test, 303 us in
758 and 834 s), so they would have needed about 1,400 and 1,100 s. Commit 93aa798 raises the
limit to 3,600 s a run.

Hand-off
--------

``make handoff`` collected the 11 views.
