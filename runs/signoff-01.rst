signoff-01: first whole sign-off run
====================================

The layout of route-02, rebuilt from commit 63a8128 (synthesis to GDS with
``make gds``), was given to the whole sign-off run in both modes, ``func`` and
``shift``, at the slow, typical and fast corners:
``signoff run signoff/ningaui_sfe.toml -j 8 --out build/signoff/full-01``.
It took 15 minutes and ended in SIGNOFF FAIL, with 27 checks passed, two
failed and five not applicable.

::

    FAIL  gatesim      0 of 20 items passed, 650 s
            fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after:
                 ERROR chain at cycle 1: cfg_out word a9fe7fec sop 0 that no input word explains
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                 ERROR chain at cycle 1: cfg_out word c5bdbd9a sop 0 that no input word explains
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ningaui_sfe: run once with --record, and commit it
    N/A   frozen, rebuilt, levels, faults (nothing listed), antenna (the kit has no antenna rules)
    SIGNOFF FAIL ningaui_sfe (not signed off): 27 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, ``func``, SS
     - +43.3 ps
   * - worst hold slack, ``func``, FF
     - +14.4 ps
   * - worst setup slack, ``shift``, SS
     - +5,410 ps
   * - clock latency at SS, skew
     - 255 ps, 24 ps
   * - static drop
     - 1.32% (8.3 mV)
   * - power (workload, SRAM estimates included)
     - 64.8 mW, of which 55.6 mW is the SRAMs' stated 4 and 1.5 mW each
   * - router violations, DRC violations
     - 0, 0 (52,985 markers in 14 rules that stock blocks also break)
   * - synthesized cells, registers
     - 51,349, 8,449
   * - placed cells, cell area
     - 56,856, 8,109 um2
   * - die area
     - 35,670 um2 (bounding box 238.896 x 149.310 um)
   * - line and branch coverage
     - 98.2%, 98.6%
   * - mutants caught (all, control)
     - 86.7%, 85.0%
   * - ``seam_cycles`` (workload)
     - 2,830

Every gate-level run failed on one line of the bench's chain monitor. The
netlists start from random states, and before the reset has acted the chain's
output register holds a random word with ``cfg_out_valid`` set. The monitor
judged that word in cycle 1, before the reset, so the failure is the bench's
and not the netlist's: every seam of every run matched the model, and no other
line failed. The fix is in the bench, which must judge no output before the
reset has acted. The record check needs a run with ``--record`` on the final
layout.

Not covered by this run: the project's own scripts (scan shift, insertion
delay, SLVT share, utilization, model agreement), which run in
``make signoff``. SRAM paths, power and drop rest on typical-only SRAM views
and stated powers, so they are estimates.

.. image:: route-02.png
