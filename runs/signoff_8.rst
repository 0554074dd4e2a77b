make signoff at b882ffe for release 1.1.1 and the resampler ECO
===============================================================

so16 is one ``make release-run`` from a fresh clone at b882ffe with an empty
build folder, started at 20:54 on 2026-12-24 and ended at 00:32 the next
day (3 hours 38 minutes). It is the first single run of ``make signoff``
that builds and signs off both release 1.1.1 and release 1.2's ECO on it,
and the first with the step graph of that commit (up to four steps at
once). Between 21:22 and 21:52 a CI run at ``nice -n 15`` shared the
machine. The clone's ``git status`` was empty
when the run started (``build/signoff/make/changes``) and at its end, so the
whole runs' record rows in ``runs/signoff.csv`` came out equal to the
committed ones; the ECO's record rows, which its whole runs write into the
copy ``build/eco/src``, equal those of so15 (``signoff_7.rst``) to the last
digit.

``build/signoff/make_status`` reads ``make signoff exit status 2``: make's
status for a failed step. One step failed, the ECO's flat timing, on the five
clock-spread targets that the ECO's pending list holds as
``flat_clock_spread``, at so15's figures (1.738 ns on each partition copy
against 0.40 ns, 1.760 ns on the die against 1.20 ns; no endpoint misses).
Every other step passed.

Steps
-----

The summary that ``make`` printed, in the graph's order, with each step's
start and end from the run's own log (``HH:MM``):

.. code-block:: text

   build_chan       pass     20:54-21:45
   build_eco_src    pass     20:54-20:54
   build_exc        pass     21:45-22:39
   build_eco_chan   pass     21:45-22:26  (make eco-chan)
   eco_function     pass     20:54-21:08  (bench, resampler bench, filter and MER checks, mutants, coverage)
   dorado_chan      pass     21:45-22:02  SIGNOFF PASS dorado_chan: 28 passed
   chan_mbist       pass     22:02-22:22  SIGNOFF PASS dorado_chan-mbist: 28 passed
   eco_chan         pass     22:26-22:47  SIGNOFF PASS dorado_chan_eco: 29 passed
   eco_chan_mbist   pass     22:47-23:07  SIGNOFF PASS dorado_chan_eco-mbist: 29 passed
   release_1_1_gds  pass     22:39-22:39  release 1.1's GDS rebuilt exactly
   build_eco_exc    pass     22:39-23:09  (make eco-exc-only)
   eco_exc          pass     23:18-23:42  SIGNOFF PASS dorado_exc_eco: 31 passed
   dorado_exc       pass     22:39-23:05  SIGNOFF PASS dorado_exc: 30 passed
   eco_exc_release  pass     23:42-00:05  SIGNOFF PASS dorado_exc_eco: 32 passed
   eco_flat_timing  FAIL     23:42-23:52  FLAT FAIL 5 misses (0 endpoints, 5 targets)
   eco_handoff      pass     23:42-23:45  HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps
   exc_release      pass     23:05-23:29  SIGNOFF PASS dorado_exc: 31 passed
   flat_timing      pass     23:07-23:16  FLAT PASS
   handoff          pass     23:09-23:12  HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps
   exc_mbist        pass     22:39-22:46  SIGNOFF PARTIAL (power and ir, no estimate)
   eco_exc_mbist    pass     23:12-23:17  SIGNOFF PARTIAL (power and ir, no estimate)
   chan_release     pass     22:22-22:36  SIGNOFF PASS dorado_chan: 29 passed
   eco_chan_release pass     23:16-23:31  SIGNOFF PASS dorado_chan_eco: 30 passed
   floorplan        pass     22:46-22:46  Top floorplan and scan check: passed
   scan_shift       pass     22:46-22:51
   xprop            pass     22:51-22:53  registers still unknown at the end: 0
   mbist_gate       pass     22:53-23:29  MBIST GATE PASS cycles 20874
   eco_floorplan    pass     23:17-23:18  Top floorplan and scan check: passed
   eco_scan_shift   pass     23:29-23:35
   eco_xprop        pass     23:35-23:37  registers still unknown at the end: 0
   eco_mbist_gate   pass     23:37-00:32  MBIST GATE PASS cycles 20874

The last line that the summary keeps is a step's last log line. Where that
is a file listing, a make error or a time, the line given above is the
verdict a few lines before it in the same log. ``lock`` reads N/A in every
run, since the clone has no locked folder beside it.

The longest chain was the partition's build, the top's build, the ECO's top
stage, the ECO's top whole run and its release run (20:54 to 00:05), and
the ECO's MBIST simulation through the TAP, which started last and took
55 minutes on one core, ended the run. Run one after the other, the same
steps took about 5 hours 16 minutes (so14) and 4 hours 23 minutes (so15).

Figures
-------

Release 1.1.1's figures equal so14's (``signoff_6.rst``): the record rows
are unchanged, and flat timing gives ``scan_en`` setup +2.557 ns at
``u_chan3/u_resampler/low_q[17]`` 20.415 ns after the pin, hold +0.245 ns
at fast, 8,838 endpoints, and the MBIST request's five paths +4.110 ns at
slow and +4.564 ns at fast against 4.854 ns.

The ECO's figures equal so15's (``signoff_7.rst``): the record rows are
unchanged, and flat timing gives::

    scan_en setup WNS 1.163 ns at u_chan3/u_resampler/history[219]$_DFF_PN0_/SCE, 21.645 ns after the pin
    scan_en hold WNS 0.244 ns at u_fb/chain_b_re[133]$_DFF_PN0_/SCE, 0.435 ns after the pin
    SCAN_EN shift slow endpoints 9510 latest 21.647 earliest 1.122
    SCAN_EN shift fast endpoints 9510 latest 8.711 earliest 0.435

with the MBIST request's five paths at +4.110 ns (slow) and +4.564 ns
(fast). In the ECO's sign-off, slack rows whose startpoint is ``scan_en``
(``sta.tsv``, field 1 ``slack``, last field ``scan_en``) in shift and
capture: partition 1,846 endpoints, setup +18.643 ns at slow at
``u_resampler/history[219]``, hold +0.204 ns at fast at
``u_playout/playing``; top 2,134 endpoints, setup +1.461 ns at slow at
``u_chan3/scan_en``, hold +0.323 ns at fast at ``u_fb/chain_b_re[133]``.
