Top placement with six chains
=============================

Run exc-place-1 left the top's four chains 41% over the die mean and missed
setup in func at the top's own ``scan_out[16..19]``, whose paths ran through
the end lockup latch. We widened the top's scan ports to six chains (bits 16
to 21) and had the stitch script put an AND with ``test_mode`` after each top
chain's end latch, as the RTL does after each partition pin.

The chains then came out at 438, 438, 438, 438, 438 and 439 flops, and all 22
chains of the die lie within 3.4% of their mean of 424.4::

    ok   top chains 438/438/438/438/438/439, each through a lockup latch and a test_mode gate to scan_out
    ok   22 chains of the die within 3.4% of their mean 424.4
    Top floorplan and scan check: passed

Keeping the top logic in the centre
-----------------------------------

With the chains fixed, the placer pulled the register file and the clock unit
out through the channels towards their pins. A placement region over the
centre held them but cost the filter bank 15 to 35 ns, because it also held
the repair buffers of the long corridor nets. Soft blockages over the
corridor, the channels and the north strip (with windows at the pins) kept the
logic in the centre without that cost. They are released after global
placement, and setup is repaired once more after detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS at slow (ns)
     - top check
   * - 1
     - six chains, test_mode gates
     - -0.081 / -0.861
     - fail, five units off the centre
   * - 3
     - placement region, released after global placement
     - -35.25
     - pass
   * - 4
     - soft blockages over corridor and margins
     - -0.081 / -0.643
     - fail, ``u_regs`` and ``u_clocks`` escape through a channel
   * - 6
     - blockages also over channels and north strip
     - -0.890 / -13.26
     - pass
   * - 7
     - setup repair after detailed placement
     - -0.069 / -0.467
     - pass

Run 2 (a region for all six units) stopped in detailed placement with
DPL-0036, and run 5 (a region for the control units only) gave -15.11 ns.

Shift and capture
-----------------

Run 7 missed setup by 10.46 ns in shift and capture. Under the tester
``rst_n`` carries the 40% input delay of every functional port, and its path
into the TAP's core-reset synchronizer was bounded at 9.708 ns as a crossing
into the TCK domain::

    u_tap/u_core_reset_sync/second_stage$_DFF_PN0_/RESET_B (sg13g2_dfrbpq_1)    9.22   19.68  -10.46 (VIOLATED)

In test mode ``rst_n`` is the tester's reset of the scanned registers, and
the TAP is not scanned. The TAP therefore now takes ``rst_n OR test_mode`` into
its synchronizer, so that in test mode its MBIST control answers to
``jtag_trst_n`` alone (``exc_tap.sv``, and the interface's reset section).
Functional and MBIST behaviour is unchanged, and the bench passes.

Result
------

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at slow (ns), run 7
     - after the TAP change (f888d47)
   * - func
     - -0.069
     - -0.054
   * - mbist
     - -0.069
     - -0.054
   * - shift
     - -10.461
     - 0.000
   * - capture
     - -10.461
     - 0.000

With ``FB_TAPS`` set to 3 (see the sizing record) the top has 2,130 scanned
flops, and six chains of 355 fell 11.6% under the die mean::

    FAIL 22 chains of the die differ from their mean 401.7 by 11.6%

The top now has five chains (scan bits 16 to 20), and the placement at
92a689b gives::

    ok   top chains 426/426/426/426/426, each through a lockup latch and a test_mode gate to scan_out
    ok   21 chains of the die within 1.2% of their mean 420.9
    Top floorplan and scan check: passed

with setup WNS at slow of -0.106 ns (TNS -0.656 ns) in func and mbist and
0.000 ns in shift and capture.

The remaining func path runs through the filter bank's partial sums
(``u_fb/partial_sum``), about 45 logic levels and a fanout of the lane offset
through four buffers. It lies within the 0.49 ns (5%) that placement may
miss. Registering the Booth digit selects in the lane stage would remove it.

Hold is not repaired before the clock tree, and the partition's views were
written from its placed database before its own tree, so the top's hold
figures (-2.99 ns at slow) are not yet real.
