Top clock trunk, routing and ECO
================================

Run exc-route-2 took ``dorado_exc`` to GDS in the variant ``route`` and
finished it in the variant ``eco``, on the views of the partition from
chan-route-3. The stock tree of exc-route-1 had put the registers 5.26 ns
behind ``clk`` and clocked the partitions late. This run builds the trunk by
script and balances every partition against the top's registers.

Trunk and balance
-----------------

``exc_clock_trunk.tcl`` (before the tree) lays 14 ``sg13g2_buf_16`` from the
west pin along the corridor to the centre and on to ``u_chan3``, one every
500 um, with a buffer below each partition pin and one at the centre for the
top's registers. The tree builder then makes only the trees below the
register nets. ``exc_clock_balance.tcl`` (after the tree) delays the register
branch and the nearer partitions with delay cells and buffers::

    [INFO FLW-0169] u_chan3 clock pin fed from clk_trunk_13 at 5631 um.
    [INFO FLW-0167] AXI clock: lag 0.841 ns, divider fed from clk_regs_delay_3_net, lag now 0.013 ns.
    [INFO FLW-0164] Clock balance: 43 delay cells, top registers at 5.105 ns, partition latency 1.757 ns.
    [INFO FLW-0165] u_chan0 clock pin at 3.360 ns, its registers at about 5.117 ns.
    [INFO FLW-0165] u_chan3 clock pin at 3.332 ns, its registers at about 5.089 ns.

Three faults were found on the way:

- ``clock_tree_synthesis -clk_nets`` stopped with CTS-0056, because the flow
  clones clock inverters after the hook and the TAP's inverted TCK net was
  gone. The hook names the inverter's input instead.
- The first balance put ``u_chan1`` 0.67 ns early: moving the AXI divider
  onto the weak delay chain loaded it with 155 fF. The divider now has its
  own ``sg13g2_buf_8``, and the partitions are balanced again after it.
- With both corners loaded, ``clk_axi`` takes the slow latency up to its
  divider at the fast corner too. The flow saw hold misses of 4 to 5 ns
  between ``clk_core`` and ``clk_axi`` that do not exist one corner at a time,
  and its repair then broke setup. The flow SDC leaves that hold out, and
  the ECO repairs it with one corner loaded. For the same reason a
  divider moved inside the ECO was judged on a stale latency and put
  ``clk_axi`` 2.6 ns early, so the ECO no longer moves it.

The flow SDC also leaves out paths from ``test_mode`` and the setup of
``scan_en`` and ``scan_out``, which sign-off holds by case analysis or times at
40 ns. Their repair had strung buffers along ``test_mode``'s fanout.

Routing and ECO
---------------

Global routing had no overflow, and detailed routing ended with no
violation after 7 minutes. On the routed trunk the partition pins spread by
0.8 ns, where the estimate had them within 0.05 ns, because the trunk's real
wires are faster than the clock wire model. The ECO rebalanced them from the
extraction, then repaired slew and hold one corner at a time::

    [INFO FLW-0187] u_chan0 registers 0.382 ns against the top's mean, now 0.033 ns.
    [INFO FLW-0187] u_chan3 registers -0.451 ns against the top's mean, now 0.029 ns.
    [INFO FLW-0184] ECO at slow, max: worst slack 0.468 ns.
    [INFO FLW-0184] ECO at slow, min: worst slack 0.124 ns.
    [INFO FLW-0184] ECO at fast, min: worst slack 0.050 ns.

Gate simulation from a random start
-----------------------------------

The top's first whole run failed gate simulation from one random start, in
the partition's RTL::

    [5000] %Error: chan_cell_fifo.sv:255: Assertion failed in dorado_tb.dut.u_u_chan3.u_cell_fifo: chan_cell_fifo: odd cell 1833 overruns the unread symbol

At 5 ns the first clock edge arrives before the registers have taken their
reset, because the partition's synchronized reset was already low at the
start and so had no edge. The cell FIFO's and the mapper's assertions now
hold only out of reset. The logic is unchanged, and gate simulation then
passed all 24 items. This is the last RTL change before the freeze.

Flat timing and clock report
----------------------------

``make flat-timing`` read both levels' final netlists and sign-off
parasitics, one session a mode and corner. In func and mbist it stopped on
the SDC warning of the forwarded AXI clock, whose mux repair had cloned
(``signoff/pending``, axil_forwarded_clock)::

    ERROR func slow: constraints/dorado_exc/func.sdc: Warning 1062: generated clock clk_axi_out source pin s_axil_aclk missing paths from master clock clk_axi.
    FLAT ERROR no result from func slow, func fast, mbist slow, mbist fast

Shift and capture passed, and a run of shift alone (``FLAT_MODES=shift``)
gave the clock report across both levels::

    mode     corner  setup WNS   setup TNS  misses   hold WNS    hold THS  misses
    shift    slow        2.213       0.000       0      0.031       0.000       0
    shift    fast        3.238       0.000       0      0.005       0.000       0

.. list-table::
   :header-rows: 1

   * - registers
     - mean arrival, slow (ns)
     - skew, slow (ns)
     - mean arrival, fast (ns)
   * - top (2,137)
     - 4.921
     - 2.084 (the divider at 3.326)
     - 2.072
   * - ``u_chan0`` to ``u_chan3`` (1,691 each)
     - 4.583 to 4.718
     - 0.621
     - 2.004 to 2.095

The partitions' registers sit within 0.34 ns of the top's mean at slow and
0.07 ns at fast. The partition clock pins are reached at 2.92 to 3.05 ns at
slow.

Sign-off
--------

The whole run of the top passed ``slack`` in every mode and corner, and
``lvs``, ``antenna``, ``routing``, ``ir``, ``power``, ``equiv``, ``rtl``,
``mutants`` and ``crossings``. It failed ``structure`` (the register port's
constant and unread bits, now listed under ``[[allow]]``), ``clocks`` (the
AXI divider, 1.6 ns ahead of the mean in shift and capture by design, now a
``[[timing.offset]]``), ``gatesim`` (above), ``electrical`` and ``levels``.
Runs with ``--only`` then passed ``structure``, ``clocks`` and ``gatesim``::

    PASS  structure    7 of 7 items passed, 19 s
    PASS  clocks       38 of 38 items passed, 231 s
            note: 1 listed registers are not held to the mean arrival
    PASS  gatesim      24 of 24 items passed, 101 s

The DRC of the whole run had not finished when this record was written:
two of the deck's extra rule sets were still running after 100 minutes on
one core each.

.. list-table::
   :header-rows: 1

   * - figure
     - exc-route-1 (stock tree)
     - exc-route-2
   * - setup WNS, slow, func and mbist (ns)
     - -2.68 (flow view, after the tree)
     - +0.189
   * - hold WNS, all modes and corners (ns)
     - not reached
     - +0.039
   * - clock latency, slow (ns)
     - 5.26
     - 5.42 (mean 4.92 at the top's registers in the flat report)
   * - port skew, slow (ns)
     - not reached
     - 0.96
   * - power and IR drop, MBIST window
     - not reached
     - 142.1 mW (122.0 in the partitions), 0.82%
   * - power and IR drop, full-load window
     - not reached
     - 162.9 mW (134.2 in the partitions), 0.93%
   * - placed cells, cell area (mm2)
     - 21,434, 0.357
     - 23,865, 0.375
   * - hold buffers, share of cell area
     - not reached
     - 4.39%

Not checked
-----------

- DRC of the top, as above.
- ``electrical``: 16 pins over the slew limit on partition outputs into the
  filter bank, and the TCK tree's root buffer drives 16 sinks.
- The forwarded AXI clock: repair after the tree cloned the clock mux, so
  ``clk_axi_out`` has no path from ``clk_axi``. The mux and the forwarding
  buffer need ``dont_touch`` before the tree.
- The run's figures were not recorded in ``runs/signoff.csv``.

The first full-load run of the top named the partition's full-load report
from a run with ``--only power,ir``, and the top then read no power for the
partitions (0.40%). It takes a partition's power only from a whole run's
report, so the partition's full-load window is now a whole run of its own,
and the top's drop with it is 0.93%.
