Clock slew of the partition in release 1.1
==========================================

The partition's worst clock slew rose from 45 ps in release 1.0.1 to 93.4 ps
in release 1.1 (so13 at 9cf9fe0). The figure is the ``clocks`` check of so13's
whole partition run, which judges the 1681 register clock pins at typical::

    slew/func/typ_1p20V_25C: 93.428 ps (at most 150), u_resampler/result[8]$_DFFE_PN0P_/CLK; 0 of 1681 pins over

so10 and so11, whose partitions give every figure alike, read the same pin.
We read the net in OpenROAD sessions of our own on a copy of so13's sign-off
database (``layout/final.odb``), with so13's SPEF of each corner, the kit's
slow, typical and fast libraries and the SDC that sign-off wrote for its func
run of that corner. They give sign-off's 93.43 ps at that pin again, and so
does a session with a clock-only SDC.

Net and driver
--------------

``u_resampler/result[8]`` is clocked from a branch net of the register tree,
not from a leaf:

.. list-table::
   :header-rows: 1

   * - item
     - so13
   * - net
     - ``clknet_5_4__leaf_clk_regs`` (a branch, despite its name)
   * - driver
     - ``clkbuf_5_4__f_clk_regs``, ``sg13g2_buf_8`` at (848, 421) um
   * - fanout
     - 6: ``clkbuf_leaf_24``, ``_25``, ``_26`` and ``_158_clk_regs``,
       the register (pin at (521, 429) um) and the dummy load ``clkload4``
   * - routed wire
     - 503 um (Metal3 233, Metal5 232, Metal4 25, Metal2 13)
   * - load at slow
     - 139 to 140 fF, of which 99 fF wire
   * - driver output slew: typical / slow
     - 78.7 / 129.7 ps
   * - slew at ``result[8]/CLK``: typical / slow / fast
     - 93.4 / 139.7 / 67.7 ps
   * - slew at the leaf buffers' inputs, typical
     - up to 96.8 ps (``clkbuf_leaf_24_clk_regs/A``)

The branch is overloaded: one ``sg13g2_buf_8`` drives half a millimetre of
wire to four leaf buffers 300 to 470 um west of it. The four leaf buffers
below it are sound (33 to 44 ps at their outputs at typical). The register is
the only pin on the net that the check counts. One more register hangs on a
branch net, ``u_ifft/re_carry[13]`` on ``clknet_4_8_0_u_ifft/datapath_clk``
(``sg13g2_buf_8``, 5 loads, 593 um), at 78.7 ps at typical and 127.4 ps at
slow. Every other register clock pin is at 46.9 ps or less at typical.

Why it rose
-----------

The ECO moves a register clock pin from a branch net to a leaf net. In release
1.0.1 it moved 22 of them. We read this from chan-101r, a rebuild of release
1.0.1's partition at 100331e whose GDS has release 1.0.1's digest (see the
record of the static IR drop of releases 1.0.1 and 1.1)::

    [INFO FLW-0181] 22 register clock pins moved from branch nets to leaf nets.

Read in the same way on chan-101r's sign-off SPEF (typical, clock-only SDC),
its worst register clock slew is 45.37 ps, on the leaf
``clkbuf_leaf_42_u_ifft/datapath_clk``, and no register is left on a branch
net. In so13 the same step moved none::

    [INFO FLW-0181] 0 register clock pins moved from branch nets to leaf nets.

Since 65d76ec the step takes a leaf only when it has fewer than eight loads
and every load is a register clock pin. In so13's tree 194 leaf nets carry
eight registers, and each of the other 31 carries a dummy load or an SRAM lead
cell, so no leaf qualifies. chan-route-12 read 49 ps with this register on a
leaf of the SRAM tree, where its ECO had moved it before 65d76ec.

Fix for a later ECO
-------------------

We sized the branch drivers in the same sessions (``replace_cell``, the wires
and the SPEF unchanged):

.. list-table::
   :header-rows: 1

   * - so13 database, our session
     - ``result[8]/CLK`` typical / slow / fast (ps)
     - worst register clock pin at typical
   * - as signed off
     - 93.4 / 139.7 / 67.7
     - 93.4 ps, ``result[8]``
   * - ``clkbuf_5_4__f_clk_regs`` as ``sg13g2_buf_16``
     - 65.4 / 89.8 / 52.1
     - 78.7 ps, ``re_carry[13]``
   * - and ``clkbuf_4_8_0_u_ifft/datapath_clk`` as ``sg13g2_buf_16``
     - 65.4 / 89.8 / 52.1
     - 65.4 ps, ``result[8]``

The ECO on the routed database should make both drivers ``sg13g2_buf_16``, as
its repair already makes drivers stronger (FLW-0188, FLW-0195). We expect the
partition's worst clock slew at about 65 ps at typical. The larger driver also
clocks the 33 registers below it earlier: ``result[8]`` by 17 ps and the 32
registers of the four leaves by up to 31 ps at typical (32 and 56 ps at slow,
8 and 14 ps at fast), since the leaf buffers get a sharper input edge. In our
session the worst hold of paths launched by these registers went from +0.148
to +0.135 ns at fast, and the worst setup of paths captured by them from
+5.889 to +5.839 ns at slow.

A second way is to let the branch step take a leaf whose only other load is a
dummy, in the dummy's place. ``result[8]`` would then go to
``clknet_leaf_27_clk_regs`` (seven registers and ``clkload12``, its driver
86 um away), whose pins read 36.1 ps at typical and 55.7 ps at slow. The
register would be clocked one leaf stage later (that leaf's output is at
1.144 ns at typical, ``result[8]/CLK`` now at 1.046 ns). This was not tried.

What was not checked
--------------------

- The sizing was not legalized, routed or extracted again. Its figures rest
  on so13's SPEF with the new cells' pins.
- Paths to the partition's ports were not timed in our session, whose port
  loads did not read as the mode SDC means them, and the partition's whole
  setup and hold after the sizing are not known.
- The dummy-load rule was not written or tried, and no leaf for
  ``re_carry[13]`` in the gated tree was looked for.
- The SRAM clock pins are not among the 1681 pins of the check. Behind their
  lead cells they read up to 147.3 ps at typical (``u_bank_b/u_ram1``,
  ``sram_clock_delay_8_net``), which only the ``electrical`` check judges,
  against the limits of the SRAM's Liberty.
