Mutant survivors at both levels
===============================

We ran ``signoff run --only mutants`` on ``dorado_chan`` and ``dorado_exc``
at 8345788 with the bench as released. Both levels pass their bars, and
nine mutants survive, five in the partition run (drawn in ``u_chan0``) and
four in the top run::

    dorado_chan  pass all     | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    dorado_chan  pass control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    dorado_exc   pass all     | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    dorado_exc   pass control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The proof that would replace an equivalent mutant did not finish on either
level, so every survivor was worked by hand against the RTL and the
interface note. The bench sees only the top ports, and the partition mutants
are judged there too. For each survivor we looked for a run that reaches the
changed register with a value that differs, and for a path from it to a port
that the bench checks. None of the nine has both, as listed below. Eight
change no port under any input that the interface note allows, and the
ninth differs only where the note states no rule. No test was added, and
the bench and its vectors are unchanged.

Why no port test reaches them
-----------------------------

Never-reset registers. A mutant that drops a reset keeps the old value (or
the random start value of the run) through a reset, as in the core reset
in the middle of traffic of the ``reset_core`` run. Each of these registers
is overwritten or ignored before its value can reach a port:

- ``u_playout.next_position`` feeds only the play read address and the
  parity of the sample select. Both are used only while ``playing`` is set,
  which is reset, and ``playing`` is set only at a symbol boundary, which
  forces the position to 0.
- ``u_resampler.phase`` is cleared by the channel start. Between a reset and
  the next start the sample history holds zeros (it is reset, and the
  playout gives no sample while the channel is stopped), so every product
  is zero whatever phase selects.
- ``u_control.stat_ready`` is cleared on the first clock after the release,
  since the channel is stopped. The scheduler samples it into
  ``ready_seen``, but uses that only at a symbol boundary of a running
  channel, and no channel can start before the next frame boundary.
- ``u_reset_sync.first_stage`` releases the partition one cycle before the
  top. The top holds every partition input at its reset value during that
  cycle, and the cell input registers only copy the stream pins while
  ``tready`` is low and nothing is taken, so the partition state is the
  same one cycle later. The plan already allows partitions to leave reset
  one cycle apart.

Reads that no output uses. ``!start`` stuck at 1 in the mapper's
``cell_read_en`` adds one FIFO read in the cycle that a channel stops in the
middle of its walk. The mapper clears its pipeline on the same stop and the
FIFO clears its pointers, so the word is never mapped. In the top run
``!play_parity`` stuck at 1 in ``chan_bank_set`` reads macro 0 of the play
set along with every read of macro 1. The playout takes the data of macro 1
for that sample, and the play set has no writes, so no collision arises.
Both are of the kind that sign-off's rule sets aside without proof, but
the rule did not take them here. Its help notes that the analysis may not
finish on a large design.

States that cannot be reached. Two FIFO mutants change a term that the rest
of the state makes constant:

- ``read_parity`` never toggling (the partition run, line 168) lets the read
  pointer ``read_word`` follow odd symbols too. ``read_word`` only limits an
  odd symbol's writes while an earlier symbol is held, and that held symbol
  is then always the even one being read, for which both versions track the
  pointer alike. A symbol release sets it to 0 in both.
- ``room_even`` stuck at 1 while discarding (the top run, line 204). An even
  symbol is stored only when no earlier symbol is held, which the FIFO
  asserts on every cell, and no symbol can be committed while the rest of a
  dropped one is discarded. So ``room_even`` is always 1 during an even
  discard.

We backed the two FIFO claims in a scratch copy that was not committed. Two
assertions were added to ``chan_cell_fifo``: no even discard while a symbol
is held, and no odd symbol written while an odd symbol is held. All 15 bench
items of the partition passed with them. With only the first half of each
condition asserted, the ``misalign`` run fails on an even discard and eight
runs fail on an odd write with a held symbol, so both states are reached and
the assertions are not vacuous.

A rule the interface note leaves open. ``smp_valid`` stuck at 1 in the
filter bank's ``sample_live`` makes a channel's sample count from its
``running`` bit of the cycle before each frame, instead of its bit at the
last ``smp_valid``. A start always falls on a frame boundary of the sample
clocks, at the same place in the strobe pattern, so both versions zero the
same frames (the restart checks of the traffic runs see this). They differ
only at a stop that lands between a channel's ``smp_valid`` and the next
frame start, where the RTL still passes the last sample computed before the
stop and the mutant gives zero. The interface note says a stopped channel
plays zeros and stops at once, but gives no cycle for its last sample, so
either behaviour meets it. A test would need that rule in the interface
note first.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - mutant
     - change
     - test that kills it, or why none can
   * - partition
     - 0
     - ``chan_mapper.sv:281``, ``!start`` stuck at 1 in ``cell_read_en``
     - none, the extra FIFO read at a stop is never mapped
   * - partition
     - 13
     - ``chan_playout.sv:42``, ``next_position`` never reset
     - none, used only while playing, and a boundary sets it to 0 first
   * - partition
     - 14
     - ``cell_reset_sync.sv:12``, ``first_stage`` never reset
     - none, one cycle earlier release with every input idle
   * - partition
     - 100
     - ``chan_resampler.sv:54``, ``phase`` never reset
     - none, the history is zero until the start clears it
   * - partition
     - 101
     - ``chan_cell_fifo.sv:168``, ``read_parity`` never toggles
     - none, ``read_word`` differs only while no odd symbol is written
   * - top
     - 27
     - ``chan_bank_set.sv:66``, ``!play_parity`` stuck at 1 in
       ``ram0_read_en`` of ``u_chan0.u_bank_b``
     - none, the extra read of the play set is never selected
   * - top
     - 94
     - ``chan_control.sv:107``, ``stat_ready`` of ``u_chan1`` never reset
     - none, cleared on the first clock after the release
   * - top
     - 95
     - ``chan_cell_fifo.sv:204``, ``room_even`` of ``u_chan2`` stuck at 1
       in ``room``
     - none, ``room_even`` is 1 in every even discard
   * - top
     - 105
     - ``exc_synth_fb.sv:57``, ``smp_valid`` of channel 2 stuck at 1 in
       ``sample_live``
     - none while the interface note gives no last sample at a stop

.. list-table::
   :header-rows: 1

   * - level
     - set
     - bar
     - before
     - after
   * - partition
     - all
     - 85%
     - 90% (27 of 30)
     - 90% (27 of 30), unchanged
   * - partition
     - control
     - 70%
     - 90% (18 of 20)
     - 90% (18 of 20), unchanged
   * - top
     - all
     - 85%
     - 97% (29 of 30)
     - unchanged
   * - top
     - control
     - 70%
     - 85% (17 of 20)
     - unchanged

Not checked
-----------

- The reasons above are worked by hand from the RTL. No formal proof of any
  of them has run, since sign-off's own proof timed out on each.
- The stop timing of ``sample_live`` stays untested until the interface
  note states which sample is the last one of a stopped channel.
- The bench is unchanged. ``--only lock,design,bench`` passes at both
  levels (15 of 15 and 16 of 16 items). The twelve runs take 32.1 s of
  simulation together in the partition's check and 30.9 s in the top's,
  of which ``cfg_change`` takes 22.2 s and 20.5 s. Coverage passes at
  both levels as before: lines 99.7% and branches 99.7% in the partition,
  lines 99.6% and branches 99.5% in the top.
