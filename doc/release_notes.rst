Dorado-EXC release notes
========================

Since release 1.1.1 (not released)
-----------------------------------

- ``make signoff`` signs off release 1.1.1 and release 1.2's ECO on it, in
  one summary whose exit status covers every level of both. Its steps form a
  graph that make runs up to four at a time (``SIGNOFF_STEPS``): the ECO's
  function checks beside the partition's build, the ECO's layout beside the
  top's, and each level's sign-off runs as soon as its layout is built.
  ``make signoff-eco`` runs the ECO's steps with the two build steps that
  they read. While the ECO's listed clock-spread miss stands
  (``flat_clock_spread`` in its pending list), its flat-timing step fails
  and ``make signoff`` exits nonzero.
- The ECO's layouts are signed off with release 1.1.1's constraints (run
  so15, ``runs/signoff_7.rst``): SIGNOFF PASS at both levels in the whole,
  release and MBIST-window runs. ``scan_en`` in flat timing: setup
  +1.163 ns at slow at ``u_chan3/u_resampler/history[219]``, 21.645 ns after
  the pin (release 1.1.1: +2.557 ns, 20.415 ns), hold +0.244 ns at fast
  (+0.245 ns). The MBIST request's five paths: +4.110 ns at slow and
  +4.564 ns at fast against 4.854 ns, as in release 1.1.1. Port skew in
  shift and capture at slow: partition 0.888 ns (the resampler's result
  registers, scheduled 0.8 ns late), top 0.542 ns, against 1.2 ns. The
  hand-off check passes on the ECO (16 of 16 sessions within 5 ps).
- One ``make release-run`` from a fresh clone with an empty build folder,
  run so16 at commit b882ffe (``runs/signoff_8.rst``), built and signed off
  both in 3 hours 38 minutes: SIGNOFF PASS at both levels for release 1.1.1
  and for the ECO, release 1.1's GDS rebuilt exactly, and every step
  passing except the ECO's flat timing on the listed clock-spread targets.
  Its figures equal so14's and so15's. Run so17, the same at commit 7cca016
  on a replaced machine (``runs/signoff_9.rst``), repeated every verdict and
  record row.
- The GDS of each level goes through a strict copy of the kit's antenna deck
  (``make antenna-gds``, in ``make signoff``), in which a diode or driver
  protects a gate only from the metal that joins it, because sign-off's
  ``check_antennas`` counts neither an SRAM's own metal nor the gates inside
  the partition. Release 1.1.1 fails it: 8 nets on SRAM inputs in the
  partition (worst ratio 244.0 against 200) and 12 at the top (worst
  2628.6, into ``u_chan1/mbist_addr[6]``, whose diode joins the pin only
  through Metal4). The ECO's rounds now give ``check_antennas`` antenna
  models of the blocks' pins, so that ``repair_antennas`` mends those nets
  (``runs/antenna_1.rst``). The ECO's partition passes the check, and its
  top misses it on two nets of its own that cross no block edge, at 202.0
  and 200.2 on Metal3, which stand in its pending list. Run so18, ``make
  signoff-eco`` on the new layouts (``runs/signoff_10.rst``), gives SIGNOFF
  PASS at both levels in the whole, release and MBIST-window runs, with the
  partition's setup at +0.253 ns (so15: +0.270 ns) and its utilization at
  53.97%, and otherwise fails only the ECO's flat timing, as before.

Release 1.1.1
-------------

Release 1.1.1 hands over the layouts of release 1.1 unchanged and times two
things that release 1.1 left untimed. The RTL, the flow, the outline, the
pins and the locked limits are release 1.1's. The figures come from one
``make signoff`` from a fresh clone with an empty build folder, run so14 at
commit 69dd13c (``runs/signoff_6.rst``). Its GDS of both levels have the
digests of release 1.1's (``make gds-check``), so the layouts, their
pictures in ``runs/`` and every layout figure are so13's.

What changed
~~~~~~~~~~~~

- ``scan_en`` is timed. In shift and capture it is no longer held by case
  analysis, so the tester's switch between the two, at most 16 ns (40% of
  the 40 ns period) into a cycle, is timed to the enable of every scan flop
  for setup and hold, at both levels and in flat timing. Release 1.1 held it
  at 1 in shift and 0 in capture, and no sign-off report had a path from it.
- MBIST_CTRL's start and four select bits, which cross into ``clk_core``
  through five synchronizers, are bounded by half a core period (4.854 ns)
  in place of the crossing's 9.708 ns, so that no select bit is caught two
  core edges after start (Dorado-EXC plan, Clocks).
- ``make flat-timing`` reports ``scan_en``'s settling time in shift and
  capture and the five request paths in func and mbist, and errs where a
  session lacks them.
- At this release ``make signoff`` signed off the released design alone,
  and ``make signoff-eco`` release 1.2's ECO on the build that it left. Since
  then ``make signoff`` runs both (Since release 1.1.1, above).
- The interface document and the integration notes settle eleven cases in
  which they were silent or disagreed, among them what clearing start does
  after a finished test, that a TMS reset leaves MBIST_CTRL alone, that
  ``jtag_trst_n`` must be asserted at power-up, which channels a test needs
  stopped, and where a frame boundary lies at the ports. The plan gives the
  resampler's and the filter bank's integer taps.

Sign-off
~~~~~~~~

so14 ran all fourteen steps and exited 0 (``build/signoff/make_status``).
Both levels give SIGNOFF PASS in all four modes in their whole runs (the
partition with 28 checks, the top with 30) and release runs (29 and 31), and
the partition in its MBIST window (28). The lock check reads N/A there,
because the fresh clone has no locked folder beside it; ``signoff lock`` in
the project passes. The project's own checks pass: floorplan and scan, scan
shift, the four-state reset check, flat timing with the release 1.1
targets, MBIST through the TAP (20,874 cycles) and the hand-off check.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1's figures come from so13 (``runs/signoff_5.rst``) and, for the
paths that it did not time, from sign-off runs of the timing group alone
with release 1.1's constraints on so14's layouts; release 1.1.1's from so14.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - sign-off slack rows that start at ``scan_en``, shift and capture,
       slow and fast: partition / top
     - none / none
     - 1,677 / 2,134 endpoints in each mode and corner
   * - ``scan_en`` setup at slow: partition / top / flat
     - not timed
     - +19.895 / +2.745 / +2.557 ns
   * - ``scan_en`` hold at fast: partition / top / flat
     - not timed
     - +0.348 / +0.329 / +0.245 ns
   * - ``scan_en`` settling at slow, flat, from the pin
     - not timed
     - 20.415 ns (earliest 0.435 ns at fast)
   * - MBIST request paths, bound / worst slack at slow
     - 9.708 / +8.964 ns
     - 4.854 / +4.110 ns
   * - setup at slow, func and mbist: partition / top / flat
     - +0.345 / +0.187 / +0.187 ns
     - the same
   * - hold, worst: partition / top / flat
     - +0.035 / +0.064 / +0.036 ns
     - the same
   * - timed endpoints: partition / top
     - 22,186 / 27,300
     - 25,540 / 31,568
   * - port skew: partition / top
     - 0.203 / 0.122 ns
     - 0.203 / 0.545 ns

The longest ``scan_en`` path runs inside each partition through a chain of
about 45 ``sg13g2_buf_1`` repeaters to the resampler's registers; it is met,
with the least margin of any ``scan_en`` path.

Hand-off changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hand-off SDCs of shift and capture leave ``scan_en`` free. The
  integration notes give the time within which it settles at every scan
  flop (Dorado-EXC integration notes, Abutment budgets).
- The views, pins, outline, supply taps and budgets are release 1.1's.

Open items
~~~~~~~~~~

- Those of release 1.1, unchanged: the top's DRC with the deck's extra rule
  sets has not been run on this layout, and the resampler's images stay in
  ``signoff/pending``; nine mutants survive; the top's setup margin rests on
  the ECO's last sizing round.
- The scan shift simulation holds ``scan_en`` at 1 throughout, so no
  simulation switches it; its switch is shown by timing alone.


Release 1.1
-----------

Release 1.1 rebuilds the clock distribution of both levels and turns what it
saves into setup margin. The clock stays at 103 MHz, and the RTL (frozen at
a299ff2), the outline, the partitions' placement, the locked limits, the
uncertainties, the derates and the exceptions are those of release 1.0.1.
The figures come from one ``make signoff`` from a fresh clone with an empty
build folder, run so13 at commit 9cf9fe0, in which all fourteen steps
passed (``runs/signoff_5.rst``). The repository carries no tags, so the
release is named by the commit that carries these notes.

What changed
~~~~~~~~~~~~

- The top's clock trunk is an H along the south corridor: a feed from
  ``clk`` to a root midway between the outer partition pins, two equal arms
  and four equal legs, so every partition clock pin sits behind the same wire
  and the same ``sg13g2_buf_16`` cells. The trunk nets are routed 0.8 um
  wide and 0.8 um apart. The top's registers take a third branch to the
  centre column, delayed to the partitions' mean insertion delay from their
  slow timing view and balanced again on the extraction in the ECO.
- ``clk_axi``'s registers are reached from the clock mux by trunk buffers,
  and the divider takes the tap that brings the AXI registers to the core's.
  The tree builder's clones of clock cells are replaced by buffers fed from
  the cell that they copy, a clone's leaves take registers within 150 um,
  and the ECO balances each clone leaf to the AXI registers' mean.
- Inside the partition, leaves are 150 um across with at most 8 sinks, the
  branches have a buffer every 200 um, and the tree builder's delay chains
  are removed. The SRAM clock pins lead the registers' mean by 0.15 ns
  through delay cells of their own, the west column has a tree of its own,
  the clock gates are moved up their trees by the tree step and left there
  by the ECO, and the scan chain end latches are fed 0.1 ns ahead of the
  mean.
- Setup is repaired to +0.2 ns after the tree at both levels, and the ECO's
  check rounds end only once the extraction meets +0.15 ns.
- The top's ECO puts ``sg13g2_buf_8`` repeaters every 400 um on a driver
  whose loads lie together more than 400 um away.
- ``make flat-timing`` holds the release 1.1 clock and setup targets (plan
  document, Clock tree) and fails when one is missed or missing; on release
  1.0.1's layouts it fails with nine targets missed.
- ``make clock-power`` gives the clock network's share of each level's
  full-load power, and ``make clock-pictures`` draws each level's clock
  tree and its layout.
- The testbench and its cases are locked with the limits, and ``signoff
  lock`` passes on them.
Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS in all four modes in their whole runs, the
partition with 29 checks and the top with 31, ``levels`` included, and in
their release runs, with 30 and 32. The partition's MBIST window gives
SIGNOFF PASS with 29, and the top's window counts each partition with that
window's 24.16 mW. ``signoff lock`` passes on the locked testbench and
limits inside each whole run. The project's own checks pass on the final
netlists and layouts: the floorplan and scan checks, scan shift through all
21 chains, the four-state reset check, flat timing with the release 1.1
targets, MBIST through the TAP in 20,874 cycles and the hand-off check
(16 of 16 sessions, every difference 0.0 ps).

Before and after
~~~~~~~~~~~~~~~~

Release 1.0.1's figures come from its run signoff-6 at 100331e
(``runs/signoff_4.rst``) and from the reading of its trees in
``runs/clock_trees_1.rst``; release 1.1's from so13. Clock arrivals are
those of the flat clock report (``make flat-timing``) at slow in mode func,
with the SRAM clock pins counted among their partition's registers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 target
     - release 1.0.1
     - release 1.1
   * - each partition's registers: arrival, spread
     - spread 0.40 ns
     - 3.987 to 4.912 ns, 0.769 ns
     - 3.112 to 3.509 ns, 0.368 ns
   * - delay cells in each partition's tree
     - each with its purpose
     - 33 delay buffers in four chains of 2 to 14 cells, all on SRAM
       branches
     - no ``delaybuf``; 13 SRAM lead cells, which clock the SRAMs 0.15 ns
       ahead of the registers' mean
   * - the top's registers: arrival, spread (``clk_axi`` and useful-skew
       cells included)
     - spread 1.00 ns
     - 4.365 to 6.704 ns, 2.339 ns
     - 3.304 to 3.969 ns, 0.664 ns
   * - every register of the die: latest, spread
     - 5.00 ns, 1.20 ns
     - 6.704 ns, 2.717 ns
     - 3.969 ns, 0.857 ns
   * - the four partition clock pins
     - within 0.15 ns
     - within 0.186 ns
     - within 0.028 ns, at 1.984 to 2.012 ns
   * - setup at slow, func and mbist: partition / top / flat
     - +0.150 ns
     - +0.055 / +0.012 / +0.012 ns
     - +0.345 / +0.187 / +0.187 ns
   * - setup at slow, shift and capture: partition / top / flat
     - positive
     - not recorded / not recorded / +1.473 ns
     - +3.374 / +2.142 / +2.114 ns
   * - hold, worst mode and corner: partition / top / flat
     - met at fast and slow
     - +0.045 / +0.075 / +0.046 ns
     - +0.035 / +0.064 / +0.036 ns (all at fast; at slow +0.064 / +0.191 /
       +0.066 ns)
   * - full-load power: partition / top with four partitions
     - not above 1.0.1's
     - 28.79 / 144.96 mW
     - 26.44 / 132.13 mW
   * - clock network in the full-load window (``make clock-power``):
       partition / the top's own
     - reported
     - 7.04 of 28.79 mW / 11.15 of 29.80 mW
     - 4.69 of 26.44 mW / 8.27 of 26.38 mW
   * - MBIST-window power: partition / top
     -
     - 26.35 / 126.15 mW
     - 24.16 / 114.46 mW
   * - IR drop, full load: partition / top
     - inside 0.6% / 1.0%
     - 0.27% / 0.92%
     - 0.083% / 0.877%
   * - IR drop, MBIST window: partition / top
     - inside 0.6% / 1.0%
     - 0.25% / 0.79%
     - 0.068% / 0.763%
   * - hold buffers: partition / top (share of cell area)
     - recorded
     - 296 / 616 (1.53% / 3.05%)
     - 208 / 362 (1.73% / 2.03%)
   * - top cells: synthesis / routed (+ antenna diodes)
     - recorded
     - 16,058 / 23,671 (+416)
     - 16,058 / 23,088 (+449)
   * - rebuffer cells in ``u_fb``: placed / routed
     - recorded
     - 491 / 343
     - 184 / 275
   * - useful skew on ``u_fb``
     - included in the top's spread
     - 42 delay cells, 76 registers
     - 43 delay cells, 76 registers
   * - clock slew at typical: partition / top
     - 150 ps
     - 45 / 107.3 ps
     - 93.4 / 89.8 ps
   * - partition's timing view, mean arrival behind the clock pin: slow /
       typical / fast
     -
     - 1.967 ns at slow
     - 1.425 / 0.917 / 0.624 ns
   * - mean clock arrival at the port registers at slow (sign-off):
       partition / top ``clk_core`` / top ``clk_axi``
     -
     - 2.24 ns / not recorded / 6.42 ns
     - 1.730 / 3.430 / 3.607 ns

The partition's hold buffers are fewer but larger than in release 1.0.1,
so their share of the area grew by 0.2 points. The partition's worst clock
slew rose from 45 to 93.4 ps with the new tree, whose cause was not traced;
the limit is 150 ps.

Hand-off changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's clock insertion delay is about 3 ns shorter: the mean arrival
  at its port registers at slow is 3.43 ns for ``clk_core`` and 3.61 ns
  for ``clk_axi``, against 6.42 ns for ``clk_axi`` in release 1.0.1, and
  the views give 3.37 ns (slow), 2.17 ns (typical) and 1.51 ns (fast)
  behind ``clk``. The chip clock tree must be balanced to these figures
  (Dorado-EXC integration notes, Abutment budgets).
- Ports, pin positions, the outline, the supply taps, the port budgets and
  the latency at the ports in cycles are those of release 1.0.1.

Open items
~~~~~~~~~~

- The top's DRC with the deck's extra rule sets has not been run on release
  1.1's layout; on release 1.0's it ran out of the machine's memory. The item
  stays in ``signoff/pending``.
- The resampler's images are unchanged (``signoff/pending``).
- Nine mutants survive the bench, the same as in release 1.0.1
  (``runs/mutants_2.rst``).
- The top's setup margin of +0.187 ns rests on the ECO's last sizing round:
  its first check round after the long-wire repeaters reads +0.015 ns.

Release 1.0.1
-------------

Release 1.0.1 hands over the layouts of release 1.0 unchanged, with a
sign-off that chip integration can repeat and read without help. The RTL,
the flow and the targets are those of 1.0. The figures come from one ``make
signoff`` from a fresh clone with an empty build folder (run signoff-6,
commit 100331e), which exited 0 with every step passing. The tag ``v1.0.1``
is on the commit that carries these notes.

What changed
~~~~~~~~~~~~

- ``make signoff`` exits 0 exactly when every step passes. A sign-off step
  passes only when it ends in the verdict it is run for (SIGNOFF PASS for a
  whole or release run, SIGNOFF PARTIAL with nothing open for a run of
  some checks), and the summary lists every step's word.
- The partition's all-macro MBIST window is a whole run under the name
  ``dorado_chan-mbist``, whose ``record`` rows hold that window's figures,
  so no whole run fails ``record``. The top's window takes the partition's
  power from it, and fails when its report calls the power an estimate.
- ``signoff run --release`` runs at both levels inside ``make signoff``, on
  the same databases, each in its own folder.
- The hand-off SDCs are plain SDC, one per level, mode and corner, written
  by ``write_sdc`` on the whole run's database. The port budgets name the
  register that sign-off took as the mean clock arrival with
  ``-reference_pin``, and nothing is sourced. ``make handoff-check`` times
  them in plain ``sta`` against the whole runs (integration notes,
  Hand-off views).
- ``make drc-extra`` runs the top's DRC with the deck's extra rule sets
  alone, and ``make gds-digest`` hashes each GDS with its write dates set
  aside.

Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS in all four modes in their whole runs, the
partition (chan-route-11) with 29 checks and the top (exc-route-11) with 31,
``levels`` included, and in their release runs, with 30 and 32. The
partition's MBIST window gives SIGNOFF PASS with 29, and the top's window
counts each partition with that window's power. The
project's own checks pass on the final netlists and layouts: the floorplan
and scan checks, scan shift through all 21 chains, the four-state reset
check, flat timing, MBIST through the TAP in 20,874 cycles and the hand-off
check. The figures equal those of release 1.0, and the GDS of both levels
agree with a rebuild of 1.0 once their write dates are set aside. signoff-6
is recorded in ``runs/signoff_4.rst``, and the earlier runs of this release
(signoff-5 at b2f6dc9, whose top MBIST step passed without the partitions'
power, and the rerun of both windows, signoff-5b) in ``runs/signoff_3.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold (ns)
     - +0.055 / +0.045
     - +0.012 / +0.075
   * - full-load power, IR drop
     - 28.8 mW, 0.27%
     - 145.0 mW, 0.92%
   * - MBIST-window power, IR drop
     - 26.35 mW, 0.25%
     - 126.15 mW, 0.79%
   * - cells placed and routed
     - 24,090
     - 24,087

Open items
~~~~~~~~~~

- The top's DRC with the deck's extra rule sets has not finished on any
  top layout. On a rebuild of the released layout the four parts that run
  together held 13 to 20 GB each within ten minutes and the 48 GB machine
  ended three of them. The item stays in ``signoff/pending``.
- The resampler's images, the 12 ps setup margin of the top and the other
  limitations of release 1.0 below are unchanged, except that the hand-off
  SDCs no longer source the sign-off installation.

Release 1.0
-----------

Release 1.0 is the first hand-over of Dorado-EXC to chip integration: the
channel partition ``dorado_chan`` and the top ``dorado_exc`` in IHP SG13G2 at
103 MHz, built from the checkout by ``make signoff`` (run signoff-4, commit
4d9fc69, with the pending list of a69a54b) and tagged ``v1.0``.

What is delivered
~~~~~~~~~~~~~~~~~

- GDS, LEF, Liberty at slow, typical and fast, the final netlist with and
  without supply pins, SPEF for each corner and an SDC for each mode, for
  both levels, from ``make handoff`` on the databases of that run. The
  integration notes (Dorado-EXC integration notes, Hand-off views) list
  every file.
- The scan chain definitions of the partition, the top and the die, as DEF
  SCANCHAINS and tables, from ``make scan-chains`` on the final netlists.
  The scan shift simulation reads them.
- The TAP instructions, data registers and the MBIST sequence, in the
  interface document (Dorado-EXC interface, TAP).

Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS in all four modes, from the same ``make
signoff`` run: the partition (chan-route-8) with 28 checks and the top
(exc-route-8) with 30, ``levels`` included. ``signoff run --release`` on the
same layouts also gives SIGNOFF PASS, with 29 checks for the partition and 31
for the top. The project's own checks pass on the final netlists and
layouts: the floorplan and scan checks, scan shift through all 21 chains,
the four-state reset check, flat timing (setup +0.012 ns at slow, hold
+0.046 ns at fast) and MBIST through the TAP in 20,874 cycles. The figures
are in the README's table and in ``runs/signoff_2.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold (ns)
     - +0.055 / +0.045
     - +0.012 / +0.075
   * - full-load power, IR drop
     - 28.8 mW, 0.27%
     - 145.0 mW, 0.92%
   * - clock latency at slow
     - 2.24 ns
     - 6.42 ns
   * - cells placed and routed
     - 24,090
     - 24,087

Open items
~~~~~~~~~~

- The top's DRC ran without the deck's extra rule sets, as a release run
  does over 10,000 cells. Those sets have not finished on any top layout,
  and the item stays in ``signoff/pending``.

Known limitations
~~~~~~~~~~~~~~~~~

- The top's setup margin is 12 ps at slow. It rests on the ECO's sizing
  rounds (``runs/exc_route_6.rst``), so a change to the top's placement
  must be signed off again before its views are used.
- The 7:4 resampler's 42-tap prototype passes 0 to 3.81 MHz with 2.37 dB of
  ripple and attenuates the interpolation images by 22.4 dB. This is a
  property of the frozen RTL's coefficients, listed in ``signoff/pending``.
- The top's hand-off SDCs source ``sdc.tcl`` of the sign-off installation for
  ``at_mean_arrival``.
- The top's port budgets count from the mean clock arrival at its port
  registers, so the chip clock tree must balance the neighbours to the
  latency given in the top's Liberty view.
