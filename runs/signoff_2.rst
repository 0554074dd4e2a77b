make signoff with the top's setup fixes
=======================================

Two more runs of ``make signoff`` started from fresh clones with empty build
folders. signoff-3 is the first run to build both levels with every fix of
``signoff_1.rst`` and the top's chain removal and useful skew
(``exc_route_6.rst``). signoff-4 adds the ECO changes that followed from
signoff-3's one miss. A run at 87dafdf was stopped in its partition build to
take the last of those changes, and is not counted.

.. list-table::
   :header-rows: 1

   * - step
     - signoff-3 (c763916)
     - signoff-4 (4d9fc69)
   * - partition build, synthesis to views
     - pass, 44 min (chan-route-7)
     - pass, 53 min (chan-route-8)
   * - partition whole run, full load
     - **SIGNOFF PASS**, 21 min
     - **SIGNOFF PASS**, 23 min
   * - partition whole run, MBIST window
     - FAIL on ``record`` alone, 32 min
     - FAIL on ``record`` alone, 23 min
   * - top build, synthesis to GDS
     - pass, 61 min (exc-route-7)
     - pass, 55 min (exc-route-8)
   * - top whole run, full load
     - SIGNOFF OPEN on ``slack`` alone, 33 min
     - **SIGNOFF PASS**, 27 min
   * - top MBIST window (power and ir)
     - pass, 8 min
     - pass, 7 min
   * - floorplan checks
     - pass
     - pass
   * - scan shift, four-state check
     - pass, pass
     - pass, pass
   * - flat timing
     - FAIL: setup -0.004 ns (func, mbist), hold met in every mode
     - pass: setup +0.012 ns (func, mbist) at slow, hold +0.046 ns at fast
   * - hand-off views
     - pass
     - pass, 14 files a level
   * - MBIST through the TAP on the final netlists
     - pass, 20,874 cycles
     - pass, 20,874 cycles

signoff-3 started at 02:52 and ended at 05:34, 2 hours 42 minutes, with
signoff-4's partition build beside its last hour. signoff-4 started at 04:48
and ended at 07:23. Both end with ``make`` exiting 1, because the partition's
MBIST-window whole run fails ``record``: its power is not the full-load
figure that ``runs/signoff.csv`` holds. Every other item of that run passes.

signoff-3
---------

The partition came out figure for figure as chan-route-6 (setup +0.055 ns,
hold +0.045 ns, 24,090 cells, 28.8 mW with 0.27% IR drop), so its build
repeats exactly. The top's whole run ends::

    OPEN  slack        82 of 84 items passed, 597 s
            fail setup/func/slow_1p08V_125C: -0.003765 ns (at least 0), u_fb/frame_odd$_DFFE_PN0P_/Q to u_fb/cos_im[16]$_DFF_PN0_/D; 1 of 4546 endpoints miss
    SIGNOFF OPEN dorado_exc (not signed off): 29 passed; open: slack; not applicable: lock, frozen, rebuilt, record

Every other check of the top passes, among them DRC (main deck), LVS,
electrical, clocks (clock slew 107 ps) and ``levels``. Full load is
145.0 mW with 0.92% IR drop, the MBIST window 126.1 mW with 0.79%. Flat
timing gives the same one miss and meets hold everywhere::

    SLACK func slow -0.004 -0.004 1 0.075 0.000 0
    SLACK func fast 3.698 0.000 0 0.046 0.000 0
    SLACK shift slow 1.473 0.000 0 0.126 0.000 0
    SLACK capture fast 2.958 0.000 0 0.046 0.000 0

``lock`` is not applicable in these clones, because the locked copy of the
limits is not beside them. CI compares it.

signoff-4
---------

signoff-4 ran at 4d9fc69. The top's setup and flat-timing rows were taken
out of the pending list in a69a54b, once the ECO's last check round had
read +0.012 ns, and the clone was brought to that commit before the top's
whole run; nothing else changed. The partition's final netlist and DEF are
byte for byte those of signoff-3. The summary of ``make signoff``::

    build_chan   pass
    dorado_chan  pass     SIGNOFF PASS dorado_chan: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    chan_mbist   FAIL     SIGNOFF FAIL dorado_chan (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    build_exc    pass     cp .../dorado_exc/eco/6_1_merged.gds .../dorado_exc/eco/6_final.gds
    floorplan    pass     Top floorplan and scan check: passed
    scan_shift   pass     tests/gate/scan_shift_tb.sv:133: $finish called at 19610000 (1ps)
    xprop        pass     registers still unknown at the end: 0
    dorado_exc   pass     SIGNOFF PASS dorado_exc: 30 passed; not applicable: lock, frozen, rebuilt, record
    exc_mbist    open     SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; ...
    mbist_gate   pass     simulation time 2103 s
    flat_timing  pass     FLAT PASS
    handoff      pass     -rw-r--r-- 1 root root 33161480 Dec 21 07:22 dorado_exc_typ.spef

The MBIST simulation's log prints ``MBIST GATE PASS cycles 20874``.
Flat timing of both netlists::

    SLACK func slow 0.012 0.000 0 0.075 0.000 0
    SLACK func fast 3.698 0.000 0 0.046 0.000 0
    SLACK shift slow 1.473 0.000 0 0.126 0.000 0
    SLACK capture fast 2.958 0.000 0 0.046 0.000 0

At slow the partitions' registers sit 0.31 to 0.50 ns ahead of the top's
mean (4.34 to 4.52 ns against 4.84 ns). The MBIST window gives 126.1 mW at
the top with 0.79% IR drop, and 26.4 mW at the partition with 0.25%.

Release runs
------------

``signoff run --release`` ran once at each level on these layouts, each with
its own output folder: the partition in signoff-3's clone, whose final
netlist and DEF are those of signoff-4, and the top in signoff-4's clone::

    SIGNOFF PASS dorado_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dorado_exc: 31 passed; not applicable: lock, frozen, rebuilt

The DRC deck's extra rule sets stay out of the top's runs (``extra_rules =
false``), and that item stays in ``signoff/pending``.
