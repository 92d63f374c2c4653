Schorl-OFE interface
====================

Schorl-OFE has three interfaces besides its clocks, resets and test pins: an AXI4-Lite subordinate for its
registers, an AXI4 manager through which it reads the image pyramids and writes the flow fields, and a level
interrupt. This page gives everything that can be seen at those ports, so that a testbench can be written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 842 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, ``clk`` divided by two, rising edges aligned with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low; also ARESETn of the AXI4 port
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - Configuration reset, active low; also ARESETn of the AXI4-Lite port
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - Interrupt, active-high level
   * - ``m_axi_*``
     - 
     - 
     - ``clk``
     - AXI4 manager: AW (``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awvalid``, ``awready``),
       W (``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``, ``wready``), B (``bid[3:0]``, ``bresp[1:0]``,
       ``bvalid``, ``bready``), AR (``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arvalid``, ``arready``),
       R (``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``)
   * - ``s_axil_*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite subordinate: AW (``awaddr[11:0]``, ``awvalid``, ``awready``), W (``wdata[31:0]``, ``wstrb[3:0]``,
       ``wvalid``, ``wready``), B (``bresp[1:0]``, ``bvalid``, ``bready``), AR (``araddr[11:0]``, ``arvalid``,
       ``arready``), R (``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``)

The AXI4 port has no AxSIZE, AxBURST, AxCACHE, AxPROT or AxLOCK signal. Every burst is an INCR burst of 16-byte
beats, which are the protocol's defaults, and every beat address is a multiple of 16. The AXI4-Lite port has no
AxPROT.

Every input and output of both AXI ports is registered at the block's boundary. A channel's ready is never derived
combinationally from an input, and a response comes one cycle or more after the request that caused it.

Registers
---------

Registers are 32 bits wide at word addresses. Writes honour ``wstrb`` byte by byte. A read or write of an address
that is not listed gets an SLVERR response and has no effect. Bits that are not listed read as 0 and ignore writes.
A write to a read-only register gets OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``START`` (write 1 to start a job; reads 0), bit 1 ``STOP`` (write 1 to request a stop; reads 0),
       bits 11:8 ``AXI_ID`` (the ID of every AXI4 request). The ``AXI_ID`` written with ``START`` is the job's.
   * - 0x004
     - ``STATUS``
     - RO / W1C
     - 0x8
     - bit 0 ``BUSY`` (RO), bit 1 ``DONE`` (W1C), bit 2 ``ERROR`` (W1C), bit 3 ``IDLE`` (RO),
       bit 4 ``RD_ERR`` (RO), bit 5 ``WR_ERR`` (RO). ``RD_ERR`` and ``WR_ERR`` are cleared only by ``START`` and a
       core reset.
   * - 0x008
     - ``IRQ_EN``
     - RW
     - 0
     - bit 0 done, bit 1 error
   * - 0x00C
     - ``IMG_SIZE``
     - RW
     - 0
     - bits 11:0 ``W1``, bits 27:16 ``H1`` (level 1 width and height in pixels; ``W1`` from 32 to 4,064 and
       ``H1`` from 32 to 2,048, other values are not supported)
   * - 0x010
     - ``ADDR_HI``
     - RW
     - 0
     - bits 7:0: address bits 39:32 of every buffer
   * - 0x014
     - ``SEAM_BASE``
     - RW
     - 0
     - bits 31:4: base of the seam buffer (bits 3:0 read as 0)
   * - 0x018
     - ``CLAMP_COUNT``
     - RO
     - 0
     - bits 15:0: patches of the running or last job that had a clamped read. It counts up from 0 while a job runs
       and saturates at 65,535.
   * - 0x01C
     - ``ID``
     - RO
     - 0x00FE0104
     - bits 31:16 ``BLOCK`` (0x00FE, this block), bits 15:8 ``MAJOR`` and bits 7:0 ``MINOR`` (the hardware
       release, 1.4); the same value in every cycle and through every reset. Release 1.3 reads 0x00FE0103.
       Releases 1.0 to 1.2 have no ``ID`` and answer SLVERR at 0x01C.
   * - 0x040 + 0x20 (l - 1)
     - ``REF_BASE_l``
     - RW
     - 0
     - bits 31:4: base of level ``l``'s reference image
   * - 0x044 + 0x20 (l - 1)
     - ``TGT_BASE_l``
     - RW
     - 0
     - bits 31:4: base of level ``l``'s target image
   * - 0x048 + 0x20 (l - 1)
     - ``FLOW_BASE_l``
     - RW
     - 0
     - bits 31:4: base of level ``l``'s flow field
   * - 0x04C + 0x20 (l - 1)
     - ``STRIDE_l``
     - RW
     - 0
     - bits 15:0 image stride, bits 31:16 flow stride, in bytes (bits 3:0 and 19:16 read as 0)

``l`` runs from 1 to 4, so the level registers fill 0x040 to 0x0AC. Offsets between and after the listed registers,
such as 0x020 to 0x03C and 0x050 to 0x05C, are not listed. Each buffer address is ``ADDR_HI`` joined with the 32-bit
base as bits 39:32, plus the offset within the buffer, added over all 40 bits.

Memory buffers
--------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Address of an element
     - Size
   * - Reference and target images of level ``l``
     - ``base + y * image_stride + x``, one byte a pixel
     - ``H(l)`` lines
   * - Flow field of level ``l``
     - ``base + y * flow_stride + 4 x``, ``u`` in bits 15:0 and ``v`` in bits 31:16
     - ``H(l)`` lines
   * - Seam buffer
     - ``SEAM_BASE + 64 tx + 8 j``: ``u``, ``v``, weight and 0, 16 bits each
     - ``64 TX(1)`` bytes

The image stride must be at least ``W(l)`` and the flow stride at least ``4 W(l)``. The engine reads only whole
16-byte words and may read up to 15 bytes past the end of an image line. It writes nothing outside the flow fields
and the seam buffer, and within a flow field it writes only the pixels inside the image (the byte strobes of a beat
are cleared for pixels outside it). The seam buffer holds the last patch row of each tile of the current tile row,
which the tile below reads back. Its contents are scratch, defined only while a job runs.

A burst never crosses a 4 KB boundary. Reads use up to 64 outstanding bursts, all with the ID ``AXI_ID``; writes use
the same ID. The engine issues a read of the flow field of level ``l + 1`` only after every write of that level has
received its response.

Job
---

A job processes levels 4 to 1 of one frame pair. Software writes the size, address and stride registers, then writes 1
to ``CTRL.START``. At that point the engine copies every job register into the core, so that later register writes do
not affect the running job. ``BUSY`` rises, ``IDLE``, ``DONE``, ``ERROR``, ``RD_ERR``, ``WR_ERR`` and ``CLAMP_COUNT``
clear. When the vote has finished level 1 and its last write response has arrived, ``BUSY`` falls and ``DONE`` and
``IDLE`` rise. Where block rows of the last tile row lie wholly below the image, the vote still computes them, about
230 ``clk`` cycles a row, so the end can follow the last write response by up to about 1,850 cycles. In the testbench
a 32x33 job ends 1,813 cycles after its last write response and a 32x36 job 1,616 cycles after it (run r34). With
``H1`` a multiple of 32 the end follows within a few cycles. The tile time is given in the specification (Throughput).

``IDLE`` is 1 when no job runs and no AXI4 burst is outstanding. The interrupt is
``irq = (DONE and IRQ_EN[0]) or (ERROR and IRQ_EN[1])``, a level that stays high until software clears the status
bit or the enable.

Requests that meet
~~~~~~~~~~~~~~~~~~

- ``START`` while ``BUSY`` is 1 is ignored, and the running job goes on unchanged.
- A register write while ``BUSY`` is 1 takes effect in the register at once, and is used by the next job only.
- ``STOP`` while a job runs ends issue of new bursts. No new burst, and no beat with strobes, is offered later than
  8 ``clk`` edges after the ``STOP``'s first sample, or after the edge at which the port takes an error response. A
  request or beat already offered stays until it is taken, as AXI4 requires. The engine keeps ``rready`` and
  ``bready`` high, completes any write burst already started with its strobes cleared, and waits for every
  outstanding response. Then ``BUSY`` falls and ``IDLE`` rises, with neither ``DONE`` nor ``ERROR`` set. ``STOP``
  while no job runs has no effect.
- An SLVERR or DECERR response, or a response with an ID other than ``AXI_ID``, stops the job in the same way as
  ``STOP``. A response with another ID counts as the response of its channel's oldest outstanding burst. Once nothing
  is outstanding, ``ERROR`` and ``RD_ERR`` or ``WR_ERR`` (for the channel that saw it) rise together, ``BUSY`` falls
  and ``IDLE`` rises. A second error during the drain changes nothing more.
- An error response that the port takes within 8 ``clk`` edges of a ``STOP``'s first sample may end the job either
  way, as stopped or with ``ERROR``. An error response later in the drain of a ``STOP`` is not reported, and the job
  ends as stopped.
- ``DONE`` or ``ERROR`` being cleared by a W1C write in the same cycle as the core sets it: the new event wins, and
  the bit stays set.
- ``START`` and ``STOP`` in one write while no job runs: the job starts, and the ``STOP`` has no effect. While a job
  runs, the job stops and the ``START`` is ignored.
- Two writes of the same command (``START``, ``STOP``, or a W1C of the same ``STATUS`` bit) in consecutive ``cfg_clk``
  cycles, which is possible because the port takes up to one write a cycle: they make one pulse two periods long, and
  the core acts on it once, at its first sample (Resets). Two ``START`` writes start one job, and a ``DONE`` or
  ``ERROR`` that the core sets after the first sample stays set.
- The seam buffer entry of a tile column is written by a tile and read by the tile below it. The engine issues the
  read only after the write's response has arrived.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain, and two
more flops delay the synchronizer's output before it resets the domain's registers. While a domain is in reset, its
port accepts and offers nothing: every ``valid`` and ``ready`` output of the port falls as soon as the pin falls, and
is 0 at every ``clk`` or ``cfg_clk`` edge of the reset. The table gives the rest, counted in rising edges of the
domain's clock from the edge of the pin. A pin that changes within an edge's setup or recovery window can add one
edge to a count.

.. list-table::
   :header-rows: 1

   * - Pin
     - Event
     - Edge
   * - Falls
     - The domain's reset asserts
     - Second
   * - Falls
     - The domain's registers take their reset values (with ``cfg_rst_n``, ``irq`` falls)
     - Third
   * - Rises
     - The domain leaves reset
     - Fourth
   * - Rises
     - The port's readies rise
     - Fifth

An access offered from the fifth edge on is accepted normally. It is taken at the sixth edge, the first at which the
port's readies are high. The domain counts as in reset from the fall of the pin
until it leaves reset. Its logic keeps running until its reset asserts, so the SoC side of each port must drive its
valids low as soon as the pin falls, as the AXI reset rules require. A valid that is still high at the next edge can
be taken by the logic although the port showed no ready.

You must hold the pin low for at least one period of its clock (842 ps for ``rst_n`` and 1,684 ps for ``cfg_rst_n``),
so that it is low across a rising edge, and the clock must run. A shorter pulse closes the port for a few cycles and
may or may not reset the domain.

``cfg_rst_n`` alone returns every read-write register to its reset value and drops a transfer in progress on the
AXI4-Lite port. A running job goes on from the copy taken at ``START``. The job's status is kept in the core, so
``BUSY``, ``DONE``, ``ERROR``, ``IDLE``, ``RD_ERR``, ``WR_ERR`` and ``CLAMP_COUNT`` read the same after the reset as
they would have without it, and ``irq`` follows once ``IRQ_EN`` is written again. A ``START``, ``STOP`` or W1C write
that the port accepted before the pin fell reaches the core. The exception is a write that the port still holds
because two earlier write responses are waiting for ``bready``, which the reset can drop. The response of an accepted
write is lost unless the SoC took it before the pin fell. Since the core is not in reset, it takes the first ``START``
that the port accepts after the reset as at any other time. The registers then hold their reset values, and an
``IMG_SIZE`` of 0 is not a supported size, so you must write the job registers again before that ``START``.

``rst_n`` alone abandons the job and leaves the read-write registers unchanged. ``BUSY``, ``DONE``, ``ERROR``,
``RD_ERR``, ``WR_ERR`` and ``CLAMP_COUNT`` clear, and ``IDLE`` rises. Because AXI4 has no abort, the memory side of
the AXI4 port must be reset together with ``rst_n``, as the protocol's interface reset requires. If that is not
possible, software first writes ``STOP``, waits for ``IDLE``, and only then asserts ``rst_n``.

A ``START``, a ``STOP`` or a W1C write of ``DONE`` or ``ERROR`` reaches the core as a pulse one ``cfg_clk`` period
long, or longer when writes of the same command follow each other (Requests that meet). The core samples the pulse
at every ``clk`` edge while it is high, two edges for a single write, the first of them three ``clk`` edges after the
``cfg_clk`` edge at which the port has taken both the write's address and its data, and it acts on the first sample
only. The table gives the outcome by the edge of that first sample, counted from the fall or the rise of ``rst_n`` as
in the table above.

.. list-table::
   :header-rows: 1

   * - First sample
     - Outcome
   * - First or second edge after ``rst_n`` falls
     - Acted on by the core's logic, which runs until its reset asserts, and then cleared by the reset at the third
       edge. After a ``START``, ``BUSY`` can read 1 for one ``cfg_clk`` cycle, and it ends 0.
   * - From the third edge after ``rst_n`` falls to the fourth edge after it rises
     - Lost. ``BUSY`` stays 0 after a ``START``.
   * - Fifth edge after ``rst_n`` rises (the first after the core leaves reset) or later
     - Taken. A ``START`` starts the job.

A pulse first sampled at the fourth edge after ``rst_n`` rises is lost although its second sample falls at the fifth,
because the core has already seen it high. A ``STOP`` or a W1C write taken at the fifth edge changes nothing, because
after a core reset no job runs and ``DONE`` and ``ERROR`` are already 0.

Counted at the port, a ``START`` that the port takes while ``rst_n`` is low, or at the first ``clk`` edge after it
rises, is lost, and one that the port takes later is taken. The configuration unit is not in reset, so it takes the
write and answers OKAY, although the core drops the ``START``.

Releases 1.0 to 1.3 also lose a pulse first sampled at the fifth edge, although the port answers the write with
OKAY. A ``START`` there leaves ``BUSY`` at 0, and the first pulse that those releases take is one first sampled at
the sixth edge.

Both resets together return the block to its reset state. From the third ``cfg_clk`` edge after ``cfg_rst_n`` falls,
when the configuration unit's registers take their reset values, every pulse is low until the port takes a command
write again. When both pins rise together, the AXI4-Lite port opens after the core has left reset, so the first
``START`` that the port accepts is taken. If ``rst_n`` rises later than ``cfg_rst_n``, a ``START`` written in between
meets the core reset as under ``rst_n`` alone.

At power-up the configuration unit's registers hold no known value, and after scan test they hold shifted data, until
they take their reset values at the third ``cfg_clk`` edge after ``cfg_rst_n`` falls. Until then a pulse can be high
or unknown, and one that the core first samples after it has left reset is a false command, which can start a job with
registers that were never reset. You must therefore assert both resets before functional use, at power-up and after
scan test with ``test_mode`` back at 0, and hold ``rst_n`` low, with both clocks running, until at least three
``cfg_clk`` periods (5,052 ps) after ``cfg_rst_n`` falls. The same rule holds whenever both pins are asserted.

A fall within an edge's setup window delays the reset values to the fourth ``cfg_clk`` edge, which still comes no
later than about three periods after the fall, and the core leaves reset three ``clk`` edges after the first edge that
follows the rise of ``rst_n``. The pulses are therefore known and low, and the core has sampled them, about two
``clk`` periods before it leaves reset. Pulling both pins low together is not enough on its own. If they fall within
the setup window of an edge that both clocks share and ``rst_n`` is held for only one ``clk`` period, the
configuration reset asserts at the same edge at which the core leaves reset.
