Clock root and post-route repair
================================

The first sign-off pass missed the 3 ns insertion of *Rumba-RX design review*, DR-13, by up to
1.23 ns, and left six slew violations and one antenna violation that appeared only after the ECO
stage's full reroute. This run traced both to their causes in the database of that pass
(``build/flow3``) and changed the post-tree script and the ECO stage.

Insertion
---------

The latest ``clk_core`` path of the first sign-off pass, at the slow corner with its SPEF
(``report_checks -format full_clock_expanded``)::

    Fanout  Cap    Slew   Delay   Time
     1    0.135  0.000  0.000   0.000 ^ u_afe/clk_out (rx_afe)
     2    0.162  1.020  0.866   0.906 ^ u_clk_rst.u_root_mux.u_mux/X (sg13g2_mux2_1)
     2    0.046  0.081  0.374   1.310 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)

The placer puts the root mux near the die centre, close to the tree's root buffer. The mux also
drives the always-on register tree near the receiver macro, about 950 um away, and its 1 ns
output slew slowed the next buffer as well. The port clock's trunk then crossed the die in 16
buffers of about 0.1 ns each, at the 100 um buffer distance.

``flow/post_cts.tcl`` now puts an ``sg13g2_buf_16`` beside the mux that takes its whole load. It
does so after the tree, because the tree builder left a buffer inserted before it unbuffered
(one net with 193 sinks). The buffer distance is 200 um. At that distance the tree builder left
three subtree roots with 16 and 32 sinks, so the post-tree script now halves such a net's loads
by location until each group has at most 8 and gives each group a buffer.

Each variant was built from the placed database of the first sign-off pass and timed with
placement parasitics at the slow corner (``scripts/clock_tree.tcl`` with the SPEF replaced by
``estimate_parasitics -placement``):

.. csv-table::
   :header: tree, clk_core max (ns), clk_port max (ns), note

   first sign-off pass (100 um), 3.889, 4.390,
   root buffer at 100 um, 3.239, 3.739,
   root buffer at 200 um, 3.093, 3.466, three nets over a fanout of 8
   "root buffer at 200 um, wide nets split (kept)", 3.093, 3.466, fanout at most 8
   every delay buffer removed, 3.413, 3.369, not kept
   a buffer after each branch gate, 3.033, 3.377, "not kept: 955 hold buffers after the tree, against 108"

Routed and extracted, the kept tree gave 1.20 to 3.49 ns on ``clk_core`` and 2.65 to 3.26 ns on
``clk_port`` (``make clock-tree`` on the ECO database of the clean-checkout run at commit
90a3a83, described below), against 2.17 to 3.77 ns and 3.56 to 4.23 ns in the first sign-off
pass. 210 of 3,669 core flops and 267 of 733 port flops remain above 3 ns. In that database the
first column port's branch gate drives 0.159 pF at a 1 ns slew and takes 0.78 ns, and six delay
buffers follow it. A buffer after each branch gate gained 0.06 to 0.09 ns at placement but drew
nine times the hold buffers, so it was not kept.

Post-route repair
-----------------

The ECO stage judged slew and hold on the flow's routing and then routed every net again. The
new wires put six pins over the slow corner's slew limit and left one clock net over the antenna
ratio. The stage now extracts the rerouted design again at each corner, resizes the drivers
over a slew or capacitance limit, gives every endpoint with negative hold slack a delay cell,
routes only the changed nets, and repeats the antenna repair, up to three rounds. The antenna
repair also takes a ratio margin of 10.

The slew part was tried on the routed database of the first sign-off pass
(``make eco`` with ``ECO_WORK`` of its own, 6 threads, 50 minutes)::

    eco: routed, electrical round 0
    eco: slow setup   0.673 ns  hold   0.118 ns (0 endpoints)  slew 6  capacitance 0
    eco: _18643_/Y resized from sg13g2_nor3_1 to sg13g2_nor3_2
    eco: _18455_/Y resized from sg13g2_nor3_1 to sg13g2_nor3_2
    eco: _17001_/Y resized from sg13g2_nor3_1 to sg13g2_nor3_2
    eco: 3 drivers changed after routing, 12 nets routed again
    eco: routed, electrical round 1
    eco: slow setup   0.671 ns  hold   0.118 ns (0 endpoints)  slew 0  capacitance 0
    [INFO ANT-0002] Found 0 net violations.

The figures of round 0 equal those of the first sign-off pass's slack check (setup +0.673 ns at
slow, hold +0.033 ns at fast), so the stage's extraction stands for sign-off's.

``make signoff`` was then started from a clean checkout at commit 90a3a83, with the tree above
and the slew rounds. Its flow ran to GDS in 39 minutes at 8 threads. Its ECO stage met every
scene before the reroute, but the reroute left one fast hold endpoint at -0.003 ns in func and
shift, which the pre-route repair had at +0.050 ns, and the slew round found nothing to change::

    eco: routed, electrical round 0
    eco: fast setup   3.116 ns  hold  -0.003 ns (1 endpoints)  slew 0  capacitance 0
    eco: shift fast setup   5.650 ns  hold  -0.003 ns (1 endpoints)

The run was stopped before sign-off, and the hold step was added to the post-route rounds
(commit 1c4f6e2). The run of record is *Sign-off from a clean checkout*.
