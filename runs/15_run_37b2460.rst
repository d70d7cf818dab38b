Clean-checkout run at 37b2460
=============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 37b2460, the first run
with the falling-edge forwarded-clock taps of 9427056 and the antenna changes of 37b2460 (the
SRAM view with its inputs' gate area on every layer, and a diode beside every cell input on the
receiver's input nets). It decided one fault in the ECO stage and reached no verdict.

Flow
----

The flow ran to GDS. The pre-route step placed 18 antenna diodes and dropped 8 whose nearest
legal site lay more than 20 um from the gate, and global routing ended with no overflow.
Detailed routing and the flow's antenna repair converged.

ECO stage
---------

The ECO stage stopped before its first repair round with ``invalid command name "NULL"``. It
sourced the flow's pre-route hook to set the global-route layer adjustments, and that hook also
places the receiver-net diodes, so on the routed database it ran the diode placement a second
time and stopped there. Commit 75284c6 sets the layer
adjustments in the ECO script itself and no longer sources the hook.

The ECO stage was then run again on the same routed database with 75284c6. It repaired and
routed the database (hold at the fast corner in shift +0.028 ns on the ECO's own estimate) and
was extracting parasitics when the machine was shut down. Because a commit was pulled into the
clone during the run, this run could not be a run of record in any case, and its figures are
not used elsewhere.

What it gained
--------------

The ECO fault was found and fixed before the run of record. The port skew and the strict
antenna deck were not judged on a routed database in this run; the clean-checkout run at
75284c6 judges them.
