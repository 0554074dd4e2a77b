Dorado-EXC integration notes
============================

Dorado-EXC is a 7370.1 x 1474.02 um strip that sits between the FEC block on its
north side and the upconverter on its south side. It takes four cell streams
from the FEC block and gives one 48 MS/s complex sample stream to the
upconverter. Software reaches it over AXI4-Lite, and production test over
scan and the TAP. Ports, registers and the TAP instructions are specified in
the interface document (Dorado-EXC interface), and sizes and budgets are
derived in the plan (Dorado-EXC plan).

Outline and supply
------------------

- The north edge carries the cell streams and the partition scan ports,
  each group over its partition, with the top scan ports, ``scan_en`` and
  ``test_mode`` over the centre. The west edge carries the clocks,
  resets, TAP and AXI4-Lite ports, within the lowest 140 um. The sample
  stream leaves at the centre of the south edge.
- The block routes signals up to TopMetal1 and uses TopMetal2 for its power
  straps, so no chip wiring can cross it.
- VDD and VSS (1.20 V) are fed at five TopMetal2 taps per rail along the long
  axis, one over each partition and one over the centre, at x = 737.01,
  2,211.03, 3,685.05, 5,159.07 and 6,633.09 um. The VDD taps lie on the strap
  at y = 701.34 um and the VSS taps on the strap at y = 751.34 um. The
  TopMetal2 straps are 5 um wide, run the whole length of the die and
  alternate VDD and VSS every 50 um; TopMetal2 carries nothing else. The IR
  budget of the block covers the drop from these taps inward (0.877% at
  full load in so13, the run of release 1.1), and the chip grid must hold
  the taps at the supply.

Pins
----

The pins are placed by the flow inside fixed regions, so their exact
positions move with each placement. The table gives the regions and the
positions in the layout of exc-route-8, in um from the die's south-west
corner along the edge (``flow/scripts/pin_table.tcl`` prints them from a
database). The layout of release 1.1, run so13, has its pins at the same
positions, read with the same script.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - region
     - exc-route-8
   * - north
     - ``s_cell<n>_*`` and ``scan_in``, ``scan_out`` bits 4n to 4n+3
     - Metal2
     - 12 to 240 um east of the west edge of ``u_chan<n>``
     - cell streams at 76 to 164 (``u_chan0``), 1,676 to 1,763,
       4,224 to 4,313 and 5,826 to 5,913 (``u_chan3``)
   * - north
     - ``scan_in``, ``scan_out`` bits 16 to 20, ``scan_en``, ``test_mode``
     - Metal2
     - over the top centre, 20 um clear of the partitions
     - 4,158 to 4,159 for ``scan_en`` and ``test_mode``
   * - south
     - ``m_samp_tdata``, ``m_samp_tvalid``
     - Metal2
     - under the top centre, 20 um clear of the partitions
     - 3,374 to 3,774
   * - west
     - ``clk``, ``rst_n``, ``jtag_*``, ``s_axil_*``, ``s_axil_aclk``
     - Metal3
     - 15 um above the south edge to 10 um below the corridor top
       (139.86 um)
     - 31 to 130

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - frequency
     - source
   * - ``clk``
     - in
     - 103 MHz
     - chip core clock, shared with the FEC block and the upconverter
   * - ``jtag_tck``
     - in
     - up to 20 MHz
     - chip JTAG chain, asynchronous to ``clk``
   * - ``s_axil_aclk``
     - out
     - 51.5 MHz
     - ``clk`` divided by two inside the block, for the AXI4-Lite master

- The AXI4-Lite interface runs on ``s_axil_aclk``, and the master must take
  its port clock from that pin. Logic behind the master may run on another
  clock through a synchronizer.
- While the core is in reset ``s_axil_aclk`` stops low. The AXI4-Lite master
  must therefore be reset with the block, from the same ``rst_n``, and must
  not rely on its port clock during reset. A request on the first rising edge
  of ``s_axil_aclk`` after release is accepted.
- ``rst_n`` is asserted asynchronously and released inside the block
  through synchronizers. ``jtag_trst_n`` resets the TAP alone. It must be
  asserted at power-up, from the chip TRST or, where the chip has none, from
  its power-on reset. The TAP has no power-on reset of its own. It reaches
  the TAP registers without a synchronizer, so it must be released in the low
  phase of ``jtag_tck``, at least 10 ns before the next rising edge. What
  each reset does is listed in the interface document (Dorado-EXC interface,
  Resets).
- ``test_mode`` must be held at 0 and ``scan_en`` at 0 in functional use.

Abutment budgets
----------------

The budgets count from the mean clock arrival at the port registers of the
block. The chip clock tree must therefore balance the registers of the
neighbours to those port registers, whose insertion delay is given in the
Liberty view of the block. In release 1.1 (run so13) the mean arrival at the
port registers is, at slow, typical and fast:

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core`` (from ``clk``)
     - 3.430 ns
     - 2.207 ns
     - 1.527 ns
   * - ``clk_axi`` (from ``clk``, through the divider)
     - 3.607 ns
     - 2.298 ns
     - 1.568 ns
   * - ``clk_tck`` (from ``jtag_tck``)
     - 1.369 ns
     - 0.928 ns
     - 0.664 ns

The views give ``clk`` a mean arrival of 3.368, 2.170 and 1.506 ns, and the
slow view a maximum clock tree path of 3.906 ns. In release 1.0.1 the
``clk_axi`` figure at slow was 6.42 ns, so a chip clock tree balanced to that
release must take about 2.8 ns out of the branch to this block. Every
register of the die lies within 3.112 to 3.969 ns at slow, and the
partitions' registers sit 0.13 to 0.16 ns ahead of the top's mean (3.284 to
3.313 ns against 3.440 ns). Inputs are assumed to be driven by ``sg13g2_buf_4``
or stronger, and each output to see at most 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - the block needs
     - the block gives
   * - ``s_cell<n>_tdata``, ``_tvalid``, ``_tlast``
     - FEC block
     - arrival within 3.9 ns of the clock edge
     -
   * - ``s_cell<n>_tready``
     - FEC block
     -
     - 3.9 ns of the cycle left to the FEC block
   * - ``m_samp_tdata``, ``m_samp_tvalid``
     - upconverter
     -
     - 4.9 ns of the cycle left to the upconverter
   * - ``s_axil_*`` inputs
     - AXI4-Lite master
     - arrival within 8.7 ns of the ``s_axil_aclk`` edge at the pin
     -
   * - ``s_axil_*`` outputs
     - AXI4-Lite master
     -
     - 8.7 ns of the ``s_axil_aclk`` period left to the master, and no
       change before the edge at the pin
   * - ``jtag_*``, ``scan_*``
     - tester
     - 40% of the period
     - 40% of the period

In shift and capture the tester may switch ``scan_en`` up to 16 ns (40% of
the 40 ns period) after the clock edge. In run so14's flat timing it
settles at every one of the die's 8,838 scan flop enables within 20.415 ns
of its change at the pin at slow (8.203 ns at fast), and reaches none
sooner than 0.435 ns after it (fast), so a change 16 ns into a cycle is
settled 2.557 ns before the next capture edge needs it, and the flops hold
at the edge that the change follows with 0.245 ns to spare.

Stream rules
~~~~~~~~~~~~

- The FEC block sends 1512 cells per symbol with ``tlast`` on the last one,
  and may hold ``tvalid`` and ``tdata`` until it sees ``tready``.
- After a channel starts, its first symbol must be complete within about
  10,000 cycles at guard 1/32 (more at longer guards), and each later symbol
  before the channel needs it. Otherwise the channel underflows and plays one
  symbol period of zeros.
- Before each even symbol, ``tready`` stays low until the previous symbol has
  been read by the mapper, about 2,100 cycles after its mapping starts.
- The upconverter takes 48 samples in every 103 cycles with no
  back-pressure, whether or not a channel runs.

Scan
----

- There are 21 chains: ``scan_in`` and ``scan_out`` bits 4n to 4n+3 belong
  to ``u_chan<n>`` and bits 16 to 20 to the top. Chains are balanced to within
  10% of their mean length. Their definitions are a hand-off view.
- With ``test_mode`` at 1, all scanned registers run on ``clk``, the reset
  synchronizers are bypassed so that ``rst_n`` acts directly, and the clock
  gates are open. ``scan_en`` selects shift, and the tester may switch it up
  to 16 ns into a cycle (Abutment budgets).
- Shift and capture run at 25 MHz. Each chain ends in a lockup latch, so
  ``scan_out`` changes on the falling edge of ``clk``.
- ``scan_out`` is held low while ``test_mode`` is 0.
- The TAP and the clock divider are not on any chain.

Running MBIST through the TAP
-----------------------------

A test overwrites every macro of the selected partitions, so their channels
must be stopped first and started again afterwards. The other channels play
on. A full test on all four partitions takes about 20,500 ``clk`` cycles
(about 200 us).

1. Stop the channels to be tested, all four for step 3's ``11111``, by
   clearing their enable bits in ``CTRL``.
2. Reset the TAP (``jtag_trst_n`` low, or five TCK cycles with TMS high,
   which leaves MBIST_CTRL as it was) and go to Run-Test/Idle.
3. Load instruction ``1000`` (MBIST_CTRL) and shift in ``11111``, which sets
   start and selects all four partitions. The test starts on Update-DR.
4. Load instruction ``1001`` (MBIST_STATUS) and shift out 22 bits, repeating
   until done (bit 0) reads 1.
5. The test has passed when bit 1 (any fail) is 0. Bits 21:2 give the fail
   bit of each macro, in the order of the interface document. The same
   result can be read at ``MBIST_RESULT`` over AXI4-Lite.
6. Load MBIST_CTRL again and shift in ``00000``, so that the next test sees
   start rise. Then start the channels again. They begin at symbol 0.

What clearing start and each reset do to a test is given in the interface
document (Dorado-EXC interface, TAP).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level, from the layouts and parasitics of the whole sign-off
runs. It rebuilds nothing, so the views always match the signed-off
layouts. ``make signoff`` runs it once the top's whole run is done.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL``
     - corner or mode
     - made by
   * - GDS
     - ``LEVEL.gds``
     -
     - the flow's GDS of the final database
   * - LEF abstract, pins and obstructions
     - ``LEVEL.lef``
     -
     - ``write_abstract_lef`` in ``flow/scripts/chan_views.tcl``
   * - Liberty timing view
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast
     - ``write_timing_model``, one corner to a session, on the extraction at
       sign-off's scale for that corner
   * - final netlist
     - ``LEVEL.v``
     -
     - the whole sign-off run's netlist
   * - final netlist with supply pins, every cell included
     - ``LEVEL_supply.v``
     -
     - ``flow/scripts/supply_netlist.tcl``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow, typical, fast
     - the whole sign-off run's extraction
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, for example ``dorado_exc_func_slow.sdc``
     - func, mbist, shift, capture, each at slow, typical and fast
     - ``write_sdc`` in ``flow/scripts/handoff_sdc.tcl``, once the mode's
       constraints are read on the final database and that corner's SPEF
   * - scan chain definitions
     - ``build/gate/LEVEL/scanchains.def`` and the die's
     -
     - ``make scan-chains``
   * - TAP instructions
     - the interface document (Dorado-EXC interface, TAP)
     -
     -

The partition's LEF abstract carries no antenna data, so a tool that reads it
sees no gate behind the partition's inputs. Each input drives 0.109 to
1.451 um2 of gate inside (``rs_eco_port_antennas.py`` lists them from the
partition's DEF), and a diode beside the pin protects it only when it joins
the pin below the layer of the long wire. The GDS of the whole die is judged
by the strict antenna check (``make antenna-gds``).

The hand-off SDCs are plain SDC and source nothing. The port budgets of
each level count from the clock's mean arrival at its registers. Sign-off
takes the register nearest that mean at each corner, so each SDC names it
with ``-reference_pin``, and an SDC belongs to the corner in its name. The
SDCs set propagated clocks, the 5% derates and on-chip variation. Sign-off
also times recovery, removal and clock gating checks, which an STA session
turns on by its own settings (in OpenSTA, ``sta_recovery_removal_checks_enabled``
and ``sta_gated_clock_checks_enabled``).

``make handoff`` ends with ``make handoff-check``, which times the hand-off
set alone in plain ``sta`` sessions. Each session runs in an empty folder
and reads the kit's Liberty as the flow installs it (standard cells of
revision 0.1.3 from the platform, SRAMs from the PDK), one level's netlist
and SPEF, for the top the partition's hand-off Liberty, and one mode SDC.
It times setup at slow and hold at fast in every mode. The check fails when
a file is missing, when an SDC sources a script or names the sign-off
procedures, when a session ends without a slack, or when a worst slack is more
than 5 ps from the whole run's. The PDK also carries a later revision
(0.1.4) of the standard-cell Liberty, whose pin capacitance ranges differ.
The views were not timed with it.

Open misses
-----------

Both levels sign off in all four modes. Release 1.1 hands over the
layouts of so13 (``runs/signoff_5.rst``), with new clock trees at both
levels; the pins, outline, supply taps and port budgets are those of
release 1.0.1. Two items stay open and are listed in ``signoff/pending``:

- The top's DRC ran without the deck's extra rule sets. Three attempts on
  earlier layouts did not finish. The last, on the layout of release 1.0,
  ran out of the machine's 48 GB within ten minutes, because each extra part
  holds 10 to 20 GB on the top. The rule sets have not been run on release
  1.1's layout.
- The 7:4 resampler attenuates its interpolation images by 22.4 dB, with
  2.37 dB of passband ripple. The upconverter's filtering must allow for
  this.
