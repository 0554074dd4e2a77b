Sizing
======

The plan puts 17,000 cells in the partition and 16,000 in the top. The top
has one free parameter for this, the prototype taps per branch of the filter
bank (``FB_TAPS``, 3 to 6 accepted), and it is set to bring the top nearest
its figure. We counted both levels twice, first with a quick Yosys run on the
slow Liberty and then with the flow's own synthesis. No unit was padded or
cut to meet the estimates.

Partition
---------

The quick run (``synth -booth``, then ``abc`` at a 9.708 ns delay target)
gives one flat module::

    13195 2.06E+05 cells
        4        -   RM_IHPSG13_2P_1024x32_c2_bm_bist
        1        -   RM_IHPSG13_2P_512x32_c2_bm_bist

The flow (``ABC_AREA=1``, ``SYNTH_HIERARCHICAL=1``) keeps the units apart and
counts more::

    20871 1.47E+06 cells
        4 1.06E+06   RM_IHPSG13_2P_1024x32_c2_bm_bist
        1 1.51E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
     1677 8.22E+04   sg13g2_dfrbpq_1

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - area (mm2)
   * - quick synthesis
     - 13,190
     - 0.206
   * - flow synthesis
     - 20,866
     - 0.260
   * - floorplan, after 1,226 ABC buffers are removed and ties added
     - 20,599
     - 0.250
   * - detailed placement, with 1,677 scan flops and placement buffers
     - 22,958
     - 0.295

Counted by units, the quick figures come from each unit synthesized alone
and the flow figures from the hierarchy of the flow's netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - quick, alone
     - flow
   * - ``chan_ifft``, with its two multipliers
     - 6,288
     - 9,919
   * - ``chan_product_sum``, each
     - about 2,520
     - 3,299
   * - ``chan_resampler``
     - 5,083
     - 6,707
   * - ``chan_mapper``, with interleaver, PRBS and TPS
     - 936
     - 1,295
   * - ``chan_cell_fifo``, with its interleaver
     - 507
     - 679

By count, the quick run is 22% below the plan and the flow's synthesis 23%
above it. By area both are well below the 0.374 mm2 of logic that the plan
assumed, because the cells average 12 to 16 um2 rather than 22 um2. Area is
what sets the outline (see the partition outline record).

Top
---

The top was counted without its partitions, in the quick run, for each
accepted ``FB_TAPS``:

.. list-table::
   :header-rows: 1

   * - ``FB_TAPS``
     - top cells
     - of which filter bank
   * - 3
     - 13,058
     - 11,310
   * - 4
     - 15,277
     - 13,513
   * - 5
     - 16,808
     - 15,056
   * - 6
     - 18,675
     - 17,072

By the quick count ``FB_TAPS`` = 4 was nearest 16,000, and it was the first
setting. The flow's synthesis of the top at that setting gives 18,492 cells,
the four partitions among them, so 18,488 standard cells (0.288 mm2), of
which ``u_fb`` has 16,103. At the first detailed placement the top had 20,706
standard cells (0.340 mm2).

The flow's synthesis is the count that the sign-off size check reads, so we
counted the top again with ``FB_TAPS`` = 3 in the same flow::

    16063 6.25E+06 cells

That is 16,059 standard cells besides the four partitions, 59 over the
plan, against 2,488 over at 4. ``FB_TAPS`` is therefore 3. The prototype then
has 18 taps, 1.23 dB of passband ripple and 33.4 dB of attenuation from
8 MHz, against 0.35 dB and 36.7 dB at 4 (``model/gen_tables.py``).

.. list-table::
   :header-rows: 1

   * - ``FB_TAPS``
     - quick count
     - flow count
   * - 3
     - 13,058
     - 16,059
   * - 4
     - 15,277
     - 18,488

Open points
-----------

- The gap between the quick and the flow counts has not been traced unit by
  unit. The quick run builds Booth multipliers and flattens the partition,
  while the flow keeps the hierarchy and cannot share logic across units.
- Neither level has reached the clock tree or hold repair, so the final
  counts are not known.
- The signoff ``size`` check (34,000 and 32,000 cells) has not been run.
