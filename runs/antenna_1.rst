Antennas across the hardened blocks' edges
==========================================

Sign-off's antenna check runs ``check_antennas``, which reads a hardened
block's pins as their LEFs state them. The SRAM LEFs give each input its gate
area but ``check_antennas`` counts none of the macro's own metal, which the
LEFs give as ``ANTENNAMAXAREACAR`` of up to 82.4 against the limit of 200.
The partition's abstract gives no antenna data at all, so at the top the
gates behind a partition input are not seen. Both levels passed sign-off
while their GDS broke the rule.

The strict check
----------------

``flow/checks/antenna_gds.sh`` runs a copy of the kit's antenna deck,
written at run time into the output folder, in which a layer's metal counts
against a gate for as long as no diode of over 0.16 um2 is joined to it
through that layer or below. The kit's own deck counts a diode, or a
driver's drain, from the first layer on which the whole net is joined. The
check fails on any gate over the deck's ratio limits and on a deck that does
not finish, and ``tests/cases/antenna/cases.py`` gives it three small
layouts in CI (``make antenna-cases``): a gate under 40 um2 of Metal1 fails
at 307.7, the same with a diode on Metal1 passes, and with the diode joined
only through Metal2 it fails at 307.7 again. ``make signoff`` runs it on
each level's GDS, release 1.1.1's and the ECO's. The deck took 6 minutes on
2 threads for the partition and 25 minutes on 4 threads for the top.

Release 1.1.1
-------------

Release 1.1.1's layouts, rebuilt this session and equal to release 1.1's
(``make gds-check``), fail::

    partition:  ANTENNA GDS FAIL: 8 nets over the ratio limit (worst 244.0), 0 other markers
    top:        ANTENNA GDS FAIL: 12 nets over the ratio limit (worst 2628.6), 0 other markers

The partition's eight markers lie on gates inside the SRAMs
``u_bank_a/u_ram0`` and ``u_bank_b/u_ram1``, nearest to address and data
pins, at 200.5 to 244.0 on Metal3 and Metal4 (the pins are named by
``flow/checks/antenna_pins.tcl``, which takes the nearest block pin and so
guides rather than proves). The top's twelve are those eight, once for the partition's cell,
and four of its own, of which two lie on the nets into
``u_chan1/mbist_addr[6]`` (2628.6 on Metal3) and ``u_chan2/mbist_mask[0]``
(540.7). Both pins have the diode that release 1.1's top stage puts beside
each partition input, 16 and 25 um away, but in the routed DEF each diode
joins the pin only through Metal4, while 1,400 um and 250 um of Metal3 from
the corridor meet the pin on Metal3 (net15860)::

    NEW Metal3 ( 1778400 139440 ) ( 3175200 * )          long run into the pin
    NEW Metal1 ( 1758240 127260 ) Via1_YY                 the diode's pin
    NEW Metal4 ( 1758240 127260 ) ( * 138600 )            its only way to the net
    NEW Metal3 ( 1758240 138600 ) Via3_XY

The driver joins through Metal5, so nothing protects the gate while Metal3
is etched.

Diodes at every block pin
-------------------------

The first fix put an ``sg13g2_antennanp`` beside every SRAM input and every
gate that an SRAM output drives, in each session of the ECO's final rounds:
1,593 diodes on 1,346 nets (8,671 um2, which would have taken the
partition's utilization from 53.95% to about 55.4%). It did not converge,
and each try was stopped:

.. list-table::
   :header-rows: 1

   * - run
     - diodes added
     - result
   * - chan-eco-10
     - after the session's repairs, at legalization
     - the check rounds found 7 and then 86 pins over the slew or
       capacitance limits, and hold at slow read -0.206 ns after the first
       round's buffers
   * - chan-eco-10a
     - ahead of ``repair_design``, and at legalization for the pins that
       its buffers moved
     - 43 nets over the fanout limit of 8 (a diode is a load), 47 diodes
       added after the repair, and 71 and then 68 pins over the limits in
       the check rounds
   * - chan-eco-10b
     - as 10a, with ``repair_design`` run again for the pins that its
       buffers moved, up to four passes
     - 43, 33, 32 and 32 nets over the fanout limit, and 47, 43, 42 and 42
       diodes a pass for pins parted from theirs
   * - chan-eco-10c
     - as 10b, each diode held on its pin during ``repair_design``
     - 43 and then 33 nets over the fanout limit in each pass, and 44 to 47
       diodes a pass to move back to their pins' nets

Beside the fanout, a diode beside a pin does not settle the rule: the top's
two nets above show that the router may join it above the layer of the long
wire.

Antenna models for the rounds
-----------------------------

The fix that landed (chan-eco-11, ``rs_eco_block_antennas.tcl``) leaves the
diodes to ``repair_antennas`` and gives ``check_antennas`` what the LEFs
leave out, for the sessions of the ECO's rounds only. Each SRAM input's gate
area is taken times (200 - its ``ANTENNAMAXAREACAR``) / 200, so that the
outside metal is held to what the macro's own metal leaves of the limit.
Each partition input at the top gets the gate area that it drives inside,
from the partition's DEF and the cell LEF (``rs_eco_port_antennas.py``),
times (200 - the ratio of the metal inside) / 200, but at least a quarter of
it. The models are put back as the LEFs state them before each database is
written, so sign-off reads the LEFs as before. On release 1.1.1's layouts the
models make ``check_antennas`` find 7 nets in the partition, against the
strict deck's 8, and 3 at the top, among them net15860 and net16751, the
nets into ``u_chan1/mbist_addr[6]`` and ``u_chan2/mbist_mask[0]``.

In the partition's final stage the slow session found 8 nets over, and
``repair_antennas`` put in 12 diodes, after which no net was over; a check
round put in 4 more. The check rounds found 3, 2 and 1 pins over the slew or
capacitance limits on SRAM inputs, and the last one repaired
(``u_bank_a/u_ram0/u_macro/A_BIST_DIN[18]``) was not extracted again by the
rounds.

The partition's result:

.. list-table::
   :header-rows: 1

   * - partition
     - release 1.1.1
     - ECO (chan-eco-11)
   * - strict antenna check
     - 8 nets over, worst 244.0
     - passes, no gate over the limits
   * - utilization (own floorplan check), 52% within 2 points
     - 50.9%
     - 54.0% (53.95% before the change)
   * - diodes that the ECO adds
     -
     - 53 in the route stage and 16 in the final rounds

At the top (exc-eco-2) the slow session found 4 nets over with the models,
and ``repair_antennas`` put in 5 and then 2 diodes; the fast session put in
2 more, 9 in all. The strict check on the ECO's top then finds two nets,
both of the top's own and neither across a block edge, which were among
release 1.1.1's twelve::

    202.0 on Metal3      2 gates, first at (103.820, 61.285) in dorado_exc
    200.2 on Metal3      2 gates, first at (3732.550, 355.820) in dorado_exc
    ANTENNA GDS FAIL: 2 nets over the ratio limit (worst 202.0), 0 other markers

The first is the top input ``s_axil_rready`` into ``hold17537/A``, which
``check_antennas`` reads at 197.29 by the LEF's areas, so the rounds do not
see it; the second lies at a gate of ``u_fb/_22877_``. Both stand in the
ECO's pending list as ``antenna_gds``. A ratio margin for the rounds'
antenna repair would reach them, but it needs another run of the top's
stage and its sign-off, and it was not tried.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.1.1
     - ECO (exc-eco-2)
   * - strict antenna check
     - 12 nets over, worst 2628.6
     - 2 nets over, 202.0 and 200.2, neither across a block edge
   * - diodes that the ECO's rounds add
     -
     - 9
