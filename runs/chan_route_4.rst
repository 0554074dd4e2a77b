Partition rebuilt from the frozen RTL
=====================================

Run chan-route-4 rebuilt ``dorado_chan`` from synthesis to GDS. The
partition's keyed stages found that the RTL had changed since chan-route-3
(the assertion guards of the freeze commit), so synthesis, floorplan and
placement ran again and the variant ``route`` was seeded afresh. The
netlist that synthesis gave has the same 20,866 cells as before.

Flow
----

The tree, routing and ECO are those of chan-route-3, with one step added to
the ECO (below). After the tree, with eight threads::

    [INFO FLW-0154] Macro clock branch: 15 delay buffers removed from 4 chains.
    [INFO FLW-0151] Hold buffers 3625 um2 of 326543 um2 of cells (1.1%).
    [INFO FLW-0152] After the tree, slow: setup WNS 0.268 ns, TNS 0.000 ns, hold WNS 0.113 ns.
    [INFO FLW-0152] After the tree, fast: setup WNS 0.498 ns, TNS 0.000 ns, hold WNS 0.102 ns.

Global routing had no overflow; detailed routing ended with no violation
after 14 minutes (1,416,885 um of wire).

Driver strength in the ECO
--------------------------

In chan-route-3, ``repair_design`` left ``u_resampler/_11062_``, a
``sg13g2_inv_1``, driving 438 fF of routed wire against its 300 fF limit,
with ten loads over the slew limit. Read with the extraction of the routed
database, the net was over its limit in the ECO's own timer too
(0.389 pF); the repair had judged it after its own edits by estimate. The
ECO now first swaps every driver whose net comes within a tenth of the
capacitance or slew limit for a stronger cell of its kind, which keeps the
extracted wire::

    [INFO FLW-0188] 26 drivers of macro inputs swapped for stronger cells.
    [INFO FLW-0195] 34 drivers swapped for stronger cells to keep their nets a tenth inside the limits.
    [INFO RSZ-0036] Found 13 capacitance violations.
    [INFO RSZ-0038] Inserted 3 buffers in 16 nets.
    [INFO FLW-0184] ECO at slow, max: worst slack 0.187 ns.
    [INFO FLW-0184] ECO at fast, min: worst slack 0.059 ns.

The resampler net is no longer over either limit.

Sign-off
--------

The whole ``signoff run`` with ``--record`` took 33 minutes on three cores,
its DRC with the deck's extra rule sets passing 27 minutes in. It ends::

    SIGNOFF OPEN dorado_chan (not signed off): 27 passed; open: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

A first whole run of the same layout ended SIGNOFF FAIL only on ``record``,
because the pending row for the unwritten run table was still listed; the
row was removed and the run repeated.

Setup is +0.280 ns and hold +0.018 ns over all modes and corners. Power in
the MBIST window is 30.5 mW with 0.20% IR drop; the full-load window (its own
whole run, ``dorado_chan.load``) gives 33.5 mW and 0.19%. Clock latency is
2.10 ns and port skew 0.44 ns. DRC, LVS, antennas and routing are clean.

``electrical`` stays open on two misses, both listed:

- Five SRAM inputs are over their 0.595 ns slew limit at slow, worst
  ``u_bank_b/u_ram0/u_macro/A_DIN[8]`` at 0.768 ns. Its driver is a
  ``sg13g2_o21ai_1``, for which the kit has no stronger size, so neither
  swap step can reach it, and ``repair_design`` did not buffer its wire.
  The next step is a buffer after such a driver.
- ``wire8204/X``, a ``sg13g2_buf_1``, drives 333.8 fF against 300 fF.
  ``repair_design`` inserted it in the ECO itself (it is not in the routed
  database), on a net that the tighter limits made it repair, and judged
  the new wire by estimate; the routed wire came out longer.

Final database: 24,139 standard cells, hold buffers 1.20% of cell area
(``hold*`` instances), utilization 58.9% by the own floorplan check against
52%.
