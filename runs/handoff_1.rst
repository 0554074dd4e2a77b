Hand-off SDCs that stand alone
==============================

The mode SDCs of both levels take their port budgets from the clock's mean
arrival at the level's registers, through ``at_mean_arrival`` in the
sign-off installation's ``sdc.tcl``. Release 1.0 handed them over with that
``source`` line in place, so chip integration could not read them in its own
STA. We now write each hand-off SDC with ``write_sdc`` once the mode's
constraints are read on the final database and one corner's SPEF
(``flow/scripts/handoff_sdc.tcl``), and keep the sign-off SDCs as they are.
``write_sdc`` keeps the chosen register as a ``-reference_pin``, so the
budgets stay tied to the layout's clock arrival without any script::

    set_input_delay 5.800000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_bank_a/u_ram0/read_data[15]$_DFF_P_/CLK}] [get_ports {cfg_constellation[0]}]

Sign-off times each corner in a session of its own, and the register nearest
the mean is not the same at every corner. On the partition of chan-route-9 it
is ``u_bank_a/u_ram0/read_data[15]`` at slow,
``u_cell_fifo/write_addr[3]`` at typical and ``u_mapper/bin_data[10]`` at
fast. So there is one SDC per mode and corner, ``LEVEL_MODE_CORNER.sdc``.
``write_sdc`` leaves out the analysis type, and the script adds
``set_operating_conditions -analysis_type on_chip_variation``.

The check
---------

``make handoff-check`` (``flow/checks/check_handoff.sh``) times the hand-off
set in plain ``sta`` sessions, each in an empty folder. A session reads the
standard-cell Liberty from the flow's platform, the SRAM Liberty from the
PDK, the level's hand-off netlist and SPEF, for the top the partition's
hand-off Liberty, and one SDC. It times setup at slow and hold at fast, and
the worst slack must be within 5 ps of the whole run's
``setup_slack_MODE_CORNER_ns`` or ``hold_slack_MODE_CORNER_ns``. It fails on
a missing file, on an SDC that sources a script or names the sign-off
procedures, on a SPEF name that the netlist lacks, and on a session that ends
without one slack. The session also replaces ``source`` with an error
before ``read_sdc``.

First attempts
--------------

Both were run on chan-route-9, a rebuild of release 1.0 at 8345788 whose
partition gives chan-route-8's figures, with ``signoff run --only timing``
for the whole run's folder.

- The first check set the SPEF's own divider (``|``) before ``read_spef``,
  as one does with a database. On the Verilog netlist this left names
  unplaced (``Warning 1648: ... instance u_resampler/high_i\[6\]$_DFF_PN0_:CLK
  not found``), and hold came out 382 ps below the whole run at fast. With
  sta's default divider no name is missed and hold matched to the
  picosecond. The check now fails on any such warning.
- Setup at slow was still 68.5 ps worse in every mode, at ``scan_out[0]``.
  The SDCs had been written on the flow's ``6_final.odb``, which picked
  ``u_resampler/result[5]`` as the slow reference register. Sign-off times
  its own export of the layout (``layout/final.odb``), whose clock latencies
  pick ``u_bank_a/u_ram0/read_data[15]``. The SDCs are now written on the
  whole run's database, as the netlist and SPEF already were.

After both fixes the partition matched in all eight sessions::

    pass dorado_chan func slow setup: hand-off 0.0549 ns, whole run 0.0549 ns, difference +0.0 ps
    pass dorado_chan func fast hold: hand-off 0.0460 ns, whole run 0.0460 ns, difference +0.0 ps
    HANDOFF CHECK PASS: 8 of 8 sessions within 5 ps

A bad input
-----------

In a scratch copy, ``source /opt/signoff/sdc.tcl`` was put back at the top
of ``dorado_chan_func_slow.sdc``. The check failed before any session::

    1:source /opt/signoff/sdc.tcl
    handoff check: .../dorado_chan/dorado_chan_func_slow.sdc does not stand alone
    HANDOFF CHECK FAIL: 1 missing or dependent files

and the session alone, given that SDC, stopped at the ``source`` line with
``Error: dorado_chan_func_slow.sdc, 1 the SDC sources /opt/signoff/sdc.tcl``
and exit status 1.
