Make signoff-eco at e5ba7a3: the ECO with antenna models
========================================================

so18 is one ``make signoff-eco`` at commit e5ba7a3, started at 12:34 on
2026-12-26 in the session's checkout, whose ``git status`` was empty. The
build folder held release 1.1.1's layouts, rebuilt from the checkout earlier
in the session and equal to release 1.1's GDS, and the ECO's layouts
chan-eco-11 and exc-eco-2, built from the same scripts as e5ba7a3 before the
commit (``runs/antenna_1.rst``); the copy ``build/eco/src`` was laid again
by content at the start, so no stage of either was run again. Its rounds
give ``check_antennas`` antenna models of the SRAMs' and the partitions'
input pins. The installed ``signoff`` reports version 1.6d. The run ended at
13:55, after 1 hour 21 minutes.

``build/signoff/make_status`` reads ``make signoff-eco exit status 2``, from
two failed steps: the ECO's flat timing, on the five clock-spread targets
that the ECO's pending list holds as ``flat_clock_spread``, and the strict
antenna check on the ECO's top, on two nets that its pending list holds as
``antenna_gds``.

.. code-block:: text

   build_chan        pass  12:34-12:37
   build_eco_src     pass  12:34-12:34
   build_exc         pass  12:37-12:37
   build_eco_chan    pass  12:37-12:37
   eco_function      pass  12:34-12:47
   eco_chan          pass  12:37-12:54  SIGNOFF PASS dorado_chan_eco: 29 passed
   eco_chan_mbist    pass  12:54-13:08  SIGNOFF PASS dorado_chan_eco-mbist: 29 passed
   release_1_1_gds   pass  12:37-12:37  release 1.1's GDS rebuilt exactly
   build_eco_exc     pass  12:37-12:37
   eco_exc           pass  13:08-13:28  SIGNOFF PASS dorado_exc_eco: 31 passed
   eco_exc_release   pass  13:28-13:50  SIGNOFF PASS dorado_exc_eco: 32 passed
   eco_flat_timing   FAIL  13:28-13:36  FLAT FAIL 5 misses (0 endpoints, 5 targets)
   eco_handoff       pass  13:28-13:30  HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps
   eco_exc_mbist     pass  13:08-13:13  SIGNOFF PARTIAL (power and ir, no estimate)
   eco_chan_release  pass  13:08-13:19  SIGNOFF PASS dorado_chan_eco: 30 passed
   eco_antenna_chan  pass  12:37-12:44  ANTENNA GDS PASS: no gate over the ratio limits
   eco_antenna_exc   FAIL  12:37-12:59  ANTENNA GDS FAIL: 2 nets over the ratio limit (worst 202.0)
   eco_floorplan     pass  12:44-12:45  Top floorplan and scan check: passed
   eco_scan_shift    pass  12:45-12:52
   eco_xprop         pass  12:52-12:54  registers still unknown at the end: 0
   eco_mbist_gate    pass  12:54-13:55  MBIST GATE PASS cycles 20874 (simulation time 3613 s)

Where the summary's last line is a file listing, a make error or a time,
the line above is the verdict a few lines before it in the step's log.
``lock`` reads N/A, since the copy has no locked folder beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - so15 (chan-eco-9, exc-eco-1)
     - so18 (chan-eco-11, exc-eco-2)
   * - partition setup / hold, sign-off
     - +0.270 / +0.059 ns
     - +0.253 / +0.057 ns
   * - partition cell area, utilization of the rows
     - 329,555 um2, 53.95%
     - 329,653 um2, 53.97%
   * - top setup / hold, sign-off
     - +0.180 / +0.043 ns
     - +0.180 / +0.043 ns
   * - top cells added, ``[frozen]``
     - 68
     - 68, beside 9 antenna diodes
   * - flat timing, setup at slow / hold at fast and slow
     - +0.180 / +0.043, +0.094 ns
     - +0.180 / +0.043, +0.086 ns
   * - ``scan_en`` in flat timing, setup at slow / hold at fast
     - +1.163 / +0.244 ns, 21.645 ns after the pin
     - +1.165 / +0.244 ns, 21.644 ns after the pin
   * - MBIST request, worst of five at slow / fast
     - +4.110 / +4.564 ns
     - +4.110 / +4.564 ns
   * - clock spread at slow, partition copy / die
     - 1.738 / 1.760 ns
     - 1.740 / 1.761 ns
   * - full-load power, partition / top
     - 25.82 / 129.66 mW
     - 25.82 / 129.67 mW
   * - MBIST-window power, partition / top
     - 23.47 / 111.73 mW
     - 23.48 / 111.77 mW
   * - strict antenna check, partition / top
     - not run
     - passes / 2 nets over, 202.0 and 200.2

The ECO's record rows in the copy's ``runs/signoff.csv`` replace the
committed ECO rows: the partition's setup, hold, cell area, power and wire
length moved, and the top's power.

Release 1.1.1's strict antenna check ran at the same commit beside the run
(``make antenna-gds-chan`` and ``antenna-gds-exc``): 8 nets over in the
partition and 12 at the top, as listed in ``signoff/pending``.

Not run here: release 1.1.1's own sign-off steps, since its GDS of both
levels equal release 1.1's and so14's record stands for them, and the top's
DRC with the deck's extra rule sets (``exc_drc_extra_rules``).
