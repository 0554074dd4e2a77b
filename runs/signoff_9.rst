Make signoff at 7cca016 on a replaced machine
=============================================

so17 is one ``make release-run`` from a fresh clone at 7cca016 with an
empty build folder, started at 01:17 on 2026-12-25 on a machine that had
replaced the one of so16 (``signoff_8.rst``), with nothing carried over from
it. It ended at 05:21 (4 hours 4 minutes). The commits since b882ffe change only
documents and ``runs/``. Between 01:18 and 01:54 a CI run at ``nice -n 15``
shared the machine. The installed ``signoff`` reports version 1.6d.

``build/signoff/make_status`` reads ``make signoff exit status 2``, from
the same single failed step as in so16: the ECO's flat timing, on the five
clock-spread targets that the ECO's pending list holds as
``flat_clock_spread``. Every other step passed.

Results
-------

- Release 1.1's GDS of both levels were rebuilt exactly
  (``release 1.1's GDS rebuilt exactly``, against
  ``eco/frozen_gds.sha256``).
- The clone's ``git status`` was empty at the end, so the whole runs' record
  rows equal the committed ones. The ECO's record rows in the copy
  ``build/eco/src`` equal the committed ECO rows line for line.
- Sign-off verdicts, as in so16:

.. code-block:: text

   dorado_chan       SIGNOFF PASS dorado_chan: 28 passed
   chan_mbist        SIGNOFF PASS dorado_chan-mbist: 28 passed
   chan_release      SIGNOFF PASS dorado_chan: 29 passed
   dorado_exc        SIGNOFF PASS dorado_exc: 30 passed
   exc_release       SIGNOFF PASS dorado_exc: 31 passed
   eco_chan          SIGNOFF PASS dorado_chan_eco: 29 passed
   eco_chan_mbist    SIGNOFF PASS dorado_chan_eco-mbist: 29 passed
   eco_chan_release  SIGNOFF PASS dorado_chan_eco: 30 passed
   eco_exc           SIGNOFF PASS dorado_exc_eco: 31 passed
   eco_exc_release   SIGNOFF PASS dorado_exc_eco: 32 passed
   flat_timing       FLAT PASS
   eco_flat_timing   FLAT FAIL 5 misses (0 endpoints, 5 targets)
   mbist_gate        MBIST GATE PASS cycles 20874 (simulation time 2588 s)
   eco_mbist_gate    MBIST GATE PASS cycles 20874 (simulation time 4216 s)

- The project's floorplan, scan shift and four-state steps passed for both
  designs, and each hand-off check read
  ``HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps``.

The run took 26 minutes longer than so16, mostly in the ECO's MBIST
simulation through the TAP (70 minutes on one core against 55), which ended
the run again.

Flat timing of the ECO repeated so16's figures::

    scan_en setup WNS 1.163 ns at u_chan3/u_resampler/history[219]$_DFF_PN0_/SCE, 21.645 ns after the pin
    SCAN_EN shift slow endpoints 9510 latest 21.647 earliest 1.122
    MBIST_REQUEST func slow u_tap/control[0]$_DFFE_PN0P_ -> u_mbist/u_start_sync/first_stage$_DFF_PN0_ slack 4.110
    u_chan0 skew         <= 0.40     1.738  miss
    all skew             <= 1.20     1.760  miss

Release 1.1.1's flat timing likewise repeated ``scan_en`` setup +2.557 ns at
``u_chan3/u_resampler/low_q[17]``, 20.415 ns after the pin.

Not run here: the top's DRC with the deck's extra rule sets, which is left
out of every whole run (``exc_drc_extra_rules`` in the pending list). ``lock``
reads N/A, since the clone has no locked folder beside it.
