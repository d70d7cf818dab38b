Receiver macro
==============

The receiver macro ``rx_afe`` (instance ``u_afe``) is an analog block delivered as a black box.
It is 450 x 450 um, is placed in R0 at the core's south-west corner, and is powered only from
its own ``avdd`` and ``avss`` pins. Its views are listed below.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/rx_afe.lef``
   * - timing and power
     - ``views/rx_afe_slow.lib``, ``views/rx_afe_typ.lib``, ``views/rx_afe_fast.lib``
   * - synthesis stub, ports only
     - ``rtl/rx_afe.sv``
   * - behavioural model for the testbench
     - ``tb/rx_afe_model.sv`` and its package ``tb/rx_link_pkg.sv``

The stub carries the ``blackbox`` attribute. It passes ``verilator --lint-only -Wall`` and is
kept as an ``rx_afe`` instance by ``yosys`` after ``read_slang``. There is no GDS.

Pins
----

Positions are the pin centres, measured from the macro's south edge.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge and layer
     - position (um)
     - function
   * - ``ref_clk``
     - in
     - east, Metal3
     - 67.20
     - 30 MHz reference to the PLL
   * - ``sample[35:0]``
     - out
     - east, Metal3
     - 100.80 to 218.40
     - samples of lanes 0 and 1, bit 0 lowest
   * - ``clk_out``
     - out
     - east, Metal3
     - 225.12
     - 120 MHz core clock
   * - ``sample[71:36]``
     - out
     - east, Metal3
     - 231.84 to 349.44
     - samples of lanes 2 and 3
   * - ``lane_en[3:0]``
     - in
     - east, Metal3
     - 369.60 to 379.68
     - lane enables, bit 0 lowest
   * - ``trim[11:0]``
     - in
     - east, Metal3
     - 389.76 to 426.72
     - receiver trims, bit 0 lowest
   * - ``avss``
     - ground
     - west, Metal5
     - 16 to 36 and 72 to 92
     - analog ground, two ports
   * - ``avdd``
     - power
     - west, Metal5
     - 44 to 64 and 100 to 120
     - analog supply, two ports
   * - ``lane_p[i]``
     - in (analog)
     - west, Metal5
     - 160 + 60i to 162 + 60i
     - link lane i, positive
   * - ``lane_n[i]``
     - in (analog)
     - west, Metal5
     - 166 + 60i to 168 + 60i
     - link lane i, negative

The east edge holds 90 pins on a pitch of 3.36 um. Each is a Metal3 rectangle 0.20 um wide and
1.0 um deep. The pitch is a multiple of both the technology's Metal3 pitch (0.42 um) and the
platform's Metal3 track pitch (0.48 um), and every pin centre lies on a multiple of 3.36 um.
Each pin then sits on a horizontal Metal3 track when the macro's origin is placed at a y
coordinate that is a multiple of the track pitch in use (0.42 um on the cell grid, 0.48 um with
the platform's tracks). A multiple of 3.36 um serves both. ``clk_out`` has an empty pin position
on each side.

The west pins are on Metal5, which passes under the TopMetal1 and TopMetal2 core ring. Each
supply has one 20 um port for each of its two pads. The lane pins are 2 um wide and 10 um deep,
and the two pins of a lane are 4 um apart. They are declared as signal inputs so that the
router connects them to the ``sg13g2_IOPadAnalog`` pads.

Obstructions cover the whole body on Metal1 to Metal5, TopMetal1 and TopMetal2. They leave
0.4 um of clearance around each Metal3 pin and 1.0 um around each Metal5 pin, so a pin can be
reached only from outside the outline, along its own track, and no core net can cross the
macro. Every input carries an ``ANTENNAGATEAREA`` (0.18 um² on the east inputs, 0.25 um² on
``ref_clk``, 3.2 um² on each lane pin) and every output an ``ANTENNADIFFAREA`` (0.64 um² on
``sample``, 1.28 um² on ``clk_out``). The macro has no protection diode of its own on any input.

Timing
------

``clk_out`` is a clock pin (``clock : true``). The sample bus is launched by its rising edge
(``rising_edge`` arcs) and the trim and lane-enable inputs are checked against it
(``setup_rising`` and ``hold_rising``). ``ref_clk`` is a clock input to the PLL with no arc to
``clk_out``. The chip's constraints therefore create ``clk_core`` on the pin ``u_afe/clk_out``,
and ``ref_clk`` is asynchronous to it. ``lane_p`` and ``lane_n`` have no arcs.

.. list-table::
   :header-rows: 1

   * - figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_out`` to ``sample``, rise and fall, 10 fF load (ns)
     - 2.900, 2.892
     - 1.900, 1.895
     - 1.200, 1.196
   * - ``clk_out`` to ``sample``, slope with load (ns/pF)
     - 1.30
     - 0.75
     - 0.45
   * - ``sample`` transition, rise and fall, 10 fF load (ns)
     - 0.047, 0.040
     - 0.032, 0.028
     - 0.021, 0.019
   * - ``trim`` and ``lane_en`` setup, 0.1 ns input transition (ns)
     - 2.900
     - 2.000
     - 1.400
   * - ``trim`` and ``lane_en`` hold, 0.1 ns input transition (ns)
     - 0.085
     - 0.095
     - 0.115
   * - ``trim`` and ``lane_en`` capacitance (fF)
     - 2.80
     - 2.86
     - 2.91
   * - ``ref_clk`` capacitance (fF)
     - 4.20
     - 4.28
     - 4.37
   * - internal energy per ``clk_out`` cycle (pJ)
     - 84
     - 100
     - 122
   * - power at 120 MHz, leakage excluded (mW)
     - 10.1
     - 12.0
     - 14.6
   * - leakage (uW)
     - 185
     - 21
     - 6.5

The slow-corner figures are the macro interface budgets of 2.9 ns in both directions. The
maximum load on ``sample`` and ``clk_out`` is 0.2 pF, the maximum transition at ``ref_clk`` is
0.5 ns, and each lane pin presents 45 fF. The internal energy sits on ``clk_out`` with
``ref_clk`` as its related pin, because OpenSTA counts the internal power of an output only
through a related pin.

Note that the capture flops of the sample bus see the clock tree's insertion delay, while the
launch is at the pin. At the fast corner the data arrives 1.2 ns after ``clk_out``, so hold at
those flops is met by hold buffering in the core.

Behavioural model
-----------------

The model is a module named ``rx_afe`` with the stub's ports, in 1 ns units with 1 ps
precision. The testbench feeds it through the package ``rx_link_pkg``.

.. list-table::
   :header-rows: 1

   * - name
     - type
     - use
   * - ``lane_bits[4][$]``
     - ``bit`` queues
     - serial stream of each lane, element 0 sent first. The testbench pushes, the model pops.
   * - ``ppm_offset``
     - ``real``
     - transmitter rate against the receiver clock in ppm, positive when faster (default 0)
   * - ``jitter_ui``
     - ``real``
     - peak random jitter in UI, uniform (default 0)
   * - ``seed``
     - ``int unsigned``
     - jitter seed (default 1)
   * - ``clk_stop``
     - ``bit``
     - holds ``clk_out`` low while set
   * - ``clk_out_cycles``
     - ``int unsigned``
     - count of ``clk_out`` rising edges
   * - ``underruns[4]``
     - ``int unsigned``
     - samples of an enabled lane that found its queue empty

``clk_out`` has four rising edges evenly spread over each ``ref_clk`` period, the first at the
``ref_clk`` rising edge, each high for an eighth of that period. It starts on the third rising
edge of ``ref_clk``, once a period lies strictly between half and one and a half times the
period before it. A stopped
reference stops ``clk_out`` at the end of the current period, and after a restart ``clk_out``
resumes on the third edge again.

After each rising edge of ``clk_out``, ``sample`` is updated by a nonblocking assignment with the
samples of the cycle just ended. With T the ``clk_out`` period, sample 18i + j is taken at
(j + 0.5) T/18 into that cycle. The transmitter's UI is (T/6) / (1 + ppm_offset x 1e-6), and
each sample reads the bit whose UI holds its sample time plus a random offset, drawn uniformly
from -jitter_ui to +jitter_ui UI. The stream starts at the beginning of the first ``clk_out``
cycle, and the four lanes advance together, so lane skew is set by the bits that the testbench
pushes. The random sequence comes from the model's own generator, so both simulators give the
same samples for a given seed. A new seed takes effect at the next cycle.

A bit is popped once no later sample can need it. A disabled lane (``lane_en[i]`` not 1) gives
zero samples while its stream keeps moving, and counts no underruns. A sample that falls beyond
the queued bits of an enabled lane reads 0 and increments ``underruns[i]``. The missing bits
count as sent, so bits pushed later start at the current position. While ``clk_stop`` is set
the stream also keeps moving, ``sample`` holds its value and ``clk_out_cycles`` does not
advance. ``trim`` has no modelled effect.

Icarus 13 has no arrays of queues. Under Icarus the package holds four queues,
``lane_bits_0`` to ``lane_bits_3``, in place of ``lane_bits``, and a testbench that must run on
both simulators uses the package's functions.

.. list-table::
   :header-rows: 1

   * - function
     - use
   * - ``push_bit(lane, value)``
     - appends one bit to a lane's stream
   * - ``queued_bits(lane)``
     - number of bits still queued
   * - ``queued_bit(lane, index)``
     - queued bit at an index, 0 being the next one sent
   * - ``drop_bits(lane, count)``
     - removes up to ``count`` bits from the front

Under Verilator a testbench without a time unit of its own needs ``--timescale 1ns/1ps``,
because the model and the package declare theirs.

Checks
------

The arcs are checked with OpenSTA from the repository root:

.. code-block:: sh

   sta -no_init -no_splash -exit views/check_arcs.tcl

The script writes a small netlist into ``build/views/`` (the macro, a ``sg13g2_dfrbp_1``
capturing ``sample[0]`` and another driving ``trim[0]``, both clocked from ``clk_out`` through a
``sg13g2_buf_4``), reads the kit's standard-cell Liberty and the macro's at all three corners,
and creates ``clk_core`` on ``u_afe/clk_out``. It reports the sample path at slow (setup) and
fast (hold) and the trim path likewise, and exits with 1 when a path is missing or an arc falls
outside its range. ``RX_AFE_LIB_DIR`` points it at another copy of the Liberty files and
``RX_AFE_WORK_DIR`` at another work folder.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - range (ns)
     - result (ns)
   * - ``clk_out`` to ``sample[0]``, one flop input as load
     - slow
     - 2.80 to 3.00
     - 2.889
   * - ``clk_out`` to ``sample[0]``
     - typ
     - 1.80 to 2.00
     - 1.894
   * - ``clk_out`` to ``sample[0]``
     - fast
     - 1.10 to 1.30
     - 1.196
   * - ``trim[0]`` setup
     - slow
     - 2.80 to 3.00
     - 2.896, slack 5.023
   * - ``trim[0]`` hold
     - fast
     - 0.05 to 0.30
     - 0.120, slack 0.046

OpenSTA reads every timing group related to ``clk_out`` with ``Warning 1214: timing group from
output port`` and still builds the arcs. The reports show ``u_afe`` as a rising-edge launch at
``u_afe/clk_out`` with the library's clock-to-output delay, and a library setup and hold time at
``u_afe/trim[0]``. The macro interface is therefore timed from the Liberty and needs no
``set_input_delay`` or ``set_output_delay`` at the macro pins.

The check was seen to fail twice. With the sample timing group removed from a copy of the slow
Liberty, no path passed through ``sample[0]`` at any corner and the script ended with
``check_arcs: 3 arc checks failed``. With the group removed from the fast Liberty only, OpenSTA
gave ``Warning 1111`` for each bit and used the slow arc at the fast corner (2.889 ns), which
the range check rejected. OpenSTA builds its timing graph from the first library read, so each
corner's value has to be checked and not only the presence of a path.

No arc drives ``clk_out``, so its slew is zero at every corner, and ``set_clock_transition``
does not apply to a propagated clock. The root clock mux is therefore timed with an ideal input
edge.

Pin access was tried by routing the macro in a 700 x 600 um die, with a flop on each east pin
and ports on the lane pins. Three runs were made: at (30.24, 30.24) um with the platform's
tracks, at (30.24, 29.82) um with tracks of 0.42 um pitch in y, and the latter again with a
routing blockage on Metal1 to Metal5 over the whole outline. Detailed routing finished with no
violations in each run. Every east pin was entered on Metal3 along its own track and every lane
pin on Metal5.

The model was run under Verilator 5.046 (``--binary --timing``) and Icarus 13 (``-g2012``) for
5,000 ``clk_out`` cycles at +100 ppm and 0.1 UI of jitter, with numbered 28-UI symbols on every
lane. Picking the middle sample of each UI recovered 29,990 bits a lane with no error. From the
first to the last pick the receiver spanned 29,986.0 UI of its own clock and 29,989 bits, which
is what +100 ppm gives (29,989.0). Both simulators gave the same samples. The same testbench found
426 to 582 bit errors a lane at 0.4 UI of jitter, and detected a model copy that skipped one
bit. The disabled-lane, clock-stop and underrun behaviour were checked in the same run.
