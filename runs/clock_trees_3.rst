First make signoff runs with the new trees
==========================================

Two runs of ``make signoff`` from a fresh clone at 29c8a6b: so8, whose
machine was replaced before its logs could be read in full, and so9, the same
commit on a new machine. Both build and sign off the partition and stop in
the top's tree step, so no top sign-off, flat timing or release 1.1 target is
judged. Before them, three ECO trials from exc-route-12t's databases tested
the fixes of 3a20053 to 29c8a6b.

ECO trials
----------

- The fast-corner ECO session on the database where exc-route-12t's ECO had
  stopped, with the trunk's wide-rule nets routed again whole, ended with
  exit 0: 28 trunk nets rerouted, no DRT-0206.
- Slow and fast ECO sessions from exc-route-12t's routed database both ended
  with exit 0. The slow session read setup +0.292 ns and hold +0.058 ns, and
  the partitions' branches moved from 0.30 ns early against the top's mean to
  0.03 ns. In that session 30 buffers ahead of the AXI clock moved the AXI
  registers by 0.001 ns (-1.218 to -1.219 ns): OpenSTA kept the generated
  clock's latency from before the edits.
- With the lag taken through the divider's clock pin (c6ab07c), 13 buffers
  brought the AXI registers from -1.228 ns to -0.022 ns as predicted, and to
  -0.024 ns after a full recompute of delays (``sta::delays_invalid``).

Partition, so8 and so9
----------------------

The partition's tree step logged, the same in both runs::

    [INFO FLW-0154] Delay chains: 42 delay buffers removed from 7 chains.
    [INFO FLW-0155] Clock gate u_ifft/u_clock_gate/u_gate on clknet_0_clk: its 447 registers at 2.029 ns against 2.052 ns.
    [INFO FLW-0159] Late leaves: 48 leaves, 364 registers, from 2.211 ns to 2.005 ns against a mean of 2.050 ns, fed from clknet_0_clk_regs.
    [INFO FLW-0158] SRAM clock lead: 13 delay cells; SRAM clocks at 1.886 to 1.943 ns against the registers' mean of 2.050 ns.
    [INFO FLW-0153] 3 chain end latches clocked by scan_end_clkbuf_0 from late_leaf_buf_1_1_1_net, at 2.018 ns against 2.049 ns.
    [INFO FLW-0153] 1 chain end latches clocked by scan_end_clkbuf_1 from clknet_3_3_0_u_ifft\/datapath_clk, at 1.996 ns against 2.049 ns.
    [INFO FLW-0151] Hold buffers 2923 um2 of 307368 um2 of cells (1.0%).
    [INFO FLW-0152] After the tree, slow: setup WNS 0.229 ns, TNS 0.000 ns, hold WNS 0.099 ns.

and the whole sign-off run of so9 ended::

    SIGNOFF PASS dorado_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.345 ns, hold +0.035 ns, 26.44 mW and 310,690 um2 of cells.
Its ``record`` was not applicable because the run stopped before the
release step, and the figures it wrote to ``runs/signoff.csv`` in so9's
clone are not committed, since the run is not a release.

Top, so8 and so9
----------------

Both stopped in the top's tree step (``flow-exc-route``). so8's cause was
not read before its machine was replaced. so9's build log shows it::

    [INFO FLW-0167] AXI clock: lag 2.328 ns, divider fed from clk_trunk_east_0, lag now -0.135 ns.
    [INFO FLW-0171] clk_axi_source_buf: 1 x sg13g2_buf_2, gap 0.135 to 0.135 ns.
    [INFO FLW-0171] clk_axi_source_buf: 4 x sg13g2_buf_2, gap 0.135 to 0.135 ns.
    [ERROR FLW-0166] Delay cells on clk_axi_source_buf do not move its arrival.

The trunk, the partition legs and the register branches came out as in
exc-route-12t (14 trunk buffers; clk_regs_buf balanced to 0.049 ns, the
second register root to 0.046 ns). The AXI lag in the tree step is read by
the same stale measure that the ECO trials found, so buffers ahead of the
divider did not show. Commit 2986c58 recomputes the delays in
full before each AXI lag measure in the tree step. It has not been run: the
top's tree step, routing, ECO and every top and flat check wait for the next
``make signoff``.
