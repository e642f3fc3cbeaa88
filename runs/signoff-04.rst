signoff-04: make signoff from a clean checkout of the final commit
==================================================================

After signoff-03 the bench gained two runs, ``jumps`` and ``ingest_resets``,
with new cases from the generator, to catch the mutants that had survived
(default draw: 26 to 30 of 30, and 17 to 18 of 20 in control logic).
``make signoff`` was run again in a fresh clone of commit a383a23, with an
empty build folder and an empty HOME:

::

    PASS gds (73 s)
    PASS signoff-run (856 s)
    PASS views (18 s)
    PASS check-vt (3 s)
    PASS check-utilization (8 s)
    PASS check-insertion (344 s)
    PASS scan-shift (103 s)
    PASS compare-views (196 s)
    PASS model-agreement (41 s)
    PASS test-xprop (0 s)
    10 passed, 0 failed

::

    PASS  bench        15 of 15 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ningaui_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03
     - signoff-04
   * - bench runs, simulated time
     - 10, 2.7 s
     - 12, 3.7 s
   * - mutants caught (all, control)
     - 86.7%, 85.0%
     - 100%, 90.0%
   * - line and branch coverage
     - 98.5%, 98.8%
     - 98.5%, 98.8%
   * - every layout, timing and script figure
     - see signoff-03
     - the same; the filled DEF is identical byte for byte

The two control mutants that still survive (``draining`` in the backtrack
and ``launch`` in the start generator) change nothing that reaches a port in
any input found: the trace never lets the seam queue run empty, and the
level input of the start generator changes only while it is idle. Neither is
proved.

.. image:: route-02.png
