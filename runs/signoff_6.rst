make signoff at 69dd13c for release 1.1.1
=========================================

so14 is one ``make release-run`` from a fresh clone at 69dd13c with an empty
build folder, started at 06:23 and ended after 11:39 on 2026-12-24 while
other runs shared the machine. ``build/signoff/make_status`` reads ``make
signoff exit status 0``; all fourteen steps passed: build_chan, dorado_chan
(SIGNOFF PASS, 28), chan_mbist (28), build_exc, floorplan, scan_shift,
xprop, chan_release (29), exc_mbist (PARTIAL, power and ir), dorado_exc (30),
mbist_gate (20,874 cycles), exc_release (31), flat_timing (FLAT PASS),
handoff. ``lock`` is N/A in the clone (no locked folder beside it);
``signoff lock`` in the project printed LOCK PASS. Only ``runs/signoff.csv``
changed, and it is committed with this record. ``make gds-check`` in the
clone printed "release 1.1's GDS rebuilt exactly".

scan_en before and after
------------------------

Before: ``signoff run --only slack`` of both levels with 4d6ec40's
constraints on so14's layouts. Counting the slack rows of ``sta.tsv`` whose
startpoint is ``scan_en`` (awk on field 1 = ``slack``, last field =
``scan_en``) gives none in any mode and corner at either level (partition
11,314 rows in shift, top 13,620).

After, so14's whole runs, per mode shift and capture:

- partition: 1,677 endpoints, setup worst +19.895 ns (slow, at
  ``u_resampler/low_q[17]``), hold worst +0.348 ns (fast, at
  ``u_playout/playing``).
- top: 2,134 endpoints, setup worst +2.745 ns (slow, at ``u_chan3/scan_en``
  through the partition's view), hold worst +0.329 ns (fast, at
  ``u_fb/chain_b_re[133]``).
- flat (``make flat-timing``)::

    scan_en setup WNS 2.557 ns at u_chan3/u_resampler/low_q[17]$_DFF_PN0_/SCE, 20.415 ns after the pin
    scan_en hold WNS 0.245 ns at u_fb/chain_b_re[133]$_DFF_PN0_/SCE, 0.435 ns after the pin
    SCAN_EN shift slow endpoints 8838 latest 20.415 earliest 1.122
    SCAN_EN shift fast endpoints 8838 latest 8.203 earliest 0.435

The longest path leaves the partition's scan_en pin through a chain of about
45 ``sg13g2_buf_1`` repeaters, 0.35 to 0.45 ns each. It is met; it is the
weakest scan_en path, and nothing was repaired, since nothing failed.

MBIST request
-------------

Sign-off func at slow, the five paths into the first synchronizer stages:
before, slack +8.964 to +9.028 ns against 9.708 ns; after, +4.110 to
+4.174 ns against 4.854 ns (fast: +4.564 to +4.581 ns). Flat timing gives
path delays of 0.32 to 0.39 ns at slow from the TCK pin, TCK arrivals 1.369
to 1.399 ns and core arrivals 3.329 to 3.335 ns at the five ends.
