Partition clock tree and first global route
===========================================

The first back-end run of ``dorado_chan`` started from the placed database of
run chan-1560 (1560 x 1260 um, 52.2%), in the ORFS variant ``route``. It built
the clock tree, repaired timing on the built tree and stopped in global
routing, which did not converge. We then moved the FIFO macro to open a
routing channel along the west edge, and that floorplan is the one that run
chan-route-2 took to GDS.

Clock tree
----------

The stock tree with clusters of 8 and a buffer every 100 um met hold after
repair, but the flow view still missed setup at every ``scan_out`` bit::

    [INFO FLW-0152] After the tree, slow: setup WNS -0.225 ns, TNS -0.656 ns, hold WNS -0.013 ns.
    [INFO FLW-0152] After the tree, fast: setup WNS 0.154 ns, TNS 0.000 ns, hold WNS 0.100 ns.

Each chain ends in a lockup latch that launches ``scan_out`` on the falling
edge, which leaves about 0.7 ns of the 40% output budget. The placer had drawn
the four end latches to the north pins, far from the rest of their leaf, and
that leaf buffer took 0.59 ns against about 0.12 ns for the others::

       0.593    7.746 v clkbuf_leaf_88_clk_regs/X (sg13g2_buf_16)
       0.000    7.746 v scan_lockup_0_end/GATE_N (sg13g2_dllrq_1)
       0.382    8.127 ^ scan_lockup_0_end/Q (sg13g2_dllrq_1)

The hook after the tree (``repair_cts.tcl``) now gives the end latches of each
clock net a buffer of their own at their centre. It feeds that buffer from the
first net up the tree that brings the latches to 0.1 ns ahead of the mean
arrival, which keeps them near the mean as the port skew rule requires::

    [INFO FLW-0153] 3 chain end latches clocked by scan_end_clkbuf_0 from clknet_2_1_1_clk_regs, at 2.264 ns against 2.407 ns.

The tree had also balanced the SRAM branch to the registers with two chains of
12 delay buffers, so the macros were clocked at 2.56 to 2.60 ns. The hook takes
five buffers out of each chain (``MACRO_ADVANCE_BUFFERS``). On this floorplan
that clocked the macros at 2.07 to 2.14 ns against a mean of 2.42 ns. The read
path from bank A gained 0.59 ns and fewer macro inputs needed hold buffers.

Global route
------------

Global routing with the placement's layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) ran its 30 extra iterations without clearing overflow,
and the overflow grew::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

We stopped it in the second round of iterations, after about 12 minutes. The
congestion reports, summed over 100 um bins, put 3,700 of the 4,000 units of
overflow at iteration 10 on gcells with no capacity, all over the FIFO macro
(x 10 to 700 um, y 500 to 740 um). The rest lay in the bands above and below
it. About 120 nets crossed the FIFO upright, among them configuration, reset
and MBIST nets from the south pins (``u_control/cfg_guard_q[0]``,
``u_reset_sync/second_stage``, ``u_mbist_collar/clear``).

The FIFO stood flush with the west core edge and cut the free column in two.
Every net between the south pins and the logic north of the FIFO had to cross
it, where Metal2 and Metal4 are blocked and Metal5 runs across, or go round its
east end through the two bands of about 120 um. Those bands were already full
with the placed logic.

Fix
---

``chan_macros_route.tcl`` places the macros as ``chan_macros.tcl`` does and
then moves the FIFO 60 um east. A placement blockage over the channel, as tall
as the FIFO with its halo, keeps cells out so that the channel's upright
tracks serve those nets. The FIFO's pin row stays 125 um below bank set A's.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree, FIFO at the edge
     - hook, FIFO at the edge
     - hook, 60 um channel
   * - setup WNS, TNS after the tree, slow (ns)
     - -0.225, -0.656
     - 0.043, 0
     - 0.268, 0
   * - hold WNS after the tree, slow and fast (ns)
     - -0.013, 0.100
     - 0.106, 0.100
     - 0.113, 0.102
   * - hold buffers (share of cell area)
     - 1.0%
     - 0.8%
     - 1.1%
   * - SRAM clock pins against the mean, slow (ns)
     - 2.56 to 2.60, mean about 2.42
     - 2.07 to 2.14, mean 2.42
     - 2.41 to 3.02, mean 2.54
   * - bank A read data slack, slow (ns)
     - 0.71
     - 1.30
     - 0.88
   * - global route overflow
     - not run
     - 4,031 at iteration 10, stopped
     - 0

Not checked
-----------

- The SRAM clock advance did not carry over to the channel floorplan. There the
  tree split the macro branch into four chains of different depth, and five
  buffers out of each left the macros between 0.13 ns ahead of the mean and
  0.48 ns behind it (``u_bank_a/u_ram0/u_macro/A_CLK`` at 3.02 ns). Timing
  still met, with 0.88 ns of read slack, but the step should set each macro
  pin to a target arrival instead of counting buffers.
- The channel floorplan differs from the base variant, so the floorplan check
  in CI still reads the FIFO at the edge until ``chan_macros.tcl`` takes the
  move.
