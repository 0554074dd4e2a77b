Dorado-EXC interface
====================

Dorado-EXC takes four DVB-T cell streams from the FEC block and gives one
48 MS/s complex sample stream to the upconverter. Software sets each channel
through the AXI4-Lite register port, and production test reaches the memory
BIST through the TAP. This note gives what is seen at the ports and in the
registers. Arithmetic inside the channel and the filter bank is in the plan.

Top ports
---------

All inputs are sampled on the rising edge of their clock. ``clk_core`` is the
clock on ``clk``, ``clk_axi`` is ``clk_core`` divided by two, and ``clk_tck``
is the clock on ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 103 MHz (9.708 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core and AXI reset, active low, asserted asynchronously
   * - ``jtag_tck``
     - in
     - 1
     - 
     - west
     - TAP clock, 20 MHz at most, asynchronous to ``clk``
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``clk_tck``
     - west
     - TAP mode select and data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``clk_tck``
     - west
     - TAP data out, changes on the falling edge of ``jtag_tck``, low when not shifting
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - west
     - TAP reset, active low
   * - ``s_axil_aclk``
     - out
     - 1
     - 
     - west
     - ``clk_axi`` forwarded to the AXI4-Lite master, low while the core is in reset (``clk`` itself in test mode)
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``clk_axi``
     - west
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_axi``
     - west
     - write address handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``clk_axi``
     - west
     - write data and byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_axi``
     - west
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_axi``
     - west
     - ``00`` OKAY, ``10`` SLVERR for an unmapped address
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``clk_axi``
     - west
     - write response handshake
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_axi``
     - west
     - read address handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - ``clk_axi``
     - west
     - read data and response, as for ``s_axil_bresp``
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``clk_axi``
     - west
     - read data handshake
   * - ``s_cell<n>_tdata``
     - in
     - 8
     - ``clk_core``
     - north, over ``u_chan<n>``
     - cell of channel n (n = 0 to 3), bit i carries bit y\ :sub:`i` of the cell
   * - ``s_cell<n>_tvalid``, ``s_cell<n>_tready``
     - in, out
     - 1
     - ``clk_core``
     - north
     - AXI4-Stream handshake
   * - ``s_cell<n>_tlast``
     - in
     - 1
     - ``clk_core``
     - north
     - asserted on the 1512th cell of a symbol
   * - ``m_samp_tdata``
     - out
     - 32
     - ``clk_core``
     - south centre
     - 48 MS/s complex sample, I in bits 31:16, Q in bits 15:0, two's complement
   * - ``m_samp_tvalid``
     - out
     - 1
     - ``clk_core``
     - south centre
     - one cycle per sample, 48 in every 103 cycles, no back-pressure
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - ``clk_core``
     - north
     - scan chains, bits 4n to 4n+3 for ``u_chan<n>``, bits 16 to 20 for the top
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode, 0 in functional use

The cell streams
----------------

A symbol is exactly 1512 cells with ``tlast`` on the last one. The low v bits
of ``tdata`` carry the cell (v = 2, 4 or 6 for QPSK, 16-QAM and 64-QAM) and
the upper bits are ignored. ``tready`` is low while the channel is stopped or
in reset, and it is never high in a cycle where the channel could not store
the cell, so the FEC block can hold ``tvalid`` and ``tdata`` until it sees
``tready``.

The first symbol after a start is symbol 0, which is even. Symbols alternate
in parity from then on. Before the cells of an even symbol are taken,
``tready`` stays low until the previous symbol has been read by the mapper,
which takes about 2,100 cycles after that symbol's computation starts. The
cells of an odd symbol are taken as soon as there is room in the FIFO, and
they need not wait until the mapper has read the whole even symbol before
them.

A symbol whose ``tlast`` does not fall on its 1512th cell is dropped, and the
channel's cell error bit is set, at a ``tlast`` before the 1512th cell or at a
1512th cell without ``tlast``. A stop sets no cell error. A ``tlast`` before
the 1512th cell ends the dropped symbol. If the 1512th cell comes without
``tlast``, cells are discarded up to and including the next ``tlast``. The
next cell then starts a new symbol of the same parity as the dropped one, so a
channel recovers its alignment at the first ``tlast`` after a fault.

The sample stream
-----------------

``m_samp_tvalid`` is high in 48 of every 103 cycles whether or not a channel
runs. Channel n is placed at 8 x ``SLOT`` MHz (modulo 48 MHz) of the raster,
where ``SLOT`` comes from its configuration register. Slots that no running
channel uses carry zero. If two running channels name the same slot, their
samples add. A stopped channel contributes zero once its last y[m] has left
the filter bank (Channel start and symbol timing).

Channel start and symbol timing
-------------------------------

A channel runs while its enable bit in ``CTRL`` is set. Enable bits that are
set by one write start their channels together, at the next frame boundary
of the sample clocks (every 2,163 cycles), so they stay aligned for as long as
they run. At the start each channel latches its ``CFG_CH<n>`` register, and
every unit of the channel and the filter bank uses the latched copy. A write
to ``CFG_CH<n>`` while the channel runs takes effect at its next start. A
start, and the ``CFG_CH<n>`` value that it latches, act at the first frame
boundary after the handshake edge of the write. A frame's boundary is the
``clk`` edge 8 cycles before the edge at which its first output sample is
taken.

After a start, channel n plays zeros for its first symbol period while it
takes the first symbol and computes it. At the end of every symbol period the
scheduler swaps the channel's bank sets if the next symbol has been computed.
If it has not, the channel sets its underflow bit and plays zeros for one
whole symbol period. The late symbol is played at the following boundary,
so no symbol is lost and the pilot and TPS symbol count is not advanced by
the missed period.

Clearing an enable bit stops that channel at once. Its FIFO is emptied, its
computation is abandoned, and it plays zeros. After a stop the filter bank may
take the channel's y[m] for up to three more 16 MS/s strobes. Which strobe is
the last is free. ``tready`` falls within three cycles of the stop, and a cell taken in
those cycles is discarded with the rest of the FIFO. A later start begins
again at symbol 0 of frame 0 of a superframe.

The symbol period is 2048 + G samples at 64/7 MS/s, which is 23,793 cycles
for G = 64 and 28,840 cycles for G = 512.

At the 48 MS/s output, counted in samples from the first output sample of
the start's frame, the useful part of the symbol that begins at boundary b
(b = 1 for the first symbol played) starts at (b (2048 + G) + G) x 21/4 + D.
D is the group delay of the resampler and the filter bank, 44.875 + 3
``FB_TAPS`` samples in release 1.2 (53.875 at ``FB_TAPS`` = 3), and 21
samples less in release 1.1, whose resampler was shorter.
The frame in which a channel's samples reach the filter bank is the same in
both releases.

Registers
---------

The registers are 32 bits wide on the AXI4-Lite port. Reserved bits read as
zero and ignore writes. Byte strobes are honoured.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0xD0EC0100
     - design identifier and version
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bits 3:0 channel enables
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - bits 3:0 underflow, bits 7:4 cell error (sticky, write 1 to clear), bits 11:8 running (read only), from the channel's start boundary until it is stopped
   * - 0x10 + 4n
     - ``CFG_CH<n>``
     - RW
     - see below
     - settings of channel n
   * - 0x20
     - ``MBIST_RESULT``
     - RO
     - 0
     - bit 31 done, bits 19:0 fail bit of each macro, as in the TAP status register

``CFG_CH<n>`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 1:0
     - ``CONSTELLATION``
     - 2
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 taken as 64-QAM, in the TPS too
   * - 3:2
     - ``GUARD``
     - 0
     - 0 for 1/32, 1 for 1/16, 2 for 1/8, 3 for 1/4 (G = 64, 128, 256, 512)
   * - 6:4
     - ``HIERARCHY``
     - 0
     - TPS bits s27 to s29, sent as written
   * - 9:7
     - ``RATE_HP``
     - 0
     - TPS bits s30 to s32, sent as written
   * - 12:10
     - ``RATE_LP``
     - 0
     - TPS bits s33 to s35, sent as written
   * - 18:16
     - ``SLOT``
     - n of {4, 5, 1, 2}
     - raster slot 0 to 5; 6 and 7 place the channel nowhere

Channel 0 to 3 reset to slots 4, 5, 1 and 2, which is -16, -8, +8 and
+16 MHz, leaving DC and the band edge free.

Concurrent accesses
~~~~~~~~~~~~~~~~~~~

- The slave takes one write and one read at a time. It raises
  ``s_axil_awready`` and ``s_axil_wready`` together, in the cycle after both
  ``awvalid`` and ``wvalid`` are seen, so address and data may arrive in either
  order. ``s_axil_arready`` is raised in the cycle after ``arvalid``.
- A read and a write that complete in the same cycle are independent. The read
  returns the value from before the write.
- A status event and a write-1-to-clear of the same bit in the same cycle
  leave the bit set, so no event is lost.
- A write to ``CTRL`` that sets and clears enables in one access starts the
  newly set channels at the next frame boundary and stops the cleared ones at
  once.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves alone
   * - ``rst_n``
     - every channel, the scheduler, the filter bank, the clock divider and the
       register file (through synchronizers of their own domains), the MBIST
       controller and collars, and the TAP's MBIST control register and request
     - the TAP controller state and instruction register
   * - ``jtag_trst_n``
     - the TAP controller (to Test-Logic-Reset, IDCODE selected) and the TAP's
       MBIST control register and request, which aborts a running test
     - every functional register, channel and sample stream
   * - Test-Logic-Reset entered through TMS
     - the TAP controller (IDCODE selected)
     - MBIST_CTRL, a running test and its result, and everything that
       ``jtag_trst_n`` leaves alone

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each domain. While the core is held in reset with
``test_mode`` low, ``s_axil_aclk`` stops low, so the AXI4-Lite master must be
reset with the block. In test mode the synchronizers are bypassed and
``s_axil_aclk`` is ``clk``. No port accepts a transfer while the logic behind it is in reset:
``s_cell<n>_tready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low, and ``m_samp_tvalid`` is low.

First accesses after reset:

- AXI4-Lite. The first ``s_axil_aclk`` edge after reset is clean. The
  register file leaves reset on the second rising edge of ``s_axil_aclk``, so
  a request presented from the first edge on is held by its handshake and
  accepted within three ``s_axil_aclk`` cycles, with its normal response.
- Cell streams. ``tready`` rises once the channel is started.
- TAP. After ``jtag_trst_n`` the TAP is in Test-Logic-Reset with IDCODE
  selected, and the first TCK edge with TMS low moves it to Run-Test/Idle.

Because the MBIST control register is reset by either reset, a core reset
alone aborts a running test and can never start one, whatever the state of
the TAP. In test mode ``rst_n`` is the tester's reset of the scanned
registers and does not reach the TAP, whose MBIST control is then reset by
``jtag_trst_n`` alone.

TAP
---

The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS
and IDCODE. The block has no boundary-scan register, so EXTEST and SAMPLE are
not provided. The instruction register is 4 bits long and captures ``0001``.
Unused codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - ``0001``
     - IDCODE
     - device identification, 0x0D0E0001
     - 32
   * - ``1000``
     - MBIST_CTRL
     - bit 0 start, bit 1 + n selects ``u_chan<n>``
     - 5
   * - ``1001``
     - MBIST_STATUS
     - bit 0 done, bit 1 fail (any), bits 21:2 fail bit of each macro
     - 22
   * - ``1111``
     - BYPASS
     - bypass
     - 1

Data registers shift least significant bit first. MBIST_CTRL captures its own
value and loads on Update-DR. MBIST_STATUS captures the status on Capture-DR
and ignores what is shifted in.

A test starts when start goes from 0 to 1 with at least one partition
selected, and it runs on the selected partitions' five macros each. Clearing
start aborts a running test and clears its result. A reset of either domain
aborts a test and clears any result. The status register reads done = 0 until
the test ends, then holds done = 1 and the fail bits until the next start or
reset. The fail bit of macro 5n + m belongs to ``u_chan<n>``, where m is 0 for
the FIFO and 1 to 4 for bank set A macros 0 and 1 and bank set B macros 0 and
1.

A test runs March C- {any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)} with a solid and then a checkerboard background, one
operation per cycle, followed by a byte-mask check on the FIFO macros. A
word of value d at address a is P(a) XOR d in every bit, where P(a) is zero
for the solid background and 0x55555555 XOR (a[0] XOR a[1] in every bit) for
the checkerboard. The byte-mask check runs at address 0 of each FIFO macro: a
full write of 0, then writes of 1 under byte masks 0001, 0010, 0100 and 1000
with a read of the whole word after each, then the same with 1 and 0
exchanged. A read is compared byte by byte: a byte whose ``mbist_mask`` bit
is set must hold the element's value, and any other byte its inverse. The
reads of the byte-mask check therefore carry the cumulative masks 0001, 0011,
0111 and 1111, and every March read carries 1111. Every
macro of a selected partition holds new data afterwards, so the channels of
the selected partitions must be stopped before a test and started again after
it. The other channels play on. The macros allow no access in the cycle before
or after their BIST enable changes, so the controller holds the enable for
one idle cycle before the first operation and after the last, and after an
abort.

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

The final-netlist simulation (``make mbist-gate``) runs this sequence. The
bench's ``mbist`` run drives the same steps with its own TAP driver and counts
20,875 cycles. TCK is 50 ns and ``clk`` 9.708 ns. TMS and TDI change on
the falling edge of TCK and TDO is sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - TCK cycles
   * - reset
     - ``rst_n`` and ``jtag_trst_n`` low for 16 ``clk`` cycles, then TMS 1
       for 5 cycles and 0 for 1, to Run-Test/Idle
     - 6
   * - identify
     - 32-bit data scan, reads IDCODE 0x0D0E0001
     - 37
   * - select control
     - instruction scan ``1000`` (MBIST_CTRL), captures ``0001``
     - 10
   * - start
     - 5-bit data scan ``11111``, captures ``00000``; start is set on
       Update-DR
     - 10
   * - select status
     - instruction scan ``1001`` (MBIST_STATUS)
     - 10
   * - poll
     - 22-bit data scans back to back until bit 0 (done) reads 1
     - 27 each

Start reaches the core 103 ``clk`` cycles after the control instruction scan
begins, and the BIST enable reaches the partitions 5 cycles later. The
controller raises done 20,513 ``clk`` cycles after start, and done reaches
the TCK domain 6 cycles after that, so the 149th status scan is the first to
read it. From the control instruction scan to the end of that status scan the
test takes 30 + 149 x 27 = 4,053 TCK cycles, 20,874 ``clk`` cycles. A pass
reads bits 21:1 as 0.

Partition ports
---------------

``dorado_chan`` is placed four times. Every output is driven by a register and
every input goes to a register, except ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and the scan chains, whose ends the flow connects to
``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - core clock and raw reset, synchronized inside
   * - ``s_cell_tdata``, ``s_cell_tvalid``, ``s_cell_tlast``, ``s_cell_tready``
     - in, in, in, out
     - 8, 1, 1, 1
     - north
     - cell stream
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``cfg_constellation``, ``cfg_guard``
     - in
     - 2, 2
     - south
     - as in ``CFG_CH<n>``, latched at the start
   * - ``cfg_hierarchy``, ``cfg_rate_hp``, ``cfg_rate_lp``
     - in
     - 3, 3, 3
     - south
     - TPS fields, latched at the start
   * - ``sync_run``
     - in
     - 1
     - south
     - channel runs; the first cycle high after low is the start
   * - ``sync_tick``
     - in
     - 1
     - south
     - 64/7 MS/s sample strobe, 64 in every 721 cycles
   * - ``sync_strobe``
     - in
     - 1
     - south
     - 16 MS/s output strobe, 112 in every 721 cycles
   * - ``sync_boundary``, ``sync_swap``
     - in
     - 1, 1
     - south
     - symbol boundary, on a tick, with the swap decision
   * - ``smp_data``, ``smp_valid``
     - out
     - 32, 1
     - south
     - 16 MS/s resampled sample, I in bits 31:16, one valid cycle per strobe
   * - ``stat_ready``
     - out
     - 1
     - south
     - the next symbol is computed and waits for its swap
   * - ``stat_cell_error``
     - out
     - 1
     - south
     - one-cycle pulse when a misaligned symbol is dropped
   * - ``mbist_en``, ``mbist_we``, ``mbist_re``
     - in
     - 1, 1, 1
     - south
     - BIST enable, write and read strobes
   * - ``mbist_addr``
     - in
     - 10
     - south
     - word address, the FIFO ignores addresses from 512 up
   * - ``mbist_data``, ``mbist_checker``
     - in
     - 1, 1
     - south
     - value of the element, and checkerboard background
   * - ``mbist_mask``, ``mbist_fifo_only``
     - in
     - 4, 1
     - south
     - byte write mask, and the FIFO-only phase of the byte-mask check
   * - ``mbist_clear``
     - in
     - 1
     - south
     - clears the fail bits at the start of a test
   * - ``mbist_fail``
     - out
     - 5
     - south
     - sticky fail bit of each macro
