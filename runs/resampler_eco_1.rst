Resampler ECO on the partition: first layout trials
===================================================

The partition's ECO swaps the resampler on release 1.1's routed, final
database (so13, 9cf9fe0) as a scripted stage, ``flow/resampler_eco.mk`` with
the ``rs_eco_*`` scripts, which ``make eco-chan`` runs in the ECO's copy of
the sources. Every other cell stays locked. The stages are synthesis of the
patched partition, the netlist swap, placement of the new cells, scan, clock,
repair at slow and fast, global route, a judgement of timing, detailed route
with its own antenna diodes, release 1.1's ECO rounds on the extraction, GDS,
timing views and the floorplan and scan check. These trials were run by hand
from scratch copies of the sources, on copies of so13's databases, before
the stages were wired into ``make signoff``. No sign-off run was made on any
of them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - RTL, synthesis
     - stage reached
     - utilization
     - setup, slow func (ns)
     - hold (ns)
   * - chan-eco-1
     - 105 taps, plain multipliers
     - final database
     - not kept
     - -0.845 on the extraction
     -
   * - chan-eco-2
     - revision 2 (98 taps), plain multipliers
     - final database, GDS and views
     - 55.49% (final)
     - +0.368 on the extraction (global route -0.676)
     - +0.031 slow, +0.009 fast
   * - chan-eco-3
     - revision 2, Booth multipliers
     - global route
     - 54.13% (after repair)
     - -0.723 (global route)
     - +0.064
   * - chan-eco-4
     - revision 3, Booth multipliers
     - global route
     - 55.86% (after repair)
     - -1.180 (global route)
     - +0.064
   * - chan-eco-5
     - revision 4, Booth multipliers, clock leads
     - global route
     - 53.97% (after repair)
     - -0.592 (global route), +0.190 (placement)
     - +0.050
   * - chan-eco-6
     - revision 4, Booth multipliers, clock leads, reuse of the scan-enable
       and reset trees
     - final database, GDS and views; floorplan and scan check passes
     - 53.94% (final)
     - +0.262 on the extraction (global route -0.551)
     - see below

Utilization is cell area over the rows, as the floorplan check measures it
(610,858 um2 of rows, 54% = 329,863 um2). Setup on the global-route estimate
uses that estimate for the changed nets and release 1.1's extraction for the
rest. In chan-eco-2 it read 1.04 ns worse than the final extraction.

Area
----

chan-eco-2, the only trial that ran to the end before the Booth multipliers,
ended at 338,983 um2, 9,119 um2 over the ceiling. Against release 1.1 it
added 28,297 um2: the history (416 scan flops, 26,420 um2, where release 1.1
had 256), the lanes' logic, 64 queue flops, 121 product flops, 5,882 um2 of
fanout buffers on the reset, scan-enable and select nets, 2,170 um2 of setup
buffers and a gated clock tree of 1,769 um2. Three changes bring the
partition near the ceiling:

- Booth multipliers in the ECO's synthesis: 97,016 against 104,629 um2 for
  the resampler without buffers (chan-eco-3 against chan-eco-2).
- The new flops take the places on the scan-enable and reset trees that the
  old ones leave, and only the rest get new fanout buffers. In chan-eco-6,
  1,057 scan-enable and reset pins moved to the old trees' nets and 30 of
  their buffers were left without loads and removed, 532 um2 less than
  chan-eco-5 after repair.
- The coefficient registers of revision 4 take the tables off the
  multipliers' cycle, so that repair sizes up fewer cells. Its 46 registers
  cost about as much as that saved.

Timing
------

In chan-eco-3 the history's clock gate was hung on a leaf: its registers
came 0.98 ns after the others (3.039 against 2.060 ns at slow), because the
stage walked the gate up the tree one net at a time and stopped at the first
net at the fanout limit. The clock stage now chooses, from every net of the
register tree with room, the one whose arrival plus the gated tree's own
insertion delay comes nearest the target, and keeps it only if the measured
mean improves. Without a lead that put the gated registers at 2.016 ns
against 2.067 ns.

The worst path of revision 2 ran from the issue counter through the
coefficient tables (4.9 ns, most of it buffers on the counter's fanout) into
a lane's multiplier. Revision 4 fetches the coefficients a cycle ahead. Its
worst path then ran from the multiply stage's counter through the sample
selects into the multiplier. From chan-eco-5 on, those three counter
registers are clocked about 0.8 ns ahead of the mean (1.246 against
2.063 ns in chan-eco-6) and the history about 0.2 ns ahead (1.889 ns), and
the hold repair covers their short paths. The worst global-route estimate
then moved to the accumulators' saturation into ``result``.

chan-eco-6 went on through detailed route (0 violations, 41 antenna
violations mended with 41 diodes in one round, then none) and release 1.1's
ECO rounds on its extraction::

    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.262 ns.

Scan
----

The 416 gated history flops form one chain of their own, since the stitcher
keeps a clock root's flops together, and the three other chains take the
rest: 476, 477, 416 and 476 flops in chan-eco-6, 9.8% from the mean of
461.25 at the worst, against the 10% limit. Each chain still ends in its
lockup latch, and no latch sits inside a chain.

Sign-off run on chan-eco-6
--------------------------

We ran the ECO's partition configuration whole (``signoff run
signoff/dorado_chan_eco.toml``) from a scratch copy of the ECO's sources
whose build folder held chan-eco-6's final database, release 1.1's final
database as the start and the spliced synthesis. It took 16 minutes and
ended::

    SIGNOFF FAIL dorado_chan_eco (not signed off): 25 passed; failed: frozen, slack, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

Equivalence against the spliced synthesis, the RTL comparison, the locked
bench, gate simulation (24 of 24), mutants, coverage, DRC, LVS, antennas,
routing, crossings, clocks, power and IR drop passed. The failures:

- ``slack`` and the goals: -1.192 ns in func and mbist at slow, 38
  endpoints, all from ``u_resampler/multiply_cycle`` into the lanes'
  products. Release 1.1's ECO rounds, which the final stage runs, move
  register clock pins from branch nets to leaves
  (``FLW-0181 3 register clock pins moved from branch nets to leaf nets``),
  and so took the three counter registers back to a leaf at 1.848 ns. Their
  paths then also run through a ``sg13g2_nand4_1`` select with 115 fF and a
  2.06 ns slew, which those rounds did not size. Our ECO check after the same
  rounds had read +0.262 ns with the flow's SDC, which we have not yet
  reconciled with sign-off's figure.
- ``frozen`` placement: 128 cells of the start removed or moved, which the
  except list does not name (the old resampler's leaf buffers and serving
  buffers, the renumbered diodes, three resized cells).
- ``electrical`` port buffers: ``scan_in[2]`` meets logic with no buffer,
  since the history chain now starts at the port.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (so13)
     - chan-eco-6
   * - setup, func slow
     - +0.345 ns
     - -1.192 ns
   * - hold, fast and slow
     - +0.035 / +0.064 ns
     - +0.064 / +0.064 ns
   * - cells at synthesis (``synth_cells``)
     - 20,866
     - 21,357
   * - placed cells
     - 23,787
     - 24,416
   * - cell area
     - 310,685 um2
     - 329,470 um2
   * - registers
     - 1,677
     - 1,845
   * - full-load power
     - 26.44 mW
     - 25.93 mW
   * - clock network power
     - 4.69 mW
     - 4.52 mW
   * - IR drop, full load
     - 0.083%
     - 0.087%
   * - worst clock slew (typical)
     - 93.4 ps at ``u_resampler/result[8]``
     - 135.1 ps at ``u_resampler/queue[8]``
   * - clock latency (mean, slow) and port skew
     - 1.730 ns, 0.203 ns
     - 1.734 ns, 0.207 ns
   * - ``cells_added`` / ``cells_removed`` / ``cells_resized`` / ``cells_moved``
     -
     - 2,155 / 1,556 / 4,614 / 5,280

To test that cause we ran chan-eco-6's final stage again without the
``clock`` fix of release 1.1's rounds (so its three counter registers stay
on ``clknet_1_0_0_clk_regs``, at 0.959 ns), and ran sign-off's slack,
electrical and clocks checks on the result:

.. list-table::
   :header-rows: 1

   * - final stage
     - ECO check, flow SDC
     - sign-off setup, func slow
     - endpoints
   * - release 1.1's rounds whole
     - +0.262 ns
     - -1.192 ns
     - 38
   * - without the ``clock`` fix
     - +0.261 ns
     - -0.378 ns
     - 10

The worst path keeps its weak cells: four ``sg13g2_buf_1`` on the counter's
fanout (1.8 ns) and the ``sg13g2_nand4_1`` of a sample select driving 115 fF
at a 2.06 ns slew (1.78 ns), which the ECO's repair at placement estimates
did not see. The ECO's check and sign-off still differ by 0.64 ns on it with
the same clocks, and both read the 5% derate from the partition's
constraints. Clocks pass in both.

A session of our own on chan-eco-6b's final database shows where the gap
comes from. The ECO check's own extraction has the same parasitics as
sign-off's, net for net, and gives the select's net ``u_resampler/_00833_``
99 fF of wire. The two files differ in their name maps and hierarchy
divider (``/`` in the ECO's, ``|`` in sign-off's). Reading sign-off's into
the database prints 2,002 warnings of the kind::

    [WARNING STA-1650] ... net u_resampler/_00517_ not found.

although the database holds those nets under those names. The swap creates
the new module's cells and nets flat, with the hierarchy's names, after
removing the old module's hierarchy entry, and OpenSTA then looks such a
name up as a path through an instance ``u_resampler`` that no longer
exists. About 2,000 of the new module's nets are therefore timed without
their wires in every ECO session that reads a SPEF: the repair rounds and
the check, whose sessions in chan-eco-6b's final stage print the same
warning 5,005 times on the ECO's own extraction. Sign-off reads the layout its own way and sees them. The ECO's
sessions must find those nets before their figures mean anything.

The top with chan-eco-6's views, its database release 1.1's and its GDS
merged again with the new partition's (``make eco-exc``'s step), passes
slack (+0.187 ns setup at slow, +0.064 ns hold), clocks and electrical in a
run of those three checks of ``signoff/dorado_exc_eco.toml``. Merged with
release 1.1's partition GDS, the same step gives the top GDS of so13 again,
digest for digest.

What failed or was not run
--------------------------

- The three failures above, and the worst clock slew, whose register sits
  where the release 1.1 finding on clock slew says a register must not
  (record Clock slew of the partition in release 1.1).
- The partition's MBIST window and release runs, the top's whole, release
  and MBIST-window runs, and the ECO's own checks (scan shift, four-state
  reset, MBIST through the TAP, flat timing, hand-off) were not run.
- Against release 1.1's database chan-eco-6 adds 7,474 cells and removes
  6,845 (57,088 and 40,799 um2; most of the resampler's new cells share
  names with old ones and count in both). Outside the resampler it resizes
  7 cells and moves 14: the 11 antenna diodes that the swap renumbers and
  three cells that release 1.1's ECO rounds resize and legalize
  (``fanout8355``, ``u_ifft/ram1_write_data[24]``,
  ``u_mbist_collar/bist_addr[9]``). The ``[frozen]`` table's except list
  names ``u_resampler/*`` and ``rs_eco_*`` only, so these cells, and the
  repair's new cells under the tool's own names (``fanout*``, ``hold*``,
  ``rebuffer*``, the gated tree's ``clkbuf_*``), will fail it until the ECO
  gives its own cells its prefix and leaves the diodes' names alone.
- The history chain is 9.8% short of the mean, against the 10% limit, with
  no room for a change.
- The utilization leaves 394 um2 under the ceiling.
- The stages were run by hand here; ``make eco-layout`` runs the same stages
  in the copy and has not yet been run whole.
