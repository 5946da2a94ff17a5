===========================
Mookaite-DES specification
===========================

Mookaite-DES is a four-link coax camera deserializer on one IHP SG13G2 die.
A mixed-signal front end, treated here as a black box, samples each coax four times per bit at 2.0125 Gb/s and hands the digital core one 70-sample word per link on every rising edge of its 115 MHz word clock.
The core recovers each link's bit stream, aligns and decodes frames into RAW12 pixel pairs, buffers 1.6 lines per link in two-port SRAMs and sends tagged lines on a 32-bit output bus at 100 MHz with a forwarded clock.
It also sends each camera a Manchester back-channel and cancels that back-channel's echo through the front end's cancel DAC.
Registers sit behind a 10 MHz SPI slave.

The chip top is ``mookaite_chip``.
It contains the pad ring, the front end ``u_frontend`` (master ``coax_frontend``) and the core ``u_core`` (``mookaite_core``), and it is signed off as one flat level.
The ports and registers are specified in the interface document, and the review of the plan is kept in the design review document.

Data flow
=========

Each link ``u_link0`` to ``u_link3`` is an instance of ``link`` and runs on ``word_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``cdr``
     - edge vote over 71 samples, proportional-integral phase and frequency loop, bit picker (17 or 18 bits a cycle)
   * - ``frame_gearbox``
     - aligns 35-bit frames on their clock bits, hunt, lock and loss of lock
   * - ``frame_decoder``
     - undoes DC balance, corrects single errors and flags double errors in the (32,26) code word, counts both
   * - ``line_writer``
     - writes pixel pairs and line headers into the link's 1,024-word ring, commits whole lines
   * - ``backchannel_framer``
     - 28.75 Mb/s Manchester control bytes and frame sync to the camera
   * - ``echo_canceller``
     - ``ECHO_TAPS`` sign-sign LMS taps on the back-channel chip history, drives the 8-bit cancel DAC

The output arbiter ``output_arbiter`` runs on ``out_clk``.
It reads committed lines from the four rings in round-robin order through one line reader per link and sends them on the output bus.
The SPI slave ``spi_slave`` runs on ``spi_sck`` and reaches the register file ``register_file`` in the ``word_clk`` domain through a request and acknowledge handshake.

Rates
-----

One bit lasts four samples, so a 70-sample word carries 17.5 bits.
A frame is 35 bits, which is one frame every two word-clock cycles, or 57.5 Mframe/s and 115 Mpixel/s on a link while a line is active.
The output bus moves one 32-bit word (two pixels) per ``out_clk`` cycle, which is 200 Mpixel/s.
The cameras deliver 1,280-pixel lines and 147 Mpixel/s together on average, so the bus has 36% of headroom over the average and 57% of it is used by four cameras at their average rate.

Frame format
============

A frame is 35 bits, sent in the order below.
Bit 0 of a sample word is the earliest sample, and the first bit of a frame is the earliest on the wire.

.. list-table::
   :header-rows: 1

   * - frame bit
     - content
   * - 0
     - clock bit, always 1
   * - 1
     - DC-balance flag
   * - 2 to 33
     - code word bits ``c[0]`` to ``c[31]``, ``c[0]`` first
   * - 34
     - clock bit, always 0

Code word
---------

The code word is an extended Hamming code of 32 bits with 26 data bits.
Bit ``c[0]`` is the overall even parity of ``c[1]`` to ``c[31]``.
For positions 1 to 31, ``c[p]`` is a check bit when ``p`` is a power of two (1, 2, 4, 8 and 16), and the 26 other positions carry data bits ``d[0]`` to ``d[25]`` in ascending order of ``p``.
Check bit ``c[2^j]`` makes the exclusive OR of every ``c[p]`` with bit ``j`` of ``p`` set equal to zero.
The data bits are assigned as follows.

.. list-table::
   :header-rows: 1

   * - data bits
     - content
   * - ``d[11:0]``
     - first pixel of the pair (earlier on the sensor line)
   * - ``d[23:12]``
     - second pixel of the pair
   * - ``d[24]``
     - line valid
   * - ``d[25]``
     - frame valid

The decoder computes the syndrome ``s`` (five bits, the exclusive OR of the positions of all set bits ``c[1]`` to ``c[31]``) and the overall parity ``q`` of ``c[0]`` to ``c[31]``.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``q``
     - outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error at position ``s`` (``c[0]`` when ``s`` is 0), corrected and counted
   * - not 0
     - 0
     - double error, flagged as uncorrectable and counted

DC balance
----------

The camera keeps a running disparity ``RD`` (ones minus zeros of all flag and code bits sent since it started, initially 0).
For each frame it computes the disparity ``D`` of code bits ``c[2]`` to ``c[31]``.
If ``D`` and ``RD`` are both non-zero and have the same sign, it sets the flag and inverts ``c[2]`` to ``c[31]`` before sending.
Code bits ``c[0]`` and ``c[1]`` are never inverted.

The decoder inverts ``c[2]`` to ``c[31]`` when the flag is set, before the syndrome is computed.
Its outputs follow its input frame by two cycles, and an uncorrectable word carries the received data bits after the flag is undone, without correction.
Because the all-ones word is a code word, an error on the flag alone turns the received word into a valid word with 30 bits inverted, which would be delivered as good data if all 32 bits were inverted.
With ``c[0]`` and ``c[1]`` left out of the inversion, a wrong flag leaves an error pattern whose syndrome is 1 and whose parity is even, so it is always flagged as a double error.
The flag and the two bits left out of the inversion can leave up to three bits of imbalance in a frame, so the running disparity is bounded only for varied data.
With random data it stays within plus or minus 34, but a pixel pair repeated along a line can move it by one bit per frame (0x02F in both pixels, whose ``D`` is 0, moves it by 640 over a 1,280-pixel line).

Clock and data recovery
=======================

The CDR of each link turns 70 samples a cycle into 17 or 18 bits a cycle.
Its loop runs from the input register to the picker's update in five cycles, which is the limit for tracking the camera's clock, so the input register, edge vote, loop and picker of a link must lie together beside that link's front-end pins.
No placement region holds them, and they are kept together by their connections alone (see CDR loop under Known risks for the loop's margins).

Sample classes
--------------

Sample ``i`` of the word that arrives in cycle ``n`` has the global index ``70n + i``.
Its class is that index modulo 4, which is ``(i + 2 * (n mod 2)) mod 4``, because 70 is 2 modulo 4.
The CDR keeps a one-bit word parity that toggles every cycle from reset.
After reset or a link software reset, ``P``, ``F`` and the word parity are 0.
For the CDR, ``rst_n`` ends at the second edge after it rises and a link software reset at its release edge, so the next word loaded is the first, with parity 1.
The word loaded at the n-th clock edge after the reset ends has parity n mod 2, and the picker's offset is 0 for words of parity 0 and 2 for words of parity 1 until the first phase step, so the picker starts on class 0.

Edge vote
---------

The 71-sample window holds the last sample of the previous word, as index -1, followed by samples 0 to 69.
An edge at index ``i`` (0 to 69) is a difference between samples ``i - 1`` and ``i``, and it belongs to the class of sample ``i``.
The vote ``v[k]`` counts the edges of class ``k``, from 0 to 18.

Phase loop
----------

The sampling class ``phi`` is the class of the samples that the picker takes.
An ideal edge lies between classes ``phi + 1`` and ``phi + 2`` (class ``phi + 2``), so edges of class ``phi + 1`` show that the sampling point is late and edges of class ``phi + 3`` that it is early (all modulo 4).
The phase detector gives ``e = sign(v[phi + 3] - v[phi + 1])``, one of -1, 0 and +1.
Edges of class ``phi`` lie less than one sample before the picked sample but leave ``e`` at 0, so the detector also gives a nudge ``s``, which is 1 when ``e`` is 0 and ``v[phi]`` is greater than ``v[phi + 2]``, and 0 otherwise.
Without the nudge the loop can rest half a bit away from the ideal phase, and edges that then drift later through the picked sample make the picker take one bit twice.
The nudge moves the phase later and leaves ``F`` alone, because on random edges its condition holds in about 6% of the cycles with nothing to balance it, and an integral step would hold ``F`` at its limit.

The loop keeps a phase ``P`` of 12 bits, in units of 1/1,024 sample, whose upper two bits are ``phi``, and a frequency ``F``, a signed 9-bit count in the same units per cycle.
Each cycle it computes ``F' = F + KI * e``, saturated at plus or minus 255, and ``P' = P + F' + KP * (e + s)`` modulo 4,096, with ``KI = 1`` and ``KP = 64`` (1/16 sample).
The carry ``delta`` out of the fraction (+1 when ``phi`` moves to the next class, -1 when it moves back, else 0) goes to the picker.

A 300 ppm offset moves the edges by 0.021 sample per cycle, which ``F`` holds at about 22.
The proportional step of 1/16 sample per cycle is three times that drift, and ``F`` settles within about 30 cycles of lock.
``F`` settles near -21.5 when the camera runs 300 ppm fast and near +21.5 when it runs 300 ppm slow.
The picked sample lies two to three samples after an edge of class ``phi + 2``, so a fast camera works against the smaller margin to the next edge.
Once ``F`` has settled, with uniform edge jitter of plus or minus 0.3 sample, the recovered stream is free of errors at 0 and plus or minus 300 ppm.
In the first 300 cycles after a reset the counters can count errors, and one loss of lock, of frames that the gearbox delivers before the loop tracks a camera that runs fast.

Bit picker
----------

The picker keeps the offset ``o`` of its first pick in the next word, from -1 to 4, where -1 means the last sample of the previous word.
It takes samples ``o``, ``o + 4`` and so on up to index 69, which is 18 bits when ``o`` is at most 1 and 17 otherwise.
After each word it sets ``o`` to ``o + 4 * count - 70 + delta``.
Without a phase move the offset alternates between two values two apart, and a move of ``delta`` shifts the next pick by one sample, so no bit is taken twice or skipped.
The picker's bits are delivered with the earliest bit at index 0, with a count of 17 or 18.

Pipeline
--------

The cycle in which a word is in the input register is cycle 1.
The edges are counted in twelve partial counts of six edges, registered at the end of cycle 1, and the class votes are registered at the end of cycle 2.
The comparisons of ``v[3]`` with ``v[1]`` and of ``v[0]`` with ``v[2]``, which give both ``e`` and ``s``, are registered at the end of cycle 3, and ``P``, ``F`` and the previous ``phi`` at the end of cycle 4.
The picker offset is registered at the end of cycle 5.
The picker reads the word two cycles behind the input register, so the offset loaded at the end of cycle 5 applies to the word three cycles younger than the measured one, and its bits leave the CDR one cycle later.
This adds three cycles of delay to a loop that changes phase by at most 1/16 sample per cycle plus ``F``.

Frame gearbox
=============

The gearbox collects picked bits and delivers one aligned 35-bit frame whenever 35 bits are available at the current alignment.
After a reset the picker first hands the gearbox 53 zero bits from its cleared registers, ahead of the CDR's first word.
A frame passes its clock check when frame bit 0 is 1 and frame bit 34 is 0.
In hunt a frame passes only when it also passes its code check: after the flag is undone, its code word has a zero syndrome and even parity.

.. list-table::
   :header-rows: 1

   * - state
     - rule
   * - hunt
     - a frame that fails either check slips the alignment by one bit (one bit is dropped), and 16 counted frames without a failing frame between them give lock
   * - locked
     - frames go to the decoder, and 4 frames in a row that fail the clock check give loss of lock, which is counted and returns to hunt

In hunt a frame is checked once 36 bits are held, and a frame that fails is dropped together with the bit after it.
A passing frame is counted when it is the first to pass since hunt began or since the last failing frame, or when the signature of its data bits differs from those of each of the three passing frames before it (of each one that passed since then, when fewer than three did).
The signature is the exclusive OR of the data's bits 7 to 0, 15 to 8 and 23 to 16 and of bits 25 and 24 in its bits 1 and 0.
Frames with different data share a signature about once in 256, which holds such a frame back from the count, and a repeated frame never counts.
The count needs new data because a camera that repeats a short sequence of words, as in blanking, can send a stream that passes both checks at a wrong alignment too, where the bits of two neighbouring frames form code words again.
At every offset from 2 to 33 bits a change of either neighbouring frame's flag changes the result of the checks, so within a run of passing frames every flag is fixed and the frames repeat exactly with the camera's words.
A repeated sequence of one, two or three words therefore leaves at most three counted frames at any alignment, so a link does not lock while its camera sends one, and locks once the data leave the sequence.
A sequence of four or more words can still lock a link at a wrong alignment when all of its windows pass at one offset.
In R98, which compared the full data, this happened for one random sequence of four blanking words in about 30 million (3.3e-8), and for five words the estimate is 1.8e-10; a frame whose signature differs has different data too, so the signature can only lower these figures.
Words that differ in a few bits only, such as a blanking counter, lock far more often: four words with a 2-bit counter in pixel bit 0 locked a link at a wrong alignment in 8.8e-4 of link-ups (R98).
When locked, a frame is taken at 35 bits.
The frame that completes the 16 for lock and the frame that completes the 4 for loss are not delivered, and the frame that loses lock does not slip the alignment.
Frames that fail the clock check while locked are delivered as received until the fourth in a row.
Frames are delivered to the decoder only while locked.
A loss of lock ends the line in progress with its error flag set, and ends the frame as if frame valid had fallen, with the frame-end entry's error flag set.
A loss of lock outside a frame writes no frame-end entry.
After lock returns, the writer starts at the next frame start (see Line buffer).
The decoder's previous line valid and frame valid are kept across a loss of lock and cleared by a link reset.

Line buffer
===========

Each link writes a ring of 1,024 words of 32 bits held in its two SRAMs, ``u_ram_low`` for ring addresses 0 to 511 and ``u_ram_high`` for 512 to 1,023.
Port A writes at ``word_clk`` and port B reads at ``out_clk``.

Ring entries
------------

The ring holds entries.
A line entry is a header word followed by the line's pixel words, and a frame-end entry is a header word alone.
A pixel word holds ``{8'h00, second pixel, first pixel}``.
The header word is the tag word that the bus sends, with the link number left as 0 (the arbiter inserts it).

The writer opens a line when line valid and frame valid are both 1 in a decoded word, reserves the header position and writes each pixel word behind it.
When line valid falls it writes the header at the reserved position and then commits the entry.
When frame valid falls, or lock is lost, it writes and commits a frame-end entry.
A line is never committed before its last pixel word is written, so the arbiter only ever sees whole lines.

A word flagged as uncorrectable keeps the line valid and frame valid of the word before it, and its pixels are written as received.
An uncorrectable word inside a written line sets only that line's error flag.
Any other uncorrectable word in the frame, one in a dropped line included, and a loss of lock set the frame-end entry's error flag.
When a line is dropped, its error flag so far passes to the frame's.
An uncorrectable word outside a frame sets no flag.

Line numbers count every line opened in the frame, lines dropped by an overflow included, and the frame-end entry gives that count.
Line numbers and the frame-end entry's count are taken modulo 4,096.
Frame start is set on the first line opened in a frame only, and a line dropped by an overflow keeps its number.
After a reset or a loss of lock the writer ignores words until frame valid has been seen low and then high, so the first frame it writes is whole.
The writer needs one cycle without a decoded word in any three cycles, which the gearbox guarantees because it delivers at most one frame a cycle from at most 18 new bits.

Pointers and crossing
---------------------

The writer keeps an 11-bit write pointer (ring address and wrap bit) and an 11-bit count of committed entries.
The arbiter keeps an 11-bit read pointer and an 11-bit count of consumed entries.
The committed count crosses to ``out_clk`` and the read pointer crosses to ``word_clk``, each in Gray code through a two-stage synchronizer.
Each of these changes by one step at a time, so a synchronized value is always one that the sender held.

Overflow
--------

The writer needs one free word for each word it writes.
Free space is ``1024 - (write pointer - synchronized read pointer)``, which can only be smaller than the true free space.
When a word finds no space, the line in progress is dropped: the write pointer returns to the line's header position, nothing is committed, the link's overflow counter and interrupt bit are set, and the writer waits for the next line.
Lines already committed are never touched by an overflow.
A frame-end entry that finds no free word is dropped and counted as an overflow.
Every waiting entry holds at least one word, so at most 1,024 entries can wait in a ring, and the 11-bit counts tell every number of waiting entries apart.

Fill with four aligned cameras
------------------------------

A line is 640 words and a header, written at 57.5 Mword/s in 11.1 us, and read at 100 Mword/s in 6.4 us.
When four cameras end a line in the same cycle, the arbiter reads the four lines one after another and starts the last of them 19.2 us later.
Until then that link can write only the 383 free words of its ring, 6.7 us of its next line, and once reading starts the ring empties faster than it fills.
The decode pipeline, the commit and the pointer crossings add about 0.15 us before the first line is read, so the last link overflows if its next line starts less than 12.7 us after the last one ended.
So two aligned lines in a row fit the rings down to a line period of 23.9 us (11.1 us plus 12.7 us).
Four aligned lines keep the bus busy for 25.6 us (4 x 641 words), so a longer run of aligned lines needs a line period of at least 25.7 us, whatever the ring size.
At the cameras' average of 147 Mpixel/s for four links, one camera's line period is 34.8 us, and a camera 300 ppm fast shortens it by 10 ns, so the bus is 74% busy and the rings never overflow.
The worst case differs from the aligned one only in which link is read last.

Output bus
==========

The arbiter visits the links in round-robin order, starting after the last one served, and sends one committed entry at a time: the header as a tag word, then the line's pixel words, one per cycle with ``out_valid`` high.
The SRAMs' read data is registered beside the macro before any multiplexing, because its clock-to-output is 6.6 ns of the 10 ns period at the slow corner.
A ring reads the header of its next committed entry once its previous entry has ended, so that entry's tag comes in the fourth cycle after the previous entry's last word at the earliest.
A tag of a ring whose header has been read follows the previous entry without a gap, and the round robin passes over a ring whose header has not yet been read.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - content
   * - 31
     - 1 (pixel words have 0)
   * - 30:29
     - type: 0 line, 1 frame end, 2 line cut
   * - 28:27
     - link
   * - 26
     - frame start (first line of its frame)
   * - 25
     - error (the line or frame had an uncorrectable word or lost lock)
   * - 24
     - 0
   * - 23:12
     - line number in the frame from 0 (line tag), lines in the frame (frame-end tag)
   * - 11:0
     - pixel words that follow (line tag), 0 otherwise

A line cut by an output-path reset is followed by a line-cut tag of its link, and no further word of it is sent.
In a line-cut tag, bits 26 and 23 to 12 repeat the cut line's tag, bit 25 is 1 and bits 11 to 0 are 0.

Back-channel
============

Each link sends its camera a Manchester line at 28.75 Mb/s.
A bit lasts four ``word_clk`` cycles and holds two chips of two cycles each.
Bit 1 is sent as chips 1 then 0, and bit 0 as 0 then 1.
An idle line sends bit 0 continuously.

.. list-table::
   :header-rows: 1

   * - sequence
     - chips
     - meaning
   * - control marker
     - 1 1 0 0 (two bit cells)
     - followed by eight data bits, least significant first, and an even parity bit
   * - frame-sync marker
     - 0 0 1 1 (two bit cells)
     - frame sync, with no data

A control frame is 11 bit cells (44 cycles) and a frame sync is 2 (8 cycles).
A rising edge on ``fsync[i]``, after its synchronizer, sends a frame sync on link ``i`` at the next bit boundary.
A control byte written to a link's back-channel register is sent at the next bit boundary when nothing else is in progress.
A frame sync that arrives during a control frame is sent at the next bit boundary, and the control frame is sent again from its marker after it, so a frame sync is never delayed by more than one bit cell and a control byte is never lost.
The frame-sync marker starts at most 10 ``word_clk`` cycles after the rising edge at the ``fsync`` pin.

Echo cancellation
=================

The back-channel's reflection reaches the front end's receiver as an echo on the samples.
The front end subtracts the code on its cancel DAC, in the same units, before the slicer, and its error slicer reports the sign of what remains.

The echo model below is how the front end's behavioural model behaves, and it is the structure that the canceller adapts to.
Let ``b(m)`` be +1 when the back-channel input captured at edge ``m`` was 1 and -1 otherwise, and ``d(m)`` the DAC code captured at edge ``m`` (two's complement, -128 to 127).
The word handed over at edge ``n`` carries the echo ``E(n) = sum over k of h[k] * b(n - 2 - 2k)`` and the residual ``r(n) = E(n) - d(n - 1)``.
Each sample is the camera's bit at a level of plus or minus 64 plus ``r(n)``, sliced at zero, and the error bit handed over with that word is 1 when ``r(n)`` is positive.
A residual of more than 64 in magnitude therefore turns bits opposite to it into errors.
A sample exactly at zero keeps the camera's bit, so a residual of exactly 64 causes no error.
Before the first edge, ``b`` is taken as -1 and ``d`` as 0.
At the first edge at which the link's registers update after a reset, every weight also takes one step up while adapt is set, as for an error bit of 0.

The canceller holds ``ECHO_TAPS`` weights ``w[k]`` of 14 bits (8 integer and 6 fraction bits, two's complement, saturating).
It sets the DAC code that the front end captures at edge ``n - 1`` to the sum of ``w[k] * b(n - 2 - 2k)``, rounded half up (one half is added and the sum truncated toward minus infinity) and saturated to 8 bits.
When the error bit of word ``n`` is 1, each ``w[k]`` moves by the step toward ``b(n - 2 - 2k)``, and when it is 0, away from it.
The error bit of word ``n`` moves the weights at edge ``n + 2``, so the code captured at edge ``m`` uses tap 0's weight after the error bits of words up to ``m - 4``.
The step is 2^-(6 - ``ECHO_STEP``) with ``ECHO_STEP`` from 0 to 3 (default 2, 1/16 of a DAC step).
With 8 taps and an echo of up to 48 a tap, the weights settle within about 12,000 cycles at the default step.

The tap sum is pipelined in groups of four taps, so the code uses tap ``k``'s weight as it stood 1 + floor((k - 1) / 4) cycles earlier, and tap 0's current weight.
The pipeline's group sums are cleared by ``rst_n`` and by the link's software reset, and a cleared group sum carries no rounding half.
The codes captured at the second and third edges after a reset ends are therefore taken from sums that lack the half and can be one below the rule above; from the fourth edge on, every code follows the rule.

``ECHO_TAPS`` is 8 in the plan and may be set from 4 to 16.
The chip is built with ``ECHO_TAPS`` = 11, the count that brings the design nearest the planned 30,000 cells.

SPI and registers
=================

The SPI slave uses mode 0 framing.
``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and ``spi_miso`` changes just after the rising edge, because the 50 ns output delay leaves too little of the period from the falling edge.
``spi_miso`` is driven only while ``spi_cs_n`` is low.
A frame starts with a command byte, most significant bit first: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 give the address.
A write follows with two data bytes, most significant first, and takes effect when the 24th bit has been sampled.
A read follows with a turnaround byte, whose bits are ignored, and then two data bytes on ``spi_miso``.
Any bits after that are ignored, and a frame cut short before its last bit does nothing.

While ``spi_cs_n`` is high, the bit counter, shift register and frame state are cleared asynchronously.
The ``word_clk`` domain's reset clears them too, and the clear is held after that reset until the synchronized ``spi_cs_n`` has been seen high, so that a reset that ends in the middle of a frame makes the rest of that frame be ignored.
The clear is released at the falling edge of ``spi_cs_n``, at least 60 ns before the first rising edge of ``spi_sck``, and that release is timed as a recovery check.
``spi_cs_n`` must stay high for at least 100 ns between frames.

A completed command toggles a request flop in the ``spi_sck`` domain, outside the clear, which crosses into ``word_clk`` through a two-stage synchronizer.
The address, write data and direction are held stable from that toggle until the next frame's command byte.
The register file performs the access within five ``word_clk`` cycles of the toggle and toggles an acknowledge flop, which is sampled in the ``spi_sck`` domain at the next command.
Read data is held stable from the acknowledge, and the turnaround byte (800 ns) leaves far more than five ``word_clk`` cycles for it.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``word_clk``
     - ``u_frontend/word_clk``
     - 8.695 ns
     - links, register file
   * - ``out_clk``
     - port ``out_clk``
     - 10 ns
     - arbiter, line readers, bus registers
   * - ``out_fwd_clk``
     - port ``out_fwd_clk``, from ``out_clk``
     - 10 ns
     - forwarded with the bus
   * - ``spi_clk``
     - port ``spi_sck``
     - 100 ns
     - SPI shift register and frame state
   * - ``scan_clk``
     - port ``out_clk``, ``shift`` mode only
     - 40 ns
     - every domain, behind its clock mux
   * - ``ref_clk``
     - port ``ref_clk``
     - 17.391 ns
     - the front end only, which doubles it into ``word_clk``

The three functional clocks are asynchronous to each other.
The crossings and the software-reset handshake work at any ``out_clk`` frequency up to 100 MHz, and only the bus throughput scales with it.
Every crossing passes through a two-stage synchronizer, a Gray-coded pointer, or held data qualified by a synchronized toggle, and its delay is bounded in the constraints.

Clock gating
------------

A register group that seldom takes a new value is clocked through a clock gate, so that its flops and the leaf buffers behind the gate see no edge while it holds.
Each gate is a ``clock_gate`` instance on the group's root clock, and its enable is exactly the group's RTL load condition in the same cycle.
The registers behind a gate have no enable of their own, and no register changes the cycle in which it loads.
The gate's test enable is ``scan_en``, so that shift clocks every flop and capture uses the functional enables.
The echo cancellers' weights are gated in this way on ``adapt | clear``.

A group's load share is the share of its root clock's rising edges at which its load condition is true.
A synchronous clear is a term of the load condition, because the register takes a new value, and so it is a term of the gate's enable.
An asynchronous reset acts on a gated register with its gate closed, so it is a term of neither.
A register without a load condition of its own loads at every edge.
A group is gated when all of these hold:

* its load condition is seldom true, or true at 5% to 50% of the edges with an enable that the design already has, that is a valid flag or its next value, ORed at most with the unit's synchronous clear
* it does not load every cycle by design, and it is no synchronizer
* registers with one load condition share the gate, and the gate drives at least 16 flops
* the saving, net of the gate cell and of the padding that balances it, is positive

A flop's clock pin draws about 4.99 uW at 115 MHz at the typical corner, which is what R65's registers that never load drew.
A gate costs about 20 uW on ``word_clk``: about 3.5 uW for the gate cell and about 17 uW for the padding that balances it like a tap (R65's 140 padding cells drew 0.453 mW for 27 padded entries).
A gate's net saving is its flops times 4.99 uW times one minus the load share, less 20 uW.
On ``out_clk`` both figures are scaled by 100/115.
Leaf buffers that a closed gate stops are not counted, because the leaf level is resized in the same revision.

The load shares below were measured with ``make load-shares`` on revision 3.0's starting RTL, in the bench's workload run (``+test=workload``, 0 to 248,291.5 ns, the window of the power check), which has 28,552 ``word_clk``, 24,829 ``out_clk`` and 1,048 ``spi_sck`` rising edges.
The script elaborates the RTL with Yosys (``proc``, ``flatten`` and ``opt_dff -nosdff``), which turns every load condition, synchronous clears included, into a flop enable, and simulates that netlist under the locked bench in Verilator.
At every rising edge of each register's clock it counts whether the enable is true, and a register behind a clock gate is counted at the edges of its gated clock against its root clock's edges.
The run is refused when the bench fails, when a flop cannot be given to exactly one register of the RTL, when a clock is neither a root nor a ``clock_gate`` output (``tests/faults/load_shares_strobe_clock.patch``), when the RTL holds a latch, memory or falling-edge flop, and when a register changes value at more edges than its load condition and its asynchronous resets allow.

.. list-table:: Register groups gated in revisions 3.0 and 4.0, in order of load share (one gate a link or line reader where four are listed)
   :header-rows: 1

   * - unit and registers
     - gates
     - flops a gate
     - load share
     - gate enable, the load condition
     - reset
     - net saving a gate (uW)
     - net saving (uW)
   * - register file, event counters ``g_counter[0..15].count``
     - 16
     - 16
     - 0.004%
     - ``link_clear[INDEX[3:2]] | write_hit | (counter_event[counter] & (count != 16'hFFFF))``
     - asynchronous to 0, and a synchronous clear to 0 on ``link_clear`` or ``write_hit``
     - 59.8
     - 957.4
   * - line writer, frame-end entry ``frame_end_address``, ``frame_end_lines``, ``frame_end_error``
     - 4
     - 24
     - 0.004%
     - ``~ring_hold & ~clear & reserve_frame_end``
     - asynchronous to 0, held by ``clear`` and ``ring_hold``
     - 99.8
     - 399.0
   * - line writer, committed count ``commit_count``, ``commit_gray``
     - 4
     - 21
     - 0.02%
     - ``ring_hold | commit_request``
     - asynchronous to 0, and a synchronous clear to 0 on ``ring_hold``
     - 84.8
     - 339.1
   * - frame gearbox, the last three passing frames' signatures ``previous_signature``, ``second_previous_signature``, ``third_previous_signature``
     - 4
     - 24
     - 0.06% (estimate)
     - ``pass_frame``, a frame that passes both checks in hunt
     - asynchronous to 0
     - 99.7
     - 398.8
   * - register file, SPI read data ``read_data``
     - 1
     - 16
     - 0.070%
     - ``read_access``, that is ``access & ~request_write``
     - asynchronous to 0
     - 59.8
     - 59.8
   * - line writer, SRAM port ``ram_data``, ``ram_address``
     - 4
     - 38
     - 8.98%
     - ``~(clear | ring_hold) & (write_pixel | close_line | write_frame_end)``, the next value of ``ram_write``
     - asynchronous to 0, held by ``clear`` and ``ring_hold``
     - 152.6
     - 610.5
   * - frame decoder, pixels ``pixel_first``, ``pixel_second``, ``word_error``
     - 4
     - 25
     - 49.68%
     - ``clear | code_valid``
     - asynchronous to 0, and a synchronous clear to 0 on ``clear``
     - 42.8
     - 171.1
   * - frame decoder, code word ``code_held``, ``syndrome``, ``parity``
     - 4
     - 32
     - 49.68%
     - ``clear | frame_valid``
     - asynchronous to 0, and a synchronous clear to 0 on ``clear``
     - 60.4
     - 241.4
   * - frame gearbox, ``frame``
     - 4
     - 33
     - 49.68%
     - ``clear | deliver``, that is ``clear`` or the next value of ``frame_valid``
     - asynchronous to 0, and a synchronous clear to 0 on ``clear``
     - 62.9
     - 251.4
   * - all
     - 45
     - 1,060 flops
     -
     -
     -
     -
     - 3,428.5

Flop counts are those of the synthesized netlist, in which constant bits are removed (two bits of ``frame``, six of ``code_held`` and four of ``ram_data`` in each link) and the top bits of ``commit_count`` and ``commit_gray``, which are always equal, are merged.
The decoder's and the gearbox's shares are near one half because a frame arrives every second cycle while a link is locked.
The share of the gearbox's three signature registers is an estimate from their load condition, which holds only on frames that pass in hunt, about 16 for each lock when the data change every frame, and the workload run locks each link once.
Registers of at least 8 flops that load at fewer than half of the edges and are not gated are listed below.

.. list-table:: Register groups of 8 flops or more, under 50% load share, not gated
   :header-rows: 1

   * - unit and registers
     - flops
     - load share
     - reason
   * - back-channel framer ``control_byte``
     - 8 a link
     - 0%
     - fewer than 16 flops
   * - register file ``irq_enable``, ``g_link[0..3].byte_register``
     - 12, and 8 each
     - 0%
     - fewer than 16 flops, each on its own write strobe
   * - line reader (``out_clk``) ``read_pointer``, ``words_left``
     - 23 a reader
     - 10.33%
     - the load condition is not a signal of the design, and the ``out_clk`` tree takes no gate
   * - output arbiter (``out_clk``) ``bus_data``
     - 32
     - 41.32%
     - the bus stage's registers hang on ``out_clk``'s own taps behind the bus offset, which a gate would move
   * - line writer ``line_start``, ``line_count``
     - 11, 12
     - 0.01%, 0.02%
     - fewer than 16 flops each, on different load conditions (``open_line``, and ``frame_rise | open_line``)
   * - line reader ``consumed_count``
     - 11 a reader
     - 0.02%
     - fewer than 16 flops
   * - output arbiter ``cut_line_number``, ``cut_frame_start``
     - 13
     - 0.08%
     - fewer than 16 flops
   * - SPI slave ``request_data``
     - 16
     - 1.62% of ``spi_sck`` edges
     - ``spi_sck`` runs only during frames, so the gate would save about 2 uW
   * - phase loop ``frequency``
     - 9 a link
     - 2.09%
     - fewer than 16 flops
   * - line writer ``write_pointer``
     - 11 a link
     - 8.97%
     - fewer than 16 flops
   * - line reader ``ram_address``
     - 10 a reader
     - 10.33%
     - fewer than 16 flops, and its load condition (the next value of ``ram_read``) is not the pointer's

The line readers' ``data_high`` and ``data_low`` (256 flops) change at 4.1% and 6.2% of the edges but load at every edge, because an SRAM holds its last read on its outputs.
The bus output registers ``out_data``, the CDR, the gearbox's ``buffer``, the echo cancellers' sums, the interrupt status and every synchronizer load at every edge too, and none of them is gated.

Core power of revision 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Core power is ``power_mw - pad_power_mw - macro_power_mw`` on the workload at sign-off's power corner, the slow corner (1.08 V, 125 C).
Revision 3.0's goal was set at the typical corner, at most 52.0 mW against 69.76 mW at its start (R65).
At the slow corner the goal is at most 42.8 mW, which is 52.0 mW scaled by the ratio of the slow-corner core power of R89 (39.75 mW) to the typical-corner core power of R84 (48.30 mW), two builds of the same RTL and flow but for the 11 long-net clock buffers that R89's tree stage sizes up.
The budget below is at the typical corner, where the goal was set.
The saving comes from the gates above and from leaf buffers sized to their load.

.. list-table:: Core power budget of revision 3.0
   :header-rows: 1

   * - item
     - mW
   * - revision 3.0's start (R65)
     - 69.76
   * - clock gates, net of gate cells and padding (the table above)
     - -2.69
   * - leaf buffers of both clock trees sized to their load (estimate)
     - -13 to -16
   * - expected core power
     - 50.32 to 53.32

The leaf figure is an estimate from R65, in which 958 ``sg13g2_buf_16`` leaves drew 23.45 mW of the ``word_clk`` tree's 25.63 mW and 216 drew 4.88 mW of the ``out_clk`` tree's 6.58 mW.
It stands until the clock-tree stage's comparison measures the chosen option with ``report_power`` on the workload's activity, and that figure then replaces it here.
With the gates as listed, 52.0 mW is reached when the trees give at least 14.32 mW, so the low end of the estimate misses it by 1.32 mW.
The clock-pin figure is an estimate too, because R65's instance table does not split a flop's internal power by pin.

Resets
======

``rst_n`` is the chip reset, asynchronous and active low.
The ``word_clk`` and ``out_clk`` domains each have a reset synchronizer on it, which asserts at once and releases two cycles after ``rst_n`` rises.
While ``test_mode`` is high the synchronizers are bypassed and ``rst_n`` resets every register directly.
A domain's registers first update at the third rising edge of its clock after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what is seen
   * - ``rst_n`` (``word_clk`` domain)
     - links, register file, SPI frame state (until ``spi_cs_n`` is seen high)
     - registers at their reset values, rings empty, back-channel idle, DAC codes 0, ``irq`` low
   * - ``rst_n`` (``out_clk`` domain)
     - arbiter, line readers, bus registers
     - ``out_valid`` low, ``out_data`` 0
   * - link software reset (``SOFT_RESET[i]``)
     - link ``i``'s CDR, gearbox, decoder, writer, back-channel, echo canceller and counters, and its ring from both ends. ``BC_TX[i]``'s last byte and ``ECHO_CTRL[i]`` are kept.
     - the arbiter finishes a line of that link that it is sending, the ring is emptied, and the writer resumes at the next frame start
   * - output-path software reset (``SOFT_RESET[4]``)
     - every ring from both ends, and the arbiter's state
     - the line being sent is cut and followed by a line-cut tag, every ring is emptied, and each writer resumes at the next frame start
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register and frame state
     - the frame in progress is dropped

A software reset empties a ring under a two-way handshake across the domains, so that a ring is never reset from one end alone.
The writer side raises a hold request, which is synchronized into ``out_clk``, and a link reset also holds the link's datapath from this point.
The arbiter starts no further entry of that ring, finishes the entry it is sending (link reset) or cuts it (output-path reset), and raises an acknowledge with its pointers unchanged.
When the acknowledge is seen, the writer stops, sets its write pointer and committed count to zero, and drops the request two cycles later.
The arbiter then sets its read pointer and consumed count to zero and drops the acknowledge one cycle later.
Three cycles after that is seen, the writer resumes at the next frame start and a done pulse clears the ``SOFT_RESET`` bit.
Each pointer is zeroed only while the other end ignores it, and it crosses ahead of the signal that ends that wait, so no Gray pointer is ever seen to jump.
While an output-path reset is pending the arbiter starts no entry on any link.

No port accepts a transfer while the logic behind it is in reset.
Samples and error bits of a link in reset are ignored, ``fsync`` edges during a reset are dropped, control bytes written during a link reset are dropped, and SPI frames are ignored as above.
After ``rst_n`` the ``word_clk`` domain is out of reset from the cycle that ends at the third rising edge after ``rst_n`` rises, and its back-channel lines start with an idle cell in that cycle.
An ``fsync`` level that is already high at that third edge sends nothing, and a rise after it is sent.

Handshake timing
----------------

Every signal of the handshake crosses through a two-stage synchronizer, so the receiving domain acts on a change at the third rising edge of its clock after it.
The handshake of a ring that is not sending an entry then runs as follows, each step at a rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edge
   * - ``SOFT_RESET`` bit set by an SPI write
     - ``word_clk``
     - third after the write's last ``spi_sck`` rising edge
   * - hold request raised, and a link reset holds the link from the next cycle
     - ``word_clk``
     - next
   * - acknowledge raised
     - ``out_clk``
     - third after the request rises
   * - writer held, and its pointer and committed count zeroed at the next edge
     - ``word_clk``
     - third after the acknowledge rises
   * - request dropped
     - ``word_clk``
     - third after the writer is held
   * - read pointer and consumed count zeroed
     - ``out_clk``
     - third after the request falls
   * - acknowledge dropped
     - ``out_clk``
     - next
   * - release: the writer resumes, a link reset ends and the done pulse is raised
     - ``word_clk``
     - sixth after the acknowledge falls
   * - ``SOFT_RESET`` bit clear
     - ``word_clk``
     - next

A ring that is sending a line of its link acknowledges at the edge after the line's last slot.
An output-path reset stops the line being sent at the third ``out_clk`` edge after ``SOFT_RESET[4]`` is set, so that ring acknowledges one edge later at the earliest.

A link is out of reset from the cycle that follows its release edge.
The word captured at the next edge is the first that its CDR takes, and an ``fsync`` rise that reaches the framer in that cycle is sent.
A rise at the ``fsync`` pin reaches the framer in the second cycle after the ``word_clk`` edge that first samples it high.
A ``BC_TX`` write is taken from the cycle after the edge that clears ``SOFT_RESET[i]``, the first in which the bit reads 0.
While a link is in reset its back-channel line is low.
Its bit cells start again in its first cycle out of reset with an idle cell, so a frame sync or control byte taken in that cell starts at the second.

An output-path reset ends when ``SOFT_RESET[4]`` clears, one ``word_clk`` edge after the last ring's release.
The arbiter can grant an entry from the third ``out_clk`` edge after that, and a granted tag is on ``out_data`` four edges after its grant.
A line that is ready when the reset ends therefore has its tag on ``out_data`` from the seventh ``out_clk`` edge after the edge that clears ``SOFT_RESET[4]``.

Scan
====

In shift mode (``test_mode`` and ``scan_en`` high) every register takes its predecessor's value on the rising edge of ``out_clk``.
Chain ``i`` runs from ``fsync[i]`` to ``out_data[i]``, and the four chain lengths differ by at most two flops.
Each chain starts at its ``fsync`` synchronizer, whose first stage takes its scan input from the pin it samples, and ends on the ``out_data[i]`` bus register, so the bus has no shift-mode multiplexer.
Where a chain passes from one clock root to another, a negative-level lock-up latch (``sg13g2_dllrq_1``, reset tied high) holds the bit through the high phase of the launching clock.
A synchronizer's stages stay together and in order, so no stage but the last feeds anything other than its next stage.
The bus registers are visited in their pads' order, so that the scan wiring keeps them beside their pads.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - scan flops
   * - 0
     - ``fsync[0]``
     - ``out_data[0]``
     - 1,251
   * - 1
     - ``fsync[1]``
     - ``out_data[1]``
     - 1,251
   * - 2
     - ``fsync[2]``
     - ``out_data[2]``
     - 1,251
   * - 3
     - ``fsync[3]``
     - ``out_data[3]``
     - 1,250

The shift simulation drives each ``fsync[i]`` of the final netlist with its own pseudo-random stream for 2,512 cycles of 40 ns with ``scan_en`` high, and takes each chain's length as the one delay at which ``out_data[i]`` repeats that stream.
It passes when all four chains shift and their lengths add up to the netlist's scan flops, which for the present layout are the 5,003 in the table (R90).

The tester drives the scan inputs with no hold time after the rising edge of ``out_clk`` (input delays of 0 to 10 ns, outputs likewise), while the head registers' clock arrives through the clock mux and the word-clock tree.
Shift mode times the head register's functional and scan inputs alike, so eight ``sg13g2_dlygate4sd3_1`` sit between each ``fsync`` pad and both inputs of its synchronizer's first stage (about 2.1 ns at the fast corner and 6.4 ns at the slow one).
In functional operation this only delays an asynchronous input, which stays inside its bound of one word-clock period.

Shift mode removes the hold checks on every scan flop's D input, which are false paths inside ``scan_clk``.
The scan flop (``sg13g2_sdfrbpq``) passes SCD whenever SCE is high, and the floorplan check proves for the placed netlist that every scan flop's SCE is driven from ``scan_en`` through buffers only, so with ``scan_en`` held high no D input is captured.
The kit's Liberty checks D without a condition on SCE, and these checks would otherwise compare the ``word_clk``, ``out_clk`` and ``spi_sck`` roots' trees, which are balanced only within each root.
``spi_mosi`` reaches nothing but a D input, so in shift mode it is bounded to one ``scan_clk`` period like ``rst_n``.

Capture
-------

A pattern is shifted in with ``scan_en`` high, ``scan_en`` is then held low for one rising edge of ``out_clk`` (the capture edge), and the result is shifted out while the next pattern is shifted in.
``test_mode`` stays high throughout, so the ``word_clk``, ``out_clk`` and ``spi_sck`` roots all take ``out_clk`` through their clock muxes at up to 25 MHz, as in shift mode.
The tester holds ``rst_n`` high and ``spi_cs_n`` low, drives ``fsync`` 0 to 10 ns after a rising edge and strobes ``out_data[3:0]`` within 10 ns of one, as in shift mode.
It forces ``spi_mosi`` after a load and holds it through the capture edge and the next load, and reads the other outputs only after the capture edge.
The front end keeps running on its own word clock, and the pattern generator treats it as a black box, so the registers that take its samples and error bits capture unknown values without a mask of their own.

In capture a path between two roots is timed as a path inside ``scan_clk``, while the three trees are balanced only within each root.
The first stage of every synchronizer is fed from another root or from a pin, so it may take either the old or the new value at the capture edge, and the pattern generator must mask its captured value.
Because each pattern has one capture edge, the second stage captures the value shifted into the first and needs no mask.
The reset synchronizers are bypassed in test mode and their first stages capture a constant 1, so they are not masked.
The capture constraints remove the D hold checks of the 104 masked flops below and keep those of every other path between registers.

.. list-table::
   :header-rows: 1

   * - synchronizer instances
     - masked flops
     - count
   * - ``u_core.u_fsync_sync``
     - ``stages[0]`` to ``stages[3]``
     - 4
   * - ``u_core.u_link*.u_line_writer.u_read_sync``
     - ``stages[0]`` to ``stages[10]``
     - 44
   * - ``u_core.u_output_arbiter.reader*.u_line_reader.u_commit_sync``
     - ``stages[0]`` to ``stages[10]``
     - 44
   * - ``u_core.u_output_arbiter.u_hold_sync``
     - ``stages[0]`` to ``stages[3]``
     - 4
   * - ``u_core.u_output_arbiter.u_output_reset_sync``
     - ``stages[0]``
     - 1
   * - ``u_core.u_ring_reset*.u_acknowledge_sync``
     - ``stages[0]``
     - 4
   * - ``u_core.u_register_file.u_request_sync``
     - ``stages[0]``
     - 1
   * - ``u_core.u_register_file.u_cs_n_sync``
     - ``stages[0]``
     - 1
   * - ``u_core.u_spi_slave.u_acknowledge_sync``
     - ``stages[0]``
     - 1

Every hold miss in capture must lie on a masked flop at each of the three corners, and the capture timing script lists every one that does not.

The register file's registers that load from the SPI slave's request fields (``request_address``, ``request_data`` and ``request_write``) are fed from the ``spi_sck`` root into the ``word_clk`` root.
In functional operation these fields are held stable from the request toggle, but in capture the SPI slave can change them at the same edge at which the register file loads.
The ``spi_sck`` tree is short: from its clock mux it reached the SPI slave's registers in 0.45 ns at the slow corner, while the ``word_clk`` trunk and taps took 2.17 ns to the register file's registers (R17's tree).
In R17, which had nothing to balance the two, these registers missed hold in capture by up to 1.053 ns at the slow corner (146 registers), 0.703 ns at the typical corner (195) and 0.529 ns at the fast corner (279).
The flow therefore delays the ``spi_sck`` root in test mode only: once the trees are built and their taps padded, ``sg13g2_dlygate4sd3_1`` cells go one by one between the ``out_clk`` pad and the test input of the ``spi_sck`` clock mux until the chain's delay at the slow corner covers the difference between the two trees' mean arrivals, measured from each mux's output (``flow/clock_balance.tcl``).
With three cells (about 2.0 ns at the slow corner on the placement estimate), sign-off's capture hold in R22 is +0.145, +0.122 and +0.055 ns at the slow, typical and fast corners, and the capture timing script finds no miss outside the masks at any of them.
The functional input of the mux is not touched, so ``spi_sck``'s own timing, its port budgets and the SPI slave's port registers are unchanged.
In shift mode the SPI slave's registers are clocked later by the same chain; shift mode times their chain paths like every other, and R22 passes them.

Floorplan
=========

The die is square, with the pad ring 140 um inside its edge to leave room for the bond pads and the seal ring.
The core is an L around the front end, which sits in the core's north-west corner with its north and west edges toward the pad ring.
A 40 um band along the front end's south and east edges is a hard placement blockage, crossed only by the front end's own nets, to keep switching noise off the front end.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north-west notch
     - front end and its keep-out band
   * - east arm, beside the notch
     - links 0 and 1 with their CDR clusters against the front end's east edge, then the register file and SPI slave toward the north pads
   * - west strip, below the notch
     - links 2 and 3 with their CDR clusters against the front end's south edge, and a routing channel west of the SRAM bank
   * - SRAM bank, south-east interior
     - eight SRAMs in two columns and four rows, wholly below the notch's band, each pair of rows facing a logic band with its pins (see SRAM bank)
   * - south and east edges
     - a band of about 120 um for the bus registers and pad drivers, with the arbiter at the south-east corner

The front end is streamed as an abstract layout that holds its pins and outline only, written from the same figures as its LEF, so the GDS has no devices in the notch.
A ``NoMetFiller`` marker over it keeps the metal fill off the area that its own layout fills, and Metal1 to Metal4 nofill markers over each SRAM keep the metal fill off the layers of its LEF obstructions, so that over the SRAMs only Metal5 is filled, between the grid straps.

The fill is drawn in three steps after the seal ring.
Activ fill tiles are Activ squares under GatPoly squares that enclose them by 0.18 um, in three sizes (GatPoly squares of 4.9, 2.4 and 1.4 um) placed largest first, with 0.8 um between GatPoly squares.
They keep 1.1 um from every drawn Activ, GatPoly, pSD, nSD block, SalBlock, TRANS, ThickGateOx, NWell and nBuLay shape, 1.5 um from PWell block, and 1.5 um from the macros' outlines, and stay outside NWell.
The rows, which the fill cells close, are kept out by their cells' outlines, and the pad cells and seal ring by their shapes.
Activ alone then fills the strips that the tiles leave, in squares of 4.9 um and bars down to 1 um wide, 0.42 um apart (AFil.b), 0.42 um from the tiles' Activ and 0.18 um from their GatPoly.
Within 40 um of the front end only Activ alone is drawn, because the windows there lose up to half their area to the front end's abstract (R31).
In the core, Metal1 to Metal5 are then filled with squares 0.42 um apart, 4.5 um and then 2.49 um on Metal1 and 2.5 um on Metal2 to Metal4, where the smaller squares fit between the rails of the fill cells' runs, and 4.5 um alone on Metal5.
Metal2 is filled the same way over the pad ring, and within 400 um of the front end Metal2 and Metal3 also take squares and bars like Activ's, which fill the channels between wires.
Every fill shape lies on the 5 nm grid.
The kit's pattern is too sparse for the logic bands around the SRAM bank, which route little Metal2 and Metal3, and leaves their 800 um windows below the 25% of M2Fil.h (R16).
Metal5 takes the large squares alone, because both sizes over the whole core would bring Metal5 to about 60% of the die, the maximum of M5.k.
The kit's fill then fills Metal1 to TopMetal2 wherever space is left.

Fill may lie in the front end's keep-out band.
The band is kept free of cells because cells switch and draw supply current beside the front end, and only the front end's own nets cross it.
Fill is no netlist instance, is left unconnected and never switches, so it adds no noise, only a small coupling capacitance to the front end's own nets that cross the band, which the extraction does not include.
The band is needed for density as well: without fill in it, no legal fill could bring the windows with their lower left at (400, 1600) um to 25% of Activ or Metal2 (22.71% and 23.76% at best, R31).

The density windows that overlap the front end meet the kit's 25% on the chip's GDS, where the front end is empty (R31).
The front end's own layout must still reach the kit's global minimum for Activ and Metal1 to Metal5 in every part of its area that a window takes in, which the integration notes list among the front end's obligations, so that the windows also hold with the front end's own layout in place.
``scripts/frontend_window_density.py`` counts the front end at that density in every window that overlaps it and requires 25% of each window on each layer.

Antennas are judged by sign-off's antenna check with the rules that the LEFs state, the diffusion and gate areas of the front end's pins included, which the integration notes list among the front end's obligations.
The abstract layout does not draw the front end's output diffusion, so the kit's antenna deck on the GDS cannot see it, which is a weakness of the abstract.
On R09's GDS, a strict reading of the deck, which counts a net as protected only once the layers up to it join a diffusion, marked 6 gates in 60 markers, 4 of them above a ratio of 220 (worst 373.6 at 1273.12, 1948.00 um), all near the front end's east and south edges.
That reading is part of neither the flow nor sign-off.

A net whose violation outlives the router's diode rounds gets a buffer at each violating gate, so that the gate's own wire is short and the long wire ends on the buffer's larger input (``flow/antenna_buffers.tcl``).
In R17 and R20 the reset net of line reader 3's ``words_left[2]`` kept a ratio of 322.8 on Metal2 through three rounds, because the router joined each new diode on Metal3; a ``sg13g2_buf_8`` at the reset pin cleared it (R20).

Links 0 and 1 write the upper SRAM band and links 2 and 3 the lower band from its west end, and the arbiter reads both from the east end.

Sizes and margins
-----------------

Utilization is the synthesized standard-cell area ``A`` plus the eight SRAMs (1.205 mm2), divided by the core area less the front end and its band (a 640 um square, 0.410 mm2).
At a starting utilization of 52%, a square core of side ``S`` needs ``S^2 = (A + 1.205 mm2) / 0.52 + 0.410 mm2``.
Two floors bound ``S`` from below.
The pad ring needs 24 pads of 80 um on the south and east sides with an I/O filler of at least 1 um in each of their 25 gaps, between 180 um corner cells, and the core starts 20 um inside the pad ring to leave room for the core supply ring, which gives a core side of 1,905 um.
The SRAM bank must lie wholly below the notch's band, above the 120 um south band, and holds four SRAM rows rounded up to the 3.78 um row grid, two 100 um bands and two 20 um halos, which gives a core side of 1,894 um.
The flow computes all three sides at every floorplan and takes the largest.

.. list-table:: Outline from the synthesis with 11 echo taps
   :header-rows: 1

   * - figure
     - value
   * - logic cells (buffers and ties aside)
     - 30,528
   * - cell area ``A``
     - 0.471 mm2
   * - side at 52% over the L
     - 1,906.1 um
   * - side for the pad ring
     - 1,905.0 um
   * - side for the SRAM bank
     - 1,894.2 um
   * - core
     - 1,906.6 um by 1,908.9 um
   * - die
     - 2,590 um square
   * - utilization over the L
     - 51.9%

The 52% side and the pad-ring floor agree within a micrometre, so the outline is set by the cell area, and the die is 2,590 um square.
The pad pitch is 81.25 um on the south and east sides (24 pads over 1,950 um) and 108 um on the north and west sides (18 pads).

Pads
----

Each side is listed in the direction of its row.
The analog pads are placed with their pad-pin stub straight across from the front-end pin that they feed, 85 um apart, and the other pads of a side are spread evenly, so that an I/O filler lies between every two pads.

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - south, west to east
     - iovdd_0, out_data[0:2], iovss_0, out_data[3:5], vdd_0, out_data[6:8], iovdd_1, out_data[9:11], vss_0, out_data[12:14], iovss_1, out_data[15], iovdd_2, out_fwd_clk
   * - east, south to north
     - out_valid, iovss_2, out_data[16:18], iovdd_3, out_data[19:21], vss_1, out_data[22:24], iovss_3, out_data[25:27], vdd_1, out_data[28:30], iovdd_4, out_data[31], iovss_4
   * - north, west to east
     - avdd[1], coax_in[1], avss[1], avdd[0], coax_in[0], avss[0], vss_2, vdd_2, spi_cs_n, spi_sck, vss_3, spi_mosi, spi_miso, vdd_3, irq, vss_4, vdd_4, out_clk
   * - west, south to north
     - vss_5, fsync[3], fsync[2], vdd_5, fsync[1], fsync[0], scan_en, test_mode, vss_6, rst_n, vdd_6, ref_clk, avss[3], coax_in[3], avdd[3], avss[2], coax_in[2], avdd[2]

Each analog net runs from its pad's core-side ``pad`` stub straight to the front-end pin of the same net as special wiring (``flow/analog_wires.tcl``), with one wire on Metal2 and one on Metal3.
A wire is as wide as the front-end pin and about 23 um long, and inside the pad cell and the front end it covers only their pins.
It therefore crosses only the ring clearance of about 20 um, under the core ring and the ring's straps to the pads on TopMetal1 and TopMetal2, and enters neither the keep-out band nor the placement area.
The two layers are joined inside the pad cell and each one reaches both pins, so the wiring has no vias.
The wires are drawn at the start of global routing, so that both routers take them as obstructions, and the step stops if a shape of another net lies within the layer's spacing of a wire between the pad and the front end.

Before the final extraction the coax wires become signal wiring of the same shapes under a non-default rule of 2 um (``flow/coax_wires.tcl``), because the extraction carries signal wiring only.
Each coax port's pin on the bond pad then also takes in the pad cell's TopMetal2 that abuts the bond pad, because the extraction stops (ODB-0420) on a routed net whose port pin lies wholly inside the bond pad's pin.
The extraction therefore gives each coax input's resistance and capacitance from the stub to the front-end pin, which the integration notes list, but not the path from the bond pad to the stub, which lies inside the pad cell.

The analog supplies stay signal nets in special wiring, which the extraction does not carry.
As supply nets of their own (R33) they were judged by the grid and LVS checks, but sign-off's final netlist then named each analog supply pad's ``pad`` pin on an undeclared supply net, and its flattening of the kit's pad model stopped the benches of its gate-level simulation, power and drop analysis.

No current is specified for the front end's analog supplies, and sign-off is told none, because they are not supply nets of the database and its drop analysis does not reach them.
Each supply net is sized for 20 mA, the front end's whole draw from the core supply, which is four times an even share of that figure over the four links.
The coax inputs carry signal current only, and their wires keep the 2 um width of the front-end pin.
The kit's DC current limit on Metal2 and Metal3 is 2 mA/um of width.

.. list-table::
   :header-rows: 1

   * - nets
     - width on each layer
     - current assumed
     - density on one layer alone
     - DC current at the limit on both layers
   * - avdd[0:3], avss[0:3]
     - 20 um
     - 20 mA each
     - 1.0 mA/um
     - 80 mA
   * - coax_in[0:3]
     - 2 um
     - signal only
     - none
     - 8 mA

SRAM bank
---------

The eight SRAMs stand in two columns and four rows, 120 um from the core's south and east edges, with their pins facing two logic bands of 100 um.
Their 20 um halos lie inside the bands and are shared between back-to-back rows.
Each link's two SRAMs face each other across a band, in the west column for links 0 and 2 and the east column for links 1 and 3.
A routing channel of 40 um west of the bank is held to a third of its area in cells.

No placement region holds the line writers.
In R10, link 3's line writer was placed partly in the south edge band, pulled there by its read-pointer synchronizer and the arbiter, and its nets detoured round the SRAM row to the band.
Regions that held each writer in its band were tried and made the placed timing worse, because they pushed the writers' predecessors or repair buffers across the SRAM rows, or congested the band's west end (R14).
The detour is instead repaired at global routing, whose layer RC now follows the extraction rules (R13) but still reads the detoured bundles light: on R17's nets sign-off found up to 17% more slew and 27% more load than the global route's limits allowed, and link 1's writer lost 0.27 ns of setup between the global route and the extraction in R21a.
The global route's repair therefore keeps margins of 20% of the slew limit, 30% of the load limit and 0.3 ns of setup (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN`` and ``GRT_SETUP_SLACK_MARGIN`` in the flow's configuration, applied by ``flow/route_legalize.tcl`` to that step alone).
After the detailed route a routed repair stage (``make eco``, ``flow/eco_repair.tcl``) times the flow's own extraction, which equals sign-off's at the slow corner, and sizes cells and swaps pins on any path with less than 0.25 ns of setup, the goal's 0.2 ns and 0.05 ns for the change that its own route brings; it adds a delay cell beside each register or macro input that has less than 0.08 ns of hold at the slow or the fast corner in ``func``, ``shift`` or ``capture``, one session a corner and mode (``flow/eco_hold.tcl``), and times those again after its route, in front of the far half of the loads of a net that still misses its load or slew limit, or beside the driver of such a net with one load (``flow/eco_split.tcl``), and at gates whose antenna violations outlive its diode rounds (``flow/antenna_buffers.tcl``).
A first form of the stage also ran ``repair_design`` and made R17's setup worse, from -0.115 ns on one endpoint to -0.665 ns on 37, through buffers added for the Liberty's fanout limit and placed far from their nets (R20).

.. list-table::
   :header-rows: 1

   * - row, from the north
     - orientation
     - SRAMs
   * - A
     - R0, pins south
     - ``u_ram0_low``, ``u_ram1_low``
   * - B
     - MX, pins north
     - ``u_ram0_high``, ``u_ram1_high``
   * - C
     - R0, pins south
     - ``u_ram2_high``, ``u_ram3_high``
   * - D
     - MX, pins north
     - ``u_ram2_low``, ``u_ram3_low``

Power grid
----------

The core grid uses TopMetal1 and TopMetal2 straps down to the Metal1 rails, fed from the seven core supply pairs through the pad ring.
The SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4) are joined by Metal5 straps in a macro grid, and the front end's ``VDD`` and ``VSS`` straps on TopMetal1 take the TopMetal2 straps above them.
Signals route on Metal1 to Metal5 only.
The static drop is at most 3% on each rail at the slow corner's workload power, at the front end's supply pins too.
Sign-off feeds each rail at the core supply pads and reports the worst drop on the rail.
Its analysis ties the front end's ``VDD`` and ``VSS`` terminals to the centre of each of their six TopMetal1 straps, so the drop along the straps is bounded from the strap segments' currents and the strap resistance and added to the terminal's drop on ``VDD`` and its rise on ``VSS`` (``scripts/ir_frontend_check.py``, run after sign-off).
The front end draws 24 mW, about 20 mA from the core supply.
Its analog supplies come through their own analog pads, and the current assumed for them is given under Pads.

Word-clock tree
---------------

The word clock starts at the front end's south-east corner, at the notch's inner corner, so its longest branch reaches the far south-east SRAMs about 2.8 mm away.
The tree is a buffered trunk on Metal4 and Metal5 at the layers' minimum width and double spacing, with one branch along the east arm, one down the west strip and a middle drop, and leaf clusters of at most 8 sinks below it, which is the kit's fanout limit.
The middle drop runs from the root along the corridor above the bank to the gap between the bank's two SRAM columns and down that gap on Metal4, which the SRAMs leave free, with a trunk buffer in each logic band; each band's branches start from that buffer, one east to the band's end and one west halfway to the west strip, whose own nodes serve the band's west end.
Until R78 each band's branch started from the west strip, so the lower band's far east end lay six trunk buffers and about 3.4 mm of wire from the root; the tree stage then hung that region's late taps and gates on trunk buffers up to 2.2 mm away, whose wires routed up to 0.32 ns later than the tree stage's estimate (``runs/r78_release_build.rst``).
With the middle drop the same end is four trunk buffers from the root, and on R78's placement the tree stage gives 1.881 ns of insertion and 0.210 ns of skew against 2.154 ns and 0.352 ns (R83, ``runs/r83_middle_drop.rst``).
Each register hangs on the nearest trunk buffer through a tap at its registers' centre, and the clock gates and SRAM write clocks hang on the trunk buffer directly.
A clock gate is first moved onto its gated register nearest their centre, because the placer leaves it where its enable logic pulls it.
Every tap is padded with delay cells and buffers to the latest tap's mean arrival.
The tree builder left some leaf drivers at the branch points of its tree, up to 550 um from the registers that they drive, and their leaf wires ran round the SRAMs: in R17 287 register clock pins of both trees had more slew at the typical corner than the 150 ps limit, up to 361 ps.
Before the taps are padded, every buffer that drives registers only and lies more than 60 um from the centre of their bounding box is moved onto that centre with the tree builder's dummy loads on its net, and legalized there (``flow/clock_leaves.tcl``; 176 leaf drivers in R21).
A leaf whose registers lie on both sides of an SRAM, so that their box's centre falls on the SRAM, is first split at the widest gap between its registers under a second buffer of the same kind, unless its input net already has eight loads (5 leaves in R22); in R21 one such leaf left two clock pins at 208.6 ps.
Double-width trunk wires are not used, because the detailed router's incremental passes after the antenna repair left gaps in 12 of the 50 trunk nets at that width, while no clock net of minimum width came apart (R10).
Insertion delay is the latest clock arrival at any ``word_clk`` sink (register or SRAM clock pin) from the ``word_clk`` pin, and skew is the spread of those arrivals, both at the slow corner with extracted parasitics and no derate.
The budget is 2.4 ns of insertion and 0.4 ns of skew, against limits of 2.7 ns and 0.6 ns, which leaves 0.3 ns and 0.2 ns for extraction and for the 5% derates that sign-off adds.
On sign-off's slow extraction R17 has 2.338 ns of insertion and 0.381 ns of skew, and its spread with the derates is 0.604 ns, 4 ps over the skew limit.
R22, with the leaf moves and splits, had 2.418 ns of insertion and 0.463 ns of skew there (0.690 ns with the derates), over both budgets and within both limits.
Its band taps feed registers on both sides of an SRAM row, and on the routed extraction the leaves moved across the row came up to 0.30 ns after those beside the tap, through wire over the SRAM that the placement estimate does not see; the earliest sinks were single registers on the tree's inner nets in the west strip, one buffer level ahead of their neighbours.
The global route's estimate put the taps 0.10 to 0.27 ns late against sign-off's extraction, by amounts that differ from tap to tap, while the flow's own routed extraction (``flow/eco_extract.tcl``) gave sign-off's arrivals to the picosecond on R22.
Until revision 3.0's start (R69) the routed repair stage balanced the word clock on that extraction, taking ``sg13g2_buf_2`` pads off late taps, sizing a tap with no pad left up to ``sg13g2_buf_16`` and padding early leaves and registers; on R22 it gave 2.360 ns of insertion and 0.338 ns of skew, and on R69 it moved the insertion from 2.513 ns to 2.326 ns and the skew from 0.501 ns to 0.328 ns.
Revision 3.0 sizes and pads no tap after routing, so the tree must reach its budgets at the tree stage, on an estimate that lies within 0.05 ns of the routed figure at every tap.

In revision 3.0 the tree builder's leaves are ``sg13g2_buf_2`` in clusters of at most 8 sinks within 80 um, its inner levels take ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a buffer every 200 um, and it adds no dummy loads (``CTS_ARGS`` in ``flow/config.mk``).
Each tap is a ``sg13g2_buf_16`` that drives the first level of its tree itself, in place of the builder's root buffer, which saves a stage of about 0.15 ns on every path (``flow/clock_taps.tcl``).
A corner of the trunk that ends a segment under 150 um gets no node, which takes the 60 um step from the root to the corridor out of the west branch.
The builder's inner buffers go onto their loads' centre, or beside their driver where that centre lies over an SRAM, and a clock gate goes to its registers' median, so that only the branches to registers on the far side of an SRAM row go round its end.
A tap or gate whose latest register comes more than 0.10 ns after the latest tap's mean hangs one trunk node higher, a trunk node that this leaves without a load is removed, every tap and gate is then padded to the latest register of the latest branch, and leaves whose registers lie more than 0.20 ns before it are padded at the leaf (``flow/clock_balance.tcl``, ``flow/clock_leaf_balance.tcl``), all on the tree-stage estimate below.
The leaf options were compared at the tree stage in R73 (``runs/r73_clock_tree_options.rst``).
Before the move-up, each inner buffer of the tree builder whose net carries more than 80 fF of estimated wire at the slow corner is sized to ``sg13g2_buf_16`` (``CLOCK_LONG_NET_CAP`` and ``CLOCK_LONG_NET_BUFFER``), because such nets route at 0.64 to 1.75 times their estimated capacitance, one by one, and a stronger driver makes the tap's delay depend less on them; on R84's placement it sized 11 buffers and brought the taps more than 0.05 ns from the estimate from 5 to 2 (R86, ``runs/r86_long_net_drivers.rst``).

Tree-stage estimate
~~~~~~~~~~~~~~~~~~~

The tree-stage estimate is a global route of the whole placed design with its clock tree, from which the clock nets take their parasitics (``estimate_clock_parasitics`` in ``flow/clock_estimate.tcl``).
The clock report's tree mode reads the tree on it, and the tap padding is to balance on it in place of the placement estimate on Metal4.
The route follows the routing settings of the flow's global route (``flow/fastroute.tcl``), so the tree's inner nets stay on Metal4 and Metal5 and a net from a band tap to a buffer across an SRAM row goes round the row's end.
The wire RC is the flow's layer RC (``flow/layer_rc.tcl``) scaled by the factors below, fitted on R69, whose tree stage and routed database before the routed repair are both at hand.
The global route's wires run from cell to cell through the routing grid, so they are longer than the detailed route's, and the layer capacitance was fitted to dense signal routing; the trunk nets are double spaced and lie further from their neighbours still.

.. list-table:: Factors on the flow's layer RC at the tree stage
   :header-rows: 1

   * - nets
     - resistance
     - capacitance
   * - double-spaced nets: the trunk (``clock_trunk`` rule) and the tree builder's upper levels
     - 1.3
     - 0.60
   * - nets into register clock pins
     - 1.2
     - 0.82
   * - every other clock net
     - 1.2
     - 0.70

The resistance factors are R69's fit; the capacitance factors by net class were measured net by net against sign-off's slow extraction of R75 (R81), in place of R69's 0.55 for the trunk and 0.77 for the rest.

The global route is made with the trunk's factors in place, as in the fit, because the route itself changes with the layer RC.
Later calls route again only the nets that changed since, as an incremental route, because a second full route in one session left some nets without a route.
The tree stage's session therefore balances on routes that differ from a fresh route of its finished tree, since the output clock's padding, hold buffers and legalization come after the word clock's leaves and change the congestion that the route sees.
A net that crosses an SRAM row is the most exposed: in R104 the net below link 1's RAM clock gate carried 122 fF of wire in one route and 50 fF in another, and the session's 0.199 ns of skew (derated) read as 0.395 ns on the clock report's fresh estimate and 0.409 ns routed.
So the finished tree stage is read again in a session of its own with a fresh route, as the clock report makes it, and its early leaves and registers are padded as in the tree stage (``make clock-trim``, ``flow/clock_trim.tcl``); on R104's tree this added 70 pad cells and gave 0.227 ns of skew on the report's estimate.
The estimate is written out once with each set of factors and read back as one SPEF a corner, because a SPEF read into a session with several corners replaces that corner's estimate of every net.
One call takes about 30 s with three threads on R69's tree and a later call about 14 s.

The estimate of R69's tree was checked against the flow's extraction of R69's routed database before the routed repair, tap by tap (``runs/r72_clock_estimate.rst``).
The placement estimate on Metal4, which padded R69's taps, put the latest sinks of ``band0_1`` 0.286 ns and those of ``band1_2`` 0.237 ns early, because those leaves run round an SRAM row, and the taps of the east arm up to 0.107 ns late, because the trunk's double spacing lowers its capacitance by a quarter.
The global-route estimate lies within 0.050 ns of the routed mean and of the latest sink of every tap but two, the SRAM ``u_ram3_high`` (0.052 ns early) and the latest sink of link 2's gate (0.051 ns early).

Word-clock report
~~~~~~~~~~~~~~~~~

A tap is the first cell below the word-clock trunk on the way from a sink to the trunk, with the padding cells ahead of it passed over: a ``word_clk_tap_*`` buffer, a clock gate hung on a trunk node, or an SRAM's write clock pin when only padding lies between it and the trunk.
Every ``word_clk`` register and latch clock pin and every SRAM write clock pin is a sink, the registers behind clock gates included.
The clock report measures each tap's mean and latest sink arrival at the slow corner, without derates, and the insertion, skew and spread with sign-off's 5% derates over all sinks.

.. list-table:: Word-clock targets of revision 3.0 (slow corner)
   :header-rows: 1

   * - stage
     - parasitics
     - insertion
     - skew
     - spread with derates
     - each tap's mean and latest sink
   * - tree (``make clock-estimate``)
     - tree-stage estimate
     - at most 2.3 ns
     - at most 0.3 ns
     - reported
     - written to ``4_word_clock_taps.txt`` in the flow's reports folder
   * - routed (``make clock-report``, own checks)
     - the flow's extraction at the maximum RC, or sign-off's
     - at most 2.4 ns
     - at most 0.4 ns
     - at most 0.6 ns
     - within 0.05 ns of the tree stage's

The routed report fails when the tree stage's file is missing, holds a line that it cannot read, lacks a tap or has one more, or was written from another database than the ``4_cts.odb`` beside the routed database, whose SHA-256 it records.
The file also lists the cell of every cell that the flow names for the word clock (``word_clk_*``: trunk buffers, taps and the padding of taps, gates, SRAM clock pins and leaves) and of every clock gate, and the routed report fails on any of them that the routed database has sized, added or lost, so that no tap is sized after the tree stage.
The finish stage's ``6_final.spef`` holds the extraction rules' nominal capacitance, not the slow corner's maximum, and puts R69's taps up to 0.06 ns earlier than sign-off's extraction, so the routed report extracts the database itself as the routed repair stage does, which gives sign-off's arrivals to the picosecond.
The release build writes the tree stage's file before it routes and routes on when the tree misses the stage's targets; the own checks then fail on the file's verdict.

Output bus timing
-----------------

The bus must lag the forwarded clock by 1.0 to 5.5 ns at its pins at both corners, at a board load of 5 pF.
``out_fwd_clk`` leaves through the same pad cell as the bus, so the pad delays cancel except for the difference between a data edge and the clock's rising edge, which is larger at the slow corner.
Cell and wire delays roughly halve from the slow to the fast corner, so the window cannot be aimed at its middle at one corner.
The forwarded clock is therefore taken early from the ``out_clk`` tree, and the bus registers sit on one balanced branch within 150 ps of each other, behind an offset that follows the forwarded clock's tap at the south-east corner.
The offset starts with three ``sg13g2_dlygate4sd3_1`` (near 1.6 ns at the fast corner), derived from both corners' pad tables at that load (slow rise 3.40 ns and fall 3.25 ns, fast rise 1.44 ns and fall 1.13 ns), so that a falling data edge at the fast corner, 0.31 ns ahead of the clock's rise, still lags by more than 1.0 ns.
The output delays of 4.5 ns (maximum) and -1.0 ns (minimum) against ``out_fwd_clk`` hold this window in the constraints.

With the three delay cells alone, R10 missed output hold at the fast corner on four bus bits and kept its output setup at the slow corner, by the figures under Output bus lag (Known risks).
The shortest lag at the fast corner must therefore grow by about 0.1 ns, with the derates and the 0.05 ns hold uncertainty included, while the slow corner can give up no more than its setup margin.
Two ``sg13g2_buf_2`` after the delay cells add about 0.12 ns at the fast corner and 0.22 ns at the slow one (0.11 ns each, the padding step of the taps), which leaves about 0.1 ns of hold at the fast corner and about 0.24 ns of setup at the slow one before the spread is narrowed.
The bus taps are then balanced again on the global route's parasitics (``flow/bus_rebalance.tcl``), each padded or trimmed by single ``sg13g2_buf_2`` to the taps' mean, because the placement estimate that the tree step balances on had left the registers 0.214 ns apart after routing in R10, by the flow's extraction.
With both changes, R17 keeps 0.047 ns of output hold at the fast corner and 0.503 ns of output setup at the slow one, with the registers clocked within 0.106 ns.

The rest of ``out_clk`` (the arbiter, the line readers and the SRAMs' read clocks) branches off the forwarded clock's trunk ahead of the offset, with one branch along each SRAM band that holds its registers and one above and below the bank, and every sink hangs on a node of its own branch, so that no leaf net crosses an SRAM row.
In R10 a sink could take a nearer node of the next branch, and the leaves of the upper band's line readers spanned the top SRAM row with clock-pin slews up to 375 ps at the typical corner.
The core branches' taps and the SRAMs' read clocks are padded to 0.5 ns ahead of the bus registers' mean arrival at the slow corner, which gives the arbiter's paths into the bus registers that much of the period back.

Revisions
=========

.. list-table::
   :header-rows: 1

   * - release
     - ``REVISION``
     - change
   * - 1.1
     - 0
     - the first signed-off layout
   * - 1.2
     - 0x0001
     - the back-channel done interrupt, as an all-layer ECO on release 1.1's routed database
   * - 2.0
     - 0x0200
     - release 1.2's function in the RTL, spare-cell islands and a revision register set by metal, on every layer
   * - 2.1
     - 0x0201
     - ``BC_CONTROL`` with ``AUTO_CLEAR``, as a metal-only change of revision 2.0 from its spare islands
   * - 3.0
     - 0x0300
     - release 2.1's function in the RTL with lower power and four functional repairs, on every layer
   * - 4.0
     - 0x0400
     - revision 3.0 with a gearbox that counts toward lock only data whose signature differs from the last three passing frames', on every layer

Revision 2.0 keeps release 1.1's ports, pads, pad order, die, front end, keep-out band, SRAM bank, power grid, clocks, modes and constraints.
Its outline is release 1.1's, held by the flow (``HELD_CORE_AREA``), because the outline was fixed from the first synthesis; the synthesized cell area grew by 0.4% with release 1.2's logic, and the starting utilization over the L is 52.0%.

Revision 3.0 keeps release 2.1's function, ports, pads, pad order, die, front end, SRAM bank, spare islands, clocks, modes and constraints, and is built on every layer with revision 2.0's flow.
Its RTL is revision 2.0's with release 2.1's change applied from its patches and ``REVISION`` set to 0x0300, and R65 proved that only ``REVISION``'s read value differs from release 2.1's patched sources.
Its start (7cde086) has no power change, and the power work left the bench's files as they were.
The functional repairs that followed change the RTL, the reference model and the bench (Frame gearbox, Line buffer, Pointers and crossing, Overflow), and the bench's idle words now change every cycle, so that a link locks before its camera's first frame.

Revision 4.0 is revision 3.0 with one change of function, the gearbox's count toward lock (Frame gearbox), which puts three 8-bit signature registers behind the gate that held the previous frame's 26 data bits, and with ``REVISION`` 0x0400.
Its ports, pads, pad order, die, front end, SRAM bank, spare islands, clocks, modes, constraints, goals and flow are revision 3.0's, and it is built on every layer.

The gated RTL as it stood before those repairs (b2d50ef) is proven against revision 3.0's start by ``make revision-equiv`` run at that commit, gated registers included.
Both designs are flattened from the chip down.
The kit's clock gate is read as its function, a latch that is open while the clock is low and takes the enable ORed with the test enable, followed by an AND with the clock.
Every other kit cell, the pads, the SRAMs and the front end are black boxes, which must pair up by name.
Every clock becomes an input sampled at one global step, so that a gated register and its ungated original can be compared (Yosys's ``clk2fflogic``).
Outputs, registers, named nets and black-box inputs are matched by name and proven equal by structure, by SAT over two steps or by induction over two steps.
The two designs therefore stay equal from any state in which their registers agree, and the shared reset values make them agree.
The proof holds with ``scan_en`` low, because a gated register has no enable of its own and loads on every edge while its gate's test enable is high, as shift mode requires.
A register in one design only, a key point left unproven and a run longer than 900 s fail the proof.
Each register that is unproven, or that lies in the fan-out of an unproven key point, is listed with the unit bench that covers it.

Revision register
-----------------

``REVISION`` gives the all-layer revision in bits 15 to 8 and the metal revision in bits 7 to 0.
Each bit comes from its own ``revision_bit`` wrapper, which holds a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` cell, and the read multiplexer takes the one that the bit's value selects, so the read path of ``REVISION`` starts at a tie cell and the value is not folded into the multiplexer.
A metal-only change moves one bit's connection from one cell of its pair to the other.
The floorplan step deletes unloaded cells and rebuilds tie nets, which would leave one renamed tie per bit, so ``flow/revision_ties.tcl`` sets the 32 cells and their nets dont_touch before it.
After global placement the spare stage puts each pair side by side beside the read-multiplexer cell that it drives and fixes it.

Spare cells
-----------

A metal-only change can add no cell, so every cell that it needs, hold delay and antenna diodes included, must already lie on the die.
Spare cells stand in islands that the spare stage (``flow/spare_cells.tcl``) places after scan stitching and global placement, so that the stitch never sees them and each island can go where the logic is.
Every island is fixed and dont_touch before detailed placement, and the legalizer places the logic around them.
The spare flops are fixed but not dont_touch, since a dont_touch flop stops the tree builder (ODB-0370).
Every spare input, the flops' clock, scan enable and reset included, is tied low by the island's own tie cells, and every output is left open, so a spare's state is known and none is on a scan chain or a clock tree.
A used spare flop is joined to a word-clock leaf and a chain by metal.

.. list-table:: Cells of one island
   :header-rows: 1

   * - function
     - cell
     - count
     - width (um)
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 1.44
   * - buffer
     - ``sg13g2_buf_1``
     - 2
     - 1.92
   * - strong buffer
     - ``sg13g2_buf_4``
     - 2
     - 3.84
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - 1.92
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 2 each
     - 2.40
   * - XOR2
     - ``sg13g2_xor2_1``
     - 2
     - 3.84
   * - MUX2
     - ``sg13g2_mux2_1``
     - 2
     - 4.80
   * - A21OI, O21AI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - 2.40
   * - hold delay
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - 4.32
   * - antenna diode
     - ``sg13g2_antennanp``
     - 4
     - 1.44
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80
   * - tie-low
     - ``sg13g2_tielo``
     - 9
     - 1.92
   * - tie-high
     - ``sg13g2_tiehi``
     - 1
     - 1.92

The 34 logic cells and the 4 diodes have 68 inputs, and the kit's fanout limit of 8 (which sign-off holds on every net) needs 9 tie-low cells for them.
The tie-high is a spare constant for a change.
The 44 cells take 133.44 um of row, or 504.4 um2, and stand in two rows of 70.6 um, so an island's box is 70.6 by 7.56 um.
Each island has its own ties, because a tie on a long net to a spare far away could break the antenna rule.

The islands lie on a pitch of about 200 um over the standard-cell L.
The core (1,906 by 1,909 um) is cut into 9 by 9 tiles of 211.8 by 212.1 um, and each tile whose centre has a free spot for an island within 100 um gets one, nearest the centre.
A spot is free when it lies in the core, off the front end and its 40 um band, at least 30 um from every SRAM (its 20 um halo and 10 um more beside its pins), off every placement blockage (the writers' channel too, since the legalizer's row check fails a cell over it), 20 um from every other island and off the CDR boxes below.
A cell in a tile is then at most half the tile's diagonal, 150 um, from the tile's centre, and nearer than that to the island's box.
One more island stands beside each of the register file, the arbiter and the four links' frame decoder and back-channel framer, where a change is most likely, at the free spot nearest the median of their registers.
Where a logic cell outside the CDR boxes would still be more than 135 um from every island after global placement, an island is added beside it, which leaves 15 um for the legalizer's moves under the 150 um bound.

No placement region holds a CDR, so the stage takes each link's CDR cluster from its registers after global placement: the registers of its input register, edge vote, phase loop and picker, grouped where they lie within 50 um of each other, and each group of eight or more taken as its box, grown by 15 um for the legalizer.
Islands keep out of these boxes, because the five-cycle loop cannot take longer wires.
One box over a whole cluster does not serve: links 2 and 3 place their phase registers about 700 um from their input registers, and such a box takes in about 0.6 mm2 of other logic.
The boxes are stored in the database (property ``spare_cdr_boxes``), where the floorplan check reads them.
A cell inside a box is held to a looser bound, the box's longer side plus half the pitch (100 um), because an island stands beside at least one open side of every box and a cell is never farther than the box's longer side from it.

.. list-table:: Spare cells, revision 2.0 (spare stage and floorplan check on the final database, R49)
   :header-rows: 1

   * - figure
     - value
   * - islands
     - 60: 54 on the pitch, 6 beside likely changes, none added for reach
   * - spare cells
     - 2,640, of which 120 flops
   * - spare cell area
     - 30,264 um2: 4.5% of release 1.2's 667,117 um2 of placed cells, and 4.55% of revision 2.0's 665,818 um2 of logic cells on the final database
   * - farthest logic cell outside the CDR boxes
     - 124.7 um after global placement, 128.4 um on the final database (bound 150 um)
   * - CDR boxes
     - 8, the largest 372 by 443 um (link 2); farthest cell inside a box 360.7 um after global placement and 362.2 um on the final database (bound 542.5 um)
   * - utilization over the L
     - 52.0% at the start without the islands, 52.9% with them; 57.9% placed with the logic cells alone and 58.9% with the spare cells as well

The plan's estimate was about 55 islands of about 530 um2 (29,000 um2, 4.4%).
The mix above is 504.4 um2, and the tiles that the notch and the SRAM bank leave free give 54 islands, with 6 beside likely changes.
Spare cells are counted apart from logic cells in every figure, and the logic's size and ``ECHO_TAPS`` are unchanged.

Metal-only changes
------------------

A metal-only change of revision 2.0 is made on its final database by ``eco/metal/`` (``make metal-edit``, ``metal-build``, ``metal-compare``), from a change file of commands.
Each command takes the nearest free spare of the function it needs, or refuses when none is free: ``revision_bit`` moves one ``REVISION`` bit to the other cell of its pair, ``buffer_net`` drives a net's loads through a spare buffer, ``insert_spare`` and ``use_spare`` put a spare gate into a path, ``use_flop`` makes a spare flop a register of the word clock, ``move_load`` moves a pin to another net, and ``antenna_diode`` joins a spare diode to a net.
A used spare's inputs are cut from their tie net and joined to the change's nets, with dont_touch cleared around each pin change and set again after it.
No net may exceed the kit's fanout limit of 8, and a command that would break it stops the change.
``make metal-dry-run`` makes the connections without the route and logs each spare taken, its distance from its place and from its loads, and the count by function and island.

``use_flop`` takes the spare flop nearest to the registers that it names.
Its clock comes from a word-clock leaf with room under the fanout limit, chosen among the leaves within 1.5 times the nearest one's distance (at least 60 um) by the clock arrival of its flops at the slow corner, nearest to the named registers' mean.
Its reset comes from the nearest net of the named registers' reset tree with room, its scan enable from the nearest net of the scan-enable tree with room.
It joins the shortest chain after the nearest register of the same clock root that is neither a synchronizer stage nor followed by one, so no lock-up latch is needed: its scan input takes the net that fed the next flop's, and the next flop's scan input moves to its output.

Only the nets whose pins changed are routed again, on Metal2 to Metal5, like the rest of the signal wiring.
Every other net is held, since the router rewires neighbours and clock trunks otherwise: its shapes become special wiring, its own wire is detached for the route and attached again after it, and ``eco/metal/compare.tcl`` compares every net's shapes with the start's and fails on any held net whose wiring differs.
A held net whose fixed wiring blocks a changed pin is routed again in the next round.
No cell is added, removed, moved or resized, so every layer below Metal1 stays as it is, and sign-off's ``[frozen]`` table keeps ``base_layers``.

The change is made in rounds (``eco/metal/edit.sh``), each from the start database in new sessions, because a second detailed route in one session fails (DRT-0218); at most four rounds are run.
After a clean route, the round extracts the database and times the paths through the change at the fast and slow corners under each of the ``func``, ``shift`` and ``capture`` constraints, one corner and mode a session.
In ``func`` the paths from the SPI request registers are crossings with hold false, but in ``capture`` both ends are on ``scan_clk`` and hold is timed, so every mode must be read.
A register input whose hold through the change is under 0.03 ns at the fast corner or negative at the slow corner takes a spare delay cell in the next round, a pin that breaks an antenna rule takes a spare diode, and negative setup stops the change, since a metal-only change has no other repair.
The flow's finishing stages, seal ring and fill then write the variant's final database and GDS.

``signoff/mookaite_chip_metal.toml`` signs off the change with the locked limits, its start as ``[frozen]`` start, ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``base_layers`` kept, TopMetal1, TopMetal2 and their vias held, and goals of 0 cells added, removed, moved and resized and at most 100 nets routed again.
``make metal-base-layers`` compares the change's sealed and filled GDS with the start's by XOR on every layer and datatype but Metal1 to Metal5 and Via1 to Via4 (``eco/metal/base_layers.py``), so that the masks of the other layers can be reused, and reports which of the routing masks change; fill below Metal1 is drawn from the cell outlines and so comes out the same.
The first use of these scripts, a trial that drove one long net through a spare strong buffer, is recorded in ``runs/r52_metal_trial.rst``.

Release 2.1
-----------

Release 2.1 adds ``BC_CONTROL`` (0x08) with ``AUTO_CLEAR`` (see the interface's Registers section) as a metal-only change of revision 2.0's final database, and sets the metal revision to 0x01.
``rtl/``, ``tb/``, ``model/`` and ``tests/unit/`` stay as revision 2.0 has them, so that ``make`` still builds revision 2.0's database, the change's start.
The RTL, model, bench and unit-bench changes are patches in ``eco/bc_control/``, which ``make metal-sources`` applies to a copy in ``build/metal/bc_control/src``.
That copy is synthesized with revision 2.0's settings (``make metal-synth``), and its netlist and synthesized database are the change's own, which ``equiv`` proves the edited netlist against.
``eco/bc_control/design.json`` lists the patched sources and bench, so that ``rtl``, ``bench``, ``gatesim``, ``mutants``, ``coverage`` and ``crossings`` judge release 2.1 itself.

The change file, ``eco/bc_control/change.tcl``, maps the patched RTL onto spares.

.. list-table:: Gate-level change of release 2.1
   :header-rows: 1

   * - function
     - cells
   * - ``AUTO_CLEAR`` register
     - one spare scan flop and its hold multiplexer (MUX2), which takes ``request_data[0]`` on a write to 0x08
   * - address 0x08
     - three NOR2 of address bit pairs, two NAND2 and one NOR2
   * - access and write strobe
     - XOR2 of the request toggle and the acknowledge (the register file's ``access``), AND2 with the address decode, AND2 with ``request_write``
   * - read path
     - NAND2 of the access to 0x08 and ``AUTO_CLEAR``, NOR2 with ``request_write``, OR2 into the data input of ``read_data[0]``, whose old data input is 0 on a read of 0x08
   * - auto-clear, one set a link
     - NAND2 of ``AUTO_CLEAR`` and the data input of the link's ``byte_write`` register (the byte is accepted), AND2 of that and the old next state of ``bc_done[i]``
   * - ``request_data[0]``
     - its eight loads leave no room for the multiplexer, so the three farthest from its register move behind a spare buffer
   * - ``REVISION`` bit 0
     - read from its tie-high cell

.. list-table:: Spares taken by release 2.1 (dry run of the change file on revision 2.0's final database in R57, and the release build's edit in R59, which took the same spares)
   :header-rows: 1

   * - function
     - taken
     - left of 60 islands
   * - scan flop
     - 1
     - 119 of 120
   * - MUX2
     - 1
     - 119 of 120
   * - NAND2
     - 7
     - 233 of 240
   * - NOR2
     - 5
     - 235 of 240
   * - AND2
     - 6
     - 114 of 120
   * - OR2, XOR2, buffer
     - 1 each
     - 119 of 120 each
   * - inverter, strong buffer, A21OI, O21AI, hold delay, antenna diode
     - 0
     - all
   * - islands used
     - 5
     - 11 cells in island 45 beside the register file, 7 in island 54, 2 each in islands 44 and 56, 1 in island 40

The flop, ``spare_54_flop_0``, takes the word-clock leaf ``clknet_leaf_68_word_clk_tap_east_2_out``, whose flops arrive at 2.287 ns at the slow corner against 2.286 ns at the register file's done and read-data flops, and which reaches 8 loads with it.
It joins chain 3 after ``g_counter[9].count[11]``, 7.1 um away, and the chains become 1208, 1208, 1208 and 1207 flops.
The masks that change are all nine of Metal1 to Metal5 and Via1 to Via4, Metal1 only over 0.1 um2 of pin access, and the 33 other GDS layers equal revision 2.0's (``make metal-base-layers``, R57 and R59).

Release 1.2 ECO
---------------

Release 1.2 is commit 891abcb, and ``make eco-signoff`` in a clean clone of it rebuilds release 1.1 as the ECO's start and then makes and signs off the ECO.
The rest of this section describes that commit.
Revision 2.0 takes the change into the RTL, so its patches, make fragment and sign-off configuration have left the main line, and ``eco/`` keeps the scripts that a later functional ECO can reuse.

Release 1.2 adds the back-channel done interrupt and the revision register (``REVISION``, ``BC_DONE`` and ``BC_DONE_ENABLE``, see the interface's Registers section) as an all-layer ECO on release 1.1's routed database, which holds no spare cells.
At that commit, release 1.1's RTL, flow and constraints are unchanged, so ``make signoff`` there rebuilds release 1.1.
The RTL, model and bench changes are patches in ``eco/backchannel_done/``, which ``make eco-sources`` applies to a copy of the sources under ``build/eco/backchannel_done/src``.
The new logic is all in ``register_file`` on ``word_clk``: twelve registers (``busy_seen``, ``bc_done`` and ``bc_done_enable``, four bits each), the read multiplexer's new entries and the new term of ``irq_request``.
No port, clock, mode, memory or crossing changes.

Database edit
~~~~~~~~~~~~~

The patched RTL is synthesized with release 1.1's settings (``make eco-synth``).
``eco/cones.tcl`` takes from that netlist the fan-in cones of the registers whose next state changes, which ``eco/backchannel_done/endpoints.txt`` names (``read_data``, ``irq`` and the new registers).
A cone ends at a register, clock gate, pad or macro, which the database holds under the same name, and buffers are passed through.
The cones hold 540 logic cells, and with the 12 new registers these 552 cells are the synthesized estimate of the change.

``eco/apply.tcl`` edits release 1.1's ``5_route.odb``, the database that the finishing stages read, because the final report converts the coax wires and would stop on ``6_final.odb``, where they are converted already.
It disconnects the data input of each changed register, sweeps the cells that then drive nothing (515 in R39), and creates the new cells and registers.
A kept net takes a new load on the net of its buffer tree that has room under Liberty's fanout limit of 8 and lies nearest, and a net that a logic cell drives (such as the reset's gate) is taken only when no buffered net is left.
Where every net of a tree is full, one load moves behind a new ``sg13g2_buf_2``.
A new net with more than eight loads gets a tree of ``sg13g2_buf_4``, each at the centre of up to seven nearby loads, because synthesis buffers fanout without any placement.

The new registers are ``sg13g2_sdfrbpq_1``, as the flow's scan replacement gives.
Each joins the nearest leaf of the word-clock tree that has room under the fanout limit within 100 um, or else a new leaf buffer on a parent with room, and takes its reset and scan enable from the nearest net of those trees with room.
Each goes into the shortest of the four scan chains, after the nearest register of the same clock root that is neither a synchronizer stage nor followed by one, so the chains grow from 1,205, 1,205, 1,204 and 1,204 registers to 1,208, 1,208, 1,207 and 1,207.

New cells are placed at the mean of the cells that they connect to and legalized with every start cell locked, and the edit stops if any start cell moved.
The nets of the new cells and every net that lost or gained a load are routed again incrementally, with the routed repair stage's antenna rounds over the whole design.
``eco/repair.tcl`` then times the flow's extraction of the edited database over every endpoint, with every start cell held, sizes the edit's cells on a setup miss, puts buffers in front of hold endpoints under 0.03 ns at the fast corner and splits nets over their load or slew limit.
The finishing stages, seal ring and fill are release 1.1's own.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/mookaite_chip_eco.toml`` shares every setting of release 1.1's sign-off (``signoff/mookaite_chip.common.toml``) and the locked limits, and adds the patched design, the ECO's files and a ``[frozen]`` table whose start is release 1.1's ``6_final.odb``.
It keeps ports, pins, pin order, outline, the place of every start cell, the clock tree, and TopMetal1, TopMetal2 and their vias, which hold the power grid.
Its except list (``signoff/mookaite_chip_eco.frozen.toml``) is written by ``eco/frozen_except.py`` from the edit's log: the 12 new registers, which are new sinks of the word-clock tree, and the 515 swept cells.

.. list-table:: ECO targets
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added
     - at most 1,104
     - twice the synthesized estimate of 552
   * - cells removed
     - at most 1,104
     - the swept cones are of the copied cones' size
   * - cells moved
     - 0
     - every start cell is locked
   * - nets rerouted
     - at most 2,760
     - about three nets for each estimated cell, and the neighbours that the router rewires

In R44, the clean-clone build of release 1.2, the ECO added 699 cells, removed 515, resized and moved none and routed 1,991 nets again, and sign-off gave SIGNOFF OPEN with only the two rows of the command's faults open.
Setup at the slow corner in ``func`` went from +0.232 ns to +0.227 ns, hold at the fast corner stayed at +0.051 ns, and the word clock kept 2.357 ns of insertion and 0.336 ns of skew on sign-off's slow extraction.
The risk report was not run on release 1.2's database, and the figures of the next section are revision 2.0's (R49).

Known risks, measured
=====================

The requirements name three risks, all set by distance from the notch: the sample buses and CDR loops beside the front end, the SRAMs along the L, and the output bus along two edges.
``scripts/risk_report.tcl`` measures them on the final database with sign-off's extraction, one corner a session, under the ``func`` constraints with propagated clocks and the 5% derates (``make risk-report`` runs both corners).
It stops when a section cannot be computed, and when a net on a timed path has no parasitics, because such a net would be timed as a wire of zero length.
It was seen to stop on a copy of the final database with ``u_frontend/sample2[11]`` disconnected (``link 2: the sample pins reach 69 registers``), and on the slow extraction with that pin's net taken out (``data net sample2\[11\] has no parasitics``).

Every figure below is from R49, the clean-clone build of revision 2.0 (commit bff9a8d), with sign-off's extraction, and is a slack in ns unless stated.
The report at both corners finds no negative slack, and its output is kept with the run record.
That extraction annotates every clock net, and of the nets without full parasitics, which carry no timing, the eight analog supplies have none and the four coax inputs lack only their port's stretch inside the pad cell.
The only other nets that the report lists are the 16 unused outputs of the ``REVISION`` tie pairs, which drive no load.
Each is the output of the cell of its pair that the read multiplexer does not take (``u_core.u_register_file.gen_revision[i].u_bit.hi`` for every bit but bit 9, and ``u_bit.lo`` for bit 9, since ``REVISION`` reads 0x0200).

Sample buses
------------

Each link's 70 sample pins reach exactly its 70 input registers.
The front end launches the samples 3.5 ns after ``word_clk`` at every corner, while the tree's insertion delay halves from the slow to the fast corner, so setup is tightest at the fast corner and hold at the slow one.

.. list-table:: Sample bus, front-end pin to input register (R49)
   :header-rows: 1

   * - link
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - 0
     - 6.234
     - 5.440
     - 1.298
     - 2.403
   * - 1
     - 6.244
     - 5.441
     - 1.196
     - 2.364
   * - 2
     - 5.758
     - 5.295
     - 1.227
     - 2.390
   * - 3
     - 6.206
     - 5.436
     - 1.284
     - 2.395

CDR loop
--------

The loop's five register stages are those of the pipeline above: the partial counts (cycle 1), the class votes (2), the comparisons (3), ``P``, ``F`` and the previous ``phi`` (4), and the picker offset (5).
Each stage's worst setup slack at the slow corner is given below.
At the fast corner every stage has at least 6.394 ns.
The five-cycle budget therefore holds with at least 3.308 ns in each cycle, and the tightest stage is the loop update of cycle 4 on link 1.
In R34 the tightest was the same stage on link 2, with 2.683 ns.

.. list-table:: CDR stages, setup at the slow corner (R49)
   :header-rows: 1

   * - link
     - cycle 1
     - cycle 2
     - cycle 3
     - cycle 4
     - cycle 5
   * - 0
     - 5.499
     - 6.113
     - 6.645
     - 3.331
     - 6.436
   * - 1
     - 5.146
     - 6.033
     - 6.674
     - 3.308
     - 6.169
   * - 2
     - 4.033
     - 5.290
     - 4.903
     - 3.522
     - 4.524
   * - 3
     - 5.402
     - 5.943
     - 5.589
     - 3.591
     - 5.101

Line-buffer paths
-----------------

Write paths run from a link's line writer to its SRAMs' ``A_*`` pins, read address paths from the line readers to the ``B_*`` pins, and read data paths from ``B_DOUT`` to the read registers beside the macro.
Each figure is the worse of the link's two SRAMs.

.. list-table:: Line-buffer paths (R49)
   :header-rows: 1

   * - link
     - writer's own paths, setup, slow
     - write setup, slow
     - write hold, fast
     - read address setup, slow
     - read address hold, fast
     - read data setup, slow
     - read data hold, fast
   * - 0
     - 1.883
     - 4.773
     - 0.240
     - 6.842
     - 0.203
     - 2.165
     - 1.978
   * - 1
     - 0.848
     - 5.704
     - 0.117
     - 7.098
     - 0.094
     - 2.064
     - 2.023
   * - 2
     - 2.139
     - 6.364
     - 0.065
     - 6.591
     - 0.078
     - 1.949
     - 1.919
   * - 3
     - 0.955
     - 5.377
     - 0.081
     - 6.405
     - 0.198
     - 1.998
     - 1.884

The paths to and from the SRAMs' pins meet timing at both corners, with the least margin in the write hold at the fast corner and in the read data at the slow corner.
Link 3's write hold at the slow corner, which the table does not show, is 0.041 ns against 0.144 ns in R34, because its line writer's registers lie under the lower band's second word-clock tap, which the routed word-clock stage sized up in R49, and are clocked earlier.
The least setup margin is on paths into the line writers of links 1 and 3, whose tightest paths in R34 ran on nets between gates on both sides of an SRAM row (the top row for link 1 and the bottom row for link 3) that detour round it.
The report gives only the ends of R49's paths.
Link 1's writer keeps 0.848 ns of setup at the slow corner (``read_pointer[0]`` to ``ram_data[21]``), and link 3's keeps 0.955 ns (the frame decoder's ``word_valid`` to ``ram_address[7]``).
Neither is sign-off's worst setup slack, which is on the output bus.

Output bus lag
--------------

The report reads each bit's lag at its pad, as the clock report does, once on nominal arrivals and once with the derates that sign-off applies.

.. list-table:: Output bus against out_fwd_clk (R49)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - lag, nominal, flow's extraction (clock report)
     - 3.440 to 4.089 ns
     - 1.293 to 1.767 ns
   * - lag, nominal, sign-off's extraction
     - 3.462 to 4.133 ns
     - 1.285 to 1.750 ns
   * - lag, derated, sign-off's extraction
     - 2.802 to 4.340 ns
     - 1.020 to 1.838 ns
   * - spread of the 33 bus registers' clocks
     - 0.109 ns
     - 0.033 ns
   * - output setup and hold
     - 0.560 and 1.953
     - 3.259 and 0.048

The longest lag is on ``out_data[19]`` at both corners, and the shortest on ``out_data[1]`` at the slow corner and on ``out_data[7]`` at the fast corner.
The register of ``out_data[15]`` is clocked last at the slow corner and that of ``out_data[22]`` at the fast corner.
The lag stays inside its 1.0 to 5.5 ns window at both corners, on nominal arrivals and with the derates, whose shortest lag at the fast corner is 1.020 ns.
Sign-off's output hold at the fast corner passes with 0.048 ns on ``out_data[7]``, and output setup at the slow corner with 0.560 ns on ``out_data[19]``, which is sign-off's worst setup slack.
The registers' spread of 0.109 ns at the slow corner is within its 150 ps target.
The longer offset and the second balancing of the bus taps given under Output bus timing cleared R10's output hold miss and its spread of 0.213 ns (R17).
