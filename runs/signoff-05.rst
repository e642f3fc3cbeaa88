signoff-05: make signoff from a clean checkout, after the closure work
======================================================================

The closure work changed the floorplan (the line buffers in one column),
the power grid over the line buffers, the routing stage (an ECO stage of its
own with a derived 5 ps hold margin) and the boundary gates, and the locked
limits gained the outline's bounding box as a die-area goal and a size ratio
of 1.0 (runs/route-03.rst). ``runs/signoff.csv`` was first renewed by a whole
run with ``--record`` on the layout of commit 598f3d1, which passed too.
``make signoff`` was then run in a fresh clone of commit 6993671, with an
empty build folder and an empty HOME:

::

    PASS gds (97 s)
    PASS signoff-run (1091 s)
    PASS views (363 s)
    PASS check-vt (3 s)
    PASS check-utilization (11 s)
    PASS check-insertion (500 s)
    PASS scan-shift (171 s)
    PASS compare-views (1 s)
    PASS model-agreement (79 s)
    PASS test-xprop (2 s)
    10 passed, 0 failed

::

    PASS  slack        36 of 36 items passed, 255 s
    PASS  bench        15 of 15 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 589 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  drc          3 of 3 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: setup_slack_ns=0.055833 hold_slack_ns=0.009911 ir_drop_pct=0.759 power_mw=64.631
    SIGNOFF PASS ningaui_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-04 (a383a23)
     - signoff-05 (6993671)
   * - setup at SS, hold at FF
     - +43.3 ps, +14.4 ps
     - +55.8 ps, +9.9 ps
   * - shift mode setup at SS
     - +5,410 ps
     - +5,414 ps
   * - global-route overflow
     - 28 edges
     - 0
   * - static drop, VDD and VSS
     - 1.32%, 1.16%
     - 0.76%, 0.70%
   * - power at SS, workload
     - 64.8 mW
     - 64.6 mW
   * - cells placed, cell area, wire
     - 56,856, 8,109 um2, 445,100 um
     - 56,401, 8,031 um2, 439,900 um
   * - utilization at the start, at the end
     - 53.85%, 55.46%
     - 53.85%, 55.21%
   * - SLVT share
     - 4.8%
     - 4.8%
   * - insertion delay at SS (registers, SRAM clock pins)
     - 225 to 285 ps, 159 to 208 ps
     - 196 to 273 ps, 139 to 194 ps
   * - Liberty against the routed block (worst arc: SS, TT, FF)
     - 0.9, 1.1, 0.6 ps (written timing one input at a time)
     - 1.35, 0.97, 0.96 ps (the tool's default)
   * - mutants caught (all, control); coverage
     - 100%, 90%; 98.5%, 98.8%
     - 100%, 90%; 98.5%, 98.8%
   * - die area (goal at most 35,670 um2)
     - 35,669.6 um2
     - 35,669.6 um2

The two control mutants that the sign-off still counts as survivors,
``draining`` and ``launch``, are proved equivalent at their units
(``make -f formal/formal.mk prove-mutants``, doc/design_review.rst); the
sign-off reads no project proof, so its count stays at 18 of 20.

.. image:: route-03.png
