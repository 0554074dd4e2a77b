Runs
====

Each run that decided something has a row here and a short record beside
this table. A commit marked + means that commit with uncommitted changes,
which landed in the commit after it.

WNS and TNS are setup at the slow corner in mode func. For the partition they
come from the flow view, which times all modes at once at 9.708 ns and so
covers func. Hold is the worst of the slow and fast corners. Until the clock
tree is built all timing uses ideal clocks. Overflow is n/a before global
routing and DRC before detailed routing. Area and cells count standard cells
only, without macros or partitions.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - cells
     - record
   * - sizing-chan
     - 71c5f32+
     - quick synthesis of the partition
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - 0.206
     - 13,190
     - ``sizing.rst``
   * - chan-1670
     - 71c5f32+
     - global placement on 1670 x 1320 um, floorplan check failed
       (37.4%)
     - 0
     - 0
     - not kept
     - n/a
     - n/a
     - about 0.30
     - not kept
     - ``chan_outline.rst``
   * - bench-1
     - 488f94e+
     - RTL bench, ``mbist`` and ``reset_core`` failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_bist_en.rst``
   * - bench-2
     - f1b75ec
     - RTL bench passed, 15 of 15 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_bist_en.rst``
   * - mutants-exc-1
     - f1b75ec
     - mutants of the top failed, control 65% (bar 70%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants_exc_1.rst``
   * - chan-1560
     - f1b75ec+
     - detailed placement on 1560 x 1260 um
     - 0
     - 0
     - -0.32
     - n/a
     - n/a
     - 0.295
     - 22,958
     - ``chan_outline.rst``
   * - exc-place-1
     - f1b75ec+
     - detailed placement of the top, scan chains unbalanced
     - -0.282
     - -1.189
     - -3.541
     - n/a
     - n/a
     - 0.340
     - 20,706
     - ``exc_place_1.rst``
   * - sizing-exc
     - f1b75ec+
     - quick synthesis of the top at ``FB_TAPS`` 3 to 6
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - 0.266
     - 15,277
     - ``sizing.rst``
   * - mutants-2
     - b162e2f
     - mutants of both levels passed: partition 26 of 30 and 18 of 20, top
       29 of 30 and 16 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants_exc_1.rst``
   * - mutants-3
     - 8345788
     - mutants of both levels passed: partition 27 of 30 and 18 of 20, top
       29 of 30 and 17 of 20, no survivor reachable from the ports
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants_2.rst``
   * - exc-place-2
     - f888d47
     - detailed placement of the top, six chains, ``FB_TAPS`` = 4
     - -0.054
     - -0.427
     - -2.986
     - n/a
     - n/a
     - not kept
     - not kept
     - ``exc_place_2.rst``
   * - sizing-exc-flow
     - 28c9a1d
     - flow synthesis of the top at ``FB_TAPS`` = 3
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - not kept
     - 16,059
     - ``sizing.rst``
   * - exc-place-3
     - 92a689b
     - detailed placement of the top, five chains of 426, ``FB_TAPS`` = 3
     - -0.106
     - -0.656
     - -2.988
     - n/a
     - n/a
     - not kept
     - not kept
     - ``exc_place_2.rst``
   * - chan-route-1
     - 7606361+
     - clock tree of the partition, global route stopped with overflow
       (FIFO at the west edge)
     - 0.043
     - 0
     - 0.100
     - 4,031, stopped
     - n/a
     - 0.323
     - not kept
     - ``chan_route_1.rst``
   * - chan-route-2
     - 7606361+
     - GDS of the partition, FIFO 60 um off the west edge, hold repaired
       on the extraction
     - 0.222
     - 0
     - 0.079
     - 0
     - 0
     - 0.329
     - 24,131
     - ``chan_route_2.rst``
   * - exc-route-1
     - 92a689b+
     - clock tree of the top on the routed partition's views, stopped in
       repair
     - -2.681
     - -254.1
     - not kept
     - n/a
     - n/a
     - 0.357
     - 21,434
     - ``exc_route_1.rst``
   * - chan-route-3
     - a299ff2
     - GDS of the partition after five ECO rounds, whole sign-off:
       27 checks pass, ``electrical`` and ``record`` fail
     - 0.278
     - 0
     - 0.003
     - 0
     - 0
     - 0.328
     - 24,112
     - ``chan_route_3.rst``
   * - exc-route-2
     - a299ff2
     - GDS of the top with the hand-built trunk and the ECO, whole
       sign-off (see the record)
     - 0.189
     - 0
     - 0.039
     - 0
     - 0
     - 0.375
     - 23,865
     - ``exc_route_2.rst``
   * - chan-route-4
     - 87c69a8+
     - partition rebuilt from synthesis to GDS with the driver swaps in the
       ECO, whole sign-off with ``--record``: SIGNOFF OPEN, 27 checks pass,
       ``electrical`` open
     - 0.280
     - 0
     - 0.018
     - 0
     - 0
     - 0.329
     - 24,139
     - ``chan_route_4.rst``
   * - exc-route-3
     - ff7adf4
     - top rebuilt from synthesis to GDS on chan-route-4's views, second
       build, whole sign-off with ``--record``: SIGNOFF OPEN, 28 checks
       pass, ``clocks``, ``electrical`` and ``levels`` open; DRC without the
       extra rule sets
     - 0.215
     - 0
     - 0.031
     - 0
     - 0
     - 0.371
     - 23,723
     - ``exc_route_3.rst``
   * - chan-cts-trial
     - 1c058e0+
     - clock tree and global route of chan-route-4's placement with ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8``: 56.4% after the tree
     - 0.37 (flow view at global route)
     - 0
     - 0 (flow view)
     - 0
     - n/a
     - 0.316
     - 24,128
     - ``chan_route_5.rst``
   * - chan-eco-trial
     - 1c058e0+
     - new ECO with its extraction rounds on chan-route-4's routed database: second round found no pin over a limit
     - 0.210 (ECO's view)
     - 0
     - 0.070 (ECO's view)
     - 0
     - 0
     - 0.329
     - 24,145
     - ``chan_route_5.rst``
   * - chan-route-5a
     - 6946516
     - first start of make signoff: partition to GDS on 1560 x 1294.02 um, 51.7%; scan_out[0] 0.065 ns short, run stopped
     - -0.065 (ECO's extraction)
     - not kept
     - 0.055 (ECO's view)
     - 0
     - 0
     - 0.316
     - 24,060
     - ``chan_route_5.rst``
   * - chan-route-5
     - f98152e
     - make signoff signoff-1: whole run SIGNOFF FAIL on slack and electrical (4 SRAM slews, setup -0.023, removal -0.010)
     - -0.023
     - -0.038
     - -0.010
     - 0
     - 0
     - 0.316
     - 24,065
     - ``signoff_1.rst``
   * - exc-route-4
     - f98152e
     - make signoff signoff-1: top to GDS on 7370.1 x 1474.02 um, whole run SIGNOFF FAIL on slack, clocks (AXI tree not built, port skew) and electrical (fanout); slew and capacitance clean
     - -0.216
     - -0.673
     - 0.039
     - 0
     - 0
     - 0.397
     - 25,521
     - ``exc_route_4.rst``
   * - chan-route-6
     - d4a4e23
     - make signoff signoff-2: partition rebuilt, whole run **SIGNOFF PASS**
     - 0.055
     - 0
     - 0.045
     - 0
     - 0
     - 0.316
     - 24,090
     - ``signoff_1.rst``
   * - exc-route-5
     - 77daeed
     - top on chan-route-6, in the clone of signoff-2 after its tree step had stopped (FLW-0170 on a 0.028 ns lag at d4a4e23): whole run SIGNOFF FAIL on three stale pending rows, open on setup in ``u_fb``; AXI tree built, levels pass
     - -0.680
     - -8.732
     - 0.092
     - 0
     - 0
     - 0.382
     - 24,697
     - ``exc_route_4.rst``
   * - exc-route-6
     - c763916
     - top rebuilt from the tree on chan-route-6 in the clone of exc-route-5, with the rebuffer chains removed and the ``u_fb`` sums clocked later; ``signoff run --only timing``: setup open on one endpoint, electrical and clocks pass
     - -0.004
     - -0.004
     - 0.075
     - 0
     - not run
     - not measured
     - not measured
     - ``exc_route_6.rst``
   * - chan-route-7
     - c763916
     - make signoff signoff-3: partition rebuilt, whole run **SIGNOFF PASS**, every figure equal to chan-route-6
     - 0.055
     - 0
     - 0.045
     - 0
     - 0
     - 0.316
     - 24,090
     - ``signoff_2.rst``
   * - exc-route-7
     - c763916
     - make signoff signoff-3: top to GDS, whole run SIGNOFF OPEN on slack alone (one endpoint in ``u_fb``)
     - -0.004
     - -0.004
     - 0.075
     - 0
     - 0
     - 0.376
     - 24,087
     - ``signoff_2.rst``
   * - chan-route-8
     - 4d9fc69
     - make signoff signoff-4: partition rebuilt, whole run **SIGNOFF PASS**, netlist and DEF identical to chan-route-7
     - 0.055
     - 0
     - 0.045
     - 0
     - 0
     - 0.316
     - 24,090
     - ``signoff_2.rst``
   * - exc-route-8
     - 4d9fc69
     - make signoff signoff-4 (pending list of a69a54b): top to GDS, whole run **SIGNOFF PASS**
     - 0.012
     - 0
     - 0.075
     - 0
     - 0
     - 0.376
     - 24,087
     - ``signoff_2.rst``
   * - chan-route-9
     - 8345788
     - rebuild of release 1.0 for the hand-off and DRC trials, ``--only timing``: figures equal to chan-route-8
     - 0.055
     - 0
     - 0.045
     - 0
     - not run
     - 0.316
     - 24,090
     - ``handoff_1.rst``
   * - exc-route-9
     - 8345788
     - rebuild of release 1.0, ``--only timing``: figures equal to exc-route-8; DRC with the extra rule sets ended by the kernel for want of memory
     - 0.012
     - 0
     - 0.075
     - 0
     - not finished
     - 0.376
     - 24,087
     - ``drc_extra_1.rst``
   * - chan-route-10
     - b2f6dc9
     - make signoff signoff-5: partition rebuilt, whole run **SIGNOFF PASS**, release run SIGNOFF PASS, figures equal to chan-route-8
     - 0.055
     - 0
     - 0.045
     - 0
     - 0
     - 0.316
     - 24,090
     - ``signoff_3.rst``
   * - exc-route-10
     - b2f6dc9
     - make signoff signoff-5: top to GDS, whole run **SIGNOFF PASS**, release run SIGNOFF PASS, figures equal to exc-route-8
     - 0.012
     - 0
     - 0.075
     - 0
     - 0
     - 0.376
     - 24,087
     - ``signoff_3.rst``
   * - signoff-5b
     - 521680c
     - both MBIST windows again on signoff-5's layouts: partition whole run ``dorado_chan-mbist`` **SIGNOFF PASS** (26.35 mW, 0.25% IR), top power and ir passed with each partition at 26.35 mW (126.15 mW, 0.79% IR)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_3.rst``
   * - chan-route-11
     - 100331e
     - make signoff signoff-6: partition rebuilt, whole run **SIGNOFF PASS**, MBIST window ``dorado_chan-mbist`` **SIGNOFF PASS** (26.35 mW, 0.25% IR), release run SIGNOFF PASS, figures and GDS digest equal to chan-route-8
     - 0.055
     - 0
     - 0.045
     - 0
     - 0
     - 0.316
     - 24,090
     - ``signoff_4.rst``
   * - exc-route-11
     - 100331e
     - make signoff signoff-6: top to GDS, whole run **SIGNOFF PASS**, MBIST window with each partition at 26.35 mW (126.15 mW, 0.79% IR), release run SIGNOFF PASS, figures and GDS digest equal to exc-route-8
     - 0.012
     - 0
     - 0.075
     - 0
     - 0
     - 0.376
     - 24,087
     - ``signoff_4.rst``
   * - chan-tree trials
     - 9e42523+
     - the partition's tree step on signoff-6's placement, trials e1 to e17 (the tree step's own timing, placement parasitics)
     - not kept
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - not kept
     - ``clock_trees_1.rst``
   * - chan-route-12
     - e9007df+, ECO 1293827
     - new trees: partition to GDS and views, whole sign-off run all checks passed but ``record`` (not recorded)
     - 0.464
     - 0
     - 0.050
     - 0
     - 0
     - 0.310
     - 23,771
     - ``clock_trees_2.rst``
   * - exc-route-12t
     - 3bea379
     - trial of the new trunk on release 1.0.1's partition views: routed to GDS, ECO stopped (DRT-0206 on a trunk net)
     - 0.272
     - 0
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``clock_trees_2.rst``
   * - so9
     - 29c8a6b
     - make signoff: partition built and SIGNOFF PASS whole; top stopped in its tree step (FLW-0166, AXI lag read stale)
     - 0.345 (partition)
     - 0
     - 0.035 (partition)
     - 0
     - 0
     - 0.311 (partition)
     - not read
     - ``clock_trees_3.rst``
   * - so10
     - 6e1e1cf
     - make signoff: partition built and SIGNOFF PASS whole; top stopped in its tree step (FLW-0166, the first buffer ahead of the AXI divider's buffer made it earlier)
     - 0.345 (partition)
     - 0
     - 0.035 (partition)
     - 0
     - 0
     - 0.311 (partition)
     - not read
     - ``clock_trees_4.rst``
   * - so11
     - 99412fa
     - make signoff: every step passes but the top's whole and release runs, which fail ``electrical`` on two nets to ``u_chan0``; flat timing meets every release 1.1 target
     - 0.345 partition, 0.260 top
     - 0
     - 0.035 partition, 0.048 top
     - 0
     - 0
     - 0.311 partition, 0.357 top
     - 23,705 partition, 22,888 top
     - ``clock_trees_4.rst``
   * - exc-route-13t
     - 99412fa+, ECO a163ef3
     - trial of the top from so10's placement: tree step, routing and ECO with the long-wire repeaters; top's whole sign-off run: ``electrical`` passes, ``clocks`` fails on one AXI register's clock slew (158 ps)
     - 0.260
     - 0
     - not read
     - 0
     - 0
     - not read
     - not read
     - ``clock_trees_4.rst``
   * - exc-route-13u
     - 9feb588+
     - the same from the tree step with leaves by distance; sign-off of electrical, clocks, slack, power and IR: ``clocks`` fails on the clone branch's AXI port skew (0.664 ns, at most 0.582)
     - 0.193
     - 0
     - 0.057
     - 0
     - 0
     - not read
     - not read
     - ``clock_trees_4.rst``
   * - exc-route-13v
     - 9feb588, ECO 3d69882
     - exc-route-13u's routed top through the ECO with the clone leaves balanced; sign-off of electrical, clocks and slack: all pass
     - 0.187
     - 0
     - 0.064
     - 0
     - 0
     - not read
     - not read
     - ``clock_trees_4.rst``
   * - so13
     - 9cf9fe0
     - make signoff for release 1.1: every step passes, both levels SIGNOFF PASS whole, release and in the partition's MBIST window; flat timing meets every release 1.1 target
     - 0.345 partition, 0.187 top
     - 0
     - 0.035 partition, 0.064 top
     - 0
     - 0
     - 0.311 partition, 0.361 top
     - 23,705 partition, 23,088 top
     - ``signoff_5.rst``
   * - chan-101r
     - 100331e
     - release 1.0.1's partition rebuilt to its final database, with sign-off's power and ir checks, for the IR-drop comparison
     - 0.055 (the ECO's check)
     - not run
     - not run
     - 0
     - not run
     - not counted
     - not counted
     - ``ir_drop_1.rst``
   * - chan-eco-1
     - cc34339+
     - the resampler ECO at 15 taps a phase, plain multipliers, to its final database
     - -0.845 (our extraction)
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-2
     - cc34339+
     - the resampler ECO at 14 taps a phase, plain multipliers, to GDS and views
     - 0.368 (our extraction)
     - 0
     - 0.009 (fast)
     - 0
     - 0
     - 0.339 (55.49%)
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-3
     - cc34339+
     - revision 2 with Booth multipliers, to global route
     - -0.723 (global route)
     - -13.633
     - 0.035 (fast)
     - 0
     - n/a
     - 0.331 (54.13%)
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-4
     - 069d3b6+
     - revision 3, to global route
     - -1.180 (global route)
     - -15.428
     - not kept
     - 0
     - n/a
     - 0.341 (55.86%)
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-5
     - 069d3b6+
     - revision 4 with the clock leads, to global route
     - -0.592 (global route)
     - -10.352
     - -0.003 (fast, global route)
     - 0
     - n/a
     - 0.330 (53.97%)
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-6
     - 069d3b6+
     - revision 4, clock leads, reuse of the scan-enable and reset trees, to GDS and views; a whole sign-off run of the ECO's configuration fails frozen, electrical and slack
     - -1.192 (sign-off)
     - -20.7
     - see record
     - 0
     - 0
     - 0.329 (53.94%)
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-6b
     - 24fd6ce+
     - chan-eco-6's final stage again, without the clock fix of release 1.1's ECO rounds; sign-off's slack, electrical and clocks checks
     - -0.378 (sign-off)
     - -1.797
     - 0.064
     - 0
     - not run
     - not counted
     - not counted
     - ``resampler_eco_1.rst``
   * - chan-eco-7a
     - 7dfdad8+
     - module instance kept, port buffer kept, leaves and early registers on their own leaves; to global route
     - -0.582 (global route)
     - -4.723
     - -0.020 (fast, global route)
     - 0
     - n/a
     - 0.329 (53.90%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7c
     - 7dfdad8+
     - late groups under the tree builder, margin 0.2 ns; to global route
     - -0.421 (global route)
     - -2.220
     - 0.036
     - 0
     - n/a
     - 0.331 (54.16%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7g
     - 7dfdad8+
     - late groups' trees by location, margin 0.3 ns; to global route
     - -0.140 (global route)
     - -0.532
     - 0.035
     - 0
     - n/a
     - 0.329 (53.94%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7h
     - 7dfdad8+
     - as 7g, margin 0.5 ns; to global route
     - -0.091 (global route)
     - -0.251
     - 0.035
     - 0
     - n/a
     - 0.330 (53.95%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7i
     - 7dfdad8+
     - 7h to GDS and views; over the utilization ceiling
     - +0.169 (the ECO's check)
     - 0
     - see record
     - 0
     - 0
     - 0.330 (54.03%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7l
     - 7dfdad8+
     - 7h with smaller ECO clock cells, to GDS and views; floorplan and scan check passes; whole sign-off run fails goals (and frozen on two unmatched except entries)
     - 0.120 (sign-off)
     - 0
     - 0.059 (fast)
     - 0
     - 0
     - 0.329 (53.94%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7m
     - 7dfdad8+
     - chan-eco-7l's final stage with setup sizing in the check rounds; sign-off's slack, goals, electrical, clocks, frozen and equiv checks
     - 0.274 (sign-off)
     - 0
     - 0.059 (fast)
     - 0
     - not run
     - 0.330 (53.94%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-7n
     - 7dfdad8+
     - chan-eco-7l's clock stage through the repair stage, with the scan-enable split behind the port buffer
     - 0.248 (placement)
     - 0
     - 0.017 (slow, placement)
     - n/a
     - n/a
     - 0.329 (53.86%)
     - not counted
     - ``resampler_eco_2.rst``
   * - chan-eco-8a
     - dbbe7ab+
     - one-hot sample select, no scheduled skew; to global route
     - -0.358 (global route)
     - -3.007
     - 0.064
     - 0
     - n/a
     - 0.332 (54.28%)
     - not counted
     - ``resampler_eco_3.rst``
   * - chan-eco-8b
     - dbbe7ab+
     - 8a with select 0.15 ns early and products 0.15 ns late; to global route
     - -0.334 (global route)
     - -2.211
     - 0.064
     - 0
     - n/a
     - 0.331 (54.26%)
     - not counted
     - ``resampler_eco_3.rst``
   * - chan-eco-8c
     - dbbe7ab+
     - 8a with coefficients and select 0.14 ns early, products and result 0.2 ns late; to global route
     - -0.227 (global route)
     - -1.357
     - 0.064
     - 0
     - n/a
     - 0.331 (54.25%)
     - not counted
     - ``resampler_eco_3.rst``
   * - chan-eco-8d
     - dbbe7ab+
     - 8a with -0.10 and +0.15 ns; to global route
     - -0.251 (global route)
     - -2.052
     - 0.064
     - 0
     - n/a
     - 0.331 (54.26%)
     - not counted
     - ``resampler_eco_3.rst``
   * - chan-eco-8e
     - dbbe7ab+
     - sample operand registered, no scheduled skew; to global route
     - -0.261 (global route)
     - -0.565
     - 0.064
     - 0
     - n/a
     - 0.340 (55.61%)
     - not counted
     - ``resampler_eco_3.rst``
   * - chan-eco-9
     - dbbe7ab+
     - the committed scripts end to end (make eco-layout) to GDS and views; partition release run SIGNOFF PASS
     - 0.270 (sign-off)
     - 0
     - 0.059 (fast)
     - 0
     - 0
     - 0.330 (53.95%)
     - not counted
     - ``resampler_eco_3.rst``
   * - exc-eco-1
     - dbbe7ab+
     - release 1.1's top with chan-eco-9's views, release 1.1's ECO rounds through rs_eco_rounds.tcl, to GDS
     - 0.180 (sign-off)
     - 0
     - 0.043 (fast)
     - 0
     - 0
     - 0.362
     - not counted
     - ``resampler_eco_3.rst``
   * - so15
     - ebfa9a5
     - make signoff-eco-alone from a fresh clone on so14's build: the ECO's layouts rebuilt and signed off with release 1.1.1's constraints; both levels SIGNOFF PASS whole, release and MBIST window; flat timing misses only the listed clock-spread targets
     - 0.270 partition, 0.180 top
     - 0
     - 0.059 partition, 0.043 top
     - 0
     - 0
     - 0.330 partition, 0.362 top
     - 24,490 partition, 23,614 top (placed)
     - ``signoff_7.rst``
   * - so16
     - b882ffe
     - make release-run from a fresh clone with an empty build folder: release 1.1.1 and the ECO built and signed off in one run of the step graph, 3 h 38 min; SIGNOFF PASS at both levels for both; only the ECO's flat timing fails, on the listed clock-spread targets
     - release 1.1.1 0.345 partition, 0.187 top; ECO 0.270 partition, 0.180 top
     - 0
     - release 1.1.1 0.035 partition, 0.064 top; ECO 0.059 partition, 0.043 top
     - 0
     - 0
     - as so13 and so15
     - as so13 and so15
     - ``signoff_8.rst``
   * - so17
     - 7cca016
     - make release-run from a fresh clone with an empty build folder on a replaced machine, 4 h 4 min; every verdict and record row as in so16
     - as so16
     - 0
     - as so16
     - 0
     - 0
     - as so13 and so15
     - as so13 and so15
     - ``signoff_9.rst``
   * - chan-eco-10
     - ccf3e4d+
     - the ECO's final stage with a diode at every SRAM input and every gate that an SRAM output drives, added after the repairs (1,593 diodes); stopped in the second check round
     - 0.265 (check round)
     - not counted
     - -0.206 (slow, check round)
     - 0
     - not run
     - not counted
     - not counted
     - ``antenna_1.rst``
   * - chan-eco-10a
     - 062064a
     - as chan-eco-10, with the diodes ahead of repair_design; stopped in the second check round, 68 pins over the limits
     - 0.235 (slow session)
     - not counted
     - 0.025 (slow session)
     - 0
     - not run
     - not counted
     - not counted
     - ``antenna_1.rst``
   * - chan-eco-10b
     - 062064a+
     - as chan-eco-10a, with up to four passes of repair_design; stopped in the slow session, 32 nets over fanout after the fourth pass
     - not reached
     - not reached
     - not reached
     - n/a
     - not run
     - not counted
     - not counted
     - ``antenna_1.rst``
   * - chan-eco-10c
     - 062064a+
     - as chan-eco-10b, each diode held on its pin during repair_design; stopped in the slow session, 33 nets over fanout after the fourth pass
     - not reached
     - not reached
     - not reached
     - n/a
     - not run
     - not counted
     - not counted
     - ``antenna_1.rst``
   * - so18
     - e5ba7a3
     - make signoff-eco on this session's build: the ECO's layouts chan-eco-11 and exc-eco-2, whose rounds give check_antennas antenna models of the block pins, SIGNOFF PASS at both levels; the strict antenna check passes on the partition and misses 2 nets at the top; flat timing misses only the listed clock-spread targets
     - 0.253 partition, 0.180 top
     - 0
     - 0.057 partition, 0.043 top
     - 0
     - 0
     - 0.330 partition, 0.362 top
     - 24,507 partition, 23,614 top (placed)
     - ``signoff_10.rst``

The sizing-exc row gives the first setting, ``FB_TAPS`` = 4, and the
sizing-exc-flow row the final one, ``FB_TAPS`` = 3. The hold of
exc-place-1 rests on partition views made before the partition's clock tree
and is not yet a real figure. From chan-route-1 on, partition figures come from
the flow SDC after the clock tree, and those of chan-route-2 from the router's
extraction, timed one corner to a session.
The figures of chan-route-3, exc-route-2, chan-route-4 and exc-route-3 come
from the whole sign-off runs, with sign-off's own extraction and the mode
SDCs. WNS is the worst setup slack of all modes at slow, and hold the worst
of all modes and corners. The top's slack is timed through the partition's Liberty views.
The figures of chan-route-5, exc-route-4, chan-route-6 and exc-route-5 come from the
whole sign-off runs (``signoff_1.rst``), and so do those of chan-route-7 and
exc-route-7, chan-route-8 and exc-route-8 (``signoff_2.rst``), and chan-route-10 and
exc-route-10 (``signoff_3.rst``). Those of exc-route-6, chan-route-9 and
exc-route-9 come from sign-off runs of the timing group alone. Those of the trials and of
chan-route-5a come from the flow's or the ECO's own timing, as marked.
Those of chan-route-12 come from a whole sign-off run that was not recorded, and those of exc-route-12t from our own session on its routed database with the ECO's extraction.
Those of so9 to so11 come from the whole sign-off runs of ``make signoff``, whose figures were not committed to ``signoff.csv`` since no run is a release; their cell counts leave out fill, decap, tap and antenna diode cells. Those of so13, the run of release 1.1, come from its whole sign-off runs, and its figures are those of ``signoff.csv``; its cell counts are counted as so11's.
Those of chan-101r come from its ECO's check round and sign-off's power and ir checks. Those of chan-eco-1 to chan-eco-5 come from the ECO's own timing sessions (on the global-route estimate, or on our extraction where marked), and those of chan-eco-6 from the whole sign-off run of ``signoff/dorado_chan_eco.toml`` on its final database; area is the floorplan check's cell area, with the utilization in brackets. Those of chan-eco-7a to chan-eco-7h come from the ECO's own timing sessions on the global-route estimate, with the area after the repair stage; those of chan-eco-7i from its final stage's check round, those of chan-eco-7l from the whole sign-off run given in its record, those of chan-eco-7m from a sign-off run of six checks, and those of chan-eco-7n from the repair stage's placement estimate.
Those of so14, the run of release 1.1.1 (``signoff_6.rst``), are so13's, since its GDS of both levels equal so13's.
Those of so15 (``signoff_7.rst``) come from the ECO's whole sign-off runs; its area is sign-off's cell area in mm2, and its cell counts are sign-off's placed cells.
Those of so16 (``signoff_8.rst``) come from its whole sign-off runs, whose record rows equal so14's (release 1.1.1) and so15's (the ECO), and so do those of so17 (``signoff_9.rst``).
Those of chan-eco-10 to chan-eco-10c come from the ECO's own sessions, as marked. Those of so18 (``signoff_10.rst``) come from the ECO's whole sign-off runs, counted as so15's.
