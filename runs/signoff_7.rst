The resampler ECO signed off with release 1.1.1's constraints
=============================================================

so15 is one ``make signoff-eco-alone`` from a fresh clone at ebfa9a5,
started at 16:06 and ended at 20:29 on 2026-12-24. Its ``build/flow`` was a
copy of so14's (release 1.1.1's layouts, built from an empty folder at
69dd13c, ``signoff_6.rst``); nothing of the ECO was kept from an earlier run.
Between 16:36 and 17:24 a CI run shared the machine. It is not one ``make
signoff``: release 1.1.1's own steps are so14's, whose level inputs and
constraints are those of ebfa9a5.

Steps
-----

From ``build/signoff/make/summary``:

.. code-block:: text

   release_1_1_gds  pass     release 1.1's GDS rebuilt exactly
   build_eco_src    pass
   eco_function     pass     (bench, resampler bench, filter and MER checks, mutants, coverage)
   build_eco        pass     (make eco-layout)
   eco_floorplan    pass     Top floorplan and scan check: passed
   eco_scan_shift   pass
   eco_xprop        pass     registers still unknown at the end: 0
   eco_chan         pass     SIGNOFF PASS dorado_chan_eco: 29 passed
   eco_chan_mbist   pass     SIGNOFF PASS dorado_chan_eco-mbist: 29 passed
   eco_exc          pass     SIGNOFF PASS dorado_exc_eco: 31 passed
   eco_exc_mbist    pass     SIGNOFF PARTIAL (power and ir, no estimate)
   eco_mbist_gate   pass     (20,874 cycles)
   eco_chan_release pass     SIGNOFF PASS dorado_chan_eco: 30 passed
   eco_exc_release  pass     SIGNOFF PASS dorado_exc_eco: 32 passed
   eco_flat_timing  FAIL     FLAT FAIL 5 misses (0 endpoints, 5 targets)
   eco_handoff      pass     HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps

The ECO's layout came out as chan-eco-9 and exc-eco-1 did
(``resampler_eco_3.rst``): the top's check round read setup +0.179 ns, the
partition's floorplan check 53.9% and chains of 461, 462, 461 and 461 flops,
the top's sign-off 68 cells added and none moved, removed or resized, and
the whole runs' slacks, power and IR drop are those of that record. The
hand-off views and their check had not been run on the ECO before; they
pass. The flat-timing failure is the five clock-spread targets that the
ECO's pending list holds as ``flat_clock_spread``, at the figures given
there (1.738 ns on each partition copy, 1.760 ns on the die); no endpoint
misses. So nothing failed that an ECO round could repair, and no round was
run.

scan_en on the ECO's layouts
----------------------------

Sign-off slack rows whose startpoint is ``scan_en`` (``sta.tsv``, field 1
``slack``, last field ``scan_en``), shift and capture alike:

- partition: 1,846 endpoints (so14: 1,677), setup worst +18.643 ns at slow
  (``u_resampler/history[219]``; so14 +19.895 ns at ``u_resampler/low_q[17]``),
  hold worst +0.204 ns at fast (``u_playout/playing``; so14 +0.348 ns).
- top: 2,134 endpoints, setup worst +1.461 ns at slow (``u_chan3/scan_en``
  through the partition's view; so14 +2.745 ns), hold worst +0.323 ns at
  fast (``u_fb/chain_b_re[133]``; so14 +0.329 ns).
- flat (``make flat-timing`` in the copy)::

    scan_en setup WNS 1.163 ns at u_chan3/u_resampler/history[219]$_DFF_PN0_/SCE, 21.645 ns after the pin
    scan_en hold WNS 0.244 ns at u_fb/chain_b_re[133]$_DFF_PN0_/SCE, 0.435 ns after the pin
    SCAN_EN shift slow endpoints 9510 latest 21.647 earliest 1.122
    SCAN_EN shift fast endpoints 9510 latest 8.711 earliest 0.435

  so14: setup +2.557 ns at ``u_chan3/u_resampler/low_q[17]``, 20.415 ns
  after the pin; hold +0.245 ns; 8,838 endpoints.

With the switch 16 ns into the 40 ns cycle, ``scan_en`` reaches the ECO's
last resampler history register 37.6 ns into the cycle at slow, and setup
there is met by 1.163 ns, which is now the worst setup slack of shift and
capture in flat timing (so14: +2.114 ns, not from ``scan_en``). Its path
through the partition's scan-enable repeaters was not traced here. It is met
and was not repaired; it is the weakest ``scan_en`` path on the ECO.

Port skew in shift and capture at slow: partition 0.888 ns at
``u_resampler/result[20]`` (the result registers' scheduled 0.8 ns lag;
at most 1.2 ns, 1,849 port registers), top 0.542 ns (at most 1.2). In func
and mbist: partition 0.216 ns, top ``clk_core`` 0.122 ns (at most 0.5),
``clk_axi`` 0.221 ns (at most 0.582).

MBIST request
-------------

Flat timing, the five paths into the first synchronizer stages, func and
mbist: +4.110 to +4.174 ns at slow and +4.564 to +4.581 ns at fast, against
4.854 ns; the top's sign-off gives +4.110 ns at slow. These equal so14's
figures.

Record
------

``runs/signoff.csv`` gains the rows of the ECO's whole runs and MBIST run
(``dorado_chan_eco``, ``dorado_chan_eco-mbist``, ``dorado_exc_eco``), which
the copy's ``--record`` wrote; release 1.1.1's rows are so14's and unchanged.
