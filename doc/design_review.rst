Dorado-EXC design review
========================

The plan was reviewed against the specification before design work began,
by working concrete cases through it and recomputing its budgets. Findings
R1 to R9 come from that review, and C1 to C5 from a second reading of the
plan. Each fix is now part of the plan, the interface document or the locked
limits. N1 to N6 come from a review of the release 1.1 clock plan (Dorado-EXC
plan, Clock tree) and its scripts, on the databases of release 1.0.1, before
the first build with the new trees. E1 to E3 come from a review of the
release 1.2 resampler (Dorado-EXC plan, Resampler of release 1.2), read
against the specification with the model, the table generator and the RTL
at 15 taps a phase, before any layout work. Bench runs are named as in the
plan (Dorado-EXC plan, Budgets and checks).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Even symbols were interleaved in the wrong direction. Symbol 0 must
       carry input cell 767 on data carrier 1, and the plan put cell 1024
       there.
     - high
     - For even symbols the FIFO scatters cell q to position H(q) on the
       write side and the mapper reads in order. Odd symbols keep the read
       side gather.
     - ``workload`` and ``mixed`` against the model, with even and odd
       symbols
   * - R2
     - At the end of up(r1,w0) port A writes word 1023 while the first read
       of down(r0,w1) reads it on port B. The macro returns the old word and
       all sixteen bank macros fail on good silicon. The turn at word 0 fails
       all twenty.
     - high
     - Reads and writes no longer share a cycle (C1). Each wrapper asserts
       that port A never writes the word that port B reads in the same cycle.
     - ``mbist`` passes on all twenty macros, a planted stuck bit fails it,
       and the assertion runs in every bench run
   * - R3
     - ``clk_axi_out`` had no period entry and fell back to 9.708 ns, so a
       correct SDC failed the sdc check in func and mbist.
     - high
     - The locked limits give ``clk_axi`` and ``clk_axi_out`` 19.416 ns in
       func and mbist, and 40 ns (optional) in shift and capture.
     - ``signoff run --early`` on the top in all four modes
   * - R4
     - With TRST inactive and TCK idle, an MBIST control register left at
       start = 1 meets a freshly reset core after ``rst_n``. The test starts
       and overwrites the banks in mid-traffic.
     - high
     - The MBIST control register and the TCK side of the request are reset
       by ``jtag_trst_n`` or ``rst_n``.
     - ``reset_core`` (reset during a test, and a core reset with the TAP
       left alone), ``reset_tap``
   * - R5
     - The IR shares were judged at full load. All-macro MBIST draws about
       twice the macro power, so a grid that just met the shares at full
       load exceeds 2% at 1.25 times MBIST.
     - high
     - Both windows are run at both levels and held to the same shares.
       Measured, full load was the heavier window after all (top 163.0 mW
       against 142.2 mW in MBIST, partition 33.5 against 30.5 mW, runs
       chan-route-4 and exc-route-3), because the logic draws more than the
       macros. The signed-off power run is therefore the full-load window in
       mode func, and the MBIST window is the second run.
     - signoff ``power`` and ``ir`` on the ``workload`` and ``mbist``
       windows
   * - R6
     - The 40% budget on ``scan_out`` in func is 3.88 ns. The lockup latch
       launches on the falling edge at 4.85 ns, which leaves 0.68 ns for
       about 0.76 ns of latch and buffers.
     - medium
     - Each ``scan_out`` is gated with ``test_mode`` in the top after the
       partition pin.
     - signoff ``timing`` in func and shift
   * - R7
     - The clock divider was held by the raw ``rst_n``. The raw reset then
       reaches a register that is not a synchronizer, and its release can
       give a runt first ``clk_axi`` edge.
     - medium
     - The divider is held by the synchronized core reset.
     - signoff ``crossings`` on the top
   * - R8
     - The 0.85 ns macro figure was read as address setup. It is address
       hold, with 1.03 ns data-in hold at slow, and the macro inputs fail
       hold without margin.
     - medium
     - The plan states the hold figures. The inputs get margin from the tree
       or from hold buffers, which count against the 10% limit.
     - signoff ``timing`` (hold at slow and fast), our scan check for the
       hold-buffer area
   * - R9
     - ``cells`` is set at twice the estimate (34,000 and 32,000), and the
       size check passes up to 1.5 times that, three times the estimate.
     - medium
     - None. Synthesis settings alone move the count by half, and the mapped
       size is a ceiling rather than the size target. The real size is held
       by the 52% utilization and the recorded cell counts.
     - our floorplan check, the run table
   * - C1
     - With a read and a write overlapped in one cycle, the read of word a+1
       happens in the cycle that writes word a. A coupling fault from word a
       into a+1 is then missed.
     - high
     - One operation per cycle, 2 x 10 x 1024 = 20,480 cycles for the two
       backgrounds.
     - ``mbist``, and the planted fault ``tests/faults/mbist_coupling.patch``,
       which must fail it (signoff ``faults``)
   * - C2
     - After a core reset in mid-symbol the FEC continues the old symbol,
       and the channel can stay misaligned for good.
     - high
     - ``tlast`` is the boundary. A misaligned symbol is dropped through the
       next ``tlast`` and the next symbol keeps the parity of the dropped
       one.
     - ``misalign`` (with restarts inside a symbol and while discarding),
       ``reset_core``
   * - C3
     - The plan flagged an underflow but did not say what the channel plays
       next or which symbol count the TPS and pilots use.
     - medium
     - No swap, zeros for one symbol period, symbol count held, and the late
       symbol is played at the next boundary.
     - ``backpressure``
   * - C4
     - MBIST never exercised the byte write masks of the FIFO macros, which
       the even-symbol scatter depends on.
     - medium
     - A byte-mask check on the FIFO macros follows March C-.
     - ``mbist``, and the planted fault ``tests/faults/fifo_mask_stuck.patch``,
       which must fail it (signoff ``faults``)
   * - C5
     - No rule said when a changed guard interval or constellation takes
       effect, so a write in mid-symbol could split a symbol between two
       settings.
     - medium
     - The configuration is latched when the channel starts.
     - ``cfg_change``
   * - N1
     - The flat report counts each partition's ten SRAM clock pins with its
       registers. Release 1.0.1's 0.769 ns is a flop at 2.655 ns against the
       east SRAMs at 1.886 ns, so SRAMs clocked 0.5 ns ahead, as first
       planned, would break the 0.40 ns partition spread on their own.
     - high
     - The SRAM lead is part of the spread. The hook takes cells off the
       head of each SRAM-only delay chain until its SRAMs lead the
       registers' mean by 0.15 ns, inside the registers' own spread, and
       keeps the chains that balance registers or the clock gate.
     - ``make flat-timing``, rows ``u_chanN skew``; the tree step's FLW-0154
       line gives the SRAM clocks against the registers' mean
   * - N2
     - The end-latch hooks compared the latch's late arrival, derated by
       1.05, with the mean, which is taken midway between early and late.
       Aimed 0.3 ns ahead, a latch lands 0.39 ns ahead, and an ECO residual
       of 0.12 ns takes it past the 500 ps port skew window.
     - medium
     - Both hooks take the latch midway between early and late. They aim
       0.1 ns ahead, since at 0.25 ns the latches became the partition's
       earliest registers in the first build with the new trees.
     - signoff ``clocks`` (port skew) on the partition; ``scan_out`` slack
       in func
   * - N3
     - The top balances each partition's late pin arrival plus its view's
       latency against the top's mean. In release 1.0.1 the partitions'
       registers came out 0.23 to 0.42 ns ahead of the top's in flat
       timing, against the 0.02 to 0.04 ns that the ECO logged, which spends
       a third of the 1.20 ns die spread.
     - medium
     - The tree step and the ECO take the pin midway between early and
       late. The view's latency against the flat measure is compared on the
       first build with the new trees, and calibrated if they differ.
     - ``make flat-timing``, row ``all skew``; the ECO's FLW-0187 lines
       against the flat report
   * - N4
     - The partition's settings still held release 1.0.1's tree (leaves
       within 50 um, a buffer every 100 um, five delay buffers off each
       chain), and the line of buffers from the pin was not hooked and
       read a setting that nothing set.
     - medium
     - The settings are those of the plan, and the line from the pin was
       dropped after its trial.
     - the partition's tree step log (CTS-0102, FLW-0154)
   * - N5
     - Setup of +0.15 ns was not planned for: the tree step repairs to
       +0.05 ns, the ECO to +0.03 ns, its check rounds end on any positive
       slack, and hold repair may spend setup down to zero. These settings
       gave +0.012 ns at the top.
     - high
     - Setup is repaired to 0.2 ns after the tree and in the ECO, the check
       rounds end only at +0.15 ns on the extraction, and hold repair keeps
       +0.15 ns of setup.
     - ``make flat-timing``, rows ``func setup WNS`` and ``mbist setup
       WNS``; signoff ``slack`` at both levels
   * - N6
     - The walk that moves a ``u_fb`` clock gate up the tree could step
       onto the input of ``clk_regs_buf``, ahead of the balance cells, and
       leave the gated registers about 1 ns ahead of the plain ones.
     - medium
     - The walk stops at ``clk_regs``, below the balance cells.
     - the top's tree step log (FLW-0155); ``make flat-timing``, row ``top
       skew``
   * - E1
     - At 15 taps a phase the cost estimate reached 329,497 um2 of the
       329,863 um2 that 54% allows, before the history's gated tree: 56 new
       ``sg13g2_buf_8`` leaves alone take it to 54.16%. The planned fallback,
       plain flops inside the history, fails the project's own scan check,
       which allows no plain flop and walks chains through scan pins only.
     - high
     - 14 taps a phase, the cheapest filter that meets both targets (51.27 dB,
       0.179 dB), which saves a history entry and a product slot. The tree
       reuses the 50 leaves that fed the old resampler alone. Utilization is
       judged at the final database, after the tree and all repair, and the
       plan gives no fallback that the checks would refuse.
     - our floorplan check on the ECO's final database; ``make eco-filter``
   * - E2
     - The plan put lockup latches where a chain enters or leaves the gated
       history. The scan check ends a chain at its first latch, so every
       such chain would fail, and the stitcher's clock root already passes
       through clock gates (the IFFT's gated registers share the root).
     - medium
     - No lockup latch at the history. Its tree is balanced to the mean
       register latency and hold repair covers the shift paths.
     - our scan check and scan shift simulation on the ECO's final netlist
   * - E3
     - The plan gave the latest playout sample six cycles after its strobe
       (it is four), missed that the top 0.76 MHz of the first image folds
       into the channel's own band, gave no release 1.2 MER, and left the
       scan section's chain lengths at release 1.1's.
     - low
     - The plan gives the arrival window (-6 to +4 cycles), the in-band fold,
       the model's MER on release 1.2's tables and the new chain lengths.
     - ``tests/bench/resampler_bench.sh`` (stop and restart cases at the
       scheduler's timing); ``make eco-filter``
