Partition outline
=================

The first real run of ``dorado_chan`` used the plan's 1670 x 1320 um outline.
Macros, pins and scan went where the plan puts them, and global placement met
setup in the flow view, but the floorplan check failed on utilization::

    ok   facing pin rows 525.8 um (banks) and 150.0 um (FIFO to bank set A) apart
    ok   no row or cell inside a 20 um macro halo
    FAIL utilization 37.4%, more than 5 points from 52%

The rows on that outline came to 0.800 mm2 (``Available Free Area
800061.4944``), so the placed cells were about 0.30 mm2. The plan had assumed
0.475 mm2, from 17,000 cells at 22 um2 with allowances for scan, tree and
repair. The sizing record gives the counts.

Fix
---

The macros fix most of the outline, so we shrank the two open areas around
them. The free column west of the banks went from 259 to 148 um and the band
between the bank pin rows from 526 to 465 um, which gives 1560 x 1260 um. The
halos stayed at 20 um and the macro orientations did not change. The die
followed at 7200 x 1440 um, and the plan (Floorplan) derives both.

The run at 1560 x 1260 um went through detailed placement::

    [INFO MPL-0035] Macro u_fifo_ram/u_macro placed. Bounding box (10.080um, 517.260um), (695.570um, 737.030um). Orientation MX
    [INFO FLW-0133] Scan stitch: 1677 flops in 4 chains, 0 lockup latches inside chains.
    ok   facing pin rows 465.3 um (banks) and 125.0 um (FIFO to bank set A) apart
    ok   utilization 52.2% (target 52% within 5 points)
    ok   chain lengths 419 419 419 420, within 0.2% of the mean

The worst hold path at slow runs into a bank macro's data input, whose hold
time is 0.90 ns::

       0.00    0.63 ^ u_bank_a/u_ram0/u_macro/A_DIN[12] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       0.90    0.95   library hold time
              -0.32   slack (VIOLATED)

That is expected with ideal clocks and no hold repair. The plan allows for it
at the macro inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1670 x 1320 um
     - 1560 x 1260 um
   * - stage reached
     - global placement
     - detailed placement
   * - rows (mm2)
     - 0.800
     - 0.564
   * - standard cells (mm2)
     - about 0.30
     - 0.295 (22,958 cells)
   * - utilization
     - 37.4%
     - 52.2%
   * - free column (um)
     - 259
     - 148
   * - bank pin rows apart (um)
     - 525.8
     - 465.3
   * - FIFO to bank set A pin rows (um)
     - 150.0
     - 125.0
   * - setup WNS and TNS, slow (ns)
     - 0, 0
     - 0, 0
   * - worst hold, slow and fast (ns)
     - not kept
     - -0.32, -0.14

Setup is from the flow view, which times all four modes at once at 9.708 ns,
so it covers func. On the first outline it comes from the last
timing-driven pass of global placement (``worst slack 6.508527e-11``). The
1560 x 1260 um figures are from the detailed placement report (``tns max
0.00``, ``worst slack max 0.14``).

.. list-table::
   :header-rows: 1

   * - stage at 1560 x 1260 um
     - elapsed
   * - Yosys
     - 35 s
   * - floorplan
     - 18 s
   * - macros, rows and grid
     - 5 s
   * - placement without pins, scan stitching
     - 27 s
   * - global placement
     - 2 min 37 s
   * - resizing
     - 45 s
   * - detailed placement
     - 45 s

Not checked
-----------

- The fast hold figure comes from a separate mode timing run whose log was
  not kept. The flow reports give only the worst hold over both corners.
- The 52.2% is before the clock tree and hold repair, which will add cells.
  The check is meant for the final database.
- The 83 hold violations at detailed placement wait for the clock tree and
  hold repair.
- Detailed placement left 8 slew violations, all on the upper byte-mask pins
  of the FIFO macro (``u_fifo_ram/u_macro/A_BM[15]`` to ``A_BM[8]``, 0.61 ns
  against 0.60 ns). They are not fixed yet.
