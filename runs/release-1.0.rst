release-1.0: the release run of commit 3d56aa1
==============================================

Release 1.0 is commit 3d56aa1, which holds the layout of signoff-05 (commit
6993671) with the documents, run records and README brought up to it, and
``make views`` failing where a corner's model agreement fails. The release run
was made in a fresh clone of 3d56aa1, with an empty build folder and an empty
HOME, as three commands: ``make signoff``, ``make views`` and ``signoff run
signoff/ningaui_sfe.toml --release``.

``make signoff``:

::

    PASS gds (90 s)
    PASS signoff-run (1217 s)
    PASS views (303 s)
    PASS check-vt (3 s)
    PASS check-utilization (8 s)
    PASS check-insertion (401 s)
    PASS scan-shift (149 s)
    PASS compare-views (0 s)
    PASS model-agreement (63 s)
    PASS test-xprop (1 s)
    10 passed, 0 failed

``make views``: passed in 5 s, with nothing to rebuild; its checks read
``PASS check_abstract``, ``PASS check_gds_notch`` and ``PASS compare_views``
at SS, TT and FF. The folder holds the 12 files that ``doc/integration.rst``
lists: the GDS, the LEF, three Liberty views, the netlist, the SPEF, the
``func`` and ``shift`` SDC and the three agreement reports.

``signoff run signoff/ningaui_sfe.toml --release -j 8 --out build/signoff/release``:

::

    PASS  bench        15 of 15 items passed, 216 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ningaui_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff-05, 6993671)
     - release-1.0 (3d56aa1)
   * - filled DEF
     - 6993671's
     - the same, byte for byte
   * - setup at SS, hold at FF
     - +55.8 ps, +9.9 ps
     - +55.8 ps, +9.9 ps
   * - static drop (VDD), power at SS
     - 0.76%, 64.6 mW
     - 0.76%, 64.6 mW
   * - every other figure of the sign-off report
     - 83 figures
     - equal, but the simulator's run time

All three commands passed, so release 1.0 is signed off. Nothing stands in
``signoff/pending``, and the release run added no bar that failed. Not run
here: the CI test command, which also runs the mutant proofs; it was run in
a fresh clone of 31a7797, whose design and flow are the same (16 passed, 0
failed, 19 minutes). The open items of the README stand as they are.

.. image:: route-03.png
