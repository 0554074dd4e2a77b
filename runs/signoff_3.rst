make signoff for release 1.0.1
==============================

signoff-5 is one ``make signoff`` from a fresh clone at b2f6dc9 with an
empty build folder, started at 14:40 and ended at 18:50 (4 hours 10
minutes, partly beside other runs). It builds both levels, runs the whole and release sign-off of each, the MBIST windows, the
project's own checks and the hand-off views, and nothing in the clone
changed while it ran (``runs/signoff.csv``, which the whole runs rewrite,
came out unchanged). The layouts are those of release 1.0. The partition
(chan-route-10) and the top (exc-route-10) give the figures of
chan-route-8 and exc-route-8 to the last digit, and the
GDS of both levels equals a rebuild of release 1.0 once the write dates are
set aside (``runs/drc_extra_1.rst``).

.. list-table::
   :header-rows: 1

   * - step
     - word
     - time
     - last line
   * - ``build_chan``
     - pass
     - 14:40 to 16:01
     - (an empty line)
   * - ``dorado_chan``
     - pass
     - 16:01 to 16:32
     - ``SIGNOFF PASS dorado_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``chan_mbist``
     - pass
     - 16:32 to 16:36
     - ``SIGNOFF PARTIAL dorado_chan (not signed off): 2 passed; not run: ...``
   * - ``build_exc``
     - pass
     - 16:01 to 17:13
     - ``cp .../dorado_exc/eco/6_1_merged.gds .../dorado_exc/eco/6_final.gds``
   * - ``floorplan``
     - pass
     - 17:13
     - ``Top floorplan and scan check: passed``
   * - ``scan_shift``
     - pass
     - 17:13 to 17:21
     - ``tests/gate/scan_shift_tb.sv:133: $finish called at 19610000 (1ps)``
   * - ``xprop``
     - pass
     - 17:21 to 17:25
     - ``registers still unknown at the end: 0``
   * - ``chan_release``
     - pass
     - 17:13 to 17:34
     - ``SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``exc_mbist``
     - pass (wrongly, see below)
     - 17:34 to 17:41
     - ``SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; not run: ...``
   * - ``dorado_exc``
     - pass
     - 17:13 to 17:48
     - ``SIGNOFF PASS dorado_exc: 31 passed; not applicable: frozen, rebuilt, record``
   * - ``mbist_gate``
     - pass
     - 17:25 to 18:12
     - ``simulation time 2801 s (MBIST GATE PASS cycles 20874)``
   * - ``exc_release``
     - pass
     - 17:48 to 18:28
     - ``SIGNOFF PASS dorado_exc: 32 passed; not applicable: frozen, rebuilt``
   * - ``flat_timing``
     - pass
     - 18:28 to 18:45
     - ``FLAT PASS``
   * - ``handoff``
     - pass
     - 18:45 to 18:50
     - (the file listing; HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps)

``make`` exited 0. The top's MBIST step passed on its verdict, but it
counted no partition power, as the next section shows, so that pass was
wrong. Flat timing gives the figures of release 1.0::

    SLACK func slow 0.012 0.000 0 0.075 0.000 0
    SLACK func fast 3.698 0.000 0 0.046 0.000 0
    SLACK shift slow 1.473 0.000 0 0.126 0.000 0
    SLACK capture fast 2.958 0.000 0 0.046 0.000 0

The whole runs give the figures of chan-route-8 and exc-route-8: setup
+0.055 ns and hold +0.045 ns in the partition, setup +0.012 ns and hold
+0.075 ns at the top, 28.79 mW and 144.96 mW at full load.

MBIST windows
-------------

In release 1.0 the partition's all-macro MBIST window was a second whole
run. Its ``record`` check compared its power with the full-load figure in
``runs/signoff.csv`` and failed, so ``make signoff`` exited 1 on a signed-off
design. Two ways were tried.

- A whole run under a name of its own (``name = "$run_name"`` in the
  partition's configuration, ``-D run_name=dorado_chan-mbist``), so that its
  ``record`` rows hold its own figures. This was written first (c00aa50),
  and set aside before any run for the cheaper second way.
- A run of the ``power`` and ``ir`` checks alone (b2f6dc9, the commit of
  signoff-5), on the reading of ``signoff help levels`` that each copy of a
  hardened block counts with its own run's power. The partition's window
  ran and passed, but the top's window did not take the partition's power
  from it::

      PASS  power        3 of 3 items passed, 161 s          (dorado_chan.mbist)
      figures: power_mw=26.35
      PASS  power        4 of 4 items passed, 153 s          (dorado_exc.mbist)
              note: the power of dorado_chan is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
      figures: power_mw=20.746

  20.7 mW is the top's own logic alone, where release 1.0's window gave
  126.1 mW with the four partitions. The top takes a partition's power only
  from a run that read the partition's GDS, which a run of two checks does
  not. The step still passed, because it ended SIGNOFF PARTIAL with nothing
  open, so this way both failed and was read as a pass.

The fix (521680c) goes back to the whole run named ``dorado_chan-mbist``,
which ``make signoff`` records, and the top's window step now also fails
when its report says that the power is an estimate. That guard finds the
note in signoff-5's report::

    142:    "the power of dorado_chan is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

Both windows were then run again at 521680c on signoff-5's databases with
``make signoff-mbist`` (signoff-5b):

::

    chan_mbist pass SIGNOFF PASS dorado_chan-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    exc_mbist pass SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; not run: ...

    PASS  power        4 of 4 items passed, 159 s          (dorado_exc.mbist)
            note: each dorado_chan counts with the 26.35 mW of its own run
    figures: power_mw=126.15

The partition's window is 26.35 mW with 0.25% IR drop and the top's
126.15 mW with 0.79%, both within their shares and equal to release 1.0's
figures. The whole run wrote the ``dorado_chan-mbist`` rows of
``runs/signoff.csv``.

A step now passes only when its command exits 0 and, for a sign-off run,
its last line is the verdict it is run for: SIGNOFF PASS for a whole or
release run, and SIGNOFF PARTIAL with nothing open for a run of some
checks. Any other word fails the step, and ``make signoff`` exits 0 only
when every step passes.

Release runs
------------

``signoff run --release`` ran at both levels in signoff-5, after each
level's whole run and on the same databases, each with its own output
folder. Both pass every release bar::

    SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dorado_exc: 32 passed; not applicable: frozen, rebuilt

The release runs count ``lock`` and ``record`` among their checks. ``lock``
now also passes in the whole runs, which release 1.0's clones could not
judge. The top's release run leaves out the DRC deck's extra rule sets, as
sign-off does at a release of over 10,000 cells (``note: the kit's extra
rules were not run: this is a release of over 10,000 cells``).

Hand-off
--------

``make handoff`` wrote 22 files a level, with an SDC for each mode and
corner, and ended with the plain-``sta`` check of ``runs/handoff_1.rst``.
Every session gave the whole run's worst slack exactly::

    pass dorado_chan func slow setup: hand-off 0.0549 ns, whole run 0.0549 ns, difference +0.0 ps
    pass dorado_chan func fast hold: hand-off 0.0460 ns, whole run 0.0460 ns, difference +0.0 ps
    pass dorado_exc func slow setup: hand-off 0.0118 ns, whole run 0.0118 ns, difference +0.0 ps
    pass dorado_exc shift slow setup: hand-off 1.7820 ns, whole run 1.7820 ns, difference +0.0 ps
    pass dorado_exc func fast hold: hand-off 0.0828 ns, whole run 0.0828 ns, difference +0.0 ps
    HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps

Not run
-------

No ``make signoff`` has run at 521680c or later, where the partition's
MBIST window is a whole run again. The steps that changed were run on
signoff-5's layouts (signoff-5b), and every other step is unchanged since
b2f6dc9. The DRC deck's extra rule sets were not run at the top
(``runs/drc_extra_1.rst``).
