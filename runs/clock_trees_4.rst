make signoff with the new trees at both levels
==============================================

Two more runs of ``make signoff`` from a fresh clone, so10 at 6e1e1cf and
so11 at 99412fa, and three trials of the top alone, exc-route-13t, 13u and
13v. so11 is the
first run in which the top's tree step, routing and ECO finish with the new
trunk on the new partition views, and every step of ``make signoff`` passes
but the top's whole and release runs, which fail one check, ``electrical``.
Its flat clock report meets every release 1.1 target. The figures below come
from so11 unless a line names another run.

so10: the top's tree step stops again
-------------------------------------

so10 built and signed off the partition as so9 did, and its top stopped in
the tree step with the same message as so9's, although the lag is now
measured after a full recompute of delays (2986c58)::

    [INFO FLW-0167] AXI clock: lag 2.328 ns, divider fed from clk_trunk_east_0, lag now -0.135 ns.
    [INFO FLW-0171] clk_axi_source_buf: 1 x sg13g2_buf_2, gap 0.135 to 0.306 ns.
    [ERROR FLW-0166] Delay cells on clk_axi_source_buf do not move its arrival.

The gap grew. The tree step was run again on so10's placed top with the
arrivals printed: the buffer ahead of ``clk_axi_source_buf`` took the
divider's clock pin from 1.922 ns to 1.751 ns and its Q from 2.226 to
2.047 ns. ``clk_axi_source_buf`` stands beside the divider at the end of a
long wire from the trunk's east arm, and the small buffer ahead of it gives
it a sharp input edge, which saves more than the buffer costs. The measure
was right; the step's rule that a round must move the arrival was not. From
99412fa a round that does not move it is followed by one more, and two in a
row stop the step. Run again, the step closed the lag in three more
rounds::

    [INFO FLW-0171] clk_axi_source_buf: 1 x sg13g2_buf_2, gap 0.135 to 0.306 ns.
    [INFO FLW-0171] clk_axi_source_buf: 1 x sg13g2_buf_2, gap 0.306 to 0.213 ns.
    [INFO FLW-0171] clk_axi_source_buf: 2 x sg13g2_buf_2, gap 0.213 to 0.026 ns.
    [INFO FLW-0167] AXI clock: lag -0.026 ns after the divider's delay cells.

so11 at 99412fa
---------------

Steps of ``make signoff`` (summary of the run)::

    build_chan    pass
    dorado_chan   pass  SIGNOFF PASS dorado_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    chan_mbist    pass  SIGNOFF PASS dorado_chan-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    build_exc     pass
    floorplan     pass  Top floorplan and scan check: passed
    scan_shift    pass
    xprop         pass  registers still unknown at the end: 0
    chan_release  pass  SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exc_mbist     pass  SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; ...
    dorado_exc    FAIL  SIGNOFF FAIL dorado_exc (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, record
    mbist_gate    pass
    exc_release   FAIL  SIGNOFF FAIL dorado_exc (not signed off): 31 passed; failed: electrical; not applicable: frozen, rebuilt
    flat_timing   pass  FLAT PASS
    handoff       pass

``make`` exited 2. The partition is the one of so9, with equal figures.

The top's tree step
~~~~~~~~~~~~~~~~~~~

The trunk and the balance came out as in so9, with the AXI lag closed as
above::

    [INFO FLW-0160] Clock trunk: 14 buffers, feed from the west pin at 82.7 um to the root at 2929.4 um, arms to 854.6 and 5004.2 um, top branch to 3685.0 um.
    [INFO FLW-0171] clk_regs_buf: 1 x sg13g2_dlygate4sd3_1, gap 1.122 to 0.450 ns.
    [INFO FLW-0171] clkbuf_0_net154: 1 x sg13g2_dlygate4sd3_1, gap 1.227 to 0.543 ns.
    [INFO FLW-0164] Clock balance: 17 delay cells, top registers at 4.242 ns, partition latency 1.425 ns.
    [INFO FLW-0165] u_chan0 clock pin at 2.848 ns, its registers at about 4.273 ns.
    [INFO FLW-0165] u_chan3 clock pin at 2.940 ns, its registers at about 4.365 ns.
    [INFO FLW-0213] Before useful skew: worst setup slack -0.224 ns at the registers' inputs, 1.209 ns from their outputs.
    [INFO FLW-0211] 76 registers clocked later through 43 delay cells (sg13g2_dlygate4sd3_1).
    [INFO FLW-0213] After useful skew: worst setup slack 0.323 ns at the registers' inputs, 0.600 ns from their outputs.
    [INFO FLW-0151] Hold buffers 5030 um2 of 345997 um2 of cells (1.5%).
    [INFO FLW-0152] After the tree, slow: setup WNS 0.015 ns, TNS 0.000 ns, hold WNS 0.108 ns.

These arrivals are the wire estimate's. The extraction puts the partition
pins about 0.9 ns earlier (below). The 17 delay cells are the six ahead of
``clk_regs_buf`` and the seven ahead of the second register root
``clkbuf_0_net154``, which hold the top's registers back to the partitions'
registers, and the four ahead of the AXI divider. The fast corner's hold of
-0.726 ns in the last line is the known reading of a session with both
corners loaded (``constraints/dorado_exc/flow.sdc``); the ECO and sign-off
time one corner a session.

The top's ECO and its electrical miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's three check rounds did not end clean::

    [INFO FLW-0198] ECO check at slow: 2 pins over the slew or capacitance limits partition_diode_5/A partition_diode_9/A, worst setup slack 0.260 ns.
    [INFO FLW-0198] ECO check at slow: 13 pins over the slew or capacitance limits partition_diode_0/A ... wire18086/X wire18087/X wire18088/X wire18089/X, worst setup slack 0.259 ns.
    [INFO FLW-0198] ECO check at slow: 5 pins over the slew or capacitance limits wire18094/X wire18095/X wire18096/X wire18097/X wire18098/X, worst setup slack 0.260 ns.
    ECO: pins over the slew or capacitance limits, or setup missed, after rounds 1 2 3

and sign-off failed the same nets in every mode::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst partition_diode_5/A 2.899 ns (at most 2.507), wire18100/X 2.856 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire18100/X 454.8 fF (at most 300), wire18099/X 394.4 fF (at most 300)

The nets are configuration inputs of ``u_chan0`` (``cfg_hierarchy[1]``,
``sync_swap`` and their neighbours), driven from the centre column 1.8 mm
east of the pins. The Liberty capacitance limit is 0.3 pF for every cell
size, so no stronger driver repairs them, and repair_design, judging the
pieces it makes by its own wire estimate, split each net once per round:
after three rounds ``wire18100``, a ``sg13g2_buf_1``, drove 1.0 mm of wire
and 455 fF. Every other check of both sign-off runs passed.

Timing, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (slow unless named)
     - release 1.0.1
     - so11
   * - setup, func and mbist: partition / top / flat
     - +0.055 / +0.012 / +0.012 ns
     - +0.345 / +0.260 / +0.260 ns
   * - setup, shift and capture, flat
     - +1.473 ns
     - +2.225 ns
   * - hold, worst mode and corner: partition / top / flat
     - +0.045 / +0.075 / +0.046 ns
     - +0.035 / +0.048 / +0.036 ns (top and flat at fast)
   * - full-load power: partition / top with four partitions
     - 28.79 / 144.96 mW
     - 26.44 / 132.07 mW
   * - clock network in the full-load window: partition / top's own
     - 7.04 of 28.79 mW / 10.50 of 29.80 mW
     - 4.69 of 26.44 mW / 8.24 of 26.32 mW
   * - MBIST-window power: partition
     - 26.35 mW
     - 24.16 mW
   * - IR drop, full load: partition / top
     - 0.27% / 0.92%
     - 0.083% / 0.87%
   * - clock slew, worst: partition / top (typical)
     - 45 / 107 ps
     - 93 / 147 ps (at most 150)

The top's worst setup path is ``u_fb/lane_offset[1]`` to
``u_fb/partial_sum[120]``, and its worst hold ``u_sched/cell_error_event[1]``
to ``u_regs/cell_error[1]`` at fast. The clock power is ``make
clock-power`` on each level's whole run: every cell that drives a clock net,
with its internal power and its net's switching power.

Flat clock report (``make flat-timing``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    clk_core insertion delay at slow (ns)
    group    registers      min     mean      max     skew
    top           2136    3.032    3.373    3.901    0.869
    u_chan0       1691    3.129    3.302    3.497    0.368
    u_chan1       1691    3.121    3.294    3.490    0.368
    u_chan2       1691    2.990    3.163    3.358    0.368
    u_chan3       1691    3.001    3.173    3.369    0.368
    all           8900    2.990    3.267    3.901    0.911
    clock source u_clocks/clk_half$_DFF_PN0_/CLK at 1.278, in no group

    clk_core at each partition clock pin (ns, at the cells that the pin drives)
    u_chan0  2.001 2.001
    u_chan1  1.993 1.993
    u_chan2  1.862 1.862
    u_chan3  1.873 1.873

    target                 bound  measured  verdict
    u_chan0 skew         <= 0.40     0.368  pass
    top skew             <= 1.00     0.869  pass
    all latest           <= 5.00     3.901  pass
    all skew             <= 1.20     0.911  pass
    clock pin spread     <= 0.15     0.139  pass
    func setup WNS      >= 0.150     0.260  pass
    mbist setup WNS     >= 0.150     0.260  pass
    FLAT PASS

At fast the groups lie from 1.310 to 1.733 ns, the die's spread 0.423 ns.
Against release 1.0.1 (``clock_trees_1.rst``): each partition's registers
from 4.0 to 4.9 ns with a spread of 0.77 ns, the top's from 4.37 to 6.70 ns
with 2.34 ns, the die's spread 2.72 ns. The partition's mean insertion
delay, which its Liberty view gives, is 1.425 ns at slow, 0.917 ns typical
and 0.624 ns fast, against 2.24 ns at slow. The clock pin spread, 0.139 ns
against the 0.15 ns bound, comes from the trunk's two arms, whose legs
reach ``u_chan0`` and ``u_chan1`` 0.13 ns later than ``u_chan2`` and
``u_chan3``.

``make clock-pictures`` on so11's whole runs drew each level's tree and
its clock nets: ``dorado_chan_clock_tree.png``, ``dorado_exc_clock_tree.png``
and the ``_clock_layout`` pictures beside them, with release 1.0.1's in the
files named ``_1.0.1``.

Counts
~~~~~~

Standard cells count every instance but fill, decap, tap and antenna diode
cells; the counts come from the flow's databases of so11.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0.1
     - so11
   * - top cells: synthesis / placed / routed (+ diodes)
     - 16,058 / not counted / 23,671 (+416)
     - 16,058 / 21,482 / 22,888 (+444)
   * - partition cells: synthesis / routed (+ diodes)
     - 20,866 / 24,090 in all
     - 20,866 / 23,705 (+82)
   * - hold buffers (cells named ``hold``): partition / top
     - 296 / 616
     - 208 / 361
   * - hold buffer share of cell area (own floorplan checks): partition / top
     - 1.53% / 3.05%
     - 1.73% / 2.01%
   * - rebuffer cells in ``u_fb``: placed / routed
     - 491 / 343
     - 184 / 263
   * - useful-skew cells on ``u_fb``
     - 42 delay cells, 76 registers
     - 43 delay cells, 76 registers

The hold buffers of the partition are fewer but larger than in release
1.0.1, so their share of the area grew by 0.2 points.

The long-wire repair, exc-route-13t
-----------------------------------

A trial in a folder of its own, from so10's placed top: the tree step of
99412fa (with the arrivals printed), routing and the ECO. Its tree step,
routing and first ECO logged the same figures as so11's, and its ECO ended
with the same five pins over the limits. Commit a163ef3 gives the top's ECO
a repeater step: a driver over the limits, or a driver of a macro or
partition input over 0.5 ns of slew, whose loads lie together more than
400 um away gets a ``sg13g2_buf_8`` every 400 um on the line to them. On
exc-route-13t's routed top the ECO with it logged::

    [INFO FLW-0217] place15834: 8 repeaters over 3584 um to 2 loads.
    [INFO FLW-0217] place16738: 4 repeaters over 1654 um to 2 loads.
    [INFO FLW-0188] 140 drivers of macro inputs made stronger.
    [INFO FLW-0184] ECO at slow, max: worst slack 0.244 ns.
    [INFO FLW-0184] ECO at fast, min: worst slack 0.070 ns.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.260 ns.

with 33 drivers given 3 to 9 repeaters each, 211 macro-input drivers made
stronger before and 140 now, and the first check round clean. The
partition's ECO does not use the step (``ECO_REPEATER_SPACING`` is set for
the top alone).

The top's whole sign-off run on that database passed ``electrical`` (37 of
37) and ``slack`` (84 of 84), and failed ``clocks`` in all four modes::

    fail slew/func/typ_1p20V_25C: 158.09 ps (at most 150), u_regs/s_axil_bresp[1]$_DFFE_PN0P_/CLK; 1 of 2203 pins over

In so11 the same pin had 146.84 ps, the worst clock slew of the top. Its net,
``clk_clone_leaf_22182_net``, is a leaf that the tree step made for the
clone branch near the west edge: one ``sg13g2_buf_8`` at x = 433 um for the
AXI registers ``s_axil_arready`` and ``s_axil_rvalid`` at 216 and 225 um and
``s_axil_bresp[1]`` at 857 um, since the step grouped a clone's registers
by count alone. The run's ``lvs`` could not judge the partition (its report
was copied from so11 and does not name this folder's partition files), and
its power counted the partitions as Liberty estimates, so neither is a
figure of this trial. The run was stopped after ``lvs``.

exc-route-13u: leaves by distance
---------------------------------

Commit 9feb588 gives each register group of a clone branch its own leaf
only within 150 um of the group's first register. The same folder ran the
top again from the tree step with it (``flow-exc-route`` from its placed
database, routing, the ECO), and then ``signoff run --only
electrical,clocks,slack,power,ir``::

    [INFO FLW-0197] clk_clone_buf_22177: 3 registers and 1 other loads behind 3 leaf buffers.
    [INFO FLW-0167] AXI clock: lag 2.422 ns, divider fed from clk_trunk_feed_3, lag now -0.213 ns.
    [INFO FLW-0167] AXI clock: lag -0.028 ns after the divider's delay cells.
    [INFO FLW-0165] u_chan0 clock pin at 2.900 ns, its registers at about 4.325 ns.
    [INFO FLW-0165] u_chan3 clock pin at 2.917 ns, its registers at about 4.342 ns.
    [INFO FLW-0198] ECO check at slow: 0 pins over the slew or capacitance limits , worst setup slack 0.130 ns.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.193 ns.

    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    FAIL  clocks       36 of 38 items passed
            fail port_skew/func/slow_1p08V_125C/clk_axi: 0.66427 ns (at most 0.58248), u_regs/s_axil_bresp[1]$_DFFE_PN0P_/CLK at 2.921, mean 3.585; 3 of 104 port registers over
            fail port_skew/mbist/slow_1p08V_125C/clk_axi: 0.66427 ns (at most 0.58248), u_regs/s_axil_bresp[1]$_DFFE_PN0P_/CLK at 2.921, mean 3.585; 3 of 104 port registers over

Setup is +0.193 ns at slow (``u_fb/lane_offset[1]`` to
``u_fb/partial_sum[120]``), hold +0.057 ns at fast, and the worst clock slew
89.6 ps, from 147 ps in so11. The clock slew is repaired, and the three AXI
registers of the clone branch now sit 0.66 ns ahead of the AXI registers'
mean, against 0.58 ns allowed: ``s_axil_bresp[1]``, alone on its leaf, at
2.921 ns. In so11 the same register was already the earliest, at 3.032 ns
against a mean of 3.59 ns, 0.559 ns ahead. The tree step balances the clone
branch as a whole against the rest of its tree on the wire estimate
(FLW-0199), and the ECO balances the AXI registers only in their mean
(FLW-0214), so no step holds this branch on the extraction.

exc-route-13v: clone leaves balanced in the ECO
-----------------------------------------------

Commit 3d69882 gives the ECO a step that puts buffers ahead of each clone
leaf whose AXI registers lead the AXI registers' mean on the extraction.
On exc-route-13u's routed top, the ECO with it logged::

    [INFO FLW-0214] AXI registers 0.096 ns against the top's mean, now -0.004 ns (-0.004 ns by the divider's clock pin), 0 buffers added.
    [INFO FLW-0218] clk_clone_leaf_22182: 2 AXI registers 0.667 ns ahead of the AXI mean, now 0.033 ns, 7 buffers added.
    [INFO FLW-0218] clk_clone_leaf_22183: 1 AXI registers 0.680 ns ahead of the AXI mean, now 0.043 ns, 7 buffers added.
    [INFO FLW-0198] ECO check at slow: 2 pins over the slew or capacitance limits place14613/A wire17948/X, worst setup slack 0.015 ns.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.187 ns.

and ``signoff run --only electrical,clocks,slack`` on it::

    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       38 of 38 items passed

with setup +0.187 ns at slow in func and mbist, hold +0.064 ns at fast, the
AXI port skew 0.154 ns (at most 0.582) and the worst clock slew 89.8 ps. The
first check round read setup +0.015 ns and repaired it to +0.187 ns. Only
these three checks were run: the whole sign-off, flat timing and the other
steps of ``make signoff`` have not been run on this top.

What follows
------------

One ``make signoff`` from a fresh clone at the commit that carries this
record, to judge every check and target at once. so12, started at a163ef3,
was stopped once exc-route-13t showed the clock slew miss.

so13 ran it at 9cf9fe0, which changes only the README after this record, and
passed every step (``runs/signoff_5.rst``).
