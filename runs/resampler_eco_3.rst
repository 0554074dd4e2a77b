Resampler ECO: clock spread, the whole build and the top's ECO
================================================================

This round builds release 1.2's ECO end to end with the committed scripts
(``make eco-layout`` on so13's release 1.1 databases), adds the top's own ECO
stage, and answers a conflict that the round before did not measure: the
partition's scheduled clock skew against release 1.1's flat-timing bounds on
clock spread.

Clock spread against release 1.1's flat-timing bounds
------------------------------------------------------

``flow/scripts/flat_timing.tcl`` holds release 1.1's clock targets: the
registers of each partition copy within 0.40 ns of each other, every register
of the die within 1.20 ns, and the latest at most 5.00 ns, at slow in func.
Release 1.1's partition spans 0.368 ns (1.557 to 1.925 ns at its own clock
pin, sign-off extraction of so13). chan-eco-7l's clock stage puts the lanes'
select counter 0.74 ns ahead of the mean and the products, accumulators and
result 0.5 and 0.8 ns after it. Timed on chan-eco-7l's sign-off netlist and
extraction (slow, func SDC, arrivals midway between early and late, as flat
timing takes them), its registers span 1.737 ns: 0.979 ns at
``u_resampler/multiply_cycle[2]`` to 2.716 ns at ``u_resampler/result[24]``.
The other registers span 1.599 to 2.051 ns. So the skew that gives the
multipliers their cycle misses the 0.40 ns bound by a factor of four, and the
die's 1.20 ns with it; flat timing was not run on chan-eco-7l.

The judge stage now prints the spread of the partition's register clock
arrivals at each estimate (``CLOCK`` lines of ``judge/summary.txt``, all
registers, the resampler's and the rest), so that a trial shows it before
routing.

Three attempts without the scheduled skew
-----------------------------------------

Each ran the ECO's stages from synthesis to the global-route judgement in a
scratch copy of the ECO's sources, on so13's final partition database, with
the clock stage's gate lead of 0.3 ns and no late or early group unless the
row says so. Setup is the ECO's timing session at slow in func; the spread is
that of all partition registers at the global-route estimate; area is the
cell area after the repair stage, against the ceiling of 329,863 um2 (54% of
610,858 um2 of rows).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup, placement / global route (ns)
     - spread, global route (ns)
     - area after repair (um2)
   * - chan-eco-8a
     - the lanes' sample select registered one-hot (``multiply_select``, six
       flops beside ``multiply_cycle``), the selects' decoding out of the
       multiply cycle; no late or early group
     - +0.312 / -0.358
     - 0.370
     - 331,598 (54.28%)
   * - chan-eco-8b
     - 8a, with the select 0.15 ns early and the products 0.15 ns late
     - +0.321 / -0.334
     - not printed
     - 331,458 (54.26%)
   * - chan-eco-8c
     - 8a, with the coefficients and the select 0.14 ns early, products and
       result 0.2 ns late
     - +0.325 / -0.227
     - 0.570
     - 331,366 (54.25%)
   * - chan-eco-8d
     - 8a, with -0.10 and +0.15 ns
     - +0.321 / -0.251
     - 0.500
     - 331,453 (54.26%)
   * - chan-eco-8e
     - the sample operand registered as the coefficient is (80 flops), chosen
       a cycle ahead from the next state of the history and the queue's head;
       no late or early group
     - +0.317 / -0.261
     - 0.407
     - 339,701 (55.61%)
   * - chan-eco-9
     - the committed scripts end to end (below): select counter 0.74 ns early,
       products and accumulators 0.5 ns and the result 0.8 ns late
     - +0.247 / -0.045
     - 1.760
     - 329,005 (53.86%)

In a stand-alone synthesis of the module (Yosys ``synth -booth``, ABC with
the slow Liberty and the 9.708 ns period, ideal wires), the one-hot select
took the worst path to the products from -0.29 to +0.58 ns, for 172 um2 less
area. Both 8a and 8e pass the locked resampler bench
(``tests/bench/resampler_bench.sh``, seven cases, no mismatch).

What limits them: in 8a the worst path starts at a lane's coefficient
register clocked 0.22 ns after the product register that takes it, and 2.35
ns of it lie between the coefficient's Q and the first partial-product gate:
the Booth encoding of the coefficient and the fanout of each digit to the
sixteen bits of the sample, buffered to the fanout limit of eight. In 8c the
select's fanout to 80 AND-OR gates (three buffer levels) takes that place.
8e removes the sample side from the path, but the coefficient side stays at
-0.261 ns, and the 80 flops put the placed partition at 54.5% before repair.
With the history's 416 flops and the products' 126, the new resampler has no
register left to give up. A skew that stays within the partition's own
window (8c, 8d) gains 0.11 to 0.13 ns and already spreads the registers over
0.50 to 0.57 ns at global route.

Decision: the release keeps chan-eco-7l's scheduled skew, which meets setup
and the utilization ceiling, and lists release 1.1's flat clock-spread bounds
as a missed target in the ECO's pending list with the figures of its flat
timing run (``flat_clock_spread``). The next attempt would register the
coefficient's Booth digits (sign, one, two for each pair of bits) in place of
its bits, which takes the encoding out of the multiply cycle for about 19
flops more; it needs a multiplier written out in the RTL, since Yosys's
``booth`` pass encodes inside the module.

The whole build with the committed scripts
------------------------------------------

``make eco-layout`` ran from the repository root, with ``build/flow``
pointing at so13's release 1.1 build (chan-eco-9 for the partition, exc-eco-1
for the top). Two faults of the targets showed on the way, and both are
mended in the committed fragments:

- In the ECO's copy the results folder of the ECO is the frozen flow's
  ``CHAN_FINAL``, so ``flow/backend.mk``'s rule for its ``6_final.gds`` added
  release 1.1's routed database as a prerequisite of the ECO's final stage,
  and make stopped (``No rule to make target .../dorado_chan/route/6_final.odb``,
  seen with ``make -n`` before the run). The final stage and the views now end
  in stamps of their own (``final.done``, ``views.done``) under the ECO's
  output folder.
- The top's stage was first called without the partition's start, so that
  ``RS_ECO_INPUT`` took its default, the copy's ``CHAN_FINAL``: the ECO's own
  result, newer than the swap, which make then ran again on it and which
  stopped (``rs_eco_swap.tcl, 93 Empty command name``) after writing the start
  snapshot ``original.txt`` from the ECO's result. Every call of the fragment
  from ``flow/eco.mk`` now names release 1.1's partition as the start
  (``ECO_RS_MAKE``). The snapshot was written again from so13's partition by
  ``rs_eco_snapshot.tcl`` (the same lines as the swap writes, 23,792 cells)
  before the top's stage ran; nothing else had been written.

The scan stage now fills every chain to an equal length, the history's own
chain too: with the one-hot select of chan-eco-8a the new flops came to 1,849,
and the history chain's 416 flops alone stood 10.005% under the mean of
462.25, one flop past the 10% target (``FLW-0344``). The history's gate and
the free-running tree clock on the same edge, as release 1.1's chains that
pass between the free tree and the IFFT's gate do. chan-eco-9's chains hold
461, 462, 461 and 461 flops.

The top's ECO
-------------

The top's stage (``rs-eco-exc``) runs release 1.1's ECO rounds
(``eco_repair.tcl``, unchanged, with the fixes of the top's own ECO stage:
clock, latch, design, setup and hold at slow, hold at fast, then the check
rounds for electrical limits and setup) on release 1.1's final top database,
read with the partition's new views, through ``rs_eco_rounds.tcl``. The
snapshot of the start comes from ``rs_eco_snapshot.tcl``, and no cell of the
start moves in legalization.

On exc-eco-1 the partition's new views put each copy's registers 0.141 to
0.170 ns after the top's mean (the partition's mean latency at slow rose from
1.425 to 1.527 ns with the scheduled skew). The partition branches have no
delay cell left to give up, so the clock fix put one buffer ahead of
``clk_regs_buf``, which left the copies 0.059 to 0.088 ns behind the top's
mean; 68 drivers of macro inputs were made stronger, and 31 cells of the
start that the rounds widened went back to their own size with a buffer after
each. The first check round read no pin over the slew or capacitance limits
and setup +0.179 ns at slow, and ended the stage. The top's ``[frozen]`` table
keeps ports, pins, pin order, outline, logic and placement with no exception:
its first whole run failed only on the exception ``rs_eco_*``, which matches
no change, since an added cell is no placement change and logic allows
buffers; the table no longer holds it, and frozen alone then passes.

Sign-off and the project's checks on chan-eco-9 and exc-eco-1
--------------------------------------------------------------

Made by hand from the ECO's copy (``build/eco/src``) with its configurations,
as ``make signoff-eco`` makes them, on the layouts above:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - partition, whole (first)
     - SIGNOFF FAIL: 28 passed, ``frozen`` failed on one removed start cell,
       ``place7542`` (the buffer on the scan link from
       ``u_cell_fifo/read_word[1]`` to ``u_bank_a/u_ram1/read_data[29]``,
       which now takes a run of new flops)
     - setup +0.270 ns, hold +0.059 ns, 25.82 mW
   * - partition, frozen alone, with ``place7542`` in the except list
     - PARTIAL, frozen passes
     -
   * - partition, release
     - SIGNOFF PASS, 30 checks
     - the same; IR drop 0.087%
   * - partition, MBIST window
     - SIGNOFF PASS, 29 checks
     - 23.47 mW, IR drop 0.071%
   * - partition, whole (again)
     - SIGNOFF PASS, 29 checks
     - as the first
   * - top, whole (first)
     - SIGNOFF FAIL: 29 passed; ``frozen`` (the unmatched exception
       ``rs_eco_*``) and ``levels`` (the partition's first whole run) failed
     - setup +0.180 ns, hold +0.043 ns, 129.66 mW, IR drop 0.866%
   * - top, frozen alone without the exception
     - PARTIAL, frozen passes
     -
   * - top, whole (again)
     - SIGNOFF PASS, 31 checks
     - as the first; cells_added 68, removed, resized and moved 0
   * - top, release
     - SIGNOFF PASS, 32 checks
     - as the whole run
   * - top, MBIST window (power, ir)
     - PARTIAL, both pass, no estimate
     - 111.73 mW with the partitions' 23.47 mW each, IR drop 0.753%

The partition's sign-off counts cells_added 2,226, cells_removed 1,566,
cells_resized 4,609 and cells_moved 5,277, all under the except list; the
ECO's own record of changes against the start (``cells_*.txt``) reads 7,557
cells added and 6,854 removed by name, and no cell of the start moved. The
``rtl`` check rests 96 of 7,364 compare points, the multipliers' products, on
20,000 random cycles, as its note says.

The project's checks, run in the copy on the final databases:
``floorplan-final`` passes at both levels (utilization 53.9%, chains 461,
462, 461 and 461 flops, all 1,845 flops on a chain, hold buffers 1.77% of the
cell area); ``scan-shift`` and ``xprop`` pass (control outputs known 8 cycles
after reset, no register unknown at the end); ``mbist_gate.sh`` passes in
20,874 cycles. ``make flat-timing`` ends FLAT FAIL on five clock targets and
no endpoint:

.. code-block:: text

   mode     corner  setup WNS   setup TNS  misses   hold WNS    hold THS  misses
   func     slow        0.180       0.000       0      0.094       0.000       0
   func     fast        3.699       0.000       0      0.043       0.000       0
   mbist    slow        0.180       0.000       0      0.094       0.000       0
   mbist    fast        3.699       0.000       0      0.043       0.000       0
   shift    slow        2.089       0.000       0      0.094       0.000       0
   shift    fast        3.114       0.000       0      0.059       0.000       0
   capture  slow        2.089       0.000       0      0.094       0.000       0
   capture  fast        3.114       0.000       0      0.059       0.000       0

   target                 bound  measured  verdict
   u_chan0 skew         <= 0.40     1.738  miss
   u_chan1 skew         <= 0.40     1.738  miss
   u_chan2 skew         <= 0.40     1.738  miss
   u_chan3 skew         <= 0.40     1.738  miss
   top skew             <= 1.00     0.664  pass
   all latest           <= 5.00     4.364  pass
   all skew             <= 1.20     1.760  miss
   clock pin spread     <= 0.15     0.022  pass
   func setup WNS      >= 0.150     0.180  pass
   mbist setup WNS     >= 0.150     0.180  pass

The ECO's pending list (in ``eco/resampler.patch``) holds the row
``flat_clock_spread`` for the five misses. Not run on the ECO: the hand-off
views and their check, and ``make release-run`` from a fresh clone.
