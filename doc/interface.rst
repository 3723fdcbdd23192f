Tignish-TDI interface
=====================

The die ``tignish`` and its partition ``tdi_core`` have the same signal ports,
and a register file sits behind the SPI port. The processing and the timing
budgets are given in "Tignish-TDI specification".

Ports
-----

The partition has the signal ports of the chip, plus ``spi_miso_en``, which
drives the enable of the tri-state MISO pad. Scan inputs share ``pix_data[7:0]``
and scan outputs share ``out_data[7:0]``. They act only in the ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pix_data``
     - in
     - 20
     - ``pix_clk``
     - pixel pair, row 2p on ``[9:0]`` and row 2p+1 on ``[19:10]``, scan inputs
       on ``[7:0]``
   * - ``pix_clk``
     - in
     - 1
     - 
     - sensor clock, 100 MHz, asynchronous to ``core_clk``
   * - ``pix_frame_start``
     - in
     - 1
     - ``pix_clk``
     - first pair of a frame (column 0, rows 0 and 1)
   * - ``pix_valid``
     - in
     - 1
     - ``pix_clk``
     - pair present
   * - ``out_data``
     - out
     - 8
     - ``out_clk``
     - normalized value of one column of a finished line, and the scan outputs
   * - ``out_clk``
     - out
     - 1
     - 
     - ``core_clk`` divided by 2, forwarded
   * - ``out_line_start``
     - out
     - 1
     - ``out_clk``
     - beat of column 0
   * - ``out_line_valid``
     - out
     - 1
     - ``out_clk``
     - beat present
   * - ``out_overflow``
     - out
     - 1
     - ``out_clk``
     - input data was lost, the core is restarting
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 125 MHz (release 3.0; 115 MHz for earlier releases)
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``spi_sclk``
     - in
     - 1
     - 
     - SPI clock, 20 MHz at most, asynchronous
   * - ``spi_cs_n``
     - in
     - 1
     - async
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data out, driven while ``spi_cs_n`` is low
   * - ``spi_miso_en``
     - out
     - 1
     - 
     - MISO pad enable, on the partition only
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable, whose rising edge starts memory BIST while ``test_mode`` is
       low
   * - ``test_mode``
     - in
     - 1
     - static
     - test clocking and resets
   * - ``bist_done``
     - out
     - 1
     - ``core_clk``
     - all nine memories finished their BIST run
   * - ``bist_fail``
     - out
     - 1
     - ``core_clk``
     - OR of the nine fail flags
   * - ``irq``
     - out
     - 1
     - ``core_clk``
     - interrupt, active high

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``pix_clk``, ``spi_sclk``, ``out_clk``
   * - ``bist``
     - 0
     - 1
     - as ``func``, with memory BIST at the core clock rate
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``core_clk`` at 25 MHz only

In ``test_mode`` the pixel and SPI logic are clocked from ``core_clk``, and
every reset follows ``rst_n`` directly. Flip-flops shift when ``scan_en`` and
``test_mode`` are both high, so a high ``scan_en`` alone never shifts. The clock
gates are open while the flops shift and follow their enables in capture. The
eight chains run from ``pix_data[i]`` to ``out_data[i]`` and differ in length
by at most 5%.

Sensor port
-----------

A pair is transferred at each rising edge of ``pix_clk`` at which ``pix_valid``
is high. A frame is 1,024 pairs in column order, column 0 pairs 0 to 7, then
column 1, up to column 127. Pair p of a column carries rows 2p (``[9:0]``) and
2p+1 (``[19:10]``). ``pix_frame_start`` is high with the first pair of every
frame. ``pix_frame_start`` at an edge where ``pix_valid`` is low is ignored.
Gaps of any length may stand between pairs, and frames may follow each other
with no gap.

After reset, a clear, BIST or a restart, the port discards pairs until it is
open again (512 core cycles of clearing plus the handshake into the pixel
domain), and then takes the first pair that carries a frame start. From there
on every valid pair enters the input FIFO. While ``pix_clk`` runs the port is
open again at most 540 core cycles after the rise of ``rst_n``, edge 24 of the
``SOFT_RESET`` write, the rise of ``bist_done``, or the read of the misplaced
pair or the write of the overflowing pair. With ``pix_clk`` stopped it waits
for the clock (section Resets).

The core checks each frame as it reads it. A pair with a frame start anywhere
but the first pair of a frame, or a first pair without one, is a misplaced
marker. A pair that arrives while 32 pairs are unread, as the pixel domain
sees the read pointer two pixel edges after each read, is an overflow. Either
event, met while the port is open, is a restart:

#. The port closes, the FIFO is emptied, and output stops with
   ``out_line_valid`` low, at the edge given below.
#. ``out_overflow`` rises and stays high until the first pair of the next
   accepted frame is read, and falls at the third core edge after that read.
#. The line buffer, history, line weights, frame count and estimator state are
   cleared, which takes 512 cycles.
#. The port reopens and waits for the next frame start.

A frame start that arrives during a restart is discarded with its frame, so the
first frame taken is the next one that starts after the port has reopened. An
overflow or a misplaced marker met while the port is closed (during a restart,
a soft reset, BIST or a clear) starts no restart and is not counted, although
``out_overflow`` may still rise.

No beat is sent that would be loaded at or after edge R + 2, where R is the
core edge at which a misplaced marker is read, the first core edge after the
pixel edge at which an overflowing pair would be written, or the third core
edge after edge 24 of a ``SOFT_RESET`` or ``BIST_START`` write or after the
rise of ``scan_en``.

Sort controller port
--------------------

``out_clk`` is ``core_clk`` divided by two. ``out_data``, ``out_line_start``,
``out_line_valid`` and ``out_overflow`` change only at the ``core_clk`` edge
where ``out_clk`` falls, and are sampled by the sort controller at the rising
edge of ``out_clk``. A beat is one ``out_clk`` period with ``out_line_valid``
high. A finished line is 128 beats, for columns 0 to 127 in order, with
``out_line_start`` high on the beat of column 0 only. Beats of one line are at
least four ``out_clk`` periods apart. ``out_data`` is 0 outside beats.

Each beat leaves exactly 12 core cycles after the FIFO read of the last pair
(rows 14 and 15) of its column, for every line and every step. The rule that
places the read is given in the specification, section Input timing. The first lines
after every clear are held back (``out_line_valid`` stays low) until the first
line that entered the sensor at row 0 after the clear has finished.

SPI port
--------

The port is SPI mode 0, MSB first. The host changes MOSI after the falling edge
of ``spi_sclk`` and the chip samples it at the rising edge. Rising edges are
counted from 1 after ``spi_cs_n`` falls. ``spi_cs_n`` must fall at least 25 ns
before the first rising edge, and stay high at least 50 ns between transfers.

.. list-table::
   :header-rows: 1

   * - edges
     - write
     - read
   * - 1 to 8
     - command, bit 7 = 0 and the address in bits 6:0
     - command, bit 7 = 1 and the address in bits 6:0
   * - 9 to 16
     - data bits 15 to 8 on MOSI
     - dummy byte, MOSI ignored
   * - 17 to 24
     - data bits 7 to 0 on MOSI
     - data bits 15 to 8 on MISO
   * - 25 to 32
     - ignored
     - data bits 7 to 0 on MISO

A write takes effect once edge 24 has been seen, whether ``spi_cs_n`` rises
right after it or not. A transfer cut short before edge 24 writes nothing. For a read,
the chip launches data bit 15 on MISO at edge 16 and each following bit at the
next rising edge, so the host samples bit 15 at edge 17 and bit 0 at edge 32,
a full period after launch. The value read is the register as it stood at a
core cycle between edges 8 and 16. MISO is 0 outside the data bits and is driven
only while ``spi_cs_n`` is low. Edges beyond 32 are ignored.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses
that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - 15:0
     - RO
     - 0x5444
     - device identity
   * - 0x01
     - ``CTRL``
     - 0
     - W1
     - 0
     - ``SOFT_RESET`` resets the datapath and estimator, then clears and reopens
   * - 
     - 
     - 1
     - W1
     - 0
     - ``BIST_START`` starts memory BIST. A BIST start, by ``BIST_START`` or
       the pin, is ignored while BIST runs
   * - 0x02
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``OPEN``, high while the sensor port is open (waiting for or taking frames)
   * - 
     - 
     - 1
     - RO
     - 1
     - ``CLEARING``, high while the line buffer and history are cleared
   * - 
     - 
     - 2
     - RO
     - 0
     - ``BIST_BUSY``
   * - 
     - 
     - 3
     - RO
     - 0
     - ``BIST_DONE``, as the pin
   * - 
     - 
     - 4
     - RO
     - 0
     - ``BIST_FAIL``, as the pin
   * - 
     - 
     - 5
     - RO
     - 0
     - ``LOCKED``, high once the estimator has given a valid estimate since the
       last clear
   * - 0x03
     - ``GAIN``
     - 7:0
     - RW
     - 0x10
     - output gain G, 6 fractional bits (0x10 maps 1023 to 255)
   * - 0x04
     - ``STEP_DEFAULT``
     - 12:0
     - RW
     - 0x0800
     - step used until the first valid estimate, rows per frame with 12 fractional bits
   * - 0x05
     - ``STEP``
     - 12:0
     - RO
     - 0x0800
     - step from the frame now being read to the next one, and between frames
       the step of the next frame. After a clear it is the clamped
       ``STEP_DEFAULT`` of the clear's last cycle
   * - 0x06
     - ``THRESHOLD``
     - 15:0
     - RW
     - 0x0100
     - contrast threshold T for the correlation peak
   * - 0x07
     - ``PEAK_LAG``
     - 5:0
     - RO
     - 0
     - lag index k* of the last valid estimate (1 to 30), or 0 until the first
       valid estimate after a clear (specification, Velocity estimator)
   * - 0x08
     - ``FRAME_COUNT``
     - 15:0
     - RO
     - 0
     - frames accepted since the last clear, each counted at the read of its
       last pair, wrapping
   * - 0x09
     - ``BIST_FAIL``
     - 8:0
     - RO
     - 0
     - fail flag of each memory, bits 7:0 for banks 0 to 7 and bit 8 for the
       history
   * - 0x0A
     - ``BIST_INVERT``
     - 8:0
     - RW
     - 0
     - inverts the expected read data of each memory, to exercise its fail path
   * - 0x0B
     - ``IRQ_STATUS``
     - 2:0
     - W1C
     - 0
     - bit 0 BIST done, bit 1 restart, bit 2 first lock after a clear
   * - 0x0C
     - ``IRQ_ENABLE``
     - 2:0
     - RW
     - 0
     - ``irq`` is high one core cycle after any enabled status bit is set, and
       low one core cycle after none is
   * - 0x0D
     - ``RESTARTS``
     - 7:0
     - WC
     - 0
     - ``OVERFLOWS``, restarts caused by an overflow, as in Sensor port, stops
       at 255
   * - 
     - 
     - 15:8
     - WC
     - 0
     - ``MARKERS``, restarts caused by a misplaced marker, as in Sensor port,
       stops at 255

``STEP_DEFAULT`` is clamped to 615 to 4,096 (0.150 to 1 row per frame) where it
is used; it reads back as written. A write of 1 to a ``CTRL`` bit acts once, and
the bits read 0.

A WC register is read-only, and a write of any value clears it.

``RESTARTS`` counts, by cause, the restarts that the core takes, one count in
the cycle that the restart is taken (``IRQ_STATUS`` bit 1 is set one cycle
later). A write of any value to ``RESTARTS`` clears both fields. ``rst_n``
clears them, and ``SOFT_RESET``, BIST and the clear of a restart keep them.
A host that reads ``RESTARTS`` and then clears it loses a restart counted
between the two transfers, about 2.4 us apart at a 20 MHz SPI clock.
``IRQ_STATUS`` bit 1 still records it. ``RESTARTS`` is new in release 2.1,
and in release 2.0 address 0x0D reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write of 1 to an ``IRQ_STATUS`` bit in the cycle the core sets it
     - the bit stays set
   * - SPI write to ``GAIN``, ``STEP_DEFAULT`` or ``THRESHOLD`` while frames run
     - taken at the next use, ``GAIN`` and ``STEP_DEFAULT`` when the next step
       or reciprocal is latched and ``THRESHOLD`` at the next peak test. Which
       frame first sees it is free.
   * - SPI read of a register that the core changes during the read
     - the old or the new value, either of which is allowed
   * - a BIST start, by ``BIST_START`` or the pin, while BIST runs
     - ignored
   * - both ``CTRL`` bits written together
     - BIST runs
   * - ``SOFT_RESET`` while BIST runs
     - BIST is abandoned, ``BIST_DONE`` stays low, the datapath resets and clears
   * - ``BIST_START``, BIST pin start or ``SOFT_RESET`` during traffic
     - the port closes and the line being sent ends early, at the edge that
       section Sensor port gives. Lines that had not finished are lost.
   * - any of these during an SPI transfer
     - the transfer completes normally
   * - two consecutive pixel pairs of one column adding to one line word
     - both contributions are summed (the bank forwards its last two sums)
   * - ``rst_n`` low during an SPI transfer
     - the whole transfer is lost (section Resets)
   * - ``spi_cs_n`` rising right after edge 24 of a write
     - the write takes effect
   * - overflow, or a frame start with a pair other than the first
     - restart, as in Sensor port
   * - frame start with ``pix_valid`` low
     - ignored. If that was the only marker of a frame, the frame's first pair
       has no marker and the core restarts.
   * - SPI write to ``RESTARTS`` in the cycle that a restart is counted
     - both fields are cleared and the restart is then counted, so its cause's
       field reads 1 and the other field 0. No restart is lost.
   * - overflow and misplaced marker in one cycle
     - one restart, counted in both fields; ``IRQ_STATUS`` bit 1 is set once
   * - overflow or misplaced marker while the port is closed (a restart, a
       soft reset, BIST or a clear under way, ``STATUS.OPEN`` low)
     - no restart is taken and neither field counts. ``out_overflow`` may
       still rise.
   * - overflow or misplaced marker in the cycle that ``SOFT_RESET``, a
       ``BIST_START`` or a BIST pin start arrives, with the port open
     - the restart is taken, counted and flagged in ``IRQ_STATUS`` bit 1, and
       the soft reset or BIST then goes on
   * - SPI read of ``RESTARTS`` that meets a count
     - as for any register the core changes during a read: the value before or
       after the count, with both fields from the same core cycle. A count is
       never lost; the next read shows it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` low
     - 40 ns
     - Every flip-flop of the die is reset asynchronously, and released
       through synchronizers in the core and pixel domains. After the release
       the core clears for 512 cycles and opens the port, and the registers
       take their reset values.
   * - ``SOFT_RESET``
     - 16 core cycles, set by the chip
     - The datapath, the estimator, the FIFO read side and, through a
       synchronized request, the FIFO write side are reset, then cleared, and
       the port reopens. The registers keep their values, except
       ``STATUS.OPEN``, ``CLEARING``, ``BIST_BUSY`` and ``LOCKED``,
       ``PEAK_LAG`` and ``FRAME_COUNT``.
   * - ``spi_cs_n`` high
     - 50 ns
     - The SPI shift logic is reset. The last received word and its request are
       kept, so a completed write still takes effect.

The 40 ns of ``rst_n`` cover four periods of the pixel clock and four and a half
of the core clock. Every flip-flop is reset asynchronously, so no handshake is
needed during it. The soft reset holds the FIFO write side in reset until the
pixel domain acknowledges, so its 16 cycles only bound the core side. No port
accepts a transfer while its logic is in reset or the line buffer is clearing.
The sensor port stays closed, and the SPI port is held by ``rst_n``. An SPI
transfer may start right after ``rst_n`` rises, because the register file
leaves reset two core cycles later, long before edge 8. A transfer during which
``rst_n`` is low is lost in full, since after ``rst_n`` rises the SPI port
counts no edge until ``spi_cs_n`` has been high.

After a soft reset, BIST or a restart the port reopens only once the pixel
domain has acknowledged the close. While ``pix_clk`` is stopped from before the
pixel domain has seen the close, the clear still runs and BIST still completes,
but ``STATUS.OPEN`` stays low, with ``CLEARING`` low once the clear is over,
until the clock runs again. The port then opens within 16 core cycles after
the third rising edge of ``pix_clk``, and takes the first frame start that
arrives eight or more pixel edges after ``STATUS.OPEN`` rises.

Memory BIST
-----------

BIST starts at a rising edge of ``scan_en`` while ``test_mode`` is low (taken
through a synchronizer), or by ``CTRL.BIST_START``. A ``scan_en`` already high
when ``rst_n`` rises counts as a rising edge. The chip then closes the
sensor port, drains the pipeline with ``out_line_valid`` low, empties the FIFO
and runs March C- on all nine memories at once, with two data backgrounds
(all zeros, then 0101). Writes use port A and reads port B of the two-port
banks, as in function, and the history macro has one port.
``bist_done`` rises when all nine have finished, within 20,000 core cycles of
the start, and stays high until the next start or ``rst_n``. ``bist_fail`` is valid
while ``bist_done`` is high, and is the OR of the nine sticky flags in
``BIST_FAIL``. After the run the banks and the history are cleared and the
port reopens at the next frame start.
