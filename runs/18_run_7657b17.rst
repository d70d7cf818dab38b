Clean-checkout run at 7657b17
=============================

``make signoff NUM_CORES=6 SIGNOFF_JOBS=6`` in a fresh clone of commit 7657b17, beside the run at
723ac9a. It judges one change: an antenna diode beside every SRAM input that logic drives.

Cause
-----

The strict antenna deck had marked the same gate in the runs at c995acb, 75284c6 and 723ac9a, the
``A_ADDR[3]`` input of ``u_col0.u_bank1.u_mem`` at a cumulative Metal2 ratio of 222.1. The flow's
own check repairs nothing there. Two earlier attempts had not changed the figure: diodes beside
the cell inputs on the receiver's nets (which removed the trim-net gate) and a run-time SRAM view
with the gate area on every layer.

Fix
---

The pre-route step places an ``sg13g2_antennanp`` beside each SRAM input whose net is driven by
logic, 416 in all, before ``detailed_placement``. Diodes that the legalizer moves more than 20 um
from their pin are removed again. 401 stayed, and the pin above was given a diode 10.5 um away.

Result
------

.. csv-table::
   :header: figure, run at 723ac9a, run at 7657b17

   strict deck, "222.1, ``u_col0.u_bank1.u_mem`` ``A_ADDR[3]``", "222.7, ``u_col0.u_bank0.u_mem`` ``A_ADDR[3]``"
   worst setup (func at slow), +0.305 ns, +0.612 ns
   worst hold (shift at fast), +0.028 ns, +0.013 ns
   placed cells, "22,599", "22,957"
   port skew in shift at slow, 0.578 ns, 0.594 ns
   ``clk_core`` insertion at slow, 3.276 ns, 3.356 ns
   standby ratio, 15.5%, 15.5%

The diodes moved the mark to the same input of the other bank of column 0, at nearly the same
ratio. The deck's properties for that gate read::

    [#m1_ratio] 0.906  [#v1_ratio] 0.359  [#m2_ratio] 221.793  [#v2_ratio] 0.899  [#m3_ratio] 0
    [#has_diode] 0  [#sum_m1_m2] 222.699
    polygon: (791.53,2504.745;791.53,2505.73;791.66,2505.73;791.66,2504.745)

The ratio is all on Metal2 and falls to zero at Metal3, where the net's diffusion joins. The two
marked gate shapes (0.13 x 0.985 and 0.13 x 0.56 um) add up to 0.201 um2, the pin's gate area in
the SRAM view (0.20085 um2), so the island holds about 44.6 um2 of Metal2. The view puts 13.08 um2
of it inside the SRAM (``ANTENNAPARTIALMETALAREA``), a ratio of 65 on its own. The routed Metal2
alone then gives about 157, under the limit of 200, which fits a flow check that leaves out the
pin's inner metal and so repairs nothing here. The diode beside the pin protects the gate only
where the router joins it on Metal2, and on this pin the diode joined above it. The next attempt is to
make the flow's repair count the inner metal, either by a repair margin that covers a ratio of 65
on the SRAM inputs or by a run-time view that moves the inner area into the gate's ratio.

The other own checks matched the run at 723ac9a, ``gatesim-final`` included, whose reset and
standby runs again reached the 900 s limit (*Clean-checkout run at 723ac9a*). ``clock-tree``
failed at slow as before.

Sign-off
--------

The verdict line::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

DRC passed 3 of 3 (6217 s, with the machine shared), LVS 26 of 26 and record 15 of 15, so the
416 diodes cost nothing at sign-off.
