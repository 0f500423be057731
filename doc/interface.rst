=========================
Field Regulator Interface
=========================

1 Ports
=======

The field regulator has the ports listed below. Data ports are synchronous to
the clock given. ``irq`` and the AHB-Lite outputs come straight from flops,
and ``dac_data`` from flops through one AND gate with ``rst_dac_n``. In the
RTL ``scan_in`` is unread and ``scan_out`` is tied low, because the chains
are stitched in the layout.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 120 MHz main clock, through its OCC
   * - ``clk_dac``
     - in
     - 1
     -
     - east
     - 188.571 MHz DAC clock, through its OCC
   * - ``clk_adc``
     - in
     - 1
     -
     - west
     - 94.286 MHz ADC clock, through a test clock mux
   * - ``hclk``
     - in
     - 1
     -
     - south
     - 50 MHz host clock, through a test clock mux
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz scan clock, test only
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``rst_dac_n``
     - in
     - 1
     - async
     - east
     - DAC reset, active low
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - west
     - ADC reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - AHB reset, active low, asserted asynchronously, released
       synchronously, held low for at least three ``hclk`` cycles
   * - ``adc_valid``
     - in
     - 1
     - ``clk_adc``
     - west
     - The word on ``adc_data`` is valid
   * - ``adc_frame``
     - in
     - 1
     - ``clk_adc``
     - west
     - Marks the cavity-0 word of a frame, qualified by ``adc_valid``
   * - ``adc_data``
     - in
     - 72
     - ``clk_adc``
     - west
     - Probe I [71:54], probe Q [53:36], forward I [35:18], forward Q
       [17:0], 18-bit two's complement each
   * - ``dac_data``
     - out
     - 288
     - ``clk_dac``
     - east
     - Cavity ``c`` in [36c+35:36c], I in [36c+35:36c+18], Q in
       [36c+17:36c], 18-bit two's complement each
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - south
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - south
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - south
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - south
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - south
     - HSIZE
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - south
     - HREADY of the bus
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - south
     - HWDATA
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - south
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - south
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - south
     - HRESP, 0 OKAY, 1 ERROR
   * - ``trig_pulse``
     - in
     - 1
     - ``clk_core``
     - south
     - Pulse trigger, the event is a rising edge
   * - ``trig_segment``
     - in
     - 1
     - ``clk_core``
     - south
     - Segment trigger, the event is a rising edge
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - south
     - Level interrupt
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode, 0 in function
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - Scan shift enable
   * - ``test_domain``
     - in
     - 2
     - static
     - south
     - Capture domain, 0 ``clk_core``, 1 ``clk_dac``, 2 ``clk_adc``,
       3 ``hclk``
   * - ``scan_in``
     - in
     - 32
     - ``scan_clk``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``scan_clk``
     - south
     - Scan chain outputs

The outputs take the reset values below while their domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Output
     - Value
     - Reset that sets it
   * - ``dac_data``
     - 0
     - ``rst_dac_n`` at once, and ``rst_core_n`` within 4 DAC cycles
   * - ``ahb_readyout``, ``ahb_resp``
     - 1, 0
     - ``hresetn``
   * - ``ahb_rdata``
     - 0
     - ``hresetn``
   * - ``irq``
     - 0
     - ``rst_core_n``

2 Streams and triggers
======================

2.1 ADC bus
-----------

A word is taken in each ``clk_adc`` cycle with ``adc_valid`` high. A frame is
a word with ``adc_frame`` high (cavity 0) followed by seven valid words
(cavities 1 to 7). The handling of early and late markers, dropped words and
the realign mark is given in the Field Regulator Specification, section 4.1.
The bus has no back pressure. Words that the block cannot take are dropped.

Frames should follow each other back to back, each marker eight ADC cycles
after the previous one. Gaps (cycles with ``adc_valid`` low) are legal
between frames and inside a frame, and none of them raises ``FRAME_ERROR``.
Because each cavity's DAC slot keeps a fixed phase to the frames, a gap is
handled by its length and place, as the table below gives. A gap of ``g``
cycles moves the following words ``2g`` DAC cycles later against the slots.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Gap
     - Words
     - Realign
     - DAC lanes
   * - 8, 16 or 24 cycles between frames (1 to 3 lost frames)
     - All later words are taken
     - No
     - Every lane repeats its last sample once for each lost frame, and
       ``OUTPUT_MISSING`` is set. From the next frame on the lanes follow
       the drive words exactly.
   * - 1 to 7 cycles between frames
     - All words are taken
     - At the next marker
     - In the round of the marker, the lanes whose slot comes before the
       marked word reaches the schedule repeat their last sample once. For a
       gap of ``g``, cavities 0 to ``g - 3`` do and cavities ``g - 2`` and
       ``g - 1`` may, so ``OUTPUT_MISSING`` can be set from a gap of 1 and
       is set from a gap of 3. Then every lane is cleared to 0, and the
       schedule restarts at the marked word.
   * - 1 to 7 cycles inside a frame, before cavity ``p``
     - Cavities ``p`` to 7 of that frame are dropped
     - At the next marker, unless it comes a whole number of frames after
       the previous marker
     - Lanes ``p`` to 7 repeat their last sample once in that round, and
       ``OUTPUT_MISSING`` is set. The one exception is a gap of 1 before
       cavity 7, after which the realign may clear lane 7 before its slot
       instead. The next marker comes ``8 + g`` cycles after the previous
       one and acts as after a gap of ``g`` between frames.
       If further idle cycles before it make the total a multiple of 8, no
       realign follows and every lane only repeats its last sample once for
       each lost frame.
   * - Any of these gaps followed by lost frames
     - As for the gap
     - As for the total idle cycles
     - As for the gap, and every lane also repeats its last sample once for
       each lost frame before the realign.

An early marker (a marker before cavity 7 of its frame) raises
``FRAME_ERROR`` and its own frame is dropped. Every lane whose word did not
come repeats its last sample at its slot until the next marked word reaches
the schedule, so ``OUTPUT_MISSING`` is set. With frames back to back after a
short frame of ``k`` words, the next marker comes ``k`` cycles after the
frame phase and acts as after a gap of ``k`` cycles between frames. From the
round of that marker on, every lane takes every drive word at its slot.

After a realign, every lane is 0 from the DAC cycle after the marked word
reaches the schedule. Lane pair ``c`` leaves 0 two cycles after its first
slot, so it stays at 0 for ``2c + 4`` DAC cycles (21.2 ns for cavity 0 to
95.4 ns for cavity 7). It then moves linearly to the new drive word in one
frame (16 DAC cycles) and follows the drive words exactly from there on. A
lane that misses four frames in a row outputs 0 from the fourth, and a pulse
without a cavity-0 word for 64 core cycles ends with ``INPUT_LOST`` (Field
Regulator Specification, sections 4.5 and 4.3).

2.2 DAC bus
-----------

Each cavity's I and Q lanes change their output in every ``clk_dac`` cycle,
as the CIC interpolators of the Field Regulator Specification, section 4.5,
give. A constant drive word ``u`` settles to ``4u`` on the bus. The lanes
output 0 after a reset of either side of the output FIFO and after a realign
mark, until the schedule restarts. Outside a pulse the drive words are 0, so
the bus settles to 0.

2.3 Triggers and interrupt
--------------------------

An event on ``trig_pulse`` or ``trig_segment`` is a rising edge, a low
``clk_core`` sample followed by a high one. Samples are taken only while the
core is out of reset and start from low, so an input that is already high when
the core reset ends makes an event on the second ``clk_core`` edge after the
release. Each level must last at least one
``clk_core`` cycle.

``irq`` is the registered OR of ``STATUS[14:8] & IRQ_ENABLE[14:8]``. It
follows a change of either register one ``clk_core`` cycle later.

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave takes an address phase when ``ahb_sel`` and ``ahb_ready`` are high
and ``ahb_trans`` is NONSEQ or SEQ. SEQ is treated as NONSEQ, so a burst runs
as single transfers. A transfer with ``ahb_trans`` IDLE or BUSY gets a
zero-wait OKAY. Only 32-bit transfers (``ahb_size`` = 2) at word-aligned
addresses are served. ``ahb_wdata`` is taken in the data phase.

The data phase of a served transfer has wait states (``ahb_readyout`` low,
``ahb_resp`` 0) while the request crosses into ``clk_core`` and back. Their
number is not fixed. A register access, address phase included, takes about
11 ``hclk`` cycles (220 ns) on average, and a transfer that reaches the core completes within 32 ``hclk``
cycles while ``clk_core`` runs.
An OKAY ends with one cycle of ``ahb_readyout`` high and
``ahb_resp`` 0, in which ``ahb_rdata`` holds the read data. An ERROR ends with
the two cycles of AHB-Lite, first ``ahb_readyout`` low with ``ahb_resp`` 1,
then ``ahb_readyout`` high with ``ahb_resp`` 1. Wait states can come before
it. ``ahb_rdata`` has no meaning outside the last cycle of an OKAY read.

3.2 Responses
-------------

The response to each kind of transfer is listed below. A pulse counts from
the trigger that makes it pending to its end, and an automatic update follows
its pulse without an idle cycle between.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - ``ahb_trans`` IDLE or BUSY
     - OKAY, no wait state
   * - ``ahb_size`` other than 2, or ``ahb_addr[1:0]`` not 0
     - ERROR
   * - Unmapped address
     - ERROR
   * - Any transfer while the core is in reset or its handshake runs
     - ERROR
   * - Read of a register
     - OKAY with the value
   * - Write to an RW register, or to a locked register while idle
     - OKAY, written
   * - Write to a read-only register or field
     - OKAY, ignored
   * - Write to a locked register during a pulse or an update
     - ERROR, unchanged
   * - Read or write of a table or record while idle
     - OKAY
   * - Read or write of a table or record during a pulse or an update
     - ERROR, unchanged
   * - Transfer in the first cycle after ``hresetn`` rises
     - Held with wait states until the reset handshake ends, then served

4 Register map
==============

4.1 Registers
-------------

The registers are listed below. Access RO is read-only, RW is read and write,
and RW-L is read and write, locked against writes during a pulse or an update.
Unused bits read 0, and writes to them are ignored. Reset values are 0 unless
given. Fields are stored as written and are not sign-extended, except the
snapshot values.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - [31:16] 0x4652, [15:8] version 0x01, [7:0] ``CAVITIES`` (reads
       0x46520108)
   * - 0x0004
     - ``CONTROL``
     - RW
     - See section 4.2
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - See section 4.3
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - [14:8] enables of ``STATUS[14:8]``
   * - 0x0010
     - ``FILL_HOLD``
     - RW-L
     - [5:0] fill hold minus 1 (1 to 64 frames)
   * - 0x0014
     - ``FILL_LAST``
     - RW-L
     - [8:0] last fill point ``LF``
   * - 0x0018
     - ``FILL_RATE``
     - RW-L
     - [15:0] fill rate ``a``
   * - 0x001C
     - ``FLATTOP_HOLD``
     - RW-L
     - [5:0] flattop hold minus 1
   * - 0x0020
     - ``FLATTOP_START``
     - RW-L
     - [8:0] first flattop point ``PS``
   * - 0x0024
     - ``FLATTOP_LAST``
     - RW-L
     - [8:0] last flattop point ``LT``
   * - 0x0028
     - ``CLIP_LIMIT``
     - RW-L
     - [14:0] clip limit ``L``, reset 0x7FFF
   * - 0x0030
     - ``PLAYED_FILL``
     - RO
     - [8:0] first played point, [24:16] last played point, [31] played
   * - 0x0034
     - ``PLAYED_FLATTOP``
     - RO
     - As ``PLAYED_FILL``, for the flattop
   * - 0x0038
     - ``UPDATE_CYCLES``
     - RO
     - [15:0] core cycles in which ``update_busy`` was 1 in the last
       update, saturating at 65,535
   * - 0x0040
     - ``SNAP_PROBE_I``
     - RO
     - Probe I, sign-extended
   * - 0x0044
     - ``SNAP_PROBE_Q``
     - RO
     - Probe Q, sign-extended
   * - 0x0048
     - ``SNAP_FORWARD_I``
     - RO
     - Forward I, sign-extended
   * - 0x004C
     - ``SNAP_FORWARD_Q``
     - RO
     - Forward Q, sign-extended
   * - 0x0050
     - ``SNAP_DRIVE``
     - RO
     - [31:16] ``u.i``, [15:0] ``u.q``
   * - 0x0054
     - ``SNAP_DISTURBANCE_I``
     - RO
     - ``d_new.i``, 28 bits, sign-extended
   * - 0x0058
     - ``SNAP_DISTURBANCE_Q``
     - RO
     - ``d_new.q``, 28 bits, sign-extended
   * - 0x0080 + 0x20·s + 4·k
     - ``HORIZON``
     - RW-L
     - Gain ``L_s[k]`` (``s`` 0 fill, 1 flattop, ``k`` 0 to 7), [31:16]
       I, [15:0] Q

4.2 CONTROL
-----------

The fields of ``CONTROL`` are listed below. ``CONTROL`` is never locked.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Function
   * - [0]
     - ``run_enable``
     - ``trig_pulse`` is taken only while it is 1
   * - [1]
     - ``auto_update``
     - An update starts at the normal end of a pulse, read at that end
   * - [2]
     - ``start_update``
     - Writing 1 requests an update, reads 0
   * - [3]
     - ``snapshot_request``
     - Writing 1 requests a snapshot of ``snapshot_cavity``, reads 0
   * - [6:4]
     - ``snapshot_cavity``
     - Cavity of the snapshot

A write that sets a command bit applies the other fields of the same write
first, so one write can select the snapshot cavity and request it.

4.3 STATUS
----------

The bits of ``STATUS`` are listed below. Writing 1 to a W1C bit clears it,
and writing 0 has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - ``pulse_active``
     - RO
     - A pulse is pending or running, or its last records are being written
   * - [1]
     - ``flattop``
     - RO
     - The flattop is running
   * - [2]
     - ``update_busy``
     - RO
     - An update is running
   * - [3]
     - ``snapshot_valid``
     - RO
     - The snapshot registers hold one complete update
   * - [8]
     - ``PULSE_DONE``
     - W1C
     - A pulse ended and its last records are written
   * - [9]
     - ``UPDATE_DONE``
     - W1C
     - An update ended
   * - [10]
     - ``TRIGGER_ERROR``
     - W1C
     - A trigger or update request was ignored (section 5.2)
   * - [11]
     - ``INPUT_LOST``
     - W1C
     - A pulse ended by the input-loss timeout, or a pending pulse was
       cancelled for lack of input
   * - [12]
     - ``OUTPUT_MISSING``
     - W1C
     - A lane missed its word at its slot
   * - [13]
     - ``FRAME_ERROR``
     - W1C
     - An early or late frame marker
   * - [14]
     - ``TRIGGER_IGNORED``
     - W1C
     - A ``trig_pulse`` event was ignored because ``run_enable`` was 0
       (section 5.2)
   * - [31:16]
     - ``PULSE_COUNT``
     - RO
     - Pulses started, counted modulo 65536

4.4 Cavity settings
-------------------

Each cavity ``c`` (0 to 7) has the block of settings below at
0x0100 + 0x20·c. All are locked. The offset 0x1C is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Offset
     - Name
     - Fields
   * - 0x00
     - ``K1``
     - [27:16] ``k1.i``, [11:0] ``k1.q``, signed
   * - 0x04
     - ``K2``
     - [27:16] ``k2.i``, [11:0] ``k2.q``, signed
   * - 0x08
     - ``SHIFTS``
     - [3:0] ``s1``, [11:8] ``s2``, [18:16] ``D`` minus 1 (``D`` 1 to 6,
       values 6 and 7 act as ``D`` = 6)
   * - 0x0C
     - ``Q_GAIN``
     - [11:0] ``q_gain``, unsigned
   * - 0x10
     - ``KP``
     - [11:0] ``kp``, signed
   * - 0x14
     - ``KI``
     - [11:0] ``ki``, signed
   * - 0x18
     - ``SETPOINT``
     - [31:16] ``sp_ft.i``, [15:0] ``sp_ft.q``

4.5 Memory windows
------------------

The tables and records are reached through the windows below, one word per
cavity and point, with I in [31:16] and Q in [15:0]. A host write changes only
its cavity's half of the memory word. Both windows are locked against reads
and writes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Address
     - Name
     - Contents
   * - 0x4000 + 0x800·c + 4·p
     - ``FF_TABLE``
     - Feedforward value of cavity ``c`` at point ``p`` (table ``c/2``,
       half ``c%2``)
   * - 0x8000 + 0x800·c + 4·p
     - ``ERROR_RECORD``
     - Mean error of cavity ``c`` at point ``p`` (record ``c/2``, half
       ``c%2``)

The unmapped ranges are 0x002C, 0x003C, 0x005C to 0x007C, 0x00C0 to 0x00FC,
offset 0x1C of each cavity block, 0x0200 to 0x3FFC and 0xC000 to 0xFFFC.

4.6 Changes by release
----------------------

The changes of the register map from one release to the next are listed
below. The ports are the same in every release.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Release
     - Register map
   * - 1.0, 1.1
     - As above without ``STATUS[14]`` and ``IRQ_ENABLE[14]``, which read 0
       and ignore writes
   * - 1.2
     - Adds ``STATUS[14]`` (``TRIGGER_IGNORED``) and its enable
       ``IRQ_ENABLE[14]``

``ID`` reads the same in every release. A host that must tell release 1.1
from release 1.2 writes 1 to ``IRQ_ENABLE[14]`` and reads it back, which
gives 1 from release 1.2 on.

5 Requests that meet
====================

5.1 Host against the sequencer and the update engine
----------------------------------------------------

Locked registers and the memory windows are refused with ERROR from the cycle
in which a pulse becomes pending until its end or its cancel, and until the end
of the automatic update that follows it. A pulse ends when ``PULSE_DONE`` is
set within 16 core cycles of its last frame tick, once its last records are written.
``pulse_active`` stays 1 until then, and an automatic update sets
``update_busy`` in the same cycle, so the lock has no gap. A host write and a
trigger or update start that reach the core in the same cycle are taken in
either order. The write then either completes with OKAY before the lock, and
the pulse or update uses the new value, or it gets ERROR and leaves the old
value. A memory access is not split by the lock, and it does not disturb the
pulse or the update.

Reads of locked registers are served at any time. ``PLAYED_FILL`` and
``PLAYED_FLATTOP`` are cleared at the start of a pulse and follow it, and
they are final once ``PULSE_DONE`` is set. The value of ``UPDATE_CYCLES`` is
free while an update runs, and final once ``UPDATE_DONE`` is set.

A clear of ``run_enable`` cancels a pending pulse without a flag. It does not
end a running pulse. ``auto_update`` is read when the pulse ends.

A host read-modify-write of a table that spans a pulse silently loses that
pulse's update (DR-15). To detect it, the host reads ``PULSE_COUNT`` before
the read and again after the write, and repeats the sequence if the count has
changed or ``UPDATE_DONE`` has been set between.

The fill and the flattop share the table and record words of their points.
If their ranges overlap, the flattop's records overwrite the fill's, and each
shared table word is updated once for each segment.

5.2 Triggers
------------

The outcome of each trigger and update request is listed below. The state
is the one in which the sequencer takes the event.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Request
     - State
     - Outcome
   * - ``trig_pulse``
     - ``run_enable`` 0, any state
     - Ignored, ``TRIGGER_IGNORED``, ``PULSE_COUNT`` unchanged
   * - ``trig_pulse``
     - idle, ``run_enable`` 1
     - Pulse pending, starts at the next frame tick
   * - ``trig_pulse``
     - pending, pulse or update, ``run_enable`` 1
     - Ignored, ``TRIGGER_ERROR``
   * - ``trig_segment``
     - fill
     - The fill point ends at the next tick, the flattop starts at ``PS``
   * - ``trig_segment``
     - fill, with a switch already requested
     - No further effect, no flag
   * - ``trig_segment``
     - idle, pending, flattop or update
     - Ignored, ``TRIGGER_ERROR``
   * - ``start_update``
     - idle
     - The update starts
   * - ``start_update``
     - pending, pulse or update
     - Ignored, ``TRIGGER_ERROR``
   * - ``trig_pulse`` and ``start_update`` together
     - idle, ``run_enable`` 1
     - The pulse becomes pending. The update request is ignored with
       ``TRIGGER_ERROR``.
   * - ``trig_pulse`` and ``start_update`` together
     - idle, ``run_enable`` 0
     - The update starts. ``trig_pulse`` is ignored with
       ``TRIGGER_IGNORED``.
   * - ``run_enable`` cleared
     - pending
     - The pending pulse is cancelled, no flag, ``PULSE_COUNT`` unchanged.
       A pulse whose starting tick came first runs to its end.
   * - No cavity-0 word for 64 core cycles after the trigger
     - pending
     - The pending pulse is cancelled, ``INPUT_LOST``, ``PULSE_COUNT``
       unchanged, no ``PULSE_DONE``

"Together" means that the ``trig_pulse`` event and the ``start_update`` of a
``CONTROL`` write reach the sequencer in the same ``clk_core`` cycle. With
``run_enable`` 1 the pulse wins. The host sees ``pulse_active`` 1, ``update_busy`` 0 and
``TRIGGER_ERROR`` set, and ``UPDATE_DONE`` is not set. The update request is
not kept, so no update follows the pulse unless ``auto_update`` is 1. The
write itself completes with OKAY, and its other fields take effect. If the
write comes one cycle earlier, the update starts, and the trigger is ignored
with ``TRIGGER_ERROR``. The host cannot choose the cycle, because the write
crosses from ``hclk``, so it reads ``STATUS`` to learn which of the two won.
With ``run_enable`` 0 the update starts in that cycle as if alone, and the
host sees ``update_busy`` 1, ``pulse_active`` 0, ``TRIGGER_IGNORED`` set and
no ``TRIGGER_ERROR``.

The state changes at frame ticks, at the pulse end, at the input-loss timeout
and at the cancel of a pending pulse. An event whose pin edge lies within 3
``clk_core`` cycles of such a change can be taken in the state before or after
it. The order is free, and the outcome is the one of the table for the state in
which it is taken. A ``trig_segment`` at the tick that ends point ``LF``
therefore either ends the fill with the same result or is ignored with
``TRIGGER_ERROR``. A ``trig_pulse`` at the tick that ends a pulse either starts
the next pulse or is ignored with ``TRIGGER_ERROR``.

A pending pulse that sees no frame is cancelled, so a trigger without ADC
input locks the host out for only about 65 core cycles. The exact cycle
counts are given in the Field Regulator Specification, section 4.3.

5.3 Snapshot
------------

A write of ``snapshot_request`` = 1 clears ``snapshot_valid`` and arms the
capture of ``snapshot_cavity``. The engine captures the first update of that
cavity that it accepts after the request, in or out of a pulse, and then sets
``snapshot_valid``. A second request before the capture replaces the first,
and the newest cavity is captured. The snapshot registers can change between
a request and ``snapshot_valid``. Values read while ``snapshot_valid`` is 1
and before the next request all come from one update. While no word of the
cavity arrives, ``snapshot_valid`` stays 0.

5.4 Status flags
----------------

A flag is set by its event and cleared by writing 1 to it. ``PULSE_DONE``,
``INPUT_LOST`` and ``UPDATE_DONE`` are set on the ``clk_core`` edge on which
``pulse_active`` or ``update_busy`` falls, so every ``STATUS`` read shows a
pulse or update either running or flagged. When an event and
a clear of its flag meet in the same cycle, the event wins and the flag stays
set. A core reset clears every flag. ``FRAME_ERROR`` and ``OUTPUT_MISSING``
come from other domains. ``FRAME_ERROR`` is set within 2 ``clk_adc`` cycles
and 5 ``clk_core`` cycles of the ``clk_adc`` edge that takes the early or late
marker, and ``OUTPUT_MISSING`` within 18 ``clk_dac`` cycles and 5
``clk_core`` cycles of the missed slot.
``OUTPUT_MISSING`` is raised at most once per 16-cycle round of the schedule.

A reset of the ADC side or the DAC side sets neither flag. Such a reset
returns that side's event toggle to 0, and the core would see this as an
event whenever the toggle was 1. Events from those domains are therefore
taken one core cycle late and dropped while the FIFO between the same two
domains is closed, which it is from a few core cycles after the reset's fall
until its handshake ends. A ``rst_dac_n`` alone thus never sets
``OUTPUT_MISSING``, whatever events came before it. A frame error during the
input FIFO's handshake or a missed word during the output FIFO's handshake is
not flagged either. A word that misses its slot once the schedule has
restarted after the reset is flagged as usual. Slots missed because
``rst_adc_n`` stopped the words are flagged too, since the output FIFO stays
open.

``TRIGGER_IGNORED`` is set on the ``clk_core`` edge that ends the cycle in
which the sequencer takes the ``trig_pulse`` event. This is the second edge
after the one that first samples ``trig_pulse`` high, and ``irq``, if
enabled, follows on the next edge. A trigger refused with ``TRIGGER_ERROR``
sets that flag one edge later, on the third edge after its first high
sample, because that flag passes one more register.

6 Resets
========

Each reset can be asserted alone at any time, and the block handles any
order and overlap of resets. While a domain is in reset, no port of that
domain accepts a transfer or a word. The ports behave as listed below during
each reset, in the first cycle after its release and until normal service
resumes.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - During
     - First cycle after release
     - Normal service
   * - ``hresetn``
     - ``ahb_readyout`` 1, ``ahb_resp`` 0, no transfer is taken. An open
       request that the core side has not passed to the register file is
       dropped. One already passed completes there and its answer is lost,
       so a write open at ``hresetn`` may or may not take effect.
       ``hresetn`` must stay low for at least three ``hclk`` cycles.
     - A transfer can start. It is held with wait states while the reset
       handshake ends, then served.
     - From the first cycle.
   * - ``rst_core_n``
     - Every transfer gets ERROR. One open at the assertion ends with ERROR
       and is not repeated, unless the assertion falls in the last four
       ``hclk`` cycles of its data phase, after its answer was taken. It
       then ends OKAY, and a read returns the value read before the reset.
       A memory write issued in the cycle in which ``rst_core_n`` falls is
       completed although its transfer ends with ERROR, and each word is
       written whole or not at all. ``irq`` is 0. ADC words are dropped.
       ``dac_data`` becomes 0 within 4 DAC cycles. Triggers are ignored.
     - The core's own synchronizer holds it in reset for two more cycles,
       and transfers get ERROR.
     - Transfers get OKAY again within 16 ``hclk`` cycles of the release,
       and the first transfer after the handshake is served. Registers hold
       their reset values, so ``trig_pulse`` is ignored with
       ``TRIGGER_IGNORED`` until ``run_enable`` is set. ``dac_data`` stays
       0 until the first cavity-0 word reaches the DAC side.
   * - ``rst_adc_n``
     - ADC words are ignored. A running pulse ends by the input-loss
       timeout, 64 core cycles after the last cavity-0 word, and a pending
       pulse is cancelled.
     - The capture's synchronizer holds it in reset for two more cycles.
       Words are dropped until the input FIFO is open and a frame marker
       arrives. A marker that meets the closed FIFO is dropped with its
       frame.
     - The FIFO opens within 16 ``clk_adc`` cycles of the release. The
       first cavity-0 word written carries the realign mark, which clears
       the lanes and restarts the schedule.
   * - ``rst_dac_n``
     - ``dac_data`` is 0 from the fall of the pin on, before any ``clk_dac``
       edge and whatever state the DAC domain powered up in, because the pin
       gates every bit of the bus. The engine goes on, and its words are
       dropped.
     - ``dac_data`` is 0.
     - The FIFO opens within 16 ``clk_dac`` cycles. The first cavity-0 word
       at the FIFO head starts the schedule, slot 0 follows 3 DAC cycles
       later, and each lane's output first changes 2 DAC cycles after its
       slot.

The memories keep their contents through all resets, and every SRAM input
changes only at ``clk_core`` edges, whatever the timing of a reset. In test mode the
reset synchronizers work as in function, on the shift and capture clocks.
