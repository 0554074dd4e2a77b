make signoff at 9cf9fe0 for release 1.1
=======================================

so13 is one ``make signoff`` from a fresh clone at 9cf9fe0, with an empty
build folder, started at 23:59 on 2026-12-22 and ended at 02:10 the next day
(2 hours 11 minutes). It is the first run of the whole flow with the release
1.1 clock trees and every repair since so11 (``runs/clock_trees_4.rst``): the
long-wire repeaters of the top's ECO (a163ef3), the clone leaves by distance
(9feb588) and their balance in the ECO (3d69882). No other run shared the
machine while it built and signed off; the pictures and counts below were
made in the clone after it ended. The clone's ``git status`` was empty when
the run started (``build/signoff/make/changes``); at its end only
``runs/signoff.csv``, which the whole runs write, had changed, and that file
is committed with this record.

The partition's GDS has the digest of so11's (``make gds-digest``'s script
on both files), so the partition of so13 is so11's again::

    a8f400e6ad1510f23139fc85e12fdcf58e1495a44a6f535347a011e87b319d30  .../so11/.../dorado_chan/eco/6_final.gds
    a8f400e6ad1510f23139fc85e12fdcf58e1495a44a6f535347a011e87b319d30  .../so13/.../dorado_chan/eco/6_final.gds

Summary
-------

The summary that ``make`` printed, with each step's log times (first and
last write) from ``build/signoff/make``:

.. list-table::
   :header-rows: 1

   * - step
     - word
     - time
     - last line
   * - ``build_chan``
     - pass
     - 23:59 to 00:41
     - (an empty line)
   * - ``dorado_chan``
     - pass
     - 00:41 to 00:57
     - ``SIGNOFF PASS dorado_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``chan_mbist``
     - pass
     - 00:57 to 01:13
     - ``SIGNOFF PASS dorado_chan-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``build_exc``
     - pass
     - 00:41 to 01:26
     - ``cp .../dorado_exc/eco/6_1_merged.gds .../dorado_exc/eco/6_final.gds``
   * - ``floorplan``
     - pass
     - 01:26
     - ``Top floorplan and scan check: passed``
   * - ``scan_shift``
     - pass
     - 01:26 to 01:30
     - ``tests/gate/scan_shift_tb.sv:133: $finish called at 19610000 (1ps)``
   * - ``xprop``
     - pass
     - 01:30 to 01:31
     - ``registers still unknown at the end: 0``
   * - ``chan_release``
     - pass
     - 01:26 to 01:36
     - ``SIGNOFF PASS dorado_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``exc_mbist``
     - pass
     - 01:36 to 01:40
     - ``SIGNOFF PARTIAL dorado_exc (not signed off): 2 passed; not run: ...``
   * - ``dorado_exc``
     - pass
     - 01:26 to 01:44
     - ``SIGNOFF PASS dorado_exc: 31 passed; not applicable: frozen, rebuilt, record``
   * - ``mbist_gate``
     - pass
     - 01:31 to 01:56
     - ``simulation time 1454 s`` (the line before: ``MBIST GATE PASS cycles 20874``)
   * - ``exc_release``
     - pass
     - 01:44 to 02:01
     - ``SIGNOFF PASS dorado_exc: 32 passed; not applicable: frozen, rebuilt``
   * - ``flat_timing``
     - pass
     - 02:01 to 02:08
     - ``FLAT PASS``
   * - ``handoff``
     - pass
     - 02:08 to 02:10
     - (the file listing; HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps)

``make`` printed ``make signoff at
9cf9fe0abdf43c54296f9b14e8ae01fbf0fdf63c`` with these fourteen lines and no
error line. The run was started in the background without a wrapper that
writes the exit code, so the code itself was not captured; the recipe's last
command, ``! grep -qvE '^\S+ pass'`` on the summary, fails on any line that
is not a pass, and all fourteen lines are passes. The whole runs include
``lock``, which passed on the locked testbench and limits (3 of 3 items).

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - figure (whole runs)
     - partition
     - top
   * - setup at slow, func and mbist
     - +0.345 ns, ``scan_lockup_0_end`` to ``scan_out[0]``
     - +0.187 ns, ``u_fb/lane_offset[1]`` to ``u_fb/partial_sum[120]``
   * - setup at slow, shift and capture
     - +3.374 ns
     - +2.142 ns
   * - hold, worst mode and corner
     - +0.035 ns at fast, ``u_ifft/ram1_write_data[27]`` to an SRAM input
     - +0.064 ns at fast, ``u_sched/cell_error_event[0]`` to ``u_regs/cell_error[0]``
   * - hold at slow
     - +0.064 ns
     - +0.191 ns (func and mbist), +0.316 ns (shift and capture)
   * - full-load power, IR drop
     - 26.44 mW, 0.083%
     - 132.13 mW with the four partitions at 26.44 mW each, 0.877%
   * - MBIST-window power, IR drop
     - 24.16 mW, 0.068%
     - 114.46 mW with the four partitions at 24.16 mW each, 0.763%
   * - clock slew at typical
     - 93.4 ps
     - 89.8 ps
   * - port skew at slow, func
     - 0.203 ns (at most 0.5)
     - ``clk_core`` 0.122 ns (at most 0.5), ``clk_axi`` 0.154 ns (at most 0.582), TCK 0.030 ns
   * - mean clock arrival at the port registers at slow
     - 1.730 ns
     - ``clk_core`` 3.430 ns, ``clk_axi`` 3.607 ns, TCK 1.369 ns
   * - cells placed (sign-off, antenna diodes included), cell area
     - 23,787, 310,685 um2
     - 23,537, 360,969 um2
   * - worst slew and capacitance against the limits
     - 0.513 of 0.595 ns, 279 of 300 fF
     - 1.55 of 2.51 ns, 245 of 300 fF

The top's electrical miss of so11 (455 fF) is gone: the ECO put
``sg13g2_buf_8`` repeaters on the long configuration nets (FLW-0217), and its
check rounds ended with::

    [INFO FLW-0218] clk_clone_leaf_22182: 2 AXI registers 0.667 ns ahead of the AXI mean, now 0.033 ns, 7 buffers added.
    [INFO FLW-0218] clk_clone_leaf_22183: 1 AXI registers 0.680 ns ahead of the AXI mean, now 0.043 ns, 7 buffers added.
    [INFO FLW-0198] ECO check at slow: 2 pins over the slew or capacitance limits place14613/A wire17948/X, worst setup slack 0.015 ns.
    [INFO FLW-0196] ECO check at slow: no pin over the slew or capacitance limits, worst setup slack 0.187 ns.

These are the lines of the trial exc-route-13v, and the top's whole run
gives its figures, so so13's top repeats that trial. The first check round
reads +0.015 ns before it repairs the two pins; sign-off then reads
+0.187 ns, 37 ps over the release target of +0.150 ns.

Flat timing and the release 1.1 targets
---------------------------------------

``make flat-timing`` on both final netlists with each copy's SPEF::

    mode     corner  setup WNS   setup TNS  misses   hold WNS    hold THS  misses
    func     slow        0.187       0.000       0      0.066       0.000       0
    func     fast        3.690       0.000       0      0.036       0.000       0
    mbist    slow        0.187       0.000       0      0.066       0.000       0
    mbist    fast        3.690       0.000       0      0.036       0.000       0
    shift    slow        2.114       0.000       0      0.066       0.000       0
    shift    fast        3.132       0.000       0      0.036       0.000       0
    capture  slow        2.114       0.000       0      0.066       0.000       0
    capture  fast        3.132       0.000       0      0.036       0.000       0

    targets at slow (ns), clock figures from func slow
    target                 bound  measured  verdict
    u_chan0 skew         <= 0.40     0.368  pass
    u_chan1 skew         <= 0.40     0.368  pass
    u_chan2 skew         <= 0.40     0.368  pass
    u_chan3 skew         <= 0.40     0.368  pass
    top skew             <= 1.00     0.664  pass
    all latest           <= 5.00     3.969  pass
    all skew             <= 1.20     0.857  pass
    clock pin spread     <= 0.15     0.028  pass
    func setup WNS      >= 0.150     0.187  pass
    mbist setup WNS     >= 0.150     0.187  pass
    FLAT PASS

The clock report's groups at slow (registers, earliest, mean, latest,
spread, in ns)::

    CLOCK top 2136 3.304 3.440 3.969 0.664
    CLOCK u_chan0 1691 3.141 3.313 3.509 0.368
    CLOCK u_chan1 1691 3.137 3.309 3.505 0.368
    CLOCK u_chan2 1691 3.112 3.284 3.480 0.368
    CLOCK u_chan3 1691 3.124 3.296 3.492 0.368
    CLOCK all 8900 3.112 3.334 3.969 0.857
    PIN u_chan0 2.012
    PIN u_chan1 2.009
    PIN u_chan2 1.984
    PIN u_chan3 1.995

The AXI clock divider's clock pin, listed on a row of its own, is at
1.190 ns. The four partition pins are within 0.028 ns, against 0.139 ns in
so11: the ECO's partition balance (FLW-0187) added three ``sg13g2_buf_2`` at
each pin, since on the extraction the partitions' registers sat 0.31 ns
ahead of the top's mean, and brought each to within 0.021 ns of it.

Hand-off
--------

``make handoff`` wrote the views one corner to a session, and its plain
``sta`` check gave every whole run's worst slack exactly::

    pass dorado_chan func slow setup: hand-off 0.3446 ns, whole run 0.3446 ns, difference +0.0 ps
    pass dorado_chan func fast hold: hand-off 0.0346 ns, whole run 0.0346 ns, difference +0.0 ps
    pass dorado_exc func slow setup: hand-off 0.1868 ns, whole run 0.1868 ns, difference +0.0 ps
    pass dorado_exc func fast hold: hand-off 0.0641 ns, whole run 0.0641 ns, difference +0.0 ps
    HANDOFF CHECK PASS: 16 of 16 sessions within 5 ps

The partition's views give a mean clock arrival of 1.4249 ns at slow,
0.9166 ns at typical and 0.6243 ns at fast behind its clock pin; the top's,
3.3676, 2.1702 and 1.5058 ns behind ``clk``. The top's slow Liberty view
gives ``clk`` a maximum clock tree path of 3.906 ns (rise).

Clock network, cells and delay cells
------------------------------------

``make clock-power``, run in the clone after the run::

    CLOCK POWER build/signoff/dorado_chan: 396 cells, 4.691 mW of 26.438 mW in the file (17.7%)
    CLOCK POWER build/signoff/dorado_exc: 638 cells, 8.275 mW of 26.380 mW in the file (31.4%)

On release 1.0.1's full-load windows the same command gave 7.04 of
28.79 mW in the partition and 11.15 of the top's own 29.80 mW (10.50 mW
without the tree's dummy loads, ``runs/clock_trees_1.rst``).

Standard cells count every instance but fill, decap, tap and antenna diode
cells, from the flow's databases of so13 (a read-only OpenROAD session on
the placed and final databases, not committed):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0.1
     - so13
   * - top cells: synthesis / placed / routed (+ diodes)
     - 16,058 / not counted / 23,671 (+416)
     - 16,058 / 21,482 / 23,088 (+449)
   * - partition cells: synthesis / placed / routed (+ diodes)
     - 20,866 / not counted / 24,090 in all
     - 20,866 / 22,885 / 23,705 (+82)
   * - hold buffers (cells named ``hold``): partition / top
     - 296 / 616
     - 208 / 362
   * - hold buffer share of cell area (own floorplan checks): partition / top
     - 1.53% / 3.05%
     - 1.73% / 2.03%
   * - rebuffer cells in ``u_fb``: placed / routed
     - 491 / 343
     - 184 / 275
   * - useful-skew cells on ``u_fb``
     - 42 delay cells, 76 registers
     - 43 delay cells, 76 registers

The partition keeps no ``delaybuf`` cells: the tree step removed 42 delay
buffers from 7 chains (FLW-0154). The clock cells that stay, by the cells
that drive clock nets in its final database, are 325 tree buffers, 15 late
leaf buffers that feed 48 leaves from the root (FLW-0159), 2 buffers of the
chain end latches (FLW-0153), the IFFT clock gate, and 13 SRAM lead cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``, five, five and two,
and one ``sg13g2_buf_2``), whose one purpose is to clock the SRAMs 0.15 ns
ahead of the registers' mean::

    [INFO FLW-0158] SRAM clock lead: 13 delay cells; SRAM clocks at 1.886 to 1.943 ns against the registers' mean of 2.050 ns.
    [INFO FLW-0189] SRAM clock lead: 0 cells resized; SRAM clocks at 1.557 to 1.612 ns against the registers' mean of 1.719 ns.

The top's clock cells outside the builder's 425 tree buffers are the trunk
(31 ``sg13g2_buf_16``: ``clk_trunk_buf_feed``, ``_west``, ``_east``,
``_leg``, ``_top`` and ``_clone`` with 4, 4, 4, 8, 2 and 4 cells, one
``clk_chan_buf`` below each partition pin, and ``clk_regs_buf`` at the head
of the top's register branch), the register branch's balance
(``clk_regs_delay``, 6 cells, and ``clk_near_delay``, 8 cells, which hold the
top's trees to the partitions' insertion, FLW-0171), the AXI divider's
``clk_axi_delay`` (3), the ECO's partition balance ``clk_chanN_eco_delay``
(12, FLW-0187), the clone leaves' balance (14, FLW-0218), and the 43
useful-skew cells on ``u_fb`` (FLW-0211).

Pictures
--------

``make clock-pictures`` and the route pictures' commands (those of ``make
flow-chan-picture`` and ``make flow-exc-picture``, run without their make
prerequisites so that nothing was rebuilt) drew so13's levels:
``runs/dorado_chan_route.png``, ``runs/dorado_exc_route.png``,
``runs/dorado_chan_clock_tree.png``, ``runs/dorado_exc_clock_tree.png`` and
the ``_clock_layout`` pictures beside them. The partition's clock pictures
are drawn again from so13's own sign-off run, whose layout is so11's.

Not run
-------

The top's DRC with the deck's extra rule sets was not run: its parts need
more memory than the machine has (``runs/drc_extra_1.rst``), and the item
stays in ``signoff/pending``. Nothing else was left out of ``make signoff``.
