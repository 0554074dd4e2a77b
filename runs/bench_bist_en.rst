Bench: BIST_EN setup and hold
=============================

The first full build of the top bench (``signoff run --only
lock,design,bench``) failed two runs, ``mbist`` and ``reset_core``. Both
failures came from the SRAM models, which check the macro datasheet rule
that no access on a port may fall in the cycle before or after its
``BIST_EN`` changes. The logs of that build were not kept. The model reports
the two cases as::

    port A access in the first cycle after A_BIST_EN changed to 1
    port A access in the cycle before A_BIST_EN changed to 0

- In ``mbist``, the first write of March C- went out in the cycle after the
  collars raised ``A_BIST_EN``.
- In ``reset_core``, ``rst_n`` aborts a running test. The collar's enable
  register was reset with the partition, so ``A_BIST_EN`` fell at once, in the
  cycle right after the last access.

Fix
---

- ``exc_mbist`` has two more states. ``SETUP`` holds the enable for one idle
  cycle before the first operation, and ``STOP`` holds it for one idle cycle
  after the last one, also on an abort.
- The collar's enable register in ``chan_mbist_collar`` now follows
  ``mbist_en`` from the top and has no reset of its own. A core reset clears
  the top's register, so the collar's enable falls one clock edge after the
  reset, when the collar's write and read strobes are already low.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - first build
     - f1b75ec
   * - ``mbist``
     - fail
     - pass
   * - ``reset_core``
     - fail
     - pass
   * - bench check
     - fail
     - pass, 15 of 15 items
   * - ``out_msps``
     - not recorded
     - 48.004
   * - ``mbist_cycles``
     - not recorded
     - 20,875

The 15 items are the 11 bench runs and the checks of the instance, both
clocks and the reset. The partition's own bench (``dorado_chan``, workload
only) passed on the same commit.

Not checked
-----------

- Only the RTL bench has run. The same rule must hold on the final netlist,
  where the enable and the strobes reach the macros through the tree.
- The collar's enable register has no reset. The four-state simulation after
  reset, which would show it unknown, has not run yet.
