Releases 4.2 and 5.2: gate copies on the ports' paths
=====================================================

Release 4.1's memory derivative missed the 5 ps agreement of its SS
Liberty view with its routed macro on ``pix_tvalid``'s two setup arcs (6.44
and 5.04 ps, ``runs/release-2.1.rst``). This record gives the cause, the
mend, and the release runs of the memory derivative (4.2) and the 1 GHz
grade (5.2) laid out again with it. The L (2.1) and the rectangle (3.1) are
unchanged.

The cause
---------

Both sides of ``make ram64-views`` were timed on release 4.1's filled DEF
at SS with the views' SDC: once with OpenSTA, as the comparison and
sign-off time the routed block, and once with the place-and-route tool's
timer, which writes the views. OpenSTA gives every endpoint of
``pix_tvalid`` the same setup constraint as the worst-slack path, 216.46 ps
(fall) at ``u_pixel_in.head_data[50]``; the view's own timer gives 222.90
ps on the same path, exactly the view's figure. Stage by stage, the two
timers agree to 0.1 ps but at one cell, ``u_pixel_in._2474_``
(``AO33x2_ASAP7_75t_R``), whose A1 to Y delay is 73.11 ps in OpenSTA and
79.38 ps in the view's timer. That timer's delay report on the arc adds
"Inputs that switch together: delay 5.976" ps (times the 1.05 derate, 6.27
ps): it times the inputs of a gate that carry one signal as switching at
once, where OpenSTA takes them one at a time.

The gate's A1 takes the skid buffer's enable from the AND2
``u_pixel_in._2119_`` through four buffers and inverters, and its B1 from
``remap4019``, an AND2 on the same two nets that placement's repair had
made as a copy of ``_2119_``. The layout's boundary-gate rule
(``flow/boundary_gates.tcl``), which rebuilds gates on a port's path that
take one signal twice, followed buffers and inverters only, so it counted
two signals. On release 4.1's databases the rule with copies counted finds
``u_pixel_in._2474_`` and ``_2339_`` in the memory derivative and fifteen
``AO22x1`` gates in the 1 GHz grade (the pixel input's enable from a copy
on one input and its complement on another), at placement, after the tree
and in the filled layout, and none in the L or the rectangle. The grade's
views had passed (0.68 ps): on these gates the view's timer adds only about
0.34 ps for the inputs that switch together (A2 of ``u_pixel_in._2293_`` at
SS), but they break the same rule.

The mend
--------

Commit fcb090e counts a net's signal as the function of the gate that
drives it, over its inputs' source nets (the pins of one group of an
AND-OR or OR-AND in sorted order), so that a gate's copy on the same inputs
carries the gate's signal. The placement, the tree and the route stage
rebuild such gates as before, and the ECO stage refuses any that remain.
``make check-boundary-gates`` (commit b3fb5e2) runs the rule on a DEF; on
release 4.1's filled DEF it failed as it must:

::

    FAIL boundary gates: 2 gates on the ports' paths take one signal twice in .../ningaui_sfe_ram64/fill.def
      gate u_pixel_in._2474_ AO33x2_ASAP7_75t_R signal
      gate u_pixel_in._2339_ AO33x2_ASAP7_75t_R signal

Its fault run, ``make check-boundary-gates-test``, copies the first gate on
an input's path onto its own inputs and moves an input of a gate that it
drives onto the copy; on the L's layout it copies ``u_chain._0834_`` and
must see ``u_chain._0837_`` refused, which it does. CI runs the check on the
placements of the L, the memory derivative and the grade, and the fault run
on the L's.

With the mend, the L and the rectangle were built again on main from an
empty build folder (``make gds``, ``make rect-gds``, eight threads): their
filled DEFs are release 2.1's and 3.1's byte for byte (``f82f3fa2...``,
``a34f8e72...``), and ``make views`` and ``make rect-views`` wrote views
whose LEF and Liberty equal those of ``views/release-2.1`` and ``-3.1``
and passed their agreement at every corner. The memory derivative and the
grade changed.

Layouts
-------

.. image:: release-4.2.png
   :width: 320

.. image:: release-5.2.png
   :width: 320

The pictures are the memory derivative's and the grade's release layouts,
drawn with ``make PART=... build/PART/fill.png`` from the record runs'
filled DEFs, which the release runs rebuilt byte for byte.

Placement rebuilt 287 gates in the memory derivative (release 4.1: 285),
the tree 4 (2) and the route stage 1 (0); in the grade 373 (358), 14 (0)
and 2 (0). Both placed at release 4.1's and 5.1's slack by the flow's timer
(+49.0 and +42.6 ps). Every layout routed without violations, the last
global route of each without overflow. The flow's own figures
(``eco.rpt``), setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - part
     - routed setup
     - routed hold
     - ECO setup
     - ECO hold
     - cells added by the ECO
   * - memory derivative
     - +20.2 (4.1: +51.0)
     - +6.2
     - +20.2
     - +12.9
     - 824
   * - 1 GHz grade
     - +26.1 (5.1: +25.7)
     - +7.1
     - +26.1
     - +12.6
     - 968

The memory derivative's routed setup fell by 30.8 ps in the flow's timer,
on the lane loop (``g_lane[57]`` to ``g_lane[59]``), which the two rebuilt
gates in the pixel ingress do not touch: the layout from placement on is a
new one. Sign-off gives it +35.2 ps.

Each layout was signed off on main with ``--record`` on the checks that give
the recorded figures (bench, size, placement, routing, power, ir, slack,
clocks, electrical, sdc, constrained, exceptions), all of which passed
(runs record-4.2 and record-5.2, commit 357ef61 holds ``runs/signoff.csv``).
Those were subsets, not whole runs.

Release runs
------------

Each release run is a fresh clone of commit 357ef61 with an empty build
folder (a link to an empty folder under ``/var/cache``) and an empty HOME:
``/work/citest/release-x2`` ran ``make THREADS=8 ram64-signoff`` from 19:10
UTC on 2026-12-27, and ``/work/citest/release-x3`` ran ``make THREADS=8
g1000-signoff`` from 19:38, once the first had ended its sign-off run, so
that no two sign-off runs overlapped.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - part
     - release command
     - sign-off (``--release``)
     - filled DEF (SHA-256)
   * - memory derivative (4.2)
     - ``make ram64-signoff``: 27 passed, 0 failed
     - SIGNOFF PASS, 29 passed
     - ``cb49fd28...``, the record run's
   * - 1 GHz grade (5.2)
     - ``make g1000-signoff``: 21 passed, 0 failed
     - SIGNOFF PASS, 29 passed
     - ``375afaea...``, the record run's

The memory derivative's sign-off, from its summary:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  bench        15 of 15 items passed, 805 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  rtl          7 of 7 items passed, 1205 s
    PASS  gatesim      24 of 24 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  mutants      2 of 2 items passed, 1711 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=45650 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7796 wire_length_um=4.2832e+05 power_mw=41.469 period_ns=1.111 setup_slack_ns=0.035196 hold_slack_ns=0.01238 timed_endpoints=46910 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_ram64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's:

::

    figures: bench_seam_cycles=2830 synth_cells=47738 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7913.1 wire_length_um=4.2118e+05 power_mw=41.307 period_ns=1 setup_slack_ns=0.032418 hold_slack_ns=0.011928 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The agreement of the views with the routed macros (``make ram64-views``
and ``make g1000-views``), and ``pix_tvalid``'s arcs of the memory
derivative at SS:

::

    compare_views: SS, model against the block, limit 5 ps        (memory derivative)
      setup       374 arcs, largest difference    0.29 ps at cfg_in_data[31] rise
      hold        374 arcs, largest difference    0.47 ps at pix_tuser[1] fall
      output_max  190 arcs, largest difference    0.82 ps at cfg_out_data[28] fall
      output_min  190 arcs, largest difference   -0.50 ps at scan_out[7] rise
    PASS compare_views: SS
    PASS compare_views: TT                                        (largest 0.52 ps)
    PASS compare_views: FF                                        (largest 0.53 ps)
    pix_tvalid         setup      fall block    216.62 model    216.65 difference    0.03
    pix_tvalid         setup      rise block    209.60 model    209.62 difference    0.02
    PASS compare_views: SS, TT, FF                                (grade; largest 0.74, 0.44, 0.46 ps)

The hold margins, from ``make check-hold-margin``:

::

    PASS check-hold-margin: hold/func/FF +12.4 ps, hold/shift/FF +12.4 ps, at least +6.0 ps (build/signoff/ningaui_sfe_ram64)
    PASS check-hold-margin: hold/func/FF +11.9 ps, hold/shift/FF +11.9 ps, at least +6.0 ps (build/signoff/ningaui_sfe_1000)

Against the previous releases
-----------------------------

Sign-off figures; the previous releases' are from ``runs/signoff.csv`` as
it stood before commit 357ef61:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - memory derivative, 4.1 to 4.2
     - 1 GHz grade, 5.1 to 5.2
   * - setup (ps)
     - +63.5 to +35.2 (the lane loop)
     - +34.5 to +32.4 (``req_tready`` to the request queue)
   * - hold at FF (ps)
     - +12.2 to +12.4
     - +12.0 to +11.9
   * - power (mW)
     - 41.61 to 41.47 (leakage 2.60 to 2.47)
     - 41.33 to 41.31 (leakage 1.87 to 1.85)
   * - cell area (um2)
     - 7,842.9 to 7,796.0
     - 7,916.4 to 7,913.1
   * - wire length (um)
     - 428,413 to 428,319
     - 417,773 to 421,180
   * - views against the routed macro, worst arc (ps)
     - 6.44 to 0.82
     - 0.68 to 0.74

Against views/release-4.1 and -5.1 (``make compare-liberty`` with
``RELEASE_VIEWS`` set to them, in the release runs' clones), 496, 475 and
459 of the memory derivative's 568 arcs move by more than 2 ps at SS, TT
and FF, and 440, 410 and 372 of the grade's; the clock tree paths move by
at most 0.96 ps and 1.44 ps, and every check of those comparisons passed.

Not checked or not run
----------------------

* The record runs took the checks that give the recorded figures, not whole
  runs; the first whole sign-off of each new layout is its release run.
* The L's and the rectangle's release commands were not run again; their
  layouts and views were rebuilt on main and equal release 2.1's and 3.1's.
* ``make release-rebuild`` for releases 4.1 and 5.1, which now stand only
  at commit bc276c4, was not run.
* ``make fold-equivalence`` and ``make bench-faults`` were not run.
* The SRAM timing, power and IR figures rest on the SRAMs' typical-only
  views and stated powers. ASAP7 has no antenna rules and no SRAM layout,
  so antenna checks do not apply and the SRAMs are black boxes in DRC and
  LVS.
