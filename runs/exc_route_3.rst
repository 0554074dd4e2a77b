Top rebuilt: partition outputs, cloned clock cells, TCK fanout
===============================================================

Run exc-route-3 rebuilt ``dorado_exc`` from synthesis to GDS on the views of
chan-route-4, with three changes that the misses of exc-route-2 called for.
It took two builds from the clock tree on; the second is the one signed off.

Partition outputs
-----------------

In exc-route-2, sixteen pins were over the 2.507 ns slew limit at slow,
worst ``u_fb/place15733/A`` at 3.096 ns. Its net starts at ``u_chan3``'s
``smp_data[6]`` pin at x = 5690 um, where the partition's own port buffer
is a ``sg13g2_buf_1``, and runs 986 um along the corridor to the filter
bank. ``exc_partition_outputs.tcl``, before the tree, now puts a
``sg13g2_buf_4`` just outside each partition output whose loads lie more
than 150 um from the pin, and moves the top's loads behind it::

    [INFO FLW-0190] 121 partition outputs buffered beside their pins.

Cloned clock cells
------------------

The forwarded AXI clock had no path from ``clk_axi`` (STA-1062), which
stopped flat timing in func and mbist. A query of the database after the
tree showed that the tree builder itself, not timing repair, had cloned the
clock mux ``u_clocks/u_axi_clock_mux/u_mux`` and ``clk_regs_buf`` for the
loads near the west edge, and hung the port buffer of ``s_axil_aclk`` from
the clone::

    clone clone_1_u_clocks/u_axi_clock_mux/u_mux
    clone clone_1_clk_regs_buf
    s_axil_aclk <- output155 (sg13g2_buf_1) loads 1
    clonenet_1_net154 <- clone_1_u_clocks/u_axi_clock_mux/u_mux (sg13g2_mux2_2) loads 6

A first attempt set ``dont_touch`` on the mux, the port buffer,
``clk_regs_buf`` and the trunk after the tree. The clones were already
there, and global routing then stopped, since its repair could not buffer
the mux's select net::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clocks/u_axi_clock_mux/u_mux/S' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net16282

The first build then merged each clone's loads back into the cell that it
copies and removed the clone, and the top's timing repair may no longer
clone gates (``SKIP_GATE_CLONING``)::

    [INFO FLW-0194] Clone of u_clocks/u_axi_clock_mux/u_mux merged back into it.
    [INFO FLW-0194] Clone of clk_regs_buf merged back into it.
    [INFO FLW-0152] After the tree, slow: setup WNS -0.439 ns, TNS -0.660 ns, hold WNS -1.867 ns.

The setup that the flow measures after the tree was -1.075 ns (TNS
-61.9 ns) in exc-route-2. The whole sign-off run of this first build was
stopped after 12 minutes, once it had shown three faults:

- ``clocks``: 1361.6 ps of clock slew at ``u_regs/s_axil_bvalid`` and three
  other AXI registers (limit 150 ps). The merged loads had left the mux
  driving the corridor to the west edge, which is why the tree builder had
  cloned it.
- ``slack``: hold at slow missed by up to 0.229 ns on nine paths from
  ``u_mbist`` into ``u_regs``. The balance had put ``clk_axi`` 0.273 ns
  ahead of ``clk_core`` (``AXI clock: lag 0.258 ns ... lag now -0.273 ns``),
  where exc-route-2 had it 0.013 ns behind.
- ``electrical``: 74 pins over the capacitance limit and 47 over slew at
  slow, worst ``wire17559/X`` at 453.9 fF. ``wire17559`` and
  ``u_fb/wire17552`` are not in the routed database: they are long-wire
  repeaters that ``repair_design`` put in during the ECO, which found 165
  nets over the limits tightened by a tenth and judged its new wires by
  estimate.

For the second build the hook puts a ``sg13g2_buf_8`` in each clone's
place, fed from the output of the cell that it copies, so the clone's loads
keep a driver beside them and the port buffer of ``s_axil_aclk`` hangs from
the mux through it; a clone that drove only other clones goes. Tried first
on the tree's database with clones made by hand::

    [INFO FLW-0194] clone_1_clk_regs_buf removed: it drove only other clones.
    [INFO FLW-0194] clone_1_u_clocks/u_axi_clock_mux/u_mux replaced by a buffer fed from net154.
    port buffer fed by clk_clone_buf_22971 (sg13g2_buf_8) from net154

The ECO's repeaters are left for the next round: loosening the tightened
limits changes the ECO script, which the partition's layout shares, so both
levels would have to be built again.

TCK fanout
----------

``clkbuf_0_jtag_tck`` drove 16 sinks against the fanout limit of 8. The
same hook cuts the sinks of any tree buffer over the limit into groups
behind buffers of its kind::

    [INFO FLW-0191] clkbuf_0_jtag_tck drove 16 sinks: split into 2 groups.

Routing and ECO (first build)
-----------------------------

Global routing had no overflow (12.52% of the capacity used); detailed
routing took 7 minutes on eight threads and ended with no violation and no
antenna violation. The ECO rebalanced the partitions on the extraction and
then swapped drivers and repaired slew and hold::

    [INFO FLW-0187] u_chan0 registers 0.597 ns against the top's mean, now 0.016 ns.
    [INFO FLW-0187] u_chan3 registers -0.344 ns against the top's mean, now 0.041 ns.
    [INFO FLW-0188] 231 drivers of macro inputs swapped for stronger cells.
    [INFO FLW-0195] 187 drivers swapped for stronger cells to keep their nets a tenth inside the limits.
    [INFO RSZ-0036] Found 165 capacitance violations.
    [INFO RSZ-0038] Inserted 134 buffers in 165 nets.
    [INFO FLW-0184] ECO at slow, max: worst slack 0.381 ns.
    [INFO FLW-0184] ECO at fast, min: worst slack 0.067 ns.

Second build
------------

The AXI divider had moved to an earlier net of the register branch in
every run so far. With the clone replaced by a buffer the lag before the
move was 0.191 ns, and the nearest net of the branch would have turned it
into a lead of 0.400 ns, so the hook now keeps the divider on its own net
when no net brings it nearer::

    [INFO FLW-0194] clone_1_u_clocks/u_axi_clock_mux/u_mux replaced by a buffer fed from net154.
    [INFO FLW-0194] clone_1_clk_regs_buf removed: it drove only other clones.
    [INFO FLW-0191] clkbuf_0_jtag_tck drove 16 sinks: split into 2 groups.
    [INFO FLW-0167] AXI clock: lag 0.191 ns, and no net of the branch brings it nearer; the divider stays on clknet_leaf_124_clk_regs_regs.
    [INFO FLW-0164] Clock balance: 33 delay cells, top registers at 4.772 ns, partition latency 1.746 ns.
    [INFO FLW-0152] After the tree, slow: setup WNS -0.371 ns, TNS -0.535 ns, hold WNS -2.520 ns.

Global routing had no overflow (12.51% of the capacity used); detailed
routing took 7 minutes and ended with no violation and no antenna
violation. The ECO::

    [INFO FLW-0187] u_chan0 registers 0.702 ns against the top's mean, now -0.024 ns.
    [INFO FLW-0187] u_chan3 registers -0.163 ns against the top's mean, now 0.024 ns.
    [INFO FLW-0188] 234 drivers of macro inputs swapped for stronger cells.
    [INFO FLW-0195] 202 drivers swapped for stronger cells to keep their nets a tenth inside the limits.
    [INFO RSZ-0036] Found 169 capacitance violations.
    [INFO RSZ-0038] Inserted 130 buffers in 170 nets.
    [INFO RSZ-0032] Inserted 74 hold buffers.
    [INFO FLW-0184] ECO at slow, max: worst slack 0.426 ns.
    [INFO FLW-0184] ECO at fast, min: worst slack 0.066 ns.

Hold buffers are 2.02% of the final database's cell area (``hold*``
instances), against 4.39% in exc-route-2.

Sign-off of the second build
----------------------------

The whole ``signoff run`` with ``--record`` took 23 minutes on ten cores,
with the DRC deck's extra rule sets left out (see ``signoff/dorado_exc.toml``)::

    OPEN  electrical   21 of 37 items passed
    PASS  slack        84 of 84 items passed
    OPEN  clocks       34 of 38 items passed
            fail slew/func/typ_1p20V_25C: 199.86 ps (at most 150), u_regs/s_axil_arready$_DFF_PN0_/CLK; 4 of 2203 pins over
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN dorado_exc (not signed off): 28 passed; open: clocks, electrical, levels; not applicable: frozen, rebuilt, record

A first start of this run, without a pending row for the clock slew, was
stopped after 7 minutes and started again once the row was listed.

- Setup +0.215 ns and hold +0.031 ns over all modes and corners; fanout is
  met, with the TCK root split.
- ``electrical``: 61 pins over the capacitance limit and 39 over slew at
  slow, worst ``wire17446/X`` at 446.2 fF and ``partition_diode_21/A`` at
  2.866 ns. As in the first build, the worst are ECO repeaters.
- ``clocks``: the four AXI output registers near the west edge
  (``s_axil_arready``, ``s_axil_bresp[1]``, ``s_axil_bvalid``,
  ``s_axil_rvalid``) hang with the port buffer of ``s_axil_aclk`` from the
  ``sg13g2_buf_8`` that stands in for the clone, with 199.9 ps of clock slew
  at typ. A leaf buffer among them is the next step.
- Power in the MBIST window is 142.2 mW with 0.85% IR drop; the full-load
  window (``--only power,ir`` on the partition's full-load run) gives
  163.0 mW and 0.97%, against the 1.0% share.
- Clock latency 6.37 ns, port skew 1.03 ns with the AXI divider as an
  offset entry.

Flat timing now runs in all four modes, since ``clk_axi_out`` has its path
from ``clk_axi`` again::

    SLACK func slow 0.215 0.000 0 0.031 0.000 0
    SLACK func fast 3.818 0.000 0 -0.003 -0.003 1
    SLACK shift slow 1.400 0.000 0 0.121 0.000 0
    SLACK shift fast 2.942 0.000 0 -0.001 -0.001 1
    FLAT FAIL 4 misses

Each miss is hold at fast at the scan input of ``u_fb/frame_value[105]``,
by 3 ps in func and mbist and 1 ps in shift and capture; the top's own run
passes it. Its clock report puts each partition's registers between 0.33
and 0.50 ns ahead of the top's mean at slow (``u_chan0`` 4.127 ns,
``u_chan3`` 4.292 ns, top 4.622 ns).

Scan shift (21 chains) and the four-state reset check pass on the final
netlists of both levels.

``make handoff`` then ran end to end on these layouts: each level's folder
holds its GDS, LEF, final netlist, Liberty view and SPEF for the slow, typ
and fast corners, and the four mode SDCs.
