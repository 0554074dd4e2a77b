Top setup in u_fb, exc-route-6
==============================

exc-route-5 missed setup by 0.680 ns at slow in func and mbist, 36 endpoints
in ``u_fb``, worst from ``issue_step[0]`` to ``cos_im[2]``. This record reads
those paths, gives the cause, the fixes and the figures before and after.

Reading the paths
-----------------

The worst path of exc-route-5's whole run, from its ``setup.rpt`` at slow in
func, runs 40 gates through the lane index, the weight select and the
four-operand sum, and then 28 ``sg13g2_buf_1`` cells in series, each driving
only the next (``rebuffer17365`` to ``rebuffer17395`` and ``rebuffer17595``),
2.8 ns in all, before the last ``xnor2`` and ``cos_im[2]``::

    2   12.8809    0.2101    0.2074   11.0905 v u_fb/_17673_/Y (sg13g2_nand3_1)
    1    6.8540    0.0545    0.1910   11.2815 v u_fb/rebuffer17595/X (sg13g2_buf_1)
    1    3.1831    0.0333    0.1105   11.3920 v u_fb/rebuffer17391/X (sg13g2_buf_1)
    ...
    2   12.3191    0.0500    0.1281   14.1313 v u_fb/rebuffer17365/X (sg13g2_buf_2)
    1    4.7072    0.0776    0.1578   14.2890 v u_fb/_18202_/Y (sg13g2_xnor2_1)
                                       -0.6796   slack (VIOLATED)

The chain's cells stand within 25 um of each other (at x = 3623 to 3634 um,
y = 355 to 386 um), so they are no repeaters. A count of series chains of
five or more buffers in the saved databases of exc-route-5 (each cell the
only load of the one before; every chain of ten or more starts with a
``rebuffer`` cell of ``u_fb``):

.. list-table::
   :header-rows: 1

   * - database
     - rebuffer cells
     - chains of 5 or more
     - cells in them
     - longest
   * - ``3_place`` (after the placement repair)
     - 491
     - 24
     - 373
     - 32
   * - ``4_cts`` (after the repair that follows the tree)
     - 954
     - 53
     - 707
     - 28
   * - ``5_1_grt``, routed, final
     - 996
     - 47
     - 525
     - 28

The path to ``cos_im[2]`` had +2.104 ns at ``3_place`` with no chain on it,
and -0.681 ns at ``4_cts`` with the chain. The repair after the tree shows
how the chain grows: from iteration 80 to 110 it inserts one buffer an
iteration on the same endpoint while the worst slack stays at -0.727 ns::

       80* |       2 |      15 |       27 |      0 |    37 |    +0.0% |   -0.727 | ...
       90* |       2 |      15 |       37 |      0 |    37 |    +0.0% |   -0.727 | ...
      100* |       2 |      15 |       47 |      0 |    37 |    +0.0% |   -0.727 | ...

The cause is the timing repair's buffering, not the placement of the centre
column: the same paths without the chains miss by a few tenths, which the
registers' own slack can pay for. The sums' registers ``cos_re``,
``cos_im``, ``sin_re`` and ``sin_im`` (76 registers) missed at their inputs by
up to 1.006 ns after the tree while their outputs kept 1.070 ns or more.

Trials
------

Each trial loads a saved database of exc-route-5 with the flow SDC and times
it with placement parasitics at slow (worst slack of all groups). On
``3_place``: -0.765 ns, and -0.386 ns with its 32 chains (381 cells)
removed. From ``3_4_place_resized`` with detailed placement (-1.731 ns):

.. list-table::
   :header-rows: 1

   * - steps
     - worst slack (ns)
     - TNS (ns)
   * - the flow's repair
     - -0.430
     - -10.7
   * - the same, chains removed (21 chains, 322 cells, longest 38)
     - -0.621
     - -8.1
   * - repair without buffering
     - -0.944
     - -17.1
   * - repair, chains removed, repair without buffering
     - -0.559
     - -5.4

At placement, with ideal clocks, removing the chains gains nothing that
holds, so the placement repair is left as it is. After the tree, from
``4_cts`` with propagated clocks (-1.006 ns, TNS -22.4 ns):

.. list-table::
   :header-rows: 1

   * - steps
     - worst slack (ns)
     - TNS (ns)
   * - chains removed (61 chains, 697 cells, longest 34)
     - -0.843
     - -18.0
   * - the same, then repair without buffering
     - -0.820
     - -6.3
   * - the sums' registers one delay cell later, nothing else
     - -0.552
     - -13.7
   * - chains removed, registers later
     - -0.364
     - -11.1
   * - chains removed, registers later, repair
     - -0.022
     - 0.0
   * - the same, 4 new chains (41 cells) removed, repair without buffering
     - -0.001
     - 0.0

One ``sg13g2_dlygate4sd3_1`` for every four registers left their clock pins
at 0.176 ns of slew at slow; for every two, at 0.132 ns (0.038 ns before).

Fix
---

``flow/scripts/timing_moves.tcl``, called from the repair after the tree
where the top's settings ask for it (``REMOVE_BUFFER_CHAINS = 3``,
``USEFUL_SKEW_REGS = u_fb/cos_* u_fb/sin_*``, ``USEFUL_SKEW_CELL``,
``USEFUL_SKEW_FANOUT = 2`` in ``flow/dorado_exc/backend.mk``):

1. the chains that the placement repair left are removed;
2. the 76 sum registers are clocked later by one delay cell for every two,
   on a branch of their own from each leaf net;
3. the flow's repair runs; the chains that it strings are removed, and setup
   is repaired once more without buffering.

The partition's flow does not set these and is unchanged.

Result, exc-route-6
-------------------

The top was built again from the clock tree on at c763916, on chan-route-6 in
the clone of exc-route-5. The tree step's log::

    [INFO FLW-0210] 32 series chains of 3 or more rebuffer cells, 381 cells, the longest 32.
    [INFO FLW-0213] Before useful skew: worst setup slack -0.479 ns at the registers' inputs, 2.072 ns from their outputs.
    [INFO FLW-0211] 76 registers clocked later through 42 delay cells (sg13g2_dlygate4sd3_1).
    [INFO FLW-0213] After useful skew: worst setup slack 0.107 ns at the registers' inputs, 1.423 ns from their outputs.
    [INFO FLW-0210] 10 series chains of 3 or more rebuffer cells, 182 cells, the longest 33.
    [INFO FLW-0152] After the tree, slow: setup WNS 0.032 ns, TNS 0.000 ns, hold WNS -3.542 ns.

Global routing read -0.567 ns (exc-route-5: -1.33 ns), now on the lane and
partial-sum pipeline, whose stages are balanced (+0.03 ns at the partial
sums' inputs and +0.10 ns from their outputs after the tree), so skew cannot
help there. ``signoff run --only timing`` on the final database::

    OPEN  slack        82 of 84 items passed, 189 s
            fail setup/func/slow_1p08V_125C: -0.003765 ns (at least 0), u_fb/frame_odd$_DFFE_PN0P_/Q to u_fb/cos_im[16]$_DFF_PN0_/D; 1 of 4546 endpoints miss
    PASS  electrical   37 of 37 items passed, 187 s
    PASS  clocks       38 of 38 items passed, 396 s
    figures: period_ns=9.708 setup_slack_ns=-0.003765 hold_slack_ns=0.074666 ...

From -0.680 ns on 36 endpoints to -0.004 ns on one, with hold +0.075 ns
and the clock pins within their limit.

The last 4 ps: the ECO
----------------------

The ECO's setup repair at slow had ended at +0.056 ns in its own view by
swapping the inputs of one gate on that path::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.008 | ... u_fb/cos_im\[16\]$_DFF_PN0_/D
    final |       0 |       0 |        0 |      0 |     1 |    +0.0% |    0.056 | ... u_fb/cos_im\[16\]$_DFF_PN0_/D
    [INFO RSZ-0043] Swapped pins on 1 instances.

The extraction after the ECO read -0.004 ns, as sign-off did. Two faults
showed there:

- The ECO routed again only the nets of new and resized cells, so a pin
  swap, which keeps the master, left both nets on their old wires. The ECO
  now routes again every net that a kept cell's pin left or joined (87dafdf);
  on the same database the slow session then rerouted 501 nets instead of
  499, with 158 kept cells reconnected (the loads of new buffers among them).
- The repair judges the nets of the cells that it changes by wire load
  (EST-0027), which reads them faster than they route. With the swap routed,
  the extraction still read -0.004 ns, and extract-and-check rounds that also
  repaired setup (0b1ebc3) swapped the same pins back and forth: -0.004,
  -0.012 and -0.004 ns over three rounds.

So a check round at the top now sizes cells only (``-skip_pin_swap
-skip_buffering``), to 0.1 ns in its own view (4d9fc69). On that ECO result
one such round resized three cells, reached +0.017 ns in its own view, and
the next extraction read +0.004 ns with no pin over the slew or capacitance
limits::

    [INFO FLW-0198] ECO check at slow: 0 pins over the slew or capacitance limits , worst setup slack -0.012 ns.
    [INFO FLW-0183] ECO at slow: 8 nets to route again, 0 kept cells reconnected.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.004 ns.

The partition's check rounds do not repair setup, and its ECO made no pin
swap and removed no buffer in the runs read here, so its flow is unchanged.

Result, signoff-4
-----------------

``make signoff`` from a fresh clone at 4d9fc69 (``signoff_2.rst``) built the
top with all of the above (exc-route-8). Its ECO ended::

    [INFO FLW-0198] ECO check at slow: 2 pins over the slew or capacitance limits u_regs/place16687/A u_regs/wire18915/X, worst setup slack -0.004 ns.
    [INFO FLW-0195] 1 drivers over the limits made stronger or buffered.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.012 ns.

and the whole run signed the top off::

    SIGNOFF PASS dorado_exc: 30 passed; not applicable: lock, frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - top
     - exc-route-5
     - exc-route-7 (signoff-3)
     - exc-route-8 (signoff-4)
   * - setup at slow, func and mbist (ns)
     - -0.680, 36 endpoints
     - -0.004, 1 endpoint
     - +0.012
   * - hold (ns)
     - +0.092
     - +0.075
     - +0.075
   * - global routing, flow view (ns)
     - -1.33
     - -0.567
     - -0.567
   * - clock slew at typical (ps)
     - 119.3
     - 107.3
     - 107.3
   * - full-load power (mW) / IR drop
     - 145.1 / 0.91%
     - 145.0 / 0.92%
     - 145.0 / 0.92%
   * - hold buffers
     - 3.29%
     - not read
     - 3.05%
   * - cells placed and routed
     - 24,697
     - 24,087
     - 24,087

Three different attempts were made on this miss: the ECO's setup repair at
sign-off's corner scale (exc-route-5, -0.680 ns), chain removal with useful
skew (exc-route-6, -0.004 ns), and the ECO's pin-swap routing and sizing
check rounds (signoff-4, +0.012 ns). The margin left is small. On signoff-3's
miss the ECO's extraction, sign-off and flat timing agreed to the picosecond
(-0.004 ns), and on signoff-4 the ECO's extraction read +0.012 ns where
sign-off read +0.0118 ns.
