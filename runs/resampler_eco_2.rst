Resampler ECO on the partition: second round
============================================

This round answers the three failures of chan-eco-6 (record Resampler ECO on
the partition: first layout trials): setup at sign-off, ``[frozen]``
placement and the port buffer at ``scan_in[2]``, and the worst clock slew.
Every trial ran the ECO's stages (``flow/resampler_eco.mk``) from scratch
copies of the ECO's sources on copies of so13's databases, with the stage
thread counts of the fragment. Trials chan-eco-7a to chan-eco-7h and
chan-eco-7j and chan-eco-7k stopped at the global-route judgement;
chan-eco-7i and chan-eco-7l ran to GDS, views and the floorplan and scan
check.

Parasitics in the ECO's own sessions
------------------------------------

The swap now keeps the partition's module instance ``u_resampler`` and puts
the new cells into it, with a module instance of its own for the new clock
gate's ``u_history_gate``. OpenSTA finds a flat name such as
``u_resampler/_00517_`` through that instance. On chan-eco-6b's final
database, reading the ECO's own extraction left 1,001 nets unannotated
(STA-1650) with the module taken out, and none once the module instance and
its cells were put back by a script of the same kind.

The ECO's new cells are named ``*rs_eco_*`` before the final stage
(``rs_eco_names.tcl``), on the last part of the name where the cell sits in a
module, since a name such as ``rs_eco_u_bank_b/u_ram1/wire12`` is not found
through the hierarchy. In chan-eco-7i the final stage's first session had
renamed them after the extraction that the next session read, and that
session lost 568 nets' parasitics; in chan-eco-7l its sessions print 36
STA-1650 warnings in all, on nets that a session's own repair changed after
the extraction it reads, as release 1.1's rounds do.

Trials
------

Setup and hold are the ECO's timing sessions at slow and fast in func, on
the global-route estimate of the changed nets and release 1.1's extraction
for the rest. Area is the cell area after the repair stage, against the
ceiling of 329,863 um2 (54% of 610,858 um2 of rows).

.. list-table::
   :header-rows: 1

   * - trial
     - change against the trial before
     - setup, slow func (ns)
     - hold, fast (ns)
     - area after repair (um2)
   * - chan-eco-7a
     - module kept, port buffer kept, cloned leaves within the leaf reach,
       early registers on a leaf of their own (below)
     - -0.582
     - -0.020
     - 329,265
   * - chan-eco-7b
     - setup repaired to 0.6 ns at placement (0.2 before); 1.0 ns gave
       -0.391 ns and 331,094 um2
     - -0.368
     - -0.020
     - 329,486
   * - chan-eco-7c
     - margin 0.2 ns; products, accumulators and result clocked 0.35, 0.35
       and 0.6 ns late, each group under a root buffer, trees from the tree
       builder
     - -0.421
     - +0.036
     - 330,840
   * - chan-eco-7d
     - as 7c, margin 0.5 ns
     - -0.170
     - +0.037
     - 330,919
   * - chan-eco-7e
     - two groups: products with accumulators 0.5 ns, result 0.8 ns; roots
       fed from branch nets only
     - -0.262
     - +0.037
     - 331,114
   * - chan-eco-7f
     - as 7e, the tree builder's buffers sg13g2_buf_4
     - -0.191
     - +0.036
     - 330,486
   * - chan-eco-7g
     - the late groups' trees built by location (leaves of up to eight
       registers within 150 um), margin 0.3 ns
     - -0.140
     - +0.035
     - 329,499
   * - chan-eco-7h
     - as 7g, margin 0.5 ns
     - -0.091
     - +0.035
     - 329,550
   * - chan-eco-7i
     - 7h to GDS
     - -0.091
     - +0.035
     - 329,550 (330,054 final: 54.03%, over the ceiling)
   * - chan-eco-7j
     - output registers kept at the old ones' places
     - -0.240
     - +0.035
     - 329,457
   * - chan-eco-7k
     - repair without sg13g2_buf_8 and sg13g2_buf_16
     - -0.490
     - +0.035
     - 332,465
   * - chan-eco-7l
     - 7h with the ECO's own clock cells sg13g2_buf_4, the late trees'
       leaves sg13g2_buf_2, the rounds' drive buffers sg13g2_buf_4 (below)
     - -0.051
     - +0.028
     - 328,978 (329,495 final: 53.94%)

Setup at the placement estimate read +0.21 to +0.26 ns in every trial; the
global-route estimate of the same paths read 0.6 to 0.9 ns worse, ten to
twenty picoseconds a gate over about forty gates of a multiplier, with the
same capacitances, so the difference lies in the wires' resistance. A larger
repair margin at placement buys back only part of it (7b), and 1.0 ns
bought nothing more at 1,600 um2. In chan-eco-7a the lanes' product registers
were clocked about 0.3 ns early, on leaves above the mean, and their path
into the result was at -0.09 ns, while the accumulators' path into the
result had +0.95 ns. The late groups therefore take the product registers
and the accumulators 0.5 ns after the mean and the result 0.8 ns, so that
the multipliers' cycle takes time from the accumulation. The tree builder
gave those groups 67 sg13g2_buf_8 (7c, 1,580 um2); built by location, 31
buffers suffice (7g).

chan-eco-7j kept the output registers at the old ones' places beside the
port buffers, to save the 26 sg13g2_buf_8 repeaters that 7i put on their
ports' nets: the repeaters then stood on the result's nets to them, and setup
lost 0.15 ns. chan-eco-7k left sg13g2_buf_8 and sg13g2_buf_16 out of the
repair: repair_design then left -4.96 ns and the setup repair sized up
3,000 um2. Neither change was kept.

Clock
-----

- The cloned leaves of chan-eco-6 took the eight nearest waiting registers
  whatever their distance, and one such leaf, ``rs_eco_leaf_3``, clocked
  registers from x = 786 to 1,512 um, which gave the partition's worst clock
  slew (135 ps at ``u_resampler/queue[8]``). A clone now takes only
  registers within the leaf reach (150 um) of its first.
- The lanes' select counter hangs on a leaf buffer of its own,
  ``rs_eco_early_leaf``, fed from a branch net, where chan-eco-6 put the
  three registers on a branch net (the cause of release 1.1's worst clock
  slew, record Clock slew of the partition in release 1.1). The late roots
  and the history's gate are fed from branch nets too.
- In chan-eco-7l the select counter is clocked at 1.313 ns against a mean of
  2.052 ns, the history at 1.930 ns (mean of 416), the products and
  accumulators at 2.506 ns (184 registers, 2.433 to 2.572 ns) and the result
  at 2.959 ns (32 registers, one delay cell ahead of its root), the ECO's
  clock stage's estimate at placement.

Frozen placement and the port buffer
------------------------------------

- The swap keeps a buffer whose net reaches a port, and the scan stage
  starts each chain after its port's input buffer: ``input1025`` on
  ``scan_in[2]`` stays.
- The start's diodes keep their names. During the final stage's sessions
  they are renamed out of repair_antennas' name space and named back before
  each write (``rs_eco_rounds.tcl``).
- Release 1.1's ECO rounds lock only the cells whose size they keep. The
  final stage now runs them through ``rs_eco_rounds.tcl``, which keeps
  every cell of the start in place in legalization; a cell of the start that
  the rounds make wider goes back to its own size and gets a sg13g2_buf_4
  after it. In chan-eco-7i that applied to six cells, among them the three
  that chan-eco-6 moved, and without the buffer two of them then drove their
  nets over the slew limit; in chan-eco-7l to one,
  ``u_ifft/parity_pipe[2]``. Holding the start's cells dont_touch instead
  stopped the rounds (ODB-0370 in their latch fix, ODB-0368 in their macro
  input fix, RSZ-3006 in repair_design).
- chan-eco-7l against release 1.1's final database (``rs_eco_changes.tcl``):
  7,553 cells added and 6,853 removed (most of the new module's cells share
  names with old ones and count in both), 4,608 resized (one outside the
  module, ``u_control/strobe``, in place), none moved. Of the removed cells,
  145 lie outside the module: 11 diodes, 46 buffers and 13 delay cells on the
  old module's nets alone (the swap), 26 scan-enable and reset buffers that
  the new registers left without loads (the reuse of those trees), one
  buffer on a scan path between old registers (the scan stage), and 42 tree
  buffers and 6 clock loads that clocked only the old module's registers
  (the clock stage). The ``[frozen]`` table of
  ``signoff/dorado_chan_eco.toml`` names the 134 of them other than the
  diodes one by one with that reason, beside ``u_resampler/*``. A first
  version that also listed the 11 diodes and ``*rs_eco_*`` failed the check
  with 12 names that match no change: sign-off counts neither the removed
  diodes nor added cells as placement changes.

chan-eco-7l
-----------

Detailed route ended with 0 violations after one antenna round (49
violations, 49 diodes). The final stage's rounds read the ECO's own
extraction and ended::

    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.120 ns.

The floorplan and scan check passes: utilization 53.94% (368 um2 under the
ceiling), chains of 476, 477, 416 and 476 flops (9.8% from their mean), all
1,845 flops on a chain, hold buffers 1.77% of the cell area.

A whole sign-off run of ``signoff/dorado_chan_eco.toml`` on chan-eco-7l, from
a scratch copy of the ECO's sources whose build folder held its final
database, release 1.1's final database as the start and the spliced
synthesis, took 15 minutes and ended::

    SIGNOFF FAIL dorado_chan_eco (not signed off): 27 passed; failed: frozen, goals, record; not applicable: lock, rebuilt, levels, faults

- ``slack`` passes in every mode and corner; setup in func and mbist at slow
  is +0.120 ns (``setup_slack_ns`` 0.11989), the figure that the final
  stage's own check printed, and hold +0.059 ns. The goals of +0.15 ns fail
  by 0.030 ns.
- ``frozen`` failed on 12 except names that match no change: the 11 diodes
  and ``*rs_eco_*``. With them taken out of the table, a run of that check
  alone (``--only frozen``) passes: 6 of 6 items, 6,842 changes allowed.
- ``record`` is an error because the scratch run was made without
  ``--record``.
- Passed: design, size, structure, placement, equiv, antenna, grid, bench
  (15 of 15), crossings, parasitics, corners, electrical, constrained,
  clocks, macros, sdc, exceptions, coverage, power (25.79 mW), gatesim (24 of
  24), routing, ir, rtl, lvs, mutants, drc.
- The worst clock slew is 131.3 ps (limit 150 ps) at
  ``u_resampler/g_lane[2].lane_product[0]``, on a sg13g2_buf_2 leaf of the
  late tree, the size taken for the ceiling on utilization; a sg13g2_buf_4
  there would cost about 146 um2 for the 27 leaves. The shift-mode port skew
  is 0.881 ns (limit 1.2 ns), at the result registers clocked 0.8 ns late.
- The cell area is 329,495 um2; registers 1,845.

chan-eco-7m
-----------

chan-eco-7m runs chan-eco-7l's final stage again with release 1.1's check
rounds sizing cells for setup on each extraction as well (``electrical
setup``, as the top's rounds do; ``RS_ECO_CHECK_FIXES``). The rounds ended::

    [INFO FLW-0198] ECO check at slow: 3 pins over the slew or capacitance limits rs_eco_wire8956/X {u_fifo_ram/u_macro/A_DIN[19]} {u_fifo_ram/u_macro/A_DIN[27]}, worst setup slack 0.120 ns.
    [INFO FLW-0198] ECO check at slow: 1 pins over the slew or capacitance limits {u_fifo_ram/u_macro/A_ADDR[4]}, worst setup slack 0.242 ns.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.274 ns.

The floorplan and scan check passes (utilization 53.94%, 345 um2 under the
ceiling; chains as in chan-eco-7l), and none of the start's cells moved.
A run of ``signoff run signoff/dorado_chan_eco.toml --only
slack,goals,electrical,clocks,frozen,equiv`` on it ended::

    SIGNOFF FAIL dorado_chan_eco (not signed off): 5 passed; failed: goals; not run: ...

``equiv``, ``frozen`` (6 of 6), ``electrical`` (37 of 37), ``slack`` (84 of
84) and ``clocks`` (20 of 20) pass; setup is +0.274 ns in func and mbist at
slow (``setup_slack_ns`` 0.27411) and hold +0.059 ns at fast, and the two
setup goals pass. The goals' third item, the die area, is an error there only
because that partial run measures no die area. Sign-off's own change figures:
``cells_added`` 2,225, ``cells_removed`` 1,565, ``cells_resized`` 4,608,
``cells_moved`` 5,277 (it pairs the new module's cells with old ones of the
same name, most of them in the module). The worst clock slew is unchanged,
131.3 ps. chan-eco-7m's whole, release and MBIST-window runs were not made.

The top on chan-eco-7l's views
------------------------------

The top's database of release 1.1 with its GDS merged again with
chan-eco-7l's (the step of ``make eco-exc``, run by hand in the scratch copy,
exit status 0), checked by ``signoff run signoff/dorado_exc_eco.toml --only
slack,clocks,electrical,frozen``:

- ``slack`` passes: setup +0.187 ns and hold +0.064 ns, the partition timed
  through its new Liberty views.
- ``clocks`` passes (38 of 38).
- ``electrical`` fails at slow in every mode: 8 pins over the slew limit,
  worst ``u_mbist/fail_collected[17]/SCE`` and ``u_sched/ready_seen[2]/SCE``
  at 2.876 ns against 2.507 ns. These are the top's own scan-enable loads.
  The partition's split buffer for the new registers' scan enable,
  ``rs_eco_split_1`` (a sg13g2_buf_8), stood on the ``scan_en`` port's net
  beside the start's port buffer ``input1022``, so each of the four
  partitions' ``scan_en`` pins carried the input of a sg13g2_buf_8 more. The
  repair stage now hangs a split buffer on a port's net behind the start's
  port buffer. Run through the repair stage alone on chan-eco-7l's clock
  stage (chan-eco-7n), it put ``rs_eco_split_1`` on ``net1021`` behind
  ``input1022``, which the repair sized to sg13g2_buf_2 in place; cell area
  329,005 um2 after repair (27 um2 more). chan-eco-7n was not routed, and the
  top was not checked with it.
- ``frozen`` is an error: ``frozen.start is the final layout itself``. The
  merge step leaves release 1.1's top database as it is, so the start and
  the final layout are the same database; the scratch copy also linked its
  start to that very file. The top's ``[frozen]`` table therefore cannot be
  judged while the top's ECO changes nothing but the merged GDS. This is
  open: either the top's ECO runs release 1.1's rounds on the new views
  (which the new partition's port loads, above, may need anyway), or the
  table is written for what does change.

What was not run
----------------

- chan-eco-7m has had no whole run, and chan-eco-7n (the scan-enable split
  behind the port buffer, which the committed scripts now make) stops after
  the repair stage; the committed scripts' full sequence (chan-eco-7m's
  settings with chan-eco-7n's split) has not been run end to end.
- The partition's MBIST window and release runs, the top's whole, release
  and MBIST-window runs on chan-eco-7l's views, and the ECO's own checks
  (scan shift, four-state reset, MBIST through the TAP, flat timing,
  hand-off) were not run on this trial.
- No ``make release-run`` was made, so no record quotes its exit status yet.
- The stages ran by hand on scratch copies; ``make eco-layout`` runs the same
  stages in the ECO's copy and has not been run whole with these scripts.
