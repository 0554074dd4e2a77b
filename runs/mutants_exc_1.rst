First mutant run of the top
===========================

``signoff run --only mutants`` on ``dorado_exc`` at f1b75ec took 305 s. The
mutants over all modules passed their bar, and those in control logic did
not::

    pass all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    fail control | 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors below are taken from the notes of the report.

.. list-table::
   :header-rows: 1

   * - mutant
     - set
     - place and change
     - why no run caught it
   * - 16
     - all
     - ``cell_reset_sync.sv:24``, the ``test_mode`` branch of the bypass
     - no run in test mode
   * - 25
     - all
     - ``cell_clock_mux.sv:11``, the test input of the AXI clock mux
     - no run in test mode
   * - 29
     - all
     - ``chan_bank_set.sv:66``, a play read enable of the idle macro
     - no output uses that read
   * - 93
     - control
     - ``chan_resampler.sv:86``, bit 2 of the fill counter ``newest_low``
     - not diagnosed yet
   * - 94
     - control
     - ``chan_control.sv:107``, ``stat_ready`` never reset
     - start clears it before it is used
   * - 95
     - control
     - ``chan_cell_fifo.sv:204``, ``room_even`` stuck at 1
     - no run checks the FIFO room while an even symbol is discarded
   * - 96
     - control
     - ``chan_control.sv:87``, the latch of ``rate_hp``
     - every run uses ``RATE_HP`` = 0
   * - 102
     - control
     - ``chan_mapper.sv:348``, bit 2 of the symbol count
     - no run reaches symbol 4
   * - 103
     - control
     - ``exc_mbist.sv:140``, order of the March elements
     - good memories pass in any order
   * - 105
     - control
     - ``exc_synth_fb.sv:57``, the condition of ``sample_live``
     - not diagnosed yet

Fix
---

Better bench runs are being added for the survivors. No mutant has been
excluded.

.. list-table::
   :header-rows: 1

   * - set
     - bar
     - first run
     - next run
   * - all modules
     - 85%
     - 90% (27 of 30)
     - not run
   * - control
     - 70%
     - 65% (13 of 20)
     - not run

Not checked
-----------

- The next mutant run waits for the new bench runs.
- Mutants 93 and 105 have no diagnosis yet, so a fault in the RTL behind them
  is not ruled out.
- The partition's own mutant run is not in this record.
