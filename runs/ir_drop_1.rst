Static IR drop of releases 1.0.1 and 1.1
========================================

The partition's static IR drop at full load fell from 0.27% in release 1.0.1
to 0.083% in release 1.1 (so13 at 9cf9fe0), while its power fell only 8%
(28.79 to 26.44 mW). The top's went from 0.92% to 0.877%. We read the worst
node of both levels of so13 from its whole sign-off runs
(``ir/VDD.voltage.csv``, ``ir/VDD.current.csv`` and ``power/instances.tsv`` of
each level), and those of release 1.0.1's partition from a rebuild, since no
1.0.1 build with its IR output was left on the machine.

The rebuild, chan-101r, is a clone of the repository at 100331e (signoff-6,
release 1.0.1) with its build folder in
``/var/cache/dorado/r12/f12/build101``. ``make flow-chan-eco FLOW_THREADS=5
BACKEND_THREADS=5`` built the partition from synthesis to its final database
in 35 minutes, and ``signoff run signoff/dorado_chan.toml -j 5 --only power,ir
--out /var/cache/dorado/r12/f12/so101`` ran on it. The ECO ended as
signoff-6's did::

    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.055 ns.

``flow/scripts/gds_digest.py`` gives the GDS the digest of release 1.0.1
(``859c9e38...``), and the power check reads 28.792 mW, so chan-101r is
release 1.0.1's partition. Its IR check reads::

    PASS  ir           2 of 2 items passed, 223 s
    drop/VDD  0.26658 % (at most 0.6), 3.2 mV at clkbuf_5_6_0_clk_regs (778.997, 582.572)
    drop/VSS  0.0955 % (at most 0.6), 1.15 mV at clkbuf_6_20_0_clk_regs (646.997, 872.877)

and so13's::

    drop/VDD  0.082833 % (at most 0.6), 0.994 mV at clkbuf_5_13__f_clk_regs (778.997, 619.467)
    drop/VSS  0.074417 % (at most 0.6), 0.893 mV at clkbuf_3_2_0_u_ifft/datapath_clk (284.117, 797.277)

Partition
---------

In both releases the worst node is at the same kind of place. The FIFO SRAM
ends at x = 755.6 um, and the Metal1 rails east of its halo start at x =
775.68 um, next to the partition's centre line (x = 780 um), where the tree
builder puts the register tree's upper buffers. The VDD straps on TopMetal1
are 75.6 um apart, and the one west of the halo edge lies over the FIFO, so a
rail starting there meets its first VDD via stack only at the strap at x =
817.48 um, about 40 um in. A cell at the west end of such a rail feeds its
current through that stub.

- chan-101r: the node is on the rail at y = 582.12 um, at (779.0, 582.6) um
  on Metal1. Two ``sg13g2_buf_8`` of the register tree sit at the stub's
  end: ``clkbuf_6_13_0_clk_regs`` with 52.8 uW (44.0 uA), which drives
  ``clknet_6_13_0_clk_regs`` over 1457 um and 265 fF, and
  ``clkbuf_5_6_0_clk_regs`` with 13.2 uW (11.0 uA). The current file gives
  55.0 to 58.2 uA on the rail pieces between them and the via stack.
- so13: the node is on the rail at y = 619.92 um, at (776.2 to 779.0,
  619.9) um on Metal1. One ``sg13g2_buf_8`` sits at the stub's end,
  ``clkbuf_5_13__f_clk_regs`` with 36.0 uW (30.0 uA), which drives
  ``clknet_5_13__leaf_clk_regs`` over 702 um and 143 fF. The rail pieces
  carry 30.4 to 34.8 uA to the via stack. The next worst node, 0.888 mV, is
  the same kind of stub five rows further north (y = 657.72 um), under the
  register tree's root ``clkbuf_0_clk_regs`` (29.2 uW).

Along each stub the voltage does not fall evenly. At a few points the
solver's current leaves the rail for a micron or so through a cell's own pin
shape, and most of the stub's drop falls at those steps: 0.99, 0.51 and
0.56 mV of chan-101r's 2.39 mV, and 0.32 mV of so13's 0.52 mV. The DEF has
each rail as one FOLLOWPIN shape from 775.68 to 1549.44 um, so the steps
belong to the solver's mesh of the rail, which we have not traced further.

.. list-table::
   :header-rows: 1

   * - figure (full load, VDD)
     - chan-101r at 100331e (release 1.0.1)
     - so13 at 9cf9fe0 (release 1.1)
   * - power
     - 28.792 mW
     - 26.438 mW
   * - worst drop
     - 3.199 mV, 0.267%
     - 0.994 mV, 0.083%
   * - current through the stub
     - 55.0 to 58.2 uA (two buffers)
     - 30.4 to 34.8 uA (one buffer)
   * - drop along the stub / at its via stack
     - 2.39 / 0.81 mV
     - 0.52 / 0.48 mV
   * - solver's average drop
     - 0.299 mV
     - 0.262 mV
   * - cell pin nodes over 1.0 mV
     - 714
     - 0
   * - worst drop south of ``u_bank_a/u_ram0`` (x 500 to 720 um, y 855 to
       895 um)
     - 2.18 mV at ``clkbuf_6_18_0_clk_regs``
     - 0.676 mV at ``clkbuf_5_14__f_clk_regs``

So the partition's figure is one local spot, not the grid. The average drop
fell 12%, about as the power did. The worst fell by a factor of three because
the stub at the halo edge carries 1.8 times less current in so13, and because
chan-101r's path along its stub crossed three of the solver's steps where
so13's crosses one. Release 1.0.1's tree put two buffers at the end of that
stub, one of them driving 1.46 mm of clock wire (66 uW together), and release
1.1's tree puts one there that drives 702 um (36 uW).

The delay chains were not the cause. chan-101r keeps 33 ``delaybuf`` cells
(``sg13g2_buf_8``, 318 uW in all), and the worst of them is
``u_bank_a/u_ram0/delaybuf_0_clk_core`` at 1.42 mV. The chain of 14 lies on
the rows south of ``u_bank_a/u_ram0`` at y = 869 um (x = 506 to 544 um), and
twelve buffers of the register tree's fifth and sixth levels stand on the
same rails further east (x = 614 to 699 um, 12 to 38 uW each). That row is
chan-101r's second spot (2.18 mV at ``clkbuf_6_18_0_clk_regs``). Its rails
have a via stack every 75.6 um, so the tree buffers' own current sets it. In
so13 the same area reads 0.676 mV with no chain.

Top
---

so13's worst top node is 10.519 mV (0.877%) at (14.85, 53.09) um on Metal1,
the pin of ``output155`` on the rail at y = 52.92 um in the die's south-west
corner. Its neighbours are ``clk_trunk_buf_feed_0`` (``sg13g2_buf_16``, 31.2
uW, 26.0 uA), ``clk_clone_leaf_22184`` (``sg13g2_buf_8``, 3.9 uW) and
``output155`` (``sg13g2_buf_1``, 2.4 uW). The rail carries 27.9 uA east to its
first via stack at x = 59.52 um, where the drop is already 10.20 mV. Only 0.32
mV is local. The rest is the die's grid between the nearest TopMetal2 tap at
(737.0, 701.3) um and the corner, and the solver's average over the top is
7.47 mV. The top's figure is therefore set by the die's grid and its total
current (144.96 mW in release 1.0.1, 132.13 mW in so13), not by the cells at
the node.

What was not checked
--------------------

- Release 1.0.1's top was not rebuilt, so where its 0.92% sat and how much
  of it was local is not known.
- chan-101r ran power and ir alone. Its other sign-off checks and the MBIST
  window were not run.
- The solver's steps along the rails were not traced, and no grid change
  was tried. Both partition figures are far inside the 0.6% limit, so none
  is proposed.
- The per-node and per-cell figures come from reading the sign-off files
  with scripts of our own, which are not part of the flow.
