Rumba-RX interface
==================

Rumba-RX receives a four-lane embedded-clock link from a timing controller and drives four
column drivers over 10-bit parallel ports. This document defines everything that is seen at the
chip's pins and at the receiver macro's pins. Timing budgets, the floorplan and the clock
structure are given in the implementation plan.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - pad cell
     - function
   * - ``ref_clk``
     - in
     - ``sg13g2_IOPadIn``
     - 30 MHz reference, asynchronous to the link; scan shift clock in test mode
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous chip reset, active low
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - selects ``ref_clk`` at the clock root, opens every clock gate, bypasses synchronizers
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - scan shift enable
   * - ``scan_in[2:0]``
     - in
     - ``sg13g2_IOPadIn``
     - scan chain inputs
   * - ``lock``
     - out
     - ``sg13g2_IOPadOut4mA``
     - link locked (see Status pins)
   * - ``fault``
     - out
     - ``sg13g2_IOPadOut4mA``
     - OR of the enabled sticky fault causes
   * - ``col<k>_data[9:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - column port k data, k = 0 to 3
   * - ``col<k>_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - column port k forwarded clock
   * - ``col_load``
     - out
     - ``sg13g2_IOPadOut30mA``
     - load strobe shared by the four column drivers
   * - ``lane_p[3:0]``, ``lane_n[3:0]``
     - analog
     - ``sg13g2_IOPadAnalog``
     - link lanes, straight to the receiver macro

In test mode ``col0_data[0]``, ``col1_data[0]`` and ``col2_data[0]`` carry the outputs of scan
chains 0, 1 and 2. Every other output holds its functional value.

Receiver macro pins
-------------------

The receiver macro ``rx_afe`` (instance ``u_afe``) is 450 x 450 um. Its digital pins are on the
east edge and its analog pins on the west edge.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - function
   * - ``ref_clk``
     - in
     - reference clock, multiplied by four in the macro's PLL
   * - ``clk_out``
     - out
     - 120 MHz core clock
   * - ``sample[71:0]``
     - out
     - 18 samples a cycle for each lane, launched by ``clk_out``; lane i on bits 18i+17 to 18i
   * - ``lane_en[3:0]``
     - in
     - lane enables; a disabled lane delivers zero samples
   * - ``trim[11:0]``
     - in
     - receiver trims, three bits a lane (lane i on bits 3i+2 to 3i)
   * - ``lane_p[3:0]``, ``lane_n[3:0]``
     - analog in
     - link lanes
   * - ``avdd``, ``avss``
     - supply
     - analog supply, separate from the core supply

Within a lane, sample bit 18i is the earliest in time and bit 18i+17 the latest. The lane runs at
720 Mbps, so a cycle of ``clk_out`` holds 6 UI and each UI is sampled three times.

Link format
-----------

Symbols
~~~~~~~

Every lane carries 28-UI symbols. UI 0 is sent first.

.. list-table::
   :header-rows: 1

   * - UI
     - content
   * - 0
     - clock bit, always 1
   * - 1 to 24
     - payload bits 23 down to 0 (most significant bit first)
   * - 25
     - K: 1 for a control symbol, 0 for a data symbol
   * - 26
     - parity: the payload, K and this bit hold an even number of ones
   * - 27
     - clock bit, always 0

A legal symbol therefore holds an odd number of ones and starts with a rising transition from the
previous symbol's UI 27. A data symbol carries one 24-bit pixel (red in bits 23:16, green in
15:8, blue in 7:0) or one word of a configuration packet. A control symbol carries its code in
payload bits 23:16 and an argument in bits 15:0.

.. list-table::
   :header-rows: 1

   * - symbol
     - code
     - argument
     - use
   * - TRAIN
     - ``0x24``
     - ``0xC9C9``
     - clock training, on every enabled lane
   * - SOL
     - ``0x09``
     - line number
     - start of line, on every lane
   * - CFG
     - ``0x1E``
     - packet header (see Configuration packets)
     - lane 0 only, in blanking
   * - IDLE
     - ``0x33``
     - ``0x2727``
     - filler in blanking

The complete TRAIN symbol is ``1001001001100100111001001110`` (UI 0 first). It has 16
transitions. Apart from UI 0, it has seven positions (UI 3, 6, 9, 13, 16, 21 and 24) where a 1
follows a 0. A rotation that starts at one of them has valid clock bits and, since every symbol
holds an odd number of ones, valid parity. Each of these seven rotations has a 1 in the K position and a code that is none of the
four codes above, so a lane framed at a wrong offset while TRAIN is sent decodes neither a pixel
nor a known control symbol. The same holds for the rotations of IDLE. The codes are checked over
all 27 rotations by the reference model's self-test.

Line
~~~~

A line of 1,920 pixels is sent on the four lanes at once. On each lane a line is one SOL, 480 data
symbols and the blanking, which is filled with IDLE symbols and, on lane 0, with configuration
packets. Pixel p of the line travels on lane p mod 4 as data symbol p div 4. The four SOL
symbols of a line carry the same line number.

At the 45 kHz line rate the line period is 2,667 core cycles, 16,000 UI or 571.4 symbols a lane.
The timing controller sends 571 or 572 symbols a lane a line. The shortest line period that the
chip sustains, with a 16-word configuration packet for one port in every blanking, is 506 symbols
a lane (2,362 core cycles). Lanes may be skewed against each other by up to 6 symbols. Each lane
must run within -80 to +100 ppm of 720 Mbps (792 Mbps in the 132 MHz grade) as ``ref_clk`` sets
it, with at most 0.08 UI of random jitter, uniformly distributed.

Clock training
~~~~~~~~~~~~~~

To train, the timing controller sends only TRAIN on every enabled lane. A lane is locked once its
CDR is locked and its framer is framed. Training takes at most 400 symbols a lane from the first
TRAIN symbol.

CDR
---

Each cycle the CDR of a lane marks the transitions between neighbouring samples. Mark j (0 to
17) is set when sample j differs from sample j-1, where sample -1 is the previous cycle's sample
17. Mark j belongs to boundary j mod 3. The CDR counts the marks of each boundary over the last
W UI (the window, ``CDR_WINDOW_UI``, W/6 cycles). The boundary with the strictly largest count
is the dominant one, and the data phase is (dominant + 1) mod 3, the sample farthest from it.
The phase is held while the window has no marks and while two or more boundaries tie for the
largest count.

At phase p the CDR picks samples p, p+3, ..., p+15, six bits a cycle, the earliest first. When
the phase steps from 2 to 0, the first pick of the new cycle lies in the same UI as the previous
cycle's last pick, so it is dropped and the cycle gives 5 bits. When the phase steps from 0 to 2,
the previous cycle's sample 17 lies in a UI that neither cycle picks, so it is put ahead of the
six picks and the cycle gives 7 bits. Steps between phases 0 and 1 or 1 and 2 keep 6 bits.

The phase loop, from a sample at the macro pin to the pick that uses the phase decided from it,
takes at most 4 cycles.

The CDR is locked after 32 consecutive cycles in which the window held marks and the phase did
not change. It loses lock after 32 consecutive cycles with an empty window. A locked CDR keeps
its lock through phase steps.

Framer
------

The framer takes 5 to 7 bits a cycle and builds 28-UI symbols.

While hunting, the framer looks for the complete TRAIN symbol at every bit position. It is framed
once TRAIN has been matched at one offset 8 times in a row, 28 UI apart. It then delivers every
symbol at that offset to the deskew, with its payload, its K bit and an error flag that is set
when a clock bit is wrong or the parity fails. While hunting it delivers nothing.

A framed lane never re-acquires on data. It returns to hunting, and sets the framing-loss cause,
in either case:

- 4 symbols in a row have a wrong clock bit;
- 600 symbols in a row contain no error-free TRAIN, SOL or IDLE symbol.

Every line holds an SOL within 600 symbols, so the second rule only fires on a lane framed at a
wrong offset, which then hunts again and finds TRAIN at its true offset.

Deskew and line decoding
------------------------

The deskew holds eight symbols a lane. While aligning, it discards symbols from the head of each
lane's buffer until an SOL is at the head of every enabled lane, and then delivers the four
symbols as one group. Once aligned, it delivers a group whenever every lane's buffer holds a
symbol. A symbol written into a full buffer, or a group in which some lanes hold SOL and others
don't, sets the deskew-error cause, flushes every buffer and starts aligning again.

A group of four SOL symbols starts a line when their line numbers agree; otherwise it sets the
deskew-error cause and starts nothing. Lines are received only while every lane is enabled. With
a lane disabled, SOL groups are ignored and set no cause. The line then takes the next 480 groups of data symbols,
group g giving pixels 4g to 4g+3. A group with an error flag on any lane sets the symbol-error
cause, and its pixels are still written. A group that holds a control symbol before the 480th
data group ends the line early: the line is discarded and the symbol-error cause is set. Groups
outside a line are ignored.

Configuration packets
---------------------

Configuration packets travel on lane 0, in blanking. ``cfg_dec`` reads them from lane 0 ahead of
the deskew, so they work while lanes 1 to 3 are down.

.. list-table::
   :header-rows: 1

   * - symbol
     - K
     - payload
   * - header
     - 1
     - bits 23:16 CFG code, bit 15 downstream, bits 13:12 port, bits 14 and 11:4 zero, bits 3:0
       word count N minus 1
   * - words 1 to N
     - 0
     - register write: address in bits 23:16, data in bits 15:0. Downstream word: bits 9:0,
       bits 23:10 zero
   * - CRC
     - 0
     - bits 15:0 CRC-16, bits 23:16 zero

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
inversion, computed over the 24-bit payloads of the header and the N words, most significant bit
first. A register packet holds 1 to 4 writes. A downstream packet holds 1 to 16 words.

A packet is taken when its CRC matches. Register writes then take effect in order, one a cycle.
Downstream words go to the addressed port's queue and are sent at the port's next idle time
(see Column ports). A packet is dropped whole in each of these cases:

.. list-table::
   :header-rows: 1

   * - case
     - cause set
   * - CRC mismatch
     - CRC error
   * - a control symbol before the CRC symbol (the packet is cut off)
     - configuration drop
   * - register packet with more than 4 writes, or a header with nonzero reserved bits
     - configuration drop
   * - downstream packet while the addressed port's queue still holds words
     - configuration drop
   * - downstream packet while the chip is in standby or entering it, or while the port is in reset
     - configuration drop
   * - a write to an address that is not in the register map (only that write is dropped)
     - configuration drop

Registers
---------

The registers are written only, by register packets. Status reaches the timing controller through
``lock`` and ``fault``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - MODE
     - 0
     - 0
     - standby request (1 = standby)
   * - 0x01
     - LANE_EN
     - 3:1
     - 0b111
     - enables of lanes 1 to 3; lane 0 is always enabled
   * - 0x02
     - TRIM
     - 11:0
     - 0x000
     - receiver trims, to ``u_afe/trim``
   * - 0x03
     - FAULT_EN
     - 9:0
     - 0x1FF
     - enable of each fault cause at ``fault``; bit 9 resets to 0
   * - 0x04
     - FAULT_CLR
     - 9:0
     - none
     - a 1 clears that cause
   * - 0x05
     - SOFT_RST
     - 5:0
     - none
     - a 1 starts a soft reset: bit 0 lane 1, bit 1 lane 2, bit 2 lane 3, bit 3 pixel path, bit 4
       port domain, bit 5 clock monitor
   * - 0x06
     - ECC_INJ
     - 11:0
     - 0x000
     - bits 4:0 and 10:6 name two bits of the stored word (data bits 23:0, check bits 29:24).
       While bit 5 is set, every pixel word is stored with the first named bit inverted, and bit
       11 does the same for the second. A position above 29 inverts nothing, and a bit named
       twice is inverted once.

Bits not listed are ignored. FAULT_CLR and SOFT_RST are actions and hold no state.

Fault causes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - set when
   * - 0
     - CDR loss of lock
     - the CDR of an enabled lane, out of reset, loses lock
   * - 1
     - framing loss
     - the framer of an enabled lane returns to hunting
   * - 2
     - deskew error
     - a deskew buffer overflows, or SOL symbols are misaligned or disagree
   * - 3
     - CRC error
     - a configuration packet fails its CRC
   * - 4
     - uncorrectable memory error
     - a port reads a pixel word with a double-bit error
   * - 5
     - line overrun
     - a line starts while neither bank is free
   * - 6
     - configuration drop
     - a packet or write is dropped for a reason other than its CRC
   * - 7
     - core clock loss
     - the clock monitor finds the core clock out of range
   * - 8
     - symbol error
     - a symbol of a line has a wrong clock bit or parity, or a line ends early
   * - 9
     - correctable memory error
     - a port reads a pixel word for a line burst with a single-bit error

Each cause is sticky until a FAULT_CLR write clears it. When a cause is set and cleared in the
same cycle, it stays set. ``fault`` is high while any enabled cause is set. Cause 7 is held in the
reference clock domain, so ``fault`` rises without the core clock.

Correctable memory errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Cause 9 makes the single-bit errors that the ports correct visible, so that a failed bit in a
line-buffer SRAM is seen before a second error in the same word sets cause 4. Releases 1.2 and
2.0 have it. The chip of release 1.1 lacks it: there FAULT_EN and FAULT_CLR have bits 8:0 only,
bit 9 of either is ignored, and a corrected word sets no cause.

- A port reads a pixel word for a line burst (the same reads that can set cause 4). Its 6-bit
  syndrome is the check bits 29:24 as read, XOR the check bits recomputed from data bits 23:0 as
  read. The word is correctable when the syndrome is not zero and the word is not uncorrectable
  (Line buffers): exactly one of data bits 23:0 and check bits 29:24 is flipped. A flipped check
  bit counts as well as a flipped data bit. A word with two flipped bits is uncorrectable and sets
  cause 4 and not cause 9. Bits 31:30 are not read.
- Each port has a flag for it, registered on the port clock at the same edge as the port's
  uncorrectable flag, which sets cause 4. For a correctable word the flag is high for that one port
  cycle, and cause 9 is set on the next core clock edge, the edge at which cause 4 would be set
  for an uncorrectable word. The four ports' flags set the one cause.
- Cause 9 is sticky like the others: it stays set until a FAULT_CLR write with bit 9 set clears
  it, and when it is set and cleared in the same cycle it stays set. ``fault`` is high while cause
  9 and FAULT_EN bit 9 are both set, as for the other causes; FAULT_EN bit 9 resets to 0, so a
  timing controller that never writes it sees the behaviour of release 1.1. A cause that is set
  while its enable is 0 is held, and drives ``fault`` as soon as the enable is written to 1.
- The flags are in the port domain. A port-domain reset (``rst_n``, the clock monitor's core
  hold, or SOFT_RST bit 4) clears them at once; a flag that was high at a core clock edge before
  the reset has already set the cause. Cause 9 and FAULT_EN bit 9 are in the core domain: a
  port-domain reset alone leaves them as they are, and only ``rst_n`` and the clock monitor's core
  hold reset them (to 0). As for cause 4, a word read during a port-domain reset sets no cause,
  and a line read after the reset ends sets cause 9 for each correctable word again.

Status pins
~~~~~~~~~~~

``lock`` is high when the clock monitor finds the core clock good and every enabled lane is
locked. In standby only lane 0 counts. ``lock`` falls while lanes retrain, after a lane's soft
reset and when the core clock stops.

Column ports
------------

Segment k of a line (pixels 480k to 480k+479) is sent on column port k. Each port sends
synchronously to a 60 MHz forwarded clock that toggles only while the port sends. Data changes
on the port clock's rising edge, and ``col<k>_clk`` rises 12.5 ns after it (three half core
periods), so the column driver samples on the rising edge of ``col<k>_clk``. Between bursts the
data pins are 0 and ``col<k>_clk`` and ``col_load`` are low. A burst cut by a reset leaves its
next word on the data pins until the reset, with no rising edge for it.

Line burst
~~~~~~~~~~

The segment is sent as 96 groups of five pixels, each group as twelve 10-bit words. The 120 bits
of a group are the five pixels side by side, pixel 5g in bits 23:0 and pixel 5g+4 in bits 119:96,
and word j carries group bits 10j+9 to 10j. A line burst is therefore 1,152 words on 1,152
consecutive clock edges. On the next edge ``col_load`` is high on every port at once, with the
data pins at 0, and the clocks then stop. The column drivers latch the line on that edge.

All four ports start a line together, once the line's last pixel has been written and every port
is idle. A pending line start is held: while it is pending no port starts a configuration burst,
and the start is issued on the first cycle in which every port is idle. The first rising edge of
a line burst follows the line's last pixel at the receiver macro by at most 30 core cycles, and a
held start follows the last rising edge of the bursts before it by at most 24.

Configuration burst
~~~~~~~~~~~~~~~~~~~

Queued downstream words are sent as a burst of N clock edges with ``col_load`` low, when the port
is idle and no line start is pending. A burst is at most 16 words and a line burst is 1,152, so
the column driver tells them apart by length. Bursts are separated by at least 2 port cycles with
the clock stopped. A port takes one downstream packet at a time, so at most one packet a port a
line is sent.

Line buffers
~~~~~~~~~~~~

Each port holds two banks of 512 x 32 bits. A line takes the bank after the last line written,
or the other bank when only that one is free.
A word holds one pixel in bits 23:0, SEC-DED check bits in 29:24 (extended Hamming code) and
zero in 31:30. A single-bit error is corrected on reading. A double-bit error sets the
uncorrectable memory error cause, and the pixel is sent as read.

A bank is free, being written, full, or being read. A line whose SOL arrives while neither bank
is free is dropped whole and sets the line-overrun cause. A line that ends early frees its bank
again. Both banks are written and read at the same addresses, so a
bank is never written while it is read.

Clocks and resets
-----------------

The core clock is ``u_afe/clk_out``. The port clock is the core clock gated to every second
pulse. The reference clock feeds the macro and the clock monitor.

In test mode the clock root selects ``ref_clk``, every clock gate is open and the reset
synchronizers are bypassed. The core and port clocks are then ``ref_clk`` itself, so the column
data pins and ``col_load`` change only on its rising edge, and the core takes one sample word in
four from the receiver macro. A lane is therefore received in test mode only when it sends every
6-UI group of its stream four times over. The clock monitor counts 32 core cycles a measurement
and never finds the core clock good and never sets the clock-loss cause, so ``lock`` stays low
and the core reset is not held.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain.
The clock monitor also holds the core and port resets until the core clock has been in range for
four measurements (about 4.3 us), at power-up and after a loss. The soft resets are pulses of 16
core cycles started by SOFT_RST, so no register can hold a block in reset. Lane 0 can neither be
reset nor disabled by a register.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what is seen
   * - ``rst_n``
     - everything
     - outputs idle, ``lock`` and ``fault`` low, registers at reset values
   * - core hold from the clock monitor
     - core and port domains, not the clock monitor
     - as for ``rst_n``, except that the clock-loss cause stays set
   * - lane k, k = 1 to 3
     - CDR and framer of lane k
     - lane k hunts for TRAIN, ``lock`` falls; the line in flight is lost with a deskew error
   * - pixel path
     - deskew, line decoding, line writer, the banks' write side
     - the line being written is discarded and its bank freed; lines already written are still
       sent
   * - port domain
     - the four port sequencers, their queues, the forwarded clocks, the load strobe
     - outputs go idle; queued words and every full or partly sent line are discarded; the line
       being written is kept and sent after the reset
   * - clock monitor
     - the measurement only
     - the clock-good state and the core reset hold are kept; a new measurement starts

No port accepts a transfer while the logic behind it is in reset: a downstream packet for a port
in reset is dropped with the configuration-drop cause, and groups reaching the pixel path in reset
are discarded. The first cycle after a reset ends accepts a transfer normally.

After a port-domain soft reset, no line burst starts earlier than 36 core cycles after the last
rising edge of ``col<k>_clk`` before the reset. This interval holds the 16-cycle pulse, the
release through the port clock's reset synchronizer and the start of the line. A line that has
been written by the end of the reset starts after exactly this interval.

Clock monitor
~~~~~~~~~~~~~

The clock monitor counts core clock cycles over 32 reference cycles, 128 at nominal frequency. A
count from 120 to 136 is in range. The core clock is good after four in-range counts in a row,
and is lost at the first count out of range, including a stopped clock (count 0). A loss sets the
core-clock-loss cause and holds the core and port resets. A count out of range before the clock
has been good starts the four counts again and sets no cause. Only ``rst_n``, a completed measurement
or a loss changes the clock-good state.

Windows are 32 rising edges of ``ref_clk``, however far apart. The first count edge is the 32nd
rising edge after ``rst_n`` rises, and a clock-monitor soft reset starts them again. The count is
taken on a rising edge of ``ref_clk`` and holds the rising edges of the core clock since the
previous window's count edge. A core clock edge at the same instant as a count edge
may fall into either window. A window ends two reference cycles after its count edge, when the
clock-good state and the core-clock-loss cause change, and ``lock`` and ``fault`` follow on the
next rising edge of ``ref_clk``.

Standby
-------

Standby is entered by writing 1 to MODE and left by writing 0.

On entry the chip stops starting new lines (SOL groups are ignored), waits until the line being
received has been written and every line written has been sent with its load strobe, then holds
lanes 1 to 3, the pixel path and the port domain in reset, which also empties the deskew, clears
``lane_en[3:1]`` at the macro and closes their clock gates. The deskew is not waited for, because
with skewed lanes the earliest lane's buffer always holds symbols of the next blanking. The wait is bounded by two line periods (5,334 cycles). When it expires, the
unfinished line is discarded, the deskew flushed and the entry goes on. In standby lane 0 stays
locked on TRAIN, every output is static, register packets are taken and downstream packets are
dropped with the configuration-drop cause.

On exit the chip sets ``lane_en`` from LANE_EN, opens the clock gates, waits 256 cycles and
releases the resets. Lanes 1 to 3 then retrain, and the ports start with the next whole line.

A MODE write of 0 during entry returns to normal operation at once if the resets have not been
applied yet, and otherwise after the exit sequence. A MODE write of 1 during exit takes effect
once the exit is complete.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a cause set and cleared in one cycle
     - the cause stays set
   * - a register write and a soft reset of the block that the register controls
     - the register keeps its written value; registers are reset only by ``rst_n`` and the clock monitor's core hold, never by a soft reset
   * - a line start and a configuration burst due on one port
     - the line start wins; the burst waits until the line's load strobe
   * - a bank written while read
     - cannot happen: a line takes only a free bank and is dropped (overrun) when neither is free
   * - a downstream packet for a full queue
     - dropped whole, configuration-drop cause
   * - a packet completing during standby entry
     - register packets are taken; downstream packets are dropped with the configuration-drop
       cause
   * - SOFT_RST of a block during standby
     - the pulse is applied; the block stays in reset until the standby exit releases it
   * - two SOFT_RST bits in one write
     - both pulses start together
   * - FAULT_EN cleared for a set cause
     - the cause stays set but no longer drives ``fault``
