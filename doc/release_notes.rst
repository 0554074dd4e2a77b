Dorado-EXC release notes
========================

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
