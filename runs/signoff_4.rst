make signoff at 100331e for release 1.0.1
=========================================

signoff-6 is one ``make signoff`` from a fresh clone at 100331e, with an
empty build folder, started at 19:49 on 2026-12-21 and ended at 00:22 the
next day (4 hours 33 minutes). That commit carries the MBIST fix of 521680c
(``runs/signoff_3.rst``), so this is the first single run in which the
partition's MBIST window is a whole run named ``dorado_chan-mbist`` and the
top's window fails on an estimated partition power. No other run shared the
machine; ``make gds-digest``, which only reads the two GDS, ran in the clone
once both were written. The clone's ``git status`` was empty when the run
started (``build/signoff/make/changes``) and again at its end, so
``runs/signoff.csv``, which the whole runs write, came out unchanged. The
partition (chan-route-11) and the top (exc-route-11) repeat chan-route-8 and
exc-route-8 to the last digit, and ``make gds-digest`` gives the digests of
release 1.0's rebuild (``runs/drc_extra_1.rst``)::

    859c9e38bc3b635f483a4307e6507f08cf4d6ed65f2b2c67bd2469b6fa90cf94  .../dorado_chan/eco/6_final.gds
    85c557297068758db8a903774431ad7322fb74984302caee8a68cfea33e47f0d  .../dorado_exc/eco/6_final.gds

The summary that ``make`` printed, with each step's log times (start and
last write) from ``build/signoff/make``:

.. list-table::
   :header-rows: 1

   * - step
     - word
     - time
     - last line
   * - ``build_chan``
     - pass
     - 19:49 to 21:10
     - (an empty line)
   * - ``dorado_chan``
     - pass
     - 21:10 to 21:47
     - ``SIGNOFF PASS dorado_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``chan_mbist``
     - pass
     - 21:47 to 22:23
     - ``SIGNOFF PASS dorado_chan-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``build_exc``
     - pass
     - 21:10 to 22:35
     - ``cp .../dorado_exc/eco/6_1_merged.gds .../dorado_exc/eco/6_final.gds``
   * - ``floorplan``
     - pass
     - 22:35
     - ``Top floorplan and scan check: passed``
   * - ``scan_shift``
     - pass
     - 22:35 to 22:43
     - ``tests/gate/scan_shift_tb.sv:133: $finish called at 19610000 (1ps)``
   * - ``xprop``
     - pass
     - 22:43 to 22:47
     - ``registers still unknown at the end: 0``
   * - ``chan_release``
     - pass
     - 22:35 to 22:57
     - ``SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``exc_mbist``
     - pass
     - 22:57 to 23:06
     - ``SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; not run: ...``
   * - ``dorado_exc``
     - pass
     - 22:35 to 23:18
     - ``SIGNOFF PASS dorado_exc: 31 passed; not applicable: frozen, rebuilt, record``
   * - ``mbist_gate``
     - pass
     - 22:47 to 23:40
     - ``simulation time 3171 s`` (the line before: ``MBIST GATE PASS cycles 20874``)
   * - ``exc_release``
     - pass
     - 23:18 to 00:00
     - ``SIGNOFF PASS dorado_exc: 32 passed; not applicable: frozen, rebuilt``
   * - ``flat_timing``
     - pass
     - 00:01 to 00:17
     - ``FLAT PASS``
   * - ``handoff``
     - pass
     - 00:17 to 00:22
     - (the file listing; HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps)

``make`` printed ``make signoff at
100331ecaf4ab07fc7efff518dd06868095e10d3`` with these fourteen lines and
exited 0 (``rc 0`` from the wrapper that started it). Every step passed on
the verdict it is run for.

MBIST windows
-------------

The partition's window is now a whole run, and it passes with its own
``record`` rows::

    SIGNOFF PASS dorado_chan-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=26.35, ir_drop_pct=0.247

The top's window takes each partition's power from that run, and its report
has no estimate note, so the guard added at 521680c did not fire::

    PASS  power        4 of 4 items passed          (dorado_exc.mbist)
            note: each dorado_chan counts with the 26.35 mW of its own run
    figures: power_mw=126.15, ir_drop_pct=0.793

Both equal signoff-5b's figures and release 1.0's, within the partition's
0.6% and the top's 1.0% of IR drop.

Whole and release runs
----------------------

The whole runs give setup +0.055 ns and hold +0.045 ns (fast, shift) in the
partition, and setup +0.012 ns (slow, func and
mbist) and hold +0.075 ns at the top; 28.79 mW with 0.27% IR drop and
144.96 mW with 0.92%; 24,090 and 24,087 cells; clock slew 45 ps and
107.3 ps. The top's full-load run counts each partition at the 28.79 mW of
the partition's own whole run. The release runs pass every release bar::

    SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dorado_exc: 32 passed; not applicable: frozen, rebuilt

As in every release run of a top over 10,000 cells, the top's DRC leaves out
the deck's extra rule sets (``signoff/pending``, ``runs/drc_extra_1.rst``).

Flat timing and hand-off
------------------------

Flat timing, both netlists with each copy's SPEF, gives the figures of
release 1.0::

    SLACK func slow 0.012 0.000 0 0.075 0.000 0
    SLACK func fast 3.698 0.000 0 0.046 0.000 0
    SLACK shift slow 1.473 0.000 0 0.126 0.000 0
    SLACK capture fast 2.958 0.000 0 0.046 0.000 0
    FLAT PASS

``make handoff`` wrote the views (one corner to a session) and the
hand-off SDCs, and its plain-``sta`` check gave every whole run's worst
slack exactly::

    pass dorado_chan func slow setup: hand-off 0.0549 ns, whole run 0.0549 ns, difference +0.0 ps
    pass dorado_chan shift fast hold: hand-off 0.0450 ns, whole run 0.0450 ns, difference +0.0 ps
    pass dorado_exc func slow setup: hand-off 0.0118 ns, whole run 0.0118 ns, difference +0.0 ps
    pass dorado_exc func fast hold: hand-off 0.0828 ns, whole run 0.0828 ns, difference +0.0 ps
    HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps

MBIST through the TAP on the final netlists took 20,874 cycles
(``MBIST GATE PASS cycles 20874``), as in release 1.0.

Not run
-------

The top's DRC with the deck's extra rule sets was not run in this session:
its parts need more memory than the machine has beside any other run
(``runs/drc_extra_1.rst``). Nothing else was left out of ``make signoff``.
