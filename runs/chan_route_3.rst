Partition sign-off and ECO
==========================

Run chan-route-3 took ``dorado_chan`` through the whole ``signoff run`` for the
first time, on the database of chan-route-2 rebuilt with the FIFO channel now
in the base floorplan. The variant ``route`` starts from a copy of the placed
base variant, so the placement that CI checks is the one that is routed.
Routing gave no overflow, no router violation and no antenna violation after
17 minutes on eight threads. Five rounds of ECO on the routed database
followed, each judged by a whole sign-off run.

First sign-off
--------------

The first run passed 23 checks, with setup and hold met in every mode and
corner and DRC and LVS clean. It failed four::

    FAIL  clocks       14 of 20 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.66015 ns (at most 0.5), scan_lockup_1_end/GATE_N at 1.446, mean 2.107
            fail slew/func/typ_1p20V_25C: 275.71 ps (at most 150), u_mbist_collar/mismatch_seen[0]$_DFF_PN0_/CLK
    FAIL  electrical   13 of 37 items passed
            fail slew/func/slow_1p08V_125C: 52 pins over; worst place6526/A 3.926 ns (at most 2.507)
    FAIL  gatesim      2 of 24 items passed
            fail synth/test=workload: ... BENCH FAIL workload: AXI4-Lite ready high in reset (time 29124, cycle 3)

- The 275 ps clock slew was at a register that the tree builder had left on
  a branch net, 500 um from its driver, beside three leaf buffers.
- The end latch of chain 1 sat 0.66 ns ahead of the mean, because the
  placement estimate that chose its clock net put the mean 0.55 ns lower.
- Gate simulation fails from a random start: an asynchronous reset that is
  low from time zero has no edge, and the AXI clock is stopped in reset, so
  the AXI registers kept their random state through the first reset.

Extraction read back
--------------------

The timing views and the ECO extracted the routed database in the session
that used it. Read that way, the extraction reached the timer for no net::

    mean in-session: 1.4476720607146203
    Found 24422 unannotated drivers.
    mean after read_spef: 1.9905246097636973

The views therefore gave the top a partition latency 0.55 ns short at slow.
Both now write the extraction to a SPEF and read it back, and the ECO
extracts in a session that writes nothing else, since the extraction also
drops the router's patches from the database (the router then stopped on
DRT-1010, non-orthogonal wires at the SRAM pins).

ECO rounds
----------

``flow/scripts/eco_repair.tcl`` runs once at slow and once at fast, each with
one corner loaded, and routes its own edits inside one incremental global
route.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - sign-off result
   * - 1
     - register clock pins moved from branch nets to the nearest leaf, end
       latches retapped, slew and hold repaired
     - ``equiv`` failed: 7 of 1677 registers' next states differed, because
       some had moved to a leaf of the gated IFFT tree
   * - 2
     - leaves only of the register's own tree; edits routed in a separate
       session
     - 14 nets open (``routing``, ``lvs`` and ``parasitics`` failed): the
       incremental global route had not seen the edits of earlier sessions
   * - 3
     - each session routes its own edits
     - routing, LVS and DRC clean; two leaves over the fanout limit of 8, 42
       SRAM input slews over 0.6 ns, end latch still 0.65 ns early, removal
       at ``rst_n`` 0.9 ps short in shift and capture at fast
   * - 4
     - leaves below the fanout limit only, buffers ahead of an end latch
       with no later net of its tree, drivers of SRAM inputs over 0.5 ns
       swapped for stronger cells (26)
     - see below

The bench now drops both resets 1 ns after start, and judges the AXI ready
outputs in later resets only. Gate simulation then passed all 24 items.

Results
-------

The last round's whole run passed 27 checks and failed two::

    FAIL  electrical   21 of 37 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_resampler/_11127_/A2 2.731 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_resampler/_11062_/Y 438 fF (at most 300)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dorado_chan: run once with --record, and commit it
    SIGNOFF FAIL dorado_chan (not signed off): 27 passed; failed: electrical, record

Its first try found three nets without parasitics, the ECO's buffers ahead of
the end latches, whose nets bore the names of their instances. The SPEF that
sign-off writes and reads back then gave the parasitics to the instance.
``eco_names.tcl`` now renames such nets as the ECO's last step, and the
table gives the run after it.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - last sign-off
   * - setup WNS, all modes, slow (ns)
     - met
     - 0.278 (func and mbist)
   * - hold WNS, all modes and corners (ns)
     - met
     - 0.003 (shift, fast)
   * - clock latency, port skew at slow (ns)
     - 2.107, 0.660
     - 2.100, 0.409
   * - clock slew at typical (ps)
     - 275.7
     - 33.4
   * - pins over slew, capacitance, fanout (slow)
     - 52, 3, 0
     - 10, 2, 0
   * - power, MBIST window (mW)
     - not kept
     - 30.5
   * - IR drop, MBIST and full-load windows
     - not kept
     - 0.20%, 0.20% (33.5 mW)
   * - placed cells, cell area (um2)
     - 24,131, not kept
     - 24,112, 328,405
   * - DRC, LVS
     - clean
     - clean

Not checked
-----------

- The utilization at the final database is 58.8% by the own floorplan
  check, against 52%.
- The slew and capacitance misses sit on one resampler net. The ECO's
  ``repair_design`` sees them on the extraction but did not split the net.
- Scan shift and the four-state reset check passed on the final netlist.
  The latter leaves 166 registers without reset unknown, none of them
  behind a control output.
