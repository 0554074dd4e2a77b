First clock tree of the top
===========================

Run exc-route-1 took ``dorado_exc`` from synthesis to the clock tree in the
ORFS variant ``route``, on the routed partition's abstract and its three
timing views (chan-route-2). The views give the partition's clock pin a tree
path of 0.84 to 1.87 ns at slow. We stopped the run in the timing repair after
the tree, because time ran out, and the top has no routed database yet.

Placement
---------

Placement followed the top's configuration with five top chains of 426 flops
and one lockup latch inside them. With the routed views, detailed placement
ended at a setup WNS of -1.80 ns (TNS -30.3 ns) in the flow view, with ideal
clocks. The partitions' outputs then carry their own insertion delay against
a top clock of zero latency, so this figure says little about the tree.

::

    [INFO FLW-0142] Partitions placed, centre 819.5 um wide, corridor top at 139.86 um.
    [INFO FLW-0133] Scan stitch: 2130 flops in 5 chains, 1 lockup latches inside chains.

Clock tree
----------

The tree used clusters of 8 and a buffer every 200 um. It put the four
partition clock pins on the macro branch, 8 buffers deep, and the top's
registers 4 to 6 buffers deep. The mean register arrival at slow came to
5.26 ns, against 2 to 3 ns in the plan::

    [INFO FLW-0153] 1 chain end latches clocked by scan_end_clkbuf_0 from clknet_2_1_0_clk_regs, at 5.156 ns against 5.258 ns.
    [INFO RSZ-0094] Found 2398 endpoints with setup violations.
          50* |       4 |      30 |       13 |      0 |     1 |    +0.0% |   -2.681 |     -254.1 |     -154.9 |   2398 | scan_out[20]

The partitions stand up to 3.5 mm from the centre, so their branch runs the
length of the die, while the top's registers sit in the centre column. The
tree therefore clocks the partitions later than the top's registers, where
their 0.84 to 1.87 ns of internal delay asks for earlier. The next run should
build the trunk from the west pin to the centre by hand, balance the four
partition pins from the centre with their view's delay subtracted, and start
the tree of the top's registers at the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - after the tree, during repair
   * - setup WNS, TNS, slow, flow SDC (ns)
     - -1.80, -30.3
     - -2.68, -254.1
   * - failing setup endpoints
     - 84
     - 2,398
   * - mean clock arrival, slow (ns)
     - ideal
     - 5.26
   * - standard cells
     - 21,434
     - not kept
   * - standard cell area (mm2)
     - 0.357
     - not kept

Not checked
-----------

- Hold, global and detailed routing, antennas and the GDS of the top were not
  reached. The diode hook for the partitions' pins
  (``partition_antenna_route.tcl``) has not run yet.
- The cause of the -2.68 ns at ``scan_out[20]`` was not traced, because the
  database after the tree was not written before the run was stopped.
