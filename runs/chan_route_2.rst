Partition to GDS
================

Run chan-route-2 took ``dorado_chan`` from synthesis to GDS in the ORFS
variant ``route``, with the FIFO 60 um off the west edge (chan-route-1). It
routed clean, with no overflow, no router violation and no antenna violation
left, and setup met. Hold met after the tree and at global route, but the
extraction after detailed routing showed 17 hold misses at the FIFO's
byte-mask inputs. A hold repair on the extracted database, finished in the
variant ``eco``, closed them. The timing views are written from that
database. The top's first run (exc-route-1) read views written before the
repair, which changed no path to a port.

Global route
------------

The first global route on this floorplan reached no overflow after 18 extra
iterations. The incremental route after timing repair then failed on the new
buffers::

    [INFO RSZ-0032] Inserted 63 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Metal2 and Metal3 were 56% and 59% used, against 23% and 24% on Metal4 and
Metal5. ``chan_layers_route.tcl`` lowers their reserve for global routing
alone, to 0.5 on Metal2 and 0.35 on Metal3, so the placer's view of the layers
does not change. With that, the route needed 6 extra iterations and the
incremental routes after repair passed::

    Total           636518        193655           30.42%             0 /  0 /  0
    [INFO GRT-0012] Found 110 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.

Detailed route and final timing
-------------------------------

Detailed routing went from 6,543 violations after the first pass to none in
seven iterations. Two rounds of antenna repair followed, each with a short
routing pass (13 and then 1 violation), and the last check was clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

We timed the final database in one openroad session for each corner, with the
router's extraction (``6_final.spef``) and the final flow SDC, and also with
``func.sdc``. Setup is met in both. Hold misses at both corners, on the
FIFO's byte-mask pins only::

    u_fifo_ram/u_macro/A_BM[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)    3.06    2.91   -0.16 (VIOLATED)

The path already holds a delay cell from the repair at global route. After
routing, its last buffer drives 78 fF to the pin with a 0.20 ns slew, and the
macro's hold time at that slew is 0.88 ns at slow. The estimate that the
repair used gave the path 0.1 ns of margin.

Hold repair on the extraction
-----------------------------

``chan_hold_eco.tcl`` reads the final database with ``6_final.spef`` at both
corners, repairs hold to 0.1 ns, moves only the new cells, and routes their 76
nets again. The first try left four antenna violations on the rerouted nets,
so the script now repairs antennas and routes once more before the fill::

    [INFO RSZ-0046] Found 54 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    [INFO FLW-0171] Hold ECO: 76 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - routed (extracted)
     - after the hold repair (extracted)
   * - setup WNS, TNS, slow, flow SDC (ns)
     - 0.268, 0
     - 0.25, 0
     - 0.219, 0
     - 0.222, 0
   * - setup WNS, slow, ``func.sdc`` (ns)
     - not run
     - not run
     - 0.427
     - 0.428
   * - hold WNS, slow and fast (ns)
     - 0.113, 0.102
     - 0 violations
     - -0.158, -0.029
     - 0.151, 0.079
   * - overflow
     - n/a
     - 0
     - n/a
     - n/a
   * - router violations, antenna violations
     - n/a
     - n/a
     - 0, 0
     - 0, 0
   * - standard cells (without fill)
     - 23,956
     - 24,064
     - 24,082
     - 24,131
   * - standard cell area (mm2)
     - 0.327
     - not kept
     - 0.328
     - 0.329
   * - utilization of the rows
     - not kept
     - not kept
     - 58.7%
     - 58.8% (52.6% at placement)
   * - hold buffers (share of cell area)
     - 1.1%
     - not kept
     - 1.19%
     - 1.23%

Clock buffers number 519 and antenna diodes 86. The views written from the
hold-repaired database, one
corner to a session, give the partition's clock pin a tree path of 0.84 to
1.87 ns at slow, 0.54 to 1.18 ns at typical and 0.37 to 0.83 ns at fast.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - clock tree and repair hook
     - 2 min 28 s
   * - global route with repair and antennas
     - 3 min 52 s
   * - detailed route with two antenna rounds
     - 28 min 55 s
   * - fill, final report and extraction
     - 1 min 26 s
   * - GDS merge
     - 6 s
   * - hold repair with two routing passes
     - about 14 min
   * - final report and GDS of the repaired database
     - about 2 min
   * - timing views, three sessions
     - 41 s

Not checked
-----------

- The fast-corner hold margin after the repair is 0.079 ns, below the 0.1 ns
  asked of the repair, because the repair estimated the new nets before they
  were routed.
- The flow's own drop analysis in the final report gave 2.46% on one rail, with
  its default feed points. The plan's share for the partition is 0.6%, judged
  by signoff with the real feed points and the MBIST window, which has not run.
- signoff has not been run on this database, so its own extraction, DRC and
  LVS are still open. The figures above come from the router's extraction.
- The flow's own final report read one SPEF for both corners. The figures in
  the table come from separate sessions instead.
- The run started from a copy of the placed base variant for the first tree.
  The routed run itself went through placement again with the moved FIFO. Its
  global placement log was lost when a later ``finish`` began to rebuild the
  early stages after ``rtl/dorado_tables_pkg.sv`` was touched. That rebuild
  was stopped, its synthesis netlist was identical to the routed one, and the
  routed results were kept.
