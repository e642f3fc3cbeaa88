signoff-03: make signoff from a clean checkout
==============================================

``make signoff`` was run in a fresh clone of commit 6bbc18a, with an empty
build folder and an empty HOME. It built the layout from the RTL to the GDS
(62 s), ran the whole sign-off command, wrote the hand-off views and ran every
script of the project. All ten steps passed:

::

    PASS gds (62 s)
    PASS signoff-run (890 s)
    PASS views (18 s)
    PASS check-vt (2 s)
    PASS check-utilization (8 s)
    PASS check-insertion (351 s)
    PASS scan-shift (123 s)
    PASS compare-views (242 s)
    PASS model-agreement (38 s)
    PASS test-xprop (1 s)
    10 passed, 0 failed

The rebuilt layout is the one of route-02 and signoff-02, byte for byte in
its filled DEF, so the flow repeats exactly at its fixed thread count. The GDS
differs from signoff-02's only in that the notch's placement blockage is no
longer written into it.

Sign-off command
----------------

::

    PASS  gatesim      20 of 20 items passed, 693 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 883 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=51349 die_area_um2=35670 core_area_um2=34836
             cell_area_um2=8109.2 wire_length_um=4.4059e+05 power_mw=64.77 period_ns=1.25
             setup_slack_ns=0.043311 hold_slack_ns=0.014381 timed_endpoints=44818
    SIGNOFF PASS ningaui_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - SLVT share
     - 4.8% of the cells (2,736), limit 32%
   * - utilization over the L core
     - 53.85% at the start of placement, 55.46% at the end
   * - clock insertion at SS, ``func`` and ``shift``
     - registers 224.9 to 285.4 ps, SRAM clock pins 159.4 to 207.6 ps,
       limit 350 ps; no clock-path slew limit is set, so none is checked
   * - delay cells at SRAM inputs
     - 92 to 97 buffers on the 138 inputs of each bank, 11 at ``u_backptr``,
       none at the line buffers, never more than one in a row
   * - bank channels
     - 22.5%, 27.7% and 21.5% of their area in cells
   * - scan shift
     - all eight chains (1,056 or 1,057 flops) deliver their patterns
   * - Liberty against the routed macro
     - worst 0.87 ps at SS, 1.07 ps at TT, 0.60 ps at FF over 1,128 arcs each
   * - testbench against the model, four-state resets
     - all ten runs pass; the four-state runs pass from an unknown start and
       from four random starts

.. image:: route-02.png
