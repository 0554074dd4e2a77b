Dorado-EXC plan
===============

Dorado-EXC is the modulator and channel synthesizer of a four-channel DVB-T
exciter. It takes four cell streams from the FEC block on its north side,
builds one 2K-mode OFDM channel from each, and places the four channels on the
8 MHz raster in one 48 MS/s complex stream for the upconverter on its south
side. Balanced scan, memory BIST and a TAP serve production test. The block is
built in IHP SG13G2 at 103 MHz as two levels: the channel partition
``dorado_chan``, hardened once and placed four times as ``u_chan0`` to
``u_chan3`` from west to east, and the top ``dorado_exc``.

What is seen at the ports, in the registers and through the TAP is specified
in the interface document (Dorado-EXC interface). This plan holds the exact
arithmetic that the reference model and the RTL share, and the clocking,
floorplan, power grid and test structure, with the sizes and margins that
follow from them.

Design overview
---------------

A partition turns a stream of 8-bit cells into 16 MS/s complex samples of one
channel. Its units are:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_cell_fifo``, ``u_fifo_ram``
     - ``chan_cell_fifo``, ``sram_2p_512x32``
     - cell stream slave, 512-word cell store, interleaver scatter for even
       symbols
   * - ``u_mapper``
     - ``chan_mapper``
     - constellation mapping, pilots and TPS, one bin per cycle
   * - ``u_bank_a``, ``u_bank_b``
     - ``chan_bank_set``
     - two bank sets, each of two ``sram_2p_1024x32`` (``u_ram0``,
       ``u_ram1``), with the muxes for the compute and play roles
   * - ``u_ifft``
     - ``chan_ifft``
     - 2048-point in-place radix-2 IFFT, one butterfly per cycle
   * - ``u_playout``
     - ``chan_playout``
     - cyclic prefix and symbol, one sample per tick
   * - ``u_resampler``
     - ``chan_resampler``
     - 7:4 polyphase resampler to 16 MS/s
   * - ``u_control``
     - ``chan_control``
     - start, latched configuration, bank roles and unit sequencing
   * - ``u_mbist_collar``
     - ``chan_mbist_collar``
     - BIST pin drive, read compare and sticky fail bits of the five macros
   * - ``u_reset_sync``
     - ``cell_reset_sync``
     - reset synchronizer of the partition

The top holds the shared logic:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_clocks``
     - ``exc_clocks``
     - AXI clock divider, test-mode clock mux, reset synchronizers,
       forwarded ``s_axil_aclk``
   * - ``u_regs``
     - ``exc_axil_regs``
     - AXI4-Lite slave and register file
   * - ``u_sched``
     - ``exc_sched``
     - strobes, frame boundaries, channel starts, swap decisions
   * - ``u_fb``
     - ``exc_synth_fb``
     - six-branch, twice-oversampled polyphase synthesis filter bank
   * - ``u_tap``
     - ``exc_tap``
     - IEEE 1149.1 controller with the MBIST registers
   * - ``u_mbist``
     - ``exc_mbist``
     - March C- and byte-mask controller for all twenty macros
   * - ``u_chan0`` to ``u_chan3``
     - ``dorado_chan``
     - the four channels

Two bank sets per channel alternate. While one set is loaded by the mapper
and transformed by the IFFT, the other is played out, and the two swap at a
symbol boundary. We estimate 17,000 cells per partition and 16,000 in the top,
about 84,000 in all, with 20 macros.

Partition ports go straight into a register or come straight from one,
apart from ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``. A path between
the levels therefore has a register at the partition end, and the partition
can be timed from its views alone.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC name
     - source
     - period (ns)
     - domain
   * - ``clk_core``
     - port ``clk``
     - 9.708 in func and mbist, 40 in shift and capture
     - all partition registers and most of the top
   * - ``clk_axi``
     - ``clk_core`` divided by two in ``u_clocks``
     - 19.416
     - AXI4-Lite slave and register file
   * - ``clk_axi_out``
     - generated on the output port ``s_axil_aclk``
     - 19.416
     - forwarded ``clk_axi``, reference of the AXI4-Lite port budgets
   * - ``clk_tck``
     - port ``jtag_tck``
     - 50
     - TAP

- 9.708 ns is the 103 MHz period (9.7087 ns) rounded down, which makes the
  target slightly tighter than the clock.
- Uncertainty is 0.29 ns for setup and 0.05 ns for hold on all clocks in all
  modes. Derates are 5% early and late on cells and nets.
- Setup is closed at slow (1.08 V, 125 C) with maximum RC, and hold at both
  slow and fast.
- ``clk_axi`` is synchronous to ``clk_core``. Paths between the two are timed
  as ordinary single-edge paths. Status events from the scheduler last two core
  cycles to make sure that a ``clk_axi`` edge sees them.
- ``clk_tck`` is asynchronous to both. Its crossings are the MBIST request
  into the core domain and MBIST done back into TCK, each through a two-flop
  ``cell_sync``. The fail bits are stable once done is seen and are sampled
  without a synchronizer. Crossings and asynchronous inputs are bounded by a
  9.708 ns maximum delay. The MBIST request's start and four select bits
  cross through five synchronizers, and the controller takes start one core
  cycle after its own, so their five paths are bounded by half a core period,
  4.854 ns. Every select bit is then stable at the core edge after the one
  that caught start, and none is seen two edges after start.
- In test mode a static mux (``cell_clock_mux``) gives the AXI domain
  ``clk_core`` itself, and all scanned registers shift on one clock.

Resets
~~~~~~

- ``rst_n`` resets the core and AXI domains. It is asserted asynchronously
  and released through a two-flop ``cell_reset_sync`` in each domain. Each
  partition has a synchronizer of its own and may leave reset one cycle after
  another. This does no harm because channels only start at a frame
  boundary.
- The clock divider is held by the synchronized core reset, never by the raw
  ``rst_n``. The raw reset then reaches only synchronizers, and the first
  ``clk_axi`` edge after reset is a full one. While the divider is held,
  ``s_axil_aclk`` stays low.
- ``jtag_trst_n`` resets the TAP controller. The MBIST control register of
  the TAP and the TCK side of its request are reset by ``jtag_trst_n`` or
  ``rst_n``. A core reset alone therefore aborts a running test and cannot
  start one.
- In test mode the reset synchronizers are bypassed and ``rst_n`` reaches the
  registers directly.

What each reset leaves alone, and what the ports do in and after reset, is
given in the interface document (Dorado-EXC interface, Resets).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks (ns)
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST enable 0
     - 9.708, 19.416, 50
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST enable 1
     - 9.708, 19.416, 50
   * - ``shift``
     - ``test_mode`` = 1
     - 40, 50
   * - ``capture``
     - ``test_mode`` = 1
     - 40, 50

MBIST runs at speed. Capture is a stuck-at capture at the 25 MHz tester
clock. In shift and capture ``scan_en`` is a tester input like the others,
so its switch between the two is timed to every scan flop's enable, for
setup and hold, against 40% of the period.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and the
2 to 3 ns of tree latency does not come out of them. Each port is driven by
``sg13g2_buf_4`` and loaded with 20 fF. The time left inside the block is the
period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - left inside (ns)
   * - ``s_cell*`` in and out
     - ``clk_core``
     - 3.9
     - 5.52
   * - ``m_samp_*`` out
     - ``clk_core``
     - 4.9
     - 4.52
   * - ``s_axil_*`` in and out
     - ``clk_axi_out``
     - 8.7
     - 10.43
   * - ``jtag_tms``, ``jtag_tdi`` in
     - ``clk_tck``
     - 20 (40%)
     - 29.71
   * - ``jtag_tdo`` out, launched on the falling edge
     - ``clk_tck``
     - 20 (40%)
     - 4.71
   * - ``scan_in`` in shift
     - ``clk_core``
     - 16 (40%)
     - 23.71
   * - ``scan_en`` in shift and capture, to every scan flop's enable
     - ``clk_core``
     - 16 (40%)
     - 23.71
   * - ``scan_out`` in shift, launched by the lockup latch
     - ``clk_core``
     - 16 (40%)
     - 3.71

In shift and capture the other ports also get 40% of the period.

- The cell-stream registers sit at the north pins of the partition, a few
  tens of microns from the die edge, and 5.52 ns is ample.
- ``m_samp_*`` leaves the output registers of ``u_fb`` through the south
  corridor at the die centre, about 140 um away.
- The AXI4-Lite budget covers the longest run in the block. The forwarded
  clock travels from ``u_clocks`` at the centre to the west pin, about
  3.6 mm, and the input data travels the same way back. The 10.43 ns must
  hold both runs and the setup time. Output data leaves on the same edge as
  the forwarded clock, and the hold side of the output budget (0 ns) needs the
  data run to be no shorter than the clock run.
- TDO changes on the falling edge of TCK, and its 4.71 ns covers the
  clock-to-output time and the run to the west pin.
- Each ``scan_out`` is gated with ``test_mode`` in the top, after the
  partition pin. It is constant in func and mbist, and no functional budget
  applies through the lockup latch at the end of a chain, where only 0.68 ns
  would be left.

Data flow
---------

The channel sample rate is 64/7 MS/s, one sample (a tick) every 721/64 =
11.265625 clock cycles. A symbol of 2048 + G samples is therefore
(2048 + G)/64 times 721 cycles, a whole number for all four guard
intervals.

.. list-table::
   :header-rows: 1

   * - guard
     - G
     - ticks
     - cycles
   * - 1/32
     - 64
     - 2112
     - 23,793 (33 x 721)
   * - 1/16
     - 128
     - 2176
     - 24,514 (34 x 721)
   * - 1/8
     - 256
     - 2304
     - 25,956 (36 x 721)
   * - 1/4
     - 512
     - 2560
     - 28,840 (40 x 721)

Channel
~~~~~~~

1. ``u_cell_fifo`` registers the AXI4-Stream cells and stores them four to a
   word in the 512x32 macro. A symbol of 1512 cells takes 378 words, which
   leaves 134 words for the start of the next one. Because the macro is a
   RAM, the symbol interleaver works by addressing. An odd symbol is written
   in order and the mapper gathers position H(q). An even symbol is scattered
   on the write side by an H(q) generator in the FIFO, which writes cell q
   into byte H(q) mod 4 of word H(q)/4 under the byte mask, and the mapper
   reads in order. The scatter needs the whole 378-word region free.
   ``tready`` therefore stays low before an even symbol until the previous
   symbol has been read, about 2,100 cycles after its mapping starts. The
   FEC then has more than 21,000 cycles of the symbol period left to deliver
   the next symbol.
2. ``u_mapper`` starts when the compute set is free and the FIFO holds a
   complete symbol. It walks the 2048 bins in the order given under Channel
   arithmetic and writes one bin per cycle. Loading takes 2048 cycles.
3. ``u_ifft`` starts when the mapper is done and runs 11 passes of 1024
   butterflies, one per cycle, 11,264 cycles in all. Address i lies in the
   macro given by the parity of its bits. The two operands of a butterfly
   differ in one address bit and always lie in different macros, and each
   macro sees one port-B read and one port-A write per cycle.
4. When the IFFT is done, ``u_control`` raises ``stat_ready``. At the
   next symbol boundary with a swap the sets exchange roles and ``u_playout``
   reads the new play set, the last G samples first as the cyclic prefix and
   then all 2048, one per tick. Samples are read at the bit-reversed address,
   because the IFFT leaves them in that order.
5. ``u_resampler`` converts the played samples to 16 MS/s on the common
   strobe and drives ``smp_data`` and ``smp_valid`` to the top.

Loading and transforming a symbol takes 2048 + 11,264 cycles plus the
pipelines, about 13,400 cycles. Against the shortest symbol period of 23,793
cycles the compute set is done with about 10,400 cycles to spare.

A butterfly writes back at most 8 cycles after its operands are read, and
the IFFT moves from one pass to the next without a pause. The next pass reads
an address at the earliest 512 cycles after the current pass has read it
(address 512 between passes 0 and 1). A write-back therefore lands long
before the next read of its word.

Scheduler
~~~~~~~~~

``u_sched`` derives three strobes from ``clk_core`` with two fractional
accumulators:

- the 48 MS/s output strobe, 48 in 103 cycles or 336 in 721
- the 16 MS/s channel strobe (``sync_strobe``) on each third output strobe,
  112 in 721 cycles
- the 64/7 MS/s tick (``sync_tick``), 64 in 721 cycles

A frame boundary falls every 2,163 cycles (3 x 721). It holds 1,008 output
strobes, 336 channel strobes and 192 ticks. Both accumulators and the strobe
divider are back at their starting phase at each boundary, and the frame
number of a boundary is a multiple of 336 and hence even. Channels enabled by
one register write start together at the next boundary. Symbol periods are
multiples of 721 cycles, and channels in different modes keep a fixed phase to
the strobes for as long as they run.

At each symbol boundary of a channel the scheduler swaps its bank sets if
``stat_ready`` is high. If it is low, the channel has underflowed. The rule
for that case is in the interface document (Dorado-EXC interface, Channel
start and symbol timing).

Filter bank
~~~~~~~~~~~

``u_fb`` takes the four ``smp_data`` at a fixed delay after each channel
strobe, sums channels that share a slot, and forms three 48 MS/s outputs per
frame as given under Filter bank arithmetic. Each output needs 2 ``FB_TAPS``
complex-by-real taps, which is 4 ``FB_TAPS`` real products, and an output
falls each 103/48 = 2.15 cycles. About 2 ``FB_TAPS`` real multipliers
therefore run at the full output rate, 8 at the planned ``FB_TAPS`` = 4.
``FB_TAPS`` (3 to 6 accepted) is the sizing parameter of the top. It is set
after the first synthesis to bring the top nearest 16,000 cells, and the
output rate does not depend on it. The flow's synthesis gave 18,488 top cells
at 4 and 16,059 at 3, so ``FB_TAPS`` is 3, with 6 multipliers at the output
rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - size (um)
     - per partition
     - total
   * - cell FIFO
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1
     - 4
   * - bank sets A and B
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 4
     - 16

Port A writes and port B reads, in function and in BIST.

- Each macro is behind a wrapper (``sram_2p_512x32``, ``sram_2p_1024x32``)
  that ties ``A_DLY`` and ``B_DLY`` to 1, ties the unused pins and the bit
  masks the function does not need, and clocks the function and BIST ports
  from one clock.
- The clock-to-data time at slow is 7.41 to 7.71 ns on the 1024-word macro
  and 6.56 to 6.70 ns on the 512-word one. Read data therefore goes straight
  into a register placed at the pin row of the macro, with no logic before
  it. That leaves about 1.6 ns on the 1024-word macro before derates
  (9.708 less 0.29 uncertainty, about 7.45 ns access and 0.35 ns flop setup),
  and about 1.2 ns once the 5% late derate is applied to the access time. Read data at
  the wrapper is valid in the second cycle after the read.
- Address setup is negative, but address hold is about 0.85 ns and data-in
  hold about 1.03 ns at slow. The macro inputs need that margin from the tree
  or from hold buffers. A macro clock advanced by the tree helps both the read
  path and the input hold.
- The macros have no collision handling. A port-B read of the word that port
  A writes in the same cycle returns the old word. No unit does that, and
  each wrapper asserts it in all bench runs.
- Signal pins lie on the bottom edge on Metal2 and supply pins are Metal4
  stripes. The macros block Metal1 to Metal4. Orientation is R0 or MX only.

Channel arithmetic
------------------

Every figure in this section is exact. The reference model and the RTL
compute the same integers, and the testbench compares them bit for bit.

Carriers and bins
~~~~~~~~~~~~~~~~~

A symbol has the 1705 active carriers k = 0 to 1704 of the 2K mode
(EN 300 744, OFDM frame structure). Carrier k is placed in IFFT bin
(k + 1196) mod 2048, so carrier 852 sits at DC. Bins 853 to 1195 are zero.
The mapper walks the bins in the order 1196, 1197, ..., 2047, 0, ..., 1195,
which is carrier order followed by the zero bins, and writes one bin per
cycle.

Symbol l of a frame (l = 0 to 67) carries:

- continual pilots on the 45 carriers of the 2K list (EN 300 744, continual
  pilots),
- scattered pilots on k = 3 (l mod 4) + 12 p,
- TPS on the 17 carriers of the 2K list (EN 300 744, TPS carriers),
- data on the remaining 1512 carriers, numbered q = 0 to 1511 in carrier
  order.

Each pilot and TPS carrier uses the reference bit w\ :sub:`k` of the PRBS
x\ :sup:`11` + x\ :sup:`2` + 1, started with all ones so that its first
output belongs to carrier 0.

Cell values
~~~~~~~~~~~

Bins hold 16-bit I and Q in two's complement, I in bits 31:16 of the bank
word. The unit is 16384 for a normalized amplitude of 1.

.. list-table::
   :header-rows: 1

   * - carrier
     - I
     - Q
   * - QPSK data
     - (1 - 2 y0) x 11585
     - (1 - 2 y1) x 11585
   * - 16-QAM data
     - level(y0, y2) x 5181
     - level(y1, y3) x 5181
   * - 64-QAM data
     - level(y0, y2, y4) x 2528
     - level(y1, y3, y5) x 2528
   * - pilot
     - (1 - 2 w\ :sub:`k`) x 21845
     - 0
   * - TPS
     - (1 - 2 w\ :sub:`k`) x (1 - 2 t\ :sub:`l`) x 16384
     - 0
   * - unused bin
     - 0
     - 0

The levels follow the Gray mapping of EN 300 744 (mapping, non-hierarchical):
level(0,0) = 3, level(0,1) = 1, level(1,1) = -1, level(1,0) = -3 for 16-QAM,
and 7, 5, 1, 3, -7, -5, -1, -3 for y0 y2 y4 = 000, 001, 010, 011, 100, 101,
110, 111 in 64-QAM. Bit y\ :sub:`i` of a cell is bit i of ``s_cell_tdata``.

The TPS carriers are DBPSK modulated. t\ :sub:`l` is the exclusive OR of the
TPS bits s\ :sub:`1` to s\ :sub:`l` of the frame, and t\ :sub:`0` = 0. The
68 bits of frame f (f = 0 to 3 in a superframe) are:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - s0
     - 0 (initialization)
   * - s1 to s16
     - 0011010111101110 in frames 0 and 2, its inverse in frames 1 and 3
   * - s17 to s22
     - 010111 (no cell identifier)
   * - s23 to s24
     - f
   * - s25 to s26
     - constellation
   * - s27 to s29
     - hierarchy
   * - s30 to s32
     - HP code rate
   * - s33 to s35
     - LP code rate
   * - s36 to s37
     - guard interval
   * - s38 to s39
     - 00 (2K mode)
   * - s40 to s53
     - zero
   * - s54 to s67
     - BCH (67,53) parity of s1 to s53 with the generator
       x\ :sup:`14` + x\ :sup:`9` + x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` +
       x\ :sup:`4` + x\ :sup:`2` + x + 1

Multi-bit fields are sent most significant bit first. The symbol count l and
frame count f start at 0 when the channel starts and advance once for every
symbol that is computed.

Symbol interleaver
~~~~~~~~~~~~~~~~~~

H(q) is the 2K permutation of EN 300 744 (symbol interleaver). The data cells
y'\ :sub:`q` of a symbol, in FEC order, reach data carriers as follows:

- even l: data carrier H(q) takes cell q. The FIFO writes cell q to cell
  position H(q), and the mapper reads positions in order.
- odd l: data carrier q takes cell H(q). The FIFO writes cell q to position q,
  and the mapper reads position H(q).

A cell position p is byte p mod 4 of FIFO word p / 4, counted from the base
word of the symbol.

IFFT
~~~~

The IFFT computes x[n] = 2\ :sup:`-11` sum of X[b] e\ :sup:`+j2 pi b n/2048`
in 11 decimation-in-frequency passes of 1024 butterflies, in place, with the
bins in natural order and the time samples left in bit-reversed order. Pass
s (s = 0 to 10) has half-span h = 1024 / 2\ :sup:`s`. Its butterflies run in
order of group g and then offset j (0 to h - 1), on the pair a = x[i],
b = x[i + h] with i = 2hg + j, and twiddle index t = j 2\ :sup:`s`:

- top: x[i] = sat((a + b + 1) >> 1), per component
- bottom: d = a - b, then x[i + h] = sat((d W(t) + 2\ :sup:`14`) >> 15),
  per component of the complex product

W(t) = round(16384 cos(2 pi t/2048)) + j round(16384 sin(2 pi t/2048)),
rounded half away from zero. The shift is arithmetic, and sat limits to
-32768 to 32767. Bin or sample address i lies in macro
(parity of the bits of i) of its bank set, at word i >> 1.

Playout and resampler
~~~~~~~~~~~~~~~~~~~~~

Ticks are counted from the channel's start as n = 0, 1, 2, and so on. The
symbol boundaries are the ticks n = m (2048 + G), m = 1, 2, and so on. For
the 2048 + G ticks after a boundary with a swap, the playout sample is
x[2048 - G + s] for s < G and x[s - G] otherwise, where s counts the ticks
from the boundary. Before the first swap, and after a boundary without a swap,
the sample is zero.

The 7:4 resampler interpolates by 7 with the 98-tap filter h (``RS_TAPS`` in
the model) and keeps every fourth sample. Output m of a channel, counted from
its start, is

    y[m] = sat((sum for j = 0 to 13 of h[7j + p] x[r - j] + 128) >> 8)

with r = floor(4m/7) and p = 4m mod 7, per component, and x before the start
taken as zero. Every polyphase branch of h sums to 2048, so the filter has a
gain of 8 in its passband, as before. The taps are 12-bit signed (at most
1995 in magnitude), and a branch's sum of products with 16-bit samples fits
a 29-bit accumulator with the rounding constant. Release 1.1 and earlier used
a 42-tap filter, with j = 0 to 5, a rounding constant of 2048 and a shift of
12. The section Resampler of release 1.2 derives the new filter.

The taps h[7j + p], one row for each phase p, as the table generator writes
them into the package; ``model/coeff_tables.py`` prints these tables. Release
1.2 (the ECO's patched package), every row summing to 2048::

    p\j    0    1    2    3    4    5    6    7    8    9   10   11   12   13
      0   29  -29   35  -54   70 -103  188 1995  -99   33  -12    2   -3   -4
      1   21  -34   50  -84  133 -227  528 1873 -300  140  -77   40  -24    9
      2   22  -42   67 -115  188 -340  914 1626 -398  199 -114   63  -38   16
      3   21  -44   72 -127  214 -406 1294 1294 -406  214 -127   72  -44   21
      4   16  -38   63 -114  199 -398 1626  914 -340  188 -115   67  -42   22
      5    9  -24   40  -77  140 -300 1873  528 -227  133  -84   50  -34   21
      6   -4   -3    2  -12   33  -99 1995  188 -103   70  -54   35  -29   29

Release 1.1, 42 taps (j = 0 to 5), every row summing to 32768::

    p\j     0     1     2     3     4     5
      0  1152 -1886  3313 31323  -993  -141
      1  1818 -3694  8689 28719 -3813  1049
      2  2232 -5093 14455 24675 -5381  1880
      3  2276 -5747 19855 19855 -5747  2276
      4  1880 -5381 24675 14455 -5093  2232
      5  1049 -3813 28719  8689 -3694  1818
      6  -141  -993 31323  3313 -1886  1152

Filter bank arithmetic
----------------------

Frames are the 16 MS/s strobes, counted from reset as r = 0, 1, 2, and so on.
A channel started at frame r0 (always even) feeds y[m] into frame
r0 + m + 3. In frame r the slot inputs are u\ :sub:`k` = sum of the y of the
running channels whose slot is k, and zero where there is none.

Each frame first forms, for p = 0 to 5,

    V[p] = (sum over k of u_k T[(k p) mod 6] + 2^14) >> 15

per component, with the complex table T[q] = C[q] + j S[q],
C = (32768, 16384, -16384, -32768, -16384, 16384) and
S = (0, 28378, 28378, 0, -28378, -28378).

The output sample n = 3r + i (i = 0, 1, 2) is then

    z[n] = sat((sum for t = 0 to 2 FB_TAPS - 1 of g[i + 3t] V_(r - t)[n mod 6] + 2^14) >> 15)

per component, where g is the prototype of 6 ``FB_TAPS`` taps and V of a frame
before reset is zero. The prototype passes a channel at unity gain.

The prototype g[i + 3t] for each accepted ``FB_TAPS``, one row for each i,
every row summing to 32768, as the table generator designs it
(``model/coeff_tables.py`` prints these tables):

``FB_TAPS`` = 3 (the block is built at 3)::

    i\t     0     1     2     3     4     5
      0  -611 -2756 11673 22574  4716 -2828
      1 -1744  -381 18509 18509  -381 -1744
      2 -2828  4716 22574 11673 -2756  -611

``FB_TAPS`` = 4::

    i\t     0     1     2     3     4     5     6     7
      0   377   151 -3495 11154 22954  3807 -3037   857
      1   785 -1377 -1387 18363 18363 -1387 -1377   785
      2   857 -3037  3807 22954 11154 -3495   151   377

``FB_TAPS`` = 5::

    i\t     0     1     2     3     4     5     6     7     8     9
      0  -122   493   209 -3641 11219 22900  3841 -3202  1031    40
      1  -152   980 -1461 -1442 18459 18459 -1442 -1461   980  -152
      2    40  1031 -3202  3841 22900 11219 -3641   209   493  -122

``FB_TAPS`` = 6::

    i\t     0     1     2     3     4     5     6     7     8     9    10    11
      0   -22  -330   806   -24 -3668 11532 22669  4292 -3534  1100   190  -243
      1  -109  -220  1273 -1873 -1134 18447 18447 -1134 -1873  1273  -220  -109
      2  -243   190  1100 -3534  4292 22669 11532 -3668   -24   806  -330   -22

Resampler of release 1.2
------------------------

Release 1.2 replaces the resampler's filter as an ECO on release 1.1, with
the rest of both levels unchanged. The 42-tap filter of release 1.1 passed
the channel with 2.37 dB of ripple and attenuated the interpolation images
by only 22.4 dB. After the decimation by 4 the second and third images fold
into the channel's own band, and so does the upper end of the first (12.19 to
12.95 MHz lands at -3.81 to -3.05 MHz). The lower part of the first image
(5.34 to 8 MHz) lands in the neighbouring channel, inside the filter bank's
transition band. With four channels running, the reference receiver reads
37.7 to 37.9 dB of MER on release 1.1's tables.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 1.2 (model)
   * - image bands, k x 64/7 MHz +- 3.806 MHz, k = 1 to 3, up to 32 MHz
       at the 64 MHz rate, on the quantized taps
     - at least 50 dB down
     - 22.38 dB
     - 51.27 dB
   * - passband ripple, 0 to 3.806 MHz
     - at most 0.2 dB
     - 2.375 dB
     - 0.179 dB
   * - MER of each channel at the 48 MS/s output, four channels at 64-QAM
       and guard 1/32
     - at least 40 dB
     - 37.74 to 37.87 dB
     - 44.13 to 44.86 dB
   * - output rate
     - at least 48.0 MS/s
     - 48.004 MS/s
     - 48.004 MS/s (RTL bench)
   * - frame in which y[m] reaches the filter bank
     - unchanged, r0 + m + 3
     -
     - unchanged

The filter figures are those of ``python3 model/gen_tables.py --check`` on
each package, and MER that of ``python3 model/mer_check.py``.

Filter length
~~~~~~~~~~~~~

The passband ends at 3.806 MHz and the first image begins at 64/7 - 3.806 =
5.337 MHz, so the transition band is 1.531 MHz wide. At the input rate of
64/7 MS/s that is 0.167 of the sample rate, and a filter with 50 dB of
stopband needs a span of about 14 input samples whatever its structure. The
span sets the history that the resampler must keep, and the history is the
largest single cost: 32 bits a sample in scan flops of 63.5 um2.

We design h with Lawson's iteration towards the least weighted maximum error
over the passband and the three image bands, with every polyphase branch held
to the same sum (which puts exact zeros at the image centres), and then round
it to integers. The rounding error of each branch sum is moved onto the taps
whose rounding took them furthest from their ideal values, in mirror pairs,
so h stays symmetric. A greedy search then moves single units between taps of
one branch (and their mirrors) while that lowers the largest image response
without raising the ripple past 0.19 dB. The table gives the taps a phase L
against the figures on the quantized taps, all at the passband weight of 0.25
that we use (``python3 model/gen_tables.py --survey`` prints it).

.. list-table::
   :header-rows: 1

   * - L (taps)
     - coefficient bits
     - ripple (dB)
     - images (dB)
   * - 13 (91)
     - 12
     - 0.286
     - 47.18
   * - 14 (98)
     - 12
     - 0.179
     - 51.27
   * - 14 (98)
     - 11
     - 0.180
     - 51.06
   * - 15 (105)
     - 12
     - 0.162
     - 52.25
   * - 16 (112)
     - 12
     - 0.099
     - 56.23

Thirteen taps a phase miss both targets. Fourteen meet them with 1.27 dB and
0.021 dB to spare, and are the cheapest filter that does, so we chose them.
Each further tap a phase costs a history entry of 32 scan flops (about
2,000 um2 with its share of the tree), which the area budget below cannot
spare. Eleven-bit taps would save no Booth row of any lane.

Structure
~~~~~~~~~

We compared two structures that meet the targets.

.. list-table::
   :header-rows: 1

   * - structure
     - history (samples)
     - real multiplies per output
     - multipliers at 103 MHz
   * - one polyphase stage, 98 taps
     - 14 at 64/7 MS/s, and a queue of 2
     - 28
     - 5
   * - halfband interpolator (39 taps) ahead of a 7:8 stage (6 taps a phase)
     - 20 at 64/7 MS/s and 8 at 128/7 MS/s
     - about 23 (symmetry halves the halfband's)
     - 4

The halfband needs the same sharp transition at the input rate, so it keeps
about 20 input samples, and the 7:8 stage keeps 8 more. It saves one
multiplier (about 8,000 um2) but needs about 12 more history entries than
the single stage's 16 (about 24,000 um2 in scan flops). The single polyphase
stage is the cheaper one, and it keeps today's arithmetic with a longer sum.

An output needs 28 products (14 taps, I and Q). Outputs come every 103/16 =
6.44 cycles on average, and two strobes can be 6 cycles apart, so each output
is issued in 6 cycles with 5 multipliers, two of whose 30 slots stay idle.
The taps' coefficients differ widely in width: the 2 centre taps need 12
bits, the next 4 need 9 or 10, and the 8 outer ones 8 at most. The lanes are
therefore sized to their taps, which takes 23 Booth rows instead of 30.

.. list-table::
   :header-rows: 1

   * - lane
     - taps (issue cycles 0 to 5)
     - takes
     - coefficient bits
   * - 0
     - 7, 7, 6, 6, 5, 5
     - I of a tap in an even cycle, Q of it in the next
     - 12
   * - 1
     - 9, 9, 8, 8, 4, 4
     - the same
     - 10
   * - 2
     - idle, idle, 3, 3, 2, 2
     - the same
     - 8
   * - 3
     - 13, 12, 11, 10, 1, 0
     - I of a tap every cycle
     - 8
   * - 4
     - 13, 12, 11, 10, 1, 0
     - Q of a tap every cycle
     - 8

The table generator derives this schedule and the lane widths from the taps
and writes them into the package (``RS_LANE_TAP``, ``RS_LANE_BITS``), so that
they always agree with ``RS_COEFF``. An idle cycle names tap 14, which has no
sample and whose coefficient the mask holds at zero.

Pipeline and history
~~~~~~~~~~~~~~~~~~~~

- Output m is issued in the six cycles from three cycles after strobe m.
  In each issue cycle every lane fetches its coefficient from a table over
  (cycle, phase) into a register, and in the next cycle it selects its
  sample from a fixed entry and multiplies, so the tables stay off the
  multipliers' cycle. Tap 0, the newest sample x[r], is multiplied last,
  nine cycles after the strobe. Samples arrive between 6 cycles before and
  4 cycles after the strobe of the first output that takes them as x[r], so
  x[r] has been in the queue for at least four cycles when it is read.
- Each lane registers its product. The next cycle adds the three
  alternating lanes' products and sends the sum to I after an even cycle and
  to Q after an odd one, while lanes 3 and 4 go to I and Q directly. The
  accumulators restart from the rounding constant after each output, and the
  saturated result waits in a register for strobe m + 2, as before.
- Arriving samples wait in a two-entry queue. Its head is x[r], tap 0 of the
  output being issued. When r advances (after an output whose phase is 3 or
  more), the head moves into a 13-entry shift register that holds x[r - 1] to
  x[r - 13], at the end of the last multiply cycle. The shift register has a clock gate (``sg13g2_slgcp_1``, opened
  in test mode), so it needs no hold path in front of its flops. x[r + 1] can
  arrive up to 8 cycles before the last output that takes x[r] as its newest
  sample has been issued, which is why the queue has two entries. It never
  needs a third, and an assertion flags a sample that finds it full.
- Strobes continue while a channel is stopped and no samples arrive. An
  advance on an empty queue leaves it empty, and the outputs of a stopped
  channel are not used by the filter bank. The first sample of a run comes
  four cycles after its start, so a start only empties the queue.
- Entries for n < 0 are masked through their coefficients, which a start
  sets to zero together with r, so a start needs no clear.

Latency
~~~~~~~

y[m] still leaves two cycles after strobe m + 2 and reaches the filter bank
in frame r0 + m + 3, so the top is unchanged. The filter's own group delay
grows with its length, from 20.5 to 48.5 samples at 64 MHz (0.32 to
0.76 us). At the 48 MS/s output a channel's signal therefore arrives 21
samples later than in release 1.1, which the model's y[m] already holds.

Cost and placement
~~~~~~~~~~~~~~~~~~

The flow's own synthesis of the partition (hierarchy kept, area script, and
for the ECO Booth multipliers) gives these figures for the resampler, before
scan.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - flip-flops
     - 623
     - 791 (of them 46 coefficient registers)
   * - area at synthesis, without ABC's buffers (um2)
     - 83,657
     - 97,025

Without Booth multipliers the new resampler takes 104,629 um2, which the
budget cannot carry. Scan adds 14.5 um2 a flop. Release 1.1's resampler grew
from its scanned synthesis to 95,100 um2 at its final database, by 2.6%. The
same growth gives about 111,300 um2 for the new one, 16,200 um2 more. The rows
of the partition hold 610,858 um2 and release 1.1's final database has
310,685 um2 of cells (50.9%), so the estimate comes to 53.5%, against the
ceiling of 54% (329,863 um2). The new flops also need clock leaves, and
scan-enable and reset buffers. The ECO hangs them first on the places that
the old flops leave on those trees, so that the trees add only the buffers
beyond them. The target holds at the final database, after the tree and all
repair, and that is where it is judged. The layout trials are in the record
of the resampler ECO.

The old resampler's cells sit in the east half of the band between the bank
sets, between x = 900 and 1500 um and y = 430 and 850 um. The new cells are
placed into the room that the old ones leave there and the free room around
it. Every other cell keeps its place, and the macros, power grid, pins and
outline stay as release 1.1 left them.

Scan and clock
~~~~~~~~~~~~~~

The new flops become scan flops and are spliced into the partition's four
chains in placement order. The partition then has 1,845 scan flops, chains
of about 461, and the die's 21 chains stay within 10% of their mean. The history's
clock gate passes its clock through, as the IFFT's does, so its flops share
the partition's clock root and the chains need no lockup latch there. Its
tree is aimed 0.3 ns ahead of the partition's mean register latency (1.730 ns
at slow in release 1.1), and the multiply stage's counter, whose sample
selects fan out to every lane, 0.9 ns ahead, which the multipliers' paths
need. Hold repair covers the shift paths, as in the IFFT, and their short
paths.

MER measurement
~~~~~~~~~~~~~~~

The four full-load channels of the workload run through the bit-true model
(mapper, IFFT, playout, resampler, filter bank), and a floating-point
receiver works on the 48 MS/s output. Slot k sits at +8k MHz, so each channel
is brought to baseband by exp(-j2 pi k n / 6). A symbol's useful part is 2048
ticks, exactly 10,752 samples at 48 MS/s, and carrier k falls in bin
k - 852 of a 10,752-point DFT, so no resampling is needed. The window begins
half a guard ahead of the useful part after the chain's group delay, and the
spectrum is rotated back by that advance. The first symbol after the start
is skipped.

For each carrier the received value over the known value of every continual
pilot, scattered pilot and TPS carrier is averaged over the measured symbols,
which gives a point every third carrier after four symbols, and the response
is interpolated linearly to the data carriers. MER is 10 log10 of the sum of
|ideal|^2 over the sum of |equalized - ideal|^2 over the data carriers of all
measured symbols. The images of a carrier land 512, 1024 or 1536 carriers
away, never on a pilot's own estimate, so the equalizer does not remove them.

On an exact floating-point transmitter (a 10,752-point IFFT at each slot's
frequency, no quantization or filters) the same receiver reads far above
60 dB, so the method is not the limit. With an ideal resampler the chain
reads 45.2 to 46.1 dB, held by the IFFT's rounding (about 48 dB alone) and
leakage between neighbouring slots through the filter bank (about 48.5 dB
alone), so the 98-tap filter costs about 1.2 dB of MER.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The five macros fix most of the partition, and the standard cells set the
rest. Utilization is standard-cell area over the rows, which are the core
less the macros and their halos. It is 52% at the final database, and the
floorplan check accepts 2 points either way.

The first estimate was 0.475 mm2 of cells (17,000 at about 22 um2, with 12%
for scan and 15% for tree and repair) on a 1670 x 1320 um outline. The first
placement on that outline held about 0.30 mm2 of cells, 37.4% of its rows.
The cells average 12.8 um2 rather than 22 um2, so we set the outline from
that placement instead of the estimate.

The first outline, 1560 x 1260 um, held its cells at 52.2% of the rows at
placement, and chan-route-4 ended at 58.9%. Its cell area grew from placement
to the final database as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
     - added by
   * - placement
     - 293,554
     - 52.6%
     -
   * - clock tree and its repair
     - 326,543
     - 58.5%
     - 520 tree buffers, all ``sg13g2_buf_16`` (26,200 um2), 209 dummy loads
       (3,300), 40 delay buffers (1,800) and 326 hold buffers (5,300)
   * - global route and its repair
     - 327,799
     - 58.7%
     - 31 hold buffers, 19 repeaters and 59 antenna diodes
   * - detailed route
     - 327,886
     - 58.7%
     - 16 antenna diodes
   * - ECO
     - 328,909
     - 58.9%
     - driver swaps, 12 hold buffers, 36 diodes, 6 latch buffers

The tree builder took the largest buffer for every level, so most of the
growth served no limit. With ``sg13g2_buf_4`` and ``sg13g2_buf_8`` as its
only buffers the tree is built of ``sg13g2_buf_8`` and the cell area after the
tree is 314,742 um2 (trial on the placement of chan-route-4). We expect about
318,000 um2 at the final database, about 8.3% over placement, which needs
0.611 mm2 of rows at 52%. The first build on the new outline (chan-route-5)
grew by 7.3%, from 294,316 um2 placed to 315,771 um2, 51.7% of its rows.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - area (mm2)
   * - standard cells
     - final database, 8.3% over the 0.294 mm2 placed
     - 0.318
   * - rows
     - cells at 52%
     - 0.611
   * - macros
     - 4 x 0.2642 + 0.1507
     - 1.207
   * - halos
     - 20 um around each macro, rounded out to whole rows and sites
     - 0.132
   * - core
     -
     - 1.955

The width of the core is the free column, two bank macros and the 20 um
between them, 148.38 + 2 x 685.49 + 20 = 1539.36 um, and is fixed. The band
between the bank pin rows is the free dimension. Nine rows (34.02 um) more
than in the first outline make the core 1270.08 um high, with a band of
499.34 um, and give 0.611 mm2 of rows. Core margins of 10.08 um (west),
10.56 um (east), 11.34 um (south) and 12.60 um (north) keep the core on whole
sites and rows, which gives an outline of 1560 x 1294.02 um, 2.019 mm2.

Partition layout
~~~~~~~~~~~~~~~~

- Bank set A lies along the north edge in R0, pins facing south. Its two
  macros sit side by side with 20 um between them, flush with the east edge,
  with ``u_ram0`` to the west.
- Bank set B lies along the south edge in MX, pins facing north, below bank
  set A.
- The band between them is 499 um from pin row to pin row and holds the
  butterfly, twiddle generator, bank muxes, mapper, playout and resampler.
  All four bank pin rows face this band, which keeps the bank-to-butterfly
  wiring short.
- A free column 148 um wide lies west of both bank sets. The cell stream and
  scan pins are on the north edge at the top of this column, and all other
  partition pins are on the south edge at its foot, because the banks block
  Metal1 to Metal4 along the rest of both edges. Pins keep 25 um from the
  bank macros.
- The FIFO macro sits at the west end of the band in MX, pins facing north
  toward bank set A across the cell FIFO logic, 60 um east of the core's
  west edge. The cell stream comes down the free column straight to it. The
  60 um channel west of it carries a placement blockage, so its vertical
  tracks serve the nets between the south pins and the logic north of the
  FIFO, which overflowed global routing with the FIFO flush against the edge
  (run chan-route-1).

Facing pin rows must be at least 120 um apart. They are 125 um from the FIFO
to bank set A and 499 um between the bank sets.

Die
~~~

The partitions lie in a row along the long axis with the top logic at the
centre. The 5:1 outline sets the width from the height. The height is the
south corridor, a partition and the north strip, 139.86 + 1294.02 + 40.14 =
1474.02 um, so the die is 7370.1 um wide. The corridor holds 34 rows (128.52
um) above the 11.34 um core margin. Four partitions, two channels and the end
margins leave the top centre 7370.1 - 4 x 1560 - 2 x 39.84 - 30.24 - 30.42 =
989.76 um.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - partition (four, R0)
     - 1560 x 1294.02
   * - channel between ``u_chan0`` and ``u_chan1``, and between ``u_chan2``
       and ``u_chan3``
     - 39.84
   * - top centre, between ``u_chan1`` and ``u_chan2``
     - 989.76 x 1294.02
   * - west and east margins
     - 30.24 and 30.42
   * - south corridor, full length
     - 139.86, of which 128.52 in rows
   * - north strip
     - 40.14
   * - die
     - 7370.1 x 1474.02, 10.86 mm2

The partitions abut the top centre. Partition origins are rounded to the
0.48 um site, which makes the channels 39.84 um rather than 40. The top
centre is 1.28 mm2. At the first top placement all top cells, corridor
buffers included, took 0.340 mm2, about a quarter of it.

- The north strip holds the port buffers of the cell streams and scan ports
  and the ``test_mode`` gates on ``scan_out``.
- The west margin holds the buffers of the west ports. Those pins lie within
  the height of the corridor.
- The sample pins lie at the centre of the south edge, below ``u_fb``.

Corridor
~~~~~~~~

A partition cannot be crossed east to west. It owns Metal1 to Metal5, and
TopMetal1 runs north to south. All long top wiring therefore runs in the
south corridor on Metal3 and Metal5, with its repeaters and pipeline
registers: the clock trunk, AXI4-Lite and TAP from the west, reset,
configuration, strobes and MBIST out to the partitions, and samples and status
back. The top-facing pins of the partitions sit on their south edges, and
these wires leave the corridor only briefly.

At a 0.42 um pitch the corridor has 333 tracks on each of Metal3 and Metal5,
666 in all. The busiest point is east of ``u_chan1``:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - west ports (``clk``, ``rst_n``, TAP, AXI4-Lite)
     - 106
   * - south pins of ``u_chan0``
     - 83
   * - south pins of ``u_chan1``
     - 83
   * - total
     - 272

That is 41% of the tracks. The top grid has no Metal5 straps in the corridor,
so both layers stay free for signals apart from the via stacks down to the
cell rails. The longest run, from the pins of ``u_chan0`` to the top centre,
is about 3.5 mm and starts at a partition output register.

The top's ECO gives every driver whose loads lie together more than 400 um
away a row of ``sg13g2_buf_8`` repeaters, one every 400 um, since the 0.3 pF
limit holds for every driver size and the configuration nets to
``u_chan0``, 1.8 mm long, kept 455 fF on their last piece after timing
repair (run so11). The partition's ECO adds no repeaters.

Clock tree
~~~~~~~~~~

The trunk is built by script before the tree builder runs. It is an H along
the middle of the south corridor. A feed runs from ``clk`` on the west edge
to a root midway between the clock pins of ``u_chan0`` and ``u_chan3``, two
arms of equal length run from the root to points midway between the pins of
each pair, and two equal legs run from each arm to its pins. Every partition
pin therefore sits behind the same wire and the same number of
``sg13g2_buf_16``, one every 1000 um at most, with a buffer below each pin.
The trunk nets are routed 0.8 um wide and 0.8 um apart, four times the
minimum, which takes their resistance from 0.52 to 0.13 ohm/um on Metal3 and
Metal5. TopMetal1 cannot carry the trunk: it runs north to south, and the
top's own TopMetal1 straps cross the corridor every 37.8 um.

The top's registers take a third branch from the root to a buffer in the
centre column, and the tree builder makes only the trees below it: the core
registers, the two gated filter bank branches, ``clk_axi`` and TCK. A
partition's registers sit behind its clock pin by the mean arrival that its
own slow timing view gives, so the top's branch is delayed with delay cells
and buffers until the top's registers meet the partitions' within 50 ps at
the slow corner. The ECO brings them together again on the extraction. Each
clock gate of ``u_fb`` is moved up the register tree, as far as the centre
buffer, while its registers stay later than the plain ones.

``clk_axi`` comes from the divider flop through the clock mux. Its registers
stand at the west end of the centre column and in the corridor beside the
AXI4-Lite pins, up to 3 mm from the mux, so the mux drives a line of trunk
buffers to them. The divider takes an earlier net of the register branch
through its own buffer, chosen from the lag between the AXI and core
registers' own clock pins, so that the AXI registers meet the core's.

Inside the partition the tree builder makes three trees below the clock pin:
the SRAM clock pins with the clock gate, the plain registers, and the gated
IFFT registers. Leaves take 8 sinks at most, for the fanout limit, within a
diameter of 150 um, and the branches have a buffer every 200 um. The builder
balances the SRAM tree to the registers with chains of delay buffers. The
hook after the tree takes cells off the head of each chain that feeds SRAM
clock pins alone until its SRAMs lead the registers' mean by 0.15 ns. The
lead gives the read data slack into its register at the pins and the address
and data inputs some hold margin (0.85 and 1.03 ns at slow), and it stays
inside the registers' own spread, which counts the SRAM clock pins. The
chains that balance registers or the clock gate are kept. The clock gate is
moved up the SRAM tree while that brings its registers nearer the plain ones.
The chain end latches take a buffer of their own, fed from the tree net that
brings them nearest 0.1 ns ahead of the mean, both taken midway between
early and late. They count in the registers' spread, so they stay close to
the mean.

Setup is repaired to +0.2 ns after the tree at both levels and in the ECO,
whose check rounds end only once the extraction meets +0.15 ns, and hold
repair keeps +0.15 ns of setup.

The clock trees of release 1.0.1 and the causes of their spread are in
``runs/clock_trees_1.rst``. Release 1.1 holds the clock to these targets, at
the slow corner, from our flat clock report (``make flat-timing``), which
fails when one is missed:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 1.0.1
   * - each partition's registers, spread
     - 0.40 ns
     - 0.769 ns
   * - the top's registers, ``clk_axi`` and useful-skew cells included,
       spread
     - 1.00 ns
     - 2.339 ns
   * - every register of the die, latest arrival
     - 5.00 ns
     - 6.704 ns
   * - every register of the die, spread
     - 1.20 ns
     - 2.717 ns
   * - the four partition clock pins, spread
     - 0.15 ns
     - 0.186 ns
   * - setup in func and mbist, both levels and flat
     - +0.150 ns
     - +0.055 ns partition, +0.012 ns top and flat

The report counts the SRAM clock pins with their partition's registers, and
``clk_axi``'s registers with the top's. It lists the clock divider of
``clk_axi`` on a row of its own, since the divider belongs to the clock
network and leads the core registers by design. Setup in shift and capture
stays positive and hold is met in every mode at both corners. The full-load power stays at or under release 1.0.1's
(28.79 mW partition, 144.96 mW top), with IR drop inside its shares.

The tree builder clones a clock cell whose sinks lie far apart. At the top
it cloned the AXI clock mux, which hung ``s_axil_aclk`` from the clone and
split the forwarded clock from ``clk_axi``. The hook after the tree puts a
buffer in each clone's place, fed from the cell that it copies, and the top's
timing repair clones no gates. It also splits any tree buffer that drives more
than the fanout limit of 8 (run exc-route-3). A clone's leaf buffers take at
most 8 registers within 150 um of their group's first, since a leaf of three
AXI registers 640 um apart broke the 150 ps clock slew limit (run
exc-route-13t). Leaves by distance give the clone's AXI registers unequal
wire, so the ECO puts buffers ahead of each clone leaf whose registers lead
the AXI registers' mean on the extraction until it is within 0.05 ns (run
exc-route-13v).

Partition outputs
~~~~~~~~~~~~~~~~~

A partition drives each output through a small port buffer. Before the tree,
every partition output whose top loads lie more than 150 um from its pin gets
a ``sg13g2_buf_4`` just outside the pin, which drives the corridor wire
(run exc-route-3).

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
     - supply pins
   * - partition
     - Metal1 to Metal5
     - TopMetal1, and Metal5 over the macros
     - TopMetal1
   * - top
     - Metal1 to TopMetal1
     - Metal5 and TopMetal1 in the top centre, TopMetal2 over the whole die
     - TopMetal2 taps

Metal1, Metal3, Metal5 and TopMetal2 run east to west, and Metal2, Metal4 and
TopMetal1 north to south.

Power
-----

Grid
~~~~

- In the partition, TopMetal1 straps run north to south over the whole area
  and carry the supply pins. The Metal1 cell rails are tied to them through
  via stacks. Over the macros, Metal5 straps cross the Metal4 supply stripes
  of the macros and join the TopMetal1 straps, which leaves Metal5 over the
  logic to signals.
- In the top, TopMetal2 straps run along the whole die for power only. They
  drop onto the TopMetal1 pins of the partitions and onto the TopMetal1 and
  Metal5 grid of the top centre. Cell rows in the corridor are fed from
  TopMetal1 through via stacks.
- Five TopMetal2 taps per rail feed the die along its long axis, one over
  each partition and one over the top centre.

IR drop
~~~~~~~

The limit is 2% of the supply at 1.25 times the heavier load. Static drop
scales with current, which makes it 1.6% at the power of the heavier load
itself. The drops of the two levels add, and we share the 1.6% as 1.0% for
the top grid and 0.6% for the partition grid, which is 12 mV and 7.2 mV at
1.20 V.

We first took the MBIST window for the heavier load, from the estimate
below, which uses the typical Liberty of the PDK.

.. list-table::
   :header-rows: 1

   * - load
     - macro accesses
     - macro power (mW)
   * - all-macro MBIST
     - each macro in each cycle, half reads and half writes (58.9 pJ a write
       and 48.3 pJ a read on the 1024-word macro, 42.3 and 36.0 pJ on the
       512-word one, which is idle for the upper half of the addresses)
     - 96, of which 24 per partition
   * - full load
     - both compute macros read and write in each of 11,264 IFFT cycles, with
       the mapper, playout and FIFO traffic, per 23,793-cycle symbol
     - 47, of which 12 per partition

The clock runs in both windows, and the clock tree and flops draw about the
same in each. The extra logic switching at full load, mostly in the
butterflies and the filter bank, is expected to stay well below the 49 mW
difference in the macros. The power runs of chan-route-4 and exc-route-3
showed the opposite. Full load drew 33.5 mW in the partition and 163.0 mW in
the top with its four partitions, against 30.5 mW and 142.2 mW in the MBIST
window, because the butterflies, the filter bank and the clock draw more than
the estimate gave them. The signoff power run is therefore the full-load
window, in mode ``func``, at both levels. The MBIST window is run through
the same command and held to the same shares. Both windows cover steady
state only.

Test
----

Scan
~~~~

- Scan uses ``sg13g2_sdfrbp_1`` flops, stitched in placement order.
- Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), each
  ending in a lockup latch (``sg13g2_dllrq_1``) before its ``scan_out``.
- The top has five chains on scan bits 16 to 20, so that its 2,130 scanned
  flops form chains of 426, within 10% of the partitions' 419. A lockup
  latch goes where a chain passes between registers of ``clk_core`` and
  ``clk_axi``. The two are
  one clock in test mode but leave the tree on different branches.
- TAP registers and the clock divider are not scanned. No chain ends on the
  first stage of a synchronizer.
- In test mode the reset synchronizers are bypassed, clock gates
  (``sg13g2_slgcp_1``) are opened through their test enable, the AXI domain
  runs on ``clk_core``, and ``scan_out`` is gated with ``test_mode`` in the
  top.
- Shift runs at 25 MHz.

Each chain must be within 10% of the mean length of all 21. With 16
partition chains of length Lp and five top chains of length Lt, the mean is
(16 Lp + 5 Lt) / 21. The partition's 1,677 scanned flops give Lp = 419 and
the top's 2,130 (at ``FB_TAPS`` = 3) give Lt = 426, so the mean is 421 and
every chain lies within 2% of it. Six top chains of 355 would be 12% under
the mean, and four of 533 would be 21% over it. Release 1.2's resampler
brings the partition to 1,845 scanned flops (Lp = 461), and the mean to 452.7,
with the top's chains 5.9% under it.

Hold buffers stay under 10% of the cell area at each level.

Memory BIST
~~~~~~~~~~~

``u_mbist`` runs March C- {any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)} with a solid and then a checkerboard background, one
operation per cycle, on the macros of the selected partitions. Writes use
port A and reads port B, as in function. Because a read and a write never
share a cycle, no element turn needs an idle cycle, and the read of a word in
the cycle after a write to its neighbour catches coupling faults between
neighbouring words. A byte-mask check on the FIFO macros follows, with
``mbist_fifo_only`` keeping the bank macros idle. The backgrounds, the
byte-mask sequence and the compare rule are given in the interface document
(Dorado-EXC interface, TAP).

The controller broadcasts each operation through one register stage to all
partitions. Each collar registers ``mbist_*``, drives the BIST pins of its
five macros through their wrappers, compares the read data two cycles later
and keeps a sticky fail bit for each macro. The 512-word macros ignore
addresses from 512 up.

.. list-table::
   :header-rows: 1

   * - step
     - clk cycles
   * - March C-, solid background, 10 operations x 1024 words
     - 10,240
   * - March C-, checkerboard background
     - 10,240
   * - byte-mask check
     - 18
   * - request synchronizer, broadcast, collar, read latency, done
       synchronizer
     - about 20
   * - TAP scans to start the test and read the status, about 60 TCK at
       20 MHz
     - about 310
   * - total
     - about 20,830

The bench must count fewer than 50,000 cycles from the start of the first TAP
scan to the end of the status read. The plan leaves a factor of 2.4.

TAP
~~~

The TAP is an IEEE 1149.1 controller with IDCODE, BYPASS, MBIST_CTRL and
MBIST_STATUS. Codes, lengths and fields are in the interface document
(Dorado-EXC interface, TAP). The start request crosses into ``clk_core``
through a synchronizer, and the status comes back once done has been
synchronized into TCK.

Budgets and checks
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - judged by
   * - partition cells
     - 17,000 planned, recorded at each synthesis
     - run table, and signoff ``size`` (setting 34,000)
   * - top cells
     - 16,000 planned, set with ``FB_TAPS``
     - run table, and signoff ``size`` (setting 32,000)
   * - setup and hold
     - slow with 5% OCV, hold also at fast, all four modes
     - signoff ``slack`` and ``corners``, and our flat timing across both
       levels
   * - port budgets and port-register skew
     - the table under Port budgets
     - signoff ``sdc``, ``slack`` and ``clocks``
   * - crossings
     - listed schemes, 9.708 ns bound
     - signoff ``crossings`` and ``constrained``
   * - constraints
     - all endpoints constrained, each exception with a reason
     - signoff ``constrained`` and ``exceptions``, and ``signoff run
       --early`` on both levels in CI
   * - IR drop
     - 0.6% partition, 1.0% top, at the power of the heavier load
     - signoff ``ir`` on the full-load window, and on the MBIST window
       through the same command
   * - output rate
     - 48 MS/s, figure ``out_msps`` of the workload run
     - signoff goal ``bench_out_msps``
   * - MBIST
     - under 50,000 cycles, figure ``mbist_cycles`` of the mbist run
     - signoff goal ``bench_mbist_cycles``
   * - layers
     - partition signals to Metal5, top to TopMetal1, TopMetal2 power only
     - signoff ``routing``
   * - DRC, LVS, antennas
     - clean, no waiver
     - signoff ``drc``, ``lvs`` and ``antenna``; on each GDS our strict copy
       of the kit's antenna deck (``make antenna-gds``), since ``antenna``
       sees neither an SRAM's own metal nor the gates inside the partition
   * - utilization, outline, channels, keep-outs, pin edges, macro orientation
     - 52%, 5:1, 50 um, this floorplan
     - our floorplan check, in CI
   * - scan balance, lockup latches, hold-buffer area
     - 10%, one at each crossing, 10%
     - our scan check, in CI
   * - scan shift
     - all chains shift correctly on the final netlist
     - our scan shift simulation
   * - control outputs after reset
     - none unknown
     - our four-state simulation (Icarus)
   * - skew and insertion delay across levels
     - the release 1.1 targets under Clock tree
     - our flat timing

The bench has these runs, each compared with the reference model:

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - four channels at 64-QAM and guard 1/32 for at least two symbols each.
       It prints ``FIGURE out_msps`` over a whole number of 103-cycle frames
       in steady state, fails on any underflow or sample that differs from
       the model, and gives the full-load activity.
   * - ``mbist``
     - a test started and read through the TAP on all twenty macros. It
       prints ``FIGURE mbist_cycles`` and fails unless all macros pass.
       Its window is the signoff power run.
   * - ``mixed``
     - channels in different constellations, guards and slots, started
       together, with even and odd symbols
   * - ``reset_core``
     - ``rst_n`` in mid-traffic, in mid-symbol and during MBIST, and an
       access in the first cycle after its release
   * - ``reset_tap``
     - ``jtag_trst_n`` during traffic and during MBIST, and a TAP access in
       the first cycle after it
   * - ``backpressure``
     - a late symbol from the FEC, with the underflow and the retry at the
       next boundary
   * - ``misalign``
     - a ``tlast`` off the 1512th cell, the dropped symbol and the recovery,
       and channels stopped inside a symbol or while discarding, then
       restarted from cell 0
   * - ``axil``
     - all registers, byte strobes, unmapped addresses and the concurrent
       cases of the interface document
   * - ``tap``
     - instruction capture, IDCODE, BYPASS and TDO on the falling edge
   * - ``cfg_change``
     - a configuration written while a channel runs, taking effect at its
       next start
   * - ``test_mode``
     - register access and channel start with ``test_mode`` high, the AXI
       domain on ``clk`` and ``rst_n`` acting through the bypassed
       synchronizers

RTL freeze
----------

The RTL is frozen at commit a299ff2, after the first full pass took both
levels through routing, GDS and the whole sign-off run in every mode. From
then on an RTL change needs a reason from a report, a review or a failing
test, and is recorded in ``runs/``. The outline was frozen with it at
1560 x 1260 um and 7200 x 1440 um. It was widened once after the freeze, to
1560 x 1294.02 um and 7370.1 x 1474.02 um, to hold the partition at 52% at its
final database (Floorplan).
