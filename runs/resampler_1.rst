Resampler of release 1.2: filter, RTL and benches
=================================================

Release 1.2 replaces the partition's 7:4 resampler filter as an ECO on
release 1.1. The RTL, model, table generator and the resampler's own bench
are the patch ``eco/resampler.patch``, which ``make eco-src`` applies to a
copy of the sources in ``build/eco/src``, where the patched model then writes
the bench vectors. This record covers the function side, run on that copy at
the working tree of this commit. The layout ECO has its own records.

Filter
------

The first design took 15 taps a phase (105 taps, 52.5 dB). The review of the
plan (design review, E1) showed that its area left no room for the history's
clock tree under the 54% utilization ceiling, so we took 14 taps a phase
(98 taps), the shortest filter that meets both targets. The table
generator's check on each package::

    $ python3 model/gen_tables.py --check --tables <release 1.1 package>
    resampler check: 42 taps, ripple 2.375 dB (at most 0.2), images 22.38 dB (at least 50): FAIL
    $ python3 model/gen_tables.py --check
    resampler check: 98 taps, ripple 0.179 dB (at most 0.2), images 51.27 dB (at least 50): PASS

``--survey`` gives the same design at other lengths (Dorado-EXC plan,
Resampler of release 1.2). The generator also derives the lane schedule and
widths (12, 10, 8, 8 and 8 bits) and the accumulator width (29 bits) and
writes them into the package.

MER
---

``python3 model/mer_check.py`` runs the workload's four channels (64-QAM,
guard 1/32) for 8 measured symbols each through the bit-true model and the
floating-point receiver of the plan.

.. list-table::
   :header-rows: 1

   * - channel (slot)
     - release 1.1 tables
     - release 1.2 tables
     - ideal resampler, release 1.1 otherwise
   * - 0 (4)
     - 37.74 dB
     - 44.13 dB
     - 45.16 dB
   * - 1 (5)
     - 37.83 dB
     - 44.86 dB
     - 46.12 dB
   * - 2 (1)
     - 37.87 dB
     - 44.79 dB
     - 46.04 dB
   * - 3 (2)
     - 37.82 dB
     - 44.40 dB
     - 45.43 dB
   * - verdict (40 dB)
     - MER FAIL, exit 1
     - MER PASS
     - MER PASS

The receiver's floor on the exact floating-point transmitter is 285.8 dB in
every run. The ideal resampler is a 336-tap floating-point filter with its
images 118.6 dB down (``--ideal-resampler``). What holds the chain near
46 dB with it is the IFFT's rounding and leakage between neighbouring slots
through the filter bank's 18-tap prototype, each worth about 48 dB alone
(runs of the receiver with one source of error at a time, not kept as
options of the script).

Benches
-------

- ``make eco-bench``: the locked bench on the patched copy with its new
  vectors passes at both levels, 16 of 16 items on the top and 15 of 15 on
  the partition, with ``bench_out_msps`` 48.004 and ``bench_mbist_cycles``
  20,875. The copy has no locked folder beside it, so its lock item reads
  N/A. The frozen tree's own lock check covers the limits and the bench that
  the copy shares.
- ``tests/bench/resampler_bench.sh`` (``make eco-unit``): seven cases of the
  resampler alone, at the scheduler's exact strobe and tick timing, against
  the model. All pass, 8 s with the build.

  .. list-table::
     :header-rows: 1

     * - case
       - what it exercises
     * - impulse
       - isolated impulses that show every tap in order, and saturation
     * - tone
       - a 3.5 MHz tone near full scale, 333 of 2,688 components saturated
     * - saturate
       - a full-scale 1.2 MHz tone
     * - random, random_small
       - random samples over 16 and 13 bits, where rounding shows
     * - restart
       - three runs in a row, each compared with the model for its own
         samples alone, so any leak of history fails it
     * - stop_restart
       - a stop, an idle frame and a new run

  A start with a sample in the same cycle cannot occur in the partition:
  ``start`` needs ``run`` low in the cycle before, and ``play_valid`` needs
  it high two cycles before, so the first sample comes four cycles after
  the start. The bench reports an error if the two ever meet.
- Planted faults in scratch copies of the RTL, each one line, all caught:

  .. list-table::
     :header-rows: 1

     * - fault
       - cases that fail
     * - rounding constant 64 for 128
       - all seven
     * - no masking after a start (r starts at the last tap)
       - restart, stop_restart
     * - I and Q swapped in the result
       - all seven
     * - wrap in place of saturation
       - all seven
     * - alternating lanes' sum sent to I after odd cycles
       - all seven
     * - queue head taken from the second entry at every advance
       - all seven
     * - coefficient register never loaded
       - all seven

Mutants
-------

``make eco-mutants`` passes at both levels (top 424 s, partition 354 s at 4
jobs). The nine survivors are release 1.1's nine (record Mutant survivors at both
levels),
with their numbers shifted by the new draw: partition 0, 13, 14, 100 and 102,
and top 28, 93, 94 and 104. Survivor 100 is ``phase`` of the resampler never
reset. As in release 1.1 no output shows it: the history and the queue are
zero after reset, and every run begins with a start, which clears ``phase``.

Coverage
--------

``make eco-coverage`` passes at both levels: lines and branches 99.75% and
99.75% on the partition, 99.56% and 99.54% on the top (bars 90%).

RTL revisions
-------------

The RTL went through four revisions before the layout trials settled it. The
benches above were run on the last, and the first three are kept here for
their figures. Areas are the flow's own synthesis of the partition (hierarchy
kept, area script), for the resampler without ABC's buffers and before scan.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - flops
     - area (um2)
     - why it went
   * - release 1.1
     - 42 taps, one tap a cycle
     - 623
     - 83,657
     -
   * - 1
     - 105 taps, products registered
     - 775
     - not run in the flow
     - the review's area finding (E1)
   * - 2
     - 98 taps, products registered
     - 742
     - 104,629, and 97,016 with Booth multipliers
     - its worst path runs from the issue counter through the coefficient
       tables and a multiplier, -0.72 ns on the global-route estimate
   * - 3
     - coefficients fetched a cycle ahead, the three alternating lanes added
       before one register
     - 741
     - 104,005 with Booth multipliers
     - synthesis folds the three products and their sum into one operator,
       which the Booth mapping does not take, so the lanes lose it
   * - 4
     - coefficients fetched a cycle ahead, products registered
     - 791
     - 97,025 with Booth multipliers
     - kept

Revision 4 adds 46 coefficient registers and a multiply stage a cycle behind
the issue stage, whose history shift and queue pop follow the last multiply
cycle. The output still leaves two cycles after strobe m + 2.

Not run here
------------

Gate-level simulation, equivalence and every layout check wait for the
layout ECO. The locked bench, mutants and coverage above were first run on
revision 2 and then again on revision 4 (``make eco-bench eco-mutants
eco-coverage`` on the patch that 24fd6ce carries): the bench passes 16 of 16 and 15
of 15, mutants pass with the same nine survivors, and coverage reads 99.76%
and 99.75% on the partition, 99.56% and 99.55% on the top. The resampler's
bench and its seven planted faults were run on revision 4. The resampler's bench holds ``test_mode`` at 0, so the history's
clock gate in test mode is covered only by the scan checks on the layout.
