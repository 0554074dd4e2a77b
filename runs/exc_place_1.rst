First top placement
===================

The first run of ``dorado_exc`` placed the four partitions from their
placed abstract, stitched the top's own flops into four chains on scan bits
16 to 19 and went through detailed placement on the 7200 x 1440 um die. It
showed two faults, both in the top's scan chains.

Chain balance
-------------

::

    [INFO FLW-0102] Scan replace: 2629 flops swapped, 67 left out.
    [INFO FLW-0132] Scan chain 19: 658 flops, first u_fb/chain_b_re\[171\]$_DFF_PN0_, last u_regs/s_axil_rdata\[17\]$_DFFE_PN0P_.
    [INFO FLW-0133] Scan stitch: 2629 flops in 4 chains, 1 lockup latches inside chains.

The top's chains hold 657 or 658 flops and the partitions' 419 or 420. The
mean of all 20 is 466.9, so the top's chains are 41% above it and the
partitions' 10.3% below. Both miss the 10% rule. The plan then gave the top
four chains.

Timing in func
--------------

Mode timing with ``func.sdc`` on the placed top::

    constraints/dorado_exc/func.sdc slow: setup WNS -0.282 ns, TNS -1.189 ns, hold WNS -2.991 ns
    constraints/dorado_exc/func.sdc fast: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -3.541 ns
    scan_out[17] (output)                   5.53    5.82   -0.28 (VIOLATED)
    scan_out[16] (output)                   5.53    5.70   -0.16 (VIOLATED)
    scan_out[18] (output)                   5.53    5.65   -0.11 (VIOLATED)

The worst setup paths end at the top's own ``scan_out`` bits. The flow ended
each top chain in a lockup latch and wired it straight to the port, without
the ``test_mode`` gate that the RTL puts after every partition chain. In func
the 40% output budget then applies through the latch, which is the case that
the design review found for the partitions (R6).

Fix
---

The top configuration now asks for six chains on scan bits 16 to 21
(``SCAN_CHAIN_BITS``) and an AND with ``test_mode`` after each of the top's
lockup latches (``SCAN_OUT_GATE``). The interface and the plan already give 22
chains. The run with these settings has not been made yet, so the right-hand
column below is what the settings should give.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with six chains (expected)
   * - top chains
     - 4 (bits 16 to 19)
     - 6 (bits 16 to 21)
   * - top chain length
     - 657 to 658
     - 438 to 439
   * - mean of all chains
     - 466.9
     - 424.4
   * - longest top chain against the mean
     - +41%
     - +3.4%
   * - partition chain against the mean
     - -10.3%
     - -1.3%
   * - func setup WNS and TNS, slow (ns)
     - -0.282, -1.189
     - no path through a top lockup latch
   * - standard cells
     - 20,706 (0.340 mm2)
     -

Not checked
-----------

- Two partition scan inputs (``u_chan0/scan_in[1]`` and
  ``u_chan3/scan_in[1]``) also fail in func by 0.08 ns. Their cause has not
  been traced.
- Hold is not meaningful yet. The partition's timing views were made from the
  placed partition before its clock tree, and the worst hold path starts at
  its ``smp_valid`` pin with a clock-to-output of -3.66 ns at fast. The flow
  view shows the same source in setup, a ``macro clock tree delay`` of
  -3.89 ns on ``u_chan0/clk`` behind its -3.94 ns WNS (``scan_en`` into
  ``u_chan0``).
- The steps that read the partition's fast view warn
  ``[WARNING STA-1140] ... dorado_chan_fast.lib line 1, library dorado_chan
  already exists``, so the fast corner of the partition may not be applied.
