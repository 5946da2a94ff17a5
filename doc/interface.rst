=========================
Mookaite-DES interface
=========================

This document gives what is seen at the chip's ports and registers.
Frame format, rates and algorithms are in the specification.

Ports
=====

Every signal passes through an IHP pad cell.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - pad cell
     - function
   * - ``coax_in[3:0]``
     - analog
     - ``sg13g2_IOPadAnalog``
     - coax inputs, joined to the front end at the pad's ``pad`` pin
   * - ``avdd[3:0]``, ``avss[3:0]``
     - analog
     - ``sg13g2_IOPadAnalog``
     - front end's analog supplies, joined at the pad's ``pad`` pin
   * - ``ref_clk``
     - in
     - ``sg13g2_IOPadIn``
     - 57.5 MHz reference, to the front end only
   * - ``out_clk``
     - in
     - ``sg13g2_IOPadIn``
     - 100 MHz output clock; 25 MHz scan clock in shift mode
   * - ``out_data[31:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - output bus; scan outputs 0 to 3 on ``out_data[3:0]`` in shift mode
   * - ``out_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - output bus word valid
   * - ``out_fwd_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - forwarded clock of the output bus
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - SPI slave
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - SPI slave data out, driven only while ``spi_cs_n`` is low
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - chip reset, asynchronous, active low
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut4mA``
     - interrupt, active high
   * - ``fsync[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - frame sync of each camera, asynchronous, and each level must last at least two ``word_clk`` periods (17.4 ns); scan inputs 0 to 3 in shift mode
   * - ``test_mode``, ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - test controls, 0 in functional operation

Output bus
==========

``out_data`` and ``out_valid`` change on the rising edge of ``out_clk`` and lag ``out_fwd_clk`` at the pins by 1.0 to 5.5 ns, at a board load of 5 pF on every output.
A receiver captures them on the next rising edge of ``out_fwd_clk``.
Word formats are given in the specification's output bus section.

For each link, entries leave the bus in the order in which they were committed, and each line's tag is followed by exactly the number of pixel words that it states, on consecutive cycles.
The order between links is free, within the round-robin rule.

``out_valid`` is high in exactly the cycles that carry a tag or pixel word.
The cycle in which an entry starts follows the ring's crossing from ``word_clk`` and is free, apart from the rule that a waiting entry's tag follows the previous entry without a gap, which the specification's output bus section states with its exception for a ring that has just ended an entry.
While ``out_valid`` is low, ``out_data`` holds the last word sent, so it changes only in cycles in which ``out_valid`` is high.

.. list-table::
   :header-rows: 1

   * - event
     - ``out_data`` while ``out_valid`` is low
   * - ``rst_n`` low, and after it until the first word
     - 0, from the moment ``rst_n`` falls
   * - a word sent
     - that word
   * - output-path software reset
     - unchanged, except that a cut line's line-cut tag is sent as a word
   * - link software reset
     - unchanged

SPI
===

Mode 0, most significant bit first, at up to 10 MHz.

.. list-table::
   :header-rows: 1

   * - frame
     - bits on ``spi_mosi``
     - bits on ``spi_miso``
   * - write
     - ``0``, address (7), data (16)
     - 0 (24)
   * - read
     - ``1``, address (7), turnaround (8), ignored (16)
     - 0 (16), data (16)

Each bit on ``spi_miso`` is the value that the master samples at the rising edge of ``spi_sck`` that ends that bit, and the table gives every bit of a frame.
Bits after the last one in the table are 0, and so is every bit of a frame after ``rst_n`` has been low during it.
A frame whose ``spi_cs_n`` falls less than 20 ns after ``rst_n`` rises may be accepted or ignored, so its ``spi_miso`` bits are free.
While ``spi_cs_n`` is high the pad does not drive ``spi_miso``.

Timing at the pins: ``spi_mosi`` and ``spi_cs_n`` are valid from 40 ns after a rising edge of ``spi_sck`` to the next one, and ``spi_miso`` is valid from 50 ns after a rising edge.
``spi_cs_n`` falls at least 60 ns before the first rising edge of ``spi_sck`` and stays high for at least 100 ns between frames.
A frame whose ``spi_cs_n`` falls while ``rst_n`` is low is ignored, and a frame whose ``spi_cs_n`` falls 20 ns or more after ``rst_n`` rises is accepted.
In between, the boundary is the first rising edge of ``word_clk`` after ``rst_n`` rises (``word_clk`` rises at every edge of ``ref_clk``).
A frame whose ``spi_cs_n`` is still high at that edge is accepted, and one whose ``spi_cs_n`` falls before it is ignored.
A read is performed when its command byte is complete, so a read frame cut short after the command byte has read the register, which has no side effect.

Registers
=========

Registers are 16 bits wide.
Unlisted addresses and bits read 0 and ignore writes.
Counters saturate at 65,535, and any write to a counter clears it.
Release 1.2 adds ``REVISION``, ``BC_DONE`` and ``BC_DONE_ENABLE`` at 0x05 to 0x07, which are unlisted addresses in release 1.1 and read 0 there.
Every other register and bit reads and writes as in release 1.1.
Revision 2.0 changes only the value of ``REVISION``.
Release 2.1 adds ``BC_CONTROL`` at 0x08, an unlisted address in revision 2.0, and changes the value of ``REVISION``.
Revisions 3.0 and 4.0 have release 2.1's registers and change only the value of ``REVISION``.
While ``AUTO_CLEAR`` is clear, every register behaves exactly as in revision 2.0, so software written for revision 2.0, which never writes 0x08, runs unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x4D44
     - identification
   * - 0x01
     - ``SOFT_RESET``
     - RW1S
     - 0
     - bits 3 to 0: link software reset; bit 4: output-path software reset; a bit reads 1 until its handshake is complete
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bits 3 to 0: frame lock of each link; bits 7 to 4: back-channel busy of each link
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bits 3 to 0: ring overflow; bits 7 to 4: loss of frame lock; bits 11 to 8: uncorrectable word
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``; ``irq`` is high while any enabled ``IRQ_STATUS`` bit or any enabled ``BC_DONE`` bit is set
   * - 0x05
     - ``REVISION``
     - RO
     - 0x0400
     - bits 15 to 8: all-layer revision; bits 7 to 0: metal revision
   * - 0x06
     - ``BC_DONE``
     - W1C
     - 0
     - bits 3 to 0: a control frame has been sent on link ``i``'s back-channel
   * - 0x07
     - ``BC_DONE_ENABLE``
     - RW
     - 0
     - bits 3 to 0: interrupt enables of the ``BC_DONE`` bits
   * - 0x08
     - ``BC_CONTROL``
     - RW
     - 0
     - bit 0: ``AUTO_CLEAR``, an accepted ``BC_TX[i]`` write clears ``BC_DONE[i]``
   * - 0x10 + 8i
     - ``CORRECTED[i]``
     - counter
     - 0
     - single errors corrected on link ``i``
   * - 0x11 + 8i
     - ``UNCORRECTABLE[i]``
     - counter
     - 0
     - double errors flagged on link ``i``
   * - 0x12 + 8i
     - ``OVERFLOW[i]``
     - counter
     - 0
     - lines and frame-end entries dropped on link ``i`` because its ring was full
   * - 0x13 + 8i
     - ``LOCK_LOSS[i]``
     - counter
     - 0
     - losses of frame lock on link ``i``
   * - 0x14 + 8i
     - ``BC_TX[i]``
     - RW
     - 0
     - write: bits 7 to 0 are sent as a control byte; read: bits 7 to 0 the last byte accepted for sending, bit 8 busy (a control byte waiting or being sent, a resend after a frame sync included; a frame sync alone does not set it)
   * - 0x15 + 8i
     - ``ECHO_CTRL[i]``
     - RW
     - 0x000B
     - bit 0: adapt; bit 1: cancel (DAC code 0 when clear); bits 3 to 2: ``ECHO_STEP``; adapt and cancel act independently
   * - 0x16 + 8i
     - ``ECHO_DAC[i]``
     - RO
     - 0
     - DAC code now driven on link ``i``, bits 7 to 0
   * - 0x17 + 8i
     - ``CDR_FREQ[i]``
     - RO
     - 0
     - the phase loop's frequency ``F`` of link ``i``, sign-extended to 16 bits

Interrupt
---------

``irq`` is a register on ``word_clk``.
After every rising edge of ``word_clk`` it is high exactly when, in the cycle before that edge, an ``IRQ_STATUS`` bit and its ``IRQ_ENABLE`` bit were both set, or a ``BC_DONE`` bit and its ``BC_DONE_ENABLE`` bit.
``rst_n`` holds it low, and it stays low until a bit is set and enabled.

A register written over SPI changes in the cycle of its access, which the register file performs within five ``word_clk`` cycles of the frame's last rising edge of ``spi_sck``.
The cycle in which ``irq`` follows such a write is therefore free within those five cycles and the one after them, and fixed at every other edge.
The cycle in which hardware sets an ``IRQ_STATUS`` bit is not fixed at the pins, so a rise of ``irq`` from such a bit is bound only by the register rule above.
A ``BC_DONE`` bit, whose cycle is fixed by the back-channel, makes ``irq`` rise in an exactly known cycle, as the back-channel done section below states.

Revision
--------

``REVISION`` tells software which die it is driving.
Bits 15 to 8 hold the all-layer revision and bits 7 to 0 the metal revision, which a metal-only change raises.
Each bit is taken from its own pair of tie cells, so that a metal-only change can set it.

.. list-table::
   :header-rows: 1

   * - release
     - ``REVISION``
   * - 1.1
     - 0, as an unlisted address
   * - 1.2
     - 0x0001
   * - 2.0
     - 0x0200
   * - 2.1
     - 0x0201
   * - 3.0
     - 0x0300
   * - 4.0
     - 0x0400

Release 2.1 is the first metal-only change of revision 2.0.
Revisions 3.0 and 4.0 are all-layer revisions, so each metal revision starts again at 0.

Back-channel done
-----------------

A ``BC_DONE`` bit is set once for each control frame that its link's back-channel sends to the end.
The bit is set one ``word_clk`` cycle after the frame's parity cell ends at the core's back-channel output, and ``irq`` rises one cycle later if the bit is enabled.
A control frame that a frame sync cuts is sent again from its marker, so it sets the bit once, at the end of the resend.
A frame that a link software reset or ``rst_n`` ends sets nothing, because its byte has not been sent.
The bit stays set until software writes 1 to it.

In hardware terms, the bit is set when the link was busy (``BC_TX[i]`` bit 8) and not held in a software reset in one cycle, and is no longer busy in the next.
This defines the outcome where a reset meets the end of a frame, as listed under Meeting requests.

While ``AUTO_CLEAR`` is clear, software must clear a link's ``BC_DONE`` bit before it writes that link's ``BC_TX``.
A control frame takes 44 ``word_clk`` cycles (0.38 us) and an SPI write at least 2.4 us, so a clearing write sent after the ``BC_TX`` write lands after the new frame has ended and clears its done.

``rst_n`` clears ``BC_DONE`` and ``BC_DONE_ENABLE``.
A link software reset leaves both registers as they are, and so do the output-path software reset and ``spi_cs_n``.
``REVISION`` is a constant.

Back-channel control
--------------------

``AUTO_CLEAR`` (``BC_CONTROL`` bit 0) lets a single SPI write both send a control byte and clear the done bit of the byte before it.
While it is set, a ``BC_TX[i]`` write that is accepted clears ``BC_DONE[i]`` in the cycle in which the byte is taken, and ``irq`` falls one cycle later unless another enabled bit is set.
A write is accepted under the same condition that loads the byte: the link is neither busy (``BC_TX[i]`` bit 8) nor in a link software reset (``SOFT_RESET[i]`` reads 1).
A dropped write clears nothing, and the bits of the other links are left as they are.
The new byte's frame sets the bit again when it ends.

In the cycle in which the byte is taken, the clear wins over a done of the link's previous frame, because that done belongs to a byte that software has already followed with a new one.

``rst_n`` clears ``BC_CONTROL``.
A link software reset, the output-path software reset and ``spi_cs_n`` leave it as it is.

Front-end pins
==============

The core drives each link's cancel DAC code (``dac0`` to ``dac3``) and back-channel bit (``backchannel[3:0]``) into the front end, which captures both at every rising edge of ``word_clk``.
They are not chip ports, but the camera sees the back-channel and the echo cancellation depends on the code, so they are specified here for every captured edge.
The front end's behavioural model records both, and the testbench compares them at every edge.

.. list-table::
   :header-rows: 1

   * - state of the link
     - back-channel bit
     - DAC code
   * - ``rst_n`` low, or the link held in its software reset
     - 0
     - 0
   * - running
     - the cells of the specification's back-channel section, four cycles each on a grid that starts when the reset ends, idle cells (bit 0) when nothing is sent
     - the specification's echo rule, with the chips that the front end captured, or 0 while ``ECHO_CTRL[i]`` cancel is clear

The link's registers first update at the third edge after ``rst_n`` rises, or at the first edge after a link's hold ends.
The reset leaves the back-channel at the first chip of an idle cell, and that cell goes on at this edge, which sets the grid of bit cells.
Chips captured before this edge count as -1 in the echo rule.
At this edge every weight also takes one step up while ``ECHO_CTRL[i]`` adapt is set, as for an error bit of 0.
The codes captured up to the third edge after it equal the rule or are one below it, because the tap-sum pipeline starts from zero and its first sums lack the rounding half.
From the fourth code on, the rule holds in every cycle.

The following inputs reach a link in a cycle that the pins fix only within a window, and the outputs follow in the cycle that is taken:

.. list-table::
   :header-rows: 1

   * - input
     - window
     - effect
   * - ``BC_TX[i]`` write
     - the register file's access, within five cycles of the frame's last edge
     - the byte is accepted if the link is neither busy nor in reset in that cycle, and its control frame starts at the first bit boundary after the cycle that follows the access
   * - ``ECHO_CTRL[i]`` write
     - the same access
     - adapt, cancel and ``ECHO_STEP`` act from the cycle after the access, so the front end captures a code that follows a new cancel bit from the second edge after the access
   * - rising edge on ``fsync[i]``
     - the synchronizer, 2 or 3 cycles
     - a frame sync at the next bit boundary, its marker at most 10 cycles after the edge at the pin
   * - link software reset
     - from the ``SOFT_RESET`` access until ``SOFT_RESET[i]`` reads 0, with the handshake across ``out_clk``
     - the link is held for one stretch of cycles inside that window, and resumes as stated above

Meeting requests
================

Where two requests meet on one register or resource in the same cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI write to a counter and a hardware increment of it
     - the counter reads 0 afterwards; the increment is lost
   * - SPI write of 1 to an ``IRQ_STATUS`` bit and a hardware event setting it
     - the bit stays set
   * - SPI write of 1 to a ``BC_DONE`` bit and the end of a control frame setting it
     - the bit stays set
   * - SPI read of ``BC_DONE`` and the end of a control frame setting one of its bits
     - the read returns the value before the bit is set
   * - SPI write to ``BC_TX[i]`` accepted with ``AUTO_CLEAR`` set, and the end of link ``i``'s previous control frame
     - the byte is taken and the ``BC_DONE`` bit is clear after that cycle, until the new byte's frame ends and sets it
   * - SPI write to ``BC_TX[i]`` dropped because the link is busy, and the end of a control frame
     - cannot occur, because a frame ends only as busy falls
   * - SPI write to ``BC_TX[i]`` while ``SOFT_RESET[i]`` waits for another handshake to end, and the end of link ``i``'s control frame
     - the byte is dropped, and the frame, which the waiting reset does not yet hold, sets the ``BC_DONE`` bit
   * - SPI write of 1 to a ``BC_DONE`` bit and a ``BC_TX`` write that clears it
     - cannot occur, because the register file takes one SPI request per cycle
   * - SPI write to ``BC_TX[i]`` while it is busy
     - the write is dropped and the byte in progress is sent unchanged
   * - SPI write to ``SOFT_RESET`` while a handshake is in progress
     - bits already set stay set; newly written bits start their own handshake
   * - SPI write of 1 to a ``SOFT_RESET`` bit in the cycle its handshake completes
     - the bit reads 0 afterwards and no new handshake starts
   * - SPI read of a counter and a hardware increment
     - the read returns the value before the increment
   * - ring overflow on a link and the arbiter reading that ring
     - the arbiter reads only committed entries, which the overflow never touches; the order is free
   * - link software reset while the arbiter sends that link's line
     - the line is sent to its end before the ring is emptied
   * - output-path software reset while a line is being sent
     - the line is cut and followed by a line-cut tag
   * - output-path software reset before a link's handshake has been acknowledged
     - it joins that handshake, and the line being sent is cut
   * - link software reset while an output-path reset's handshake runs on its ring
     - it joins that handshake if the ring has not yet acknowledged, and otherwise starts its own handshake when the output-path reset ends
   * - a software reset after a link's acknowledge
     - it starts its own handshake when the first one ends
   * - frame sync and a control byte on one back-channel
     - the frame sync is sent at the next bit boundary and the control frame is sent again after it
   * - the last cycle of a control frame and the first cycle in which its link is held in a software reset
     - the reset ends the frame and its ``BC_DONE`` bit is not set, although the whole frame has left the core; a reset that begins one cycle later leaves the bit set
   * - the end of a control frame and ``rst_n``
     - no ``BC_DONE`` bit is set, and ``BC_DONE`` and ``BC_DONE_ENABLE`` read 0 after the reset
   * - SPI frame and ``rst_n``
     - the frame is dropped, and the rest of a frame in progress when the reset ends is ignored
