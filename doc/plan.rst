Dorado-EXC plan
===============

Dorado-EXC is the modulator and channel synthesizer of a four-channel DVB-T
exciter, with balanced scan, memory BIST and a TAP for production test. It is
built in IHP SG13G2 at 103 MHz as two levels: the channel partition
``dorado_chan``, hardened once and placed four times as ``u_chan0`` to
``u_chan3`` from west to east, and the top ``dorado_exc``.

.. note::
   Sections on clocking, floorplan, power and test follow the arithmetic
   below.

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

The 7:4 resampler interpolates by 7 with the 42-tap filter h (``RS_TAPS`` in
the model) and keeps every fourth sample. Output m of a channel, counted from
its start, is

    y[m] = sat((sum for j = 0 to 5 of h[7j + p] x[r - j] + 2048) >> 12)

with r = floor(4m/7) and p = 4m mod 7, per component, and x before the start
taken as zero. The filter has a gain of 8 in its passband.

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
