Releases 2.1, 3.1, 4.1 and 5.1: the reset window and the hold margin
=====================================================================

Two faults of the released parts changed what every part is built from, so
the L, the rectangle, the memory derivative and the 1 GHz grade were each
synthesized and laid out once more and signed off under ``--release``.

* The five handshake output registers (``pix_tready``, ``cfg_in_ready``,
  ``cfg_out_valid``, ``req_tvalid``, ``seam_tvalid``) cleared only on the
  edge after the registered reset, so a ready could still be high at the
  second edge that samples a reset low (design review W1). Commit df54174
  lets them also take the reset port, so they load 0 at the first edge
  that samples it low. ``make test-resets`` (``tests/resets``) failed on the
  old registers with the six errors below and passes on the new ones, at
  64, 48 and 56 lanes and on the memory derivative's sources.
* The ECO stage repaired hold to 5 ps in its own timer, which reads up to
  3.12 ps better than sign-off, and no step held the +6 ps at FF that the
  documents claimed (W2). Commit afad499 repairs to 10 ps, and ``make
  check-hold-margin`` in every release command fails below 6 ps.

::

    FAIL resets chain at 64 lanes
    chain: cfg_in_ready 1 at A+1
    chain: header transferred at A+1, expected B+2
    chain: no read response on cfg_out_*
    FAIL resets pixel at 64 lanes
    pixel: pix_tready 1 at A+1
    pixel: beat transferred at A+1, expected B+2
    pixel: STATUS 0x00000000, expected 0x00000001

Layouts
-------

.. image:: release-2.1.png
   :width: 320

.. image:: release-3.1.png
   :width: 320

.. image:: release-4.1.png
   :width: 320

.. image:: release-5.1.png
   :width: 320

The pictures are the four release layouts (the L, the rectangle, the memory
derivative and the 1 GHz grade), drawn with ``make build/PART/fill.png``
from the record runs' filled DEFs, which the release run rebuilt byte for
byte.

The flow is release 5.0's but for the ECO stage's hold margin and one mend
that the new netlists needed. The rectangle's first placement stopped at
``boundary gate u_pixel_in._2477__term0 (NAND3x1_ASAP7_75t_R) takes one
signal twice and has no rule to rebuild it``: synthesis had built an
``AO32x1`` with one net on two inputs, the placement's repair buffered one
of them, and the two-level rebuild then made a NAND3 of a signal, its copy
and a third input, which the second round found again. Commit a116f6d keeps
one net of each signal in a rebuilt term. It also changed the filled DEFs
of the L, the memory derivative and the grade, which had been built before
it, so those builds and the L's first record run were set aside and every
part was built again.

Each part was built in a clone with an empty build folder at eight threads,
then signed off with ``--record`` on the checks that give the recorded
figures (bench, size, placement, routing, power, ir, slack, clocks,
electrical, sdc, constrained, exceptions), all of which passed (commit
f0baa72 holds ``runs/signoff.csv``). Every layout routed without violations,
the last global route of each without overflow. The flow's own figures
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
   * - L
     - +31.9
     - +9.6
     - +31.9
     - +12.4
     - 1,001
   * - rectangle
     - +17.8
     - +10.0
     - +17.8
     - +12.9
     - 932
   * - memory derivative
     - +50.9
     - +4.2
     - +50.9
     - +12.5
     - 1,150
   * - 1 GHz grade
     - +25.7
     - +4.7
     - +25.5
     - +12.5
     - 1,010

The ECO stage's hold repair to 10 ps added 932 to 1,150 cells to each part
and took at most 0.2 ps of setup.

Release run
-----------

The release run is a fresh clone of this repository in
``/work/citest/release-x1`` with an empty build folder (a link to an empty
folder under ``/var/cache``) and an empty HOME. The four layouts were built
first at eight threads (``make gds`` for each part, two at a time), at
commit fa44339, whose flow files are those of the release; each filled DEF
equals the record run's byte for byte. The clone then moved to f0baa72
(``runs/signoff.csv``) and ran, from 12:44 UTC on 2026-12-27, ``signoff
lock`` (LOCK PASS) and the four release commands one after another, each
started once the one before it had finished its last sign-off run, so that
one part's own checks ran beside the next part's sign-off and no two
sign-off runs overlapped: ``make THREADS=8 signoff``, ``make THREADS=8
rect-signoff``, ``make THREADS=8 ram64-signoff`` and ``make THREADS=8
g1000-signoff``.

While the L's first sign-off run was going, ``make test-xprop`` failed on
the mended sources in a separate check of CI's lanes (``3 read response
words, expected 4``): the four-state bench pulsed both resets one edge after
a read's last word, and the response's last word had left on the reset's
second edge only because of the old window. Commit bc276c4 makes the bench
wait ten cycles before that pulse, and the clone moved to it before any
step had read the bench; bc276c4 changes no other file, so it is the
release commit of all four parts.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - part
     - release command
     - sign-off (``--release``)
     - filled DEF (SHA-256)
   * - L (2.1)
     - ``make signoff``: 20 passed, 0 failed
     - SIGNOFF PASS on ``ningaui_sfe_900`` and ``ningaui_sfe``, 29 checks
       passed each
     - ``f82f3fa2...``
   * - rectangle (3.1)
     - ``make rect-signoff``: 18 passed, 0 failed
     - SIGNOFF PASS, 29 passed
     - ``a34f8e72...``
   * - memory derivative (4.1)
     - ``make ram64-signoff``: 26 passed, 1 failed (``ram64-views``, below)
     - SIGNOFF PASS, 29 passed
     - ``2b947098...``
   * - 1 GHz grade (5.1)
     - ``make g1000-signoff``: 21 passed, 0 failed
     - SIGNOFF PASS, 29 passed
     - ``f50bfb58...``

The L's sign-off on the grade's configuration, from its summary (the other
runs list the same checks, all passing):

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  lvs          7 of 7 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 980 s
    PASS  bench        15 of 15 items passed, 1004 s
    PASS  clocks       10 of 10 items passed, 1094 s
    PASS  routing      6 of 6 items passed, 1113 s
    PASS  power        3 of 3 items passed, 1664 s
    PASS  coverage     3 of 3 items passed, 1718 s
    PASS  gatesim      24 of 24 items passed, 1818 s
    PASS  ir           2 of 2 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=45709 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7693.1 wire_length_um=4.2428e+05 power_mw=39.921 period_ns=1.111 setup_slack_ns=0.043082 hold_slack_ns=0.012155 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slack pass setup/func/SS 0.043082 ns (at least 0), u_backtrack.u_start_gen.coarse_byte[0]$_SDFFE_PP0P_/QN to u_backtrack.u_start_gen.change[1]$_DFFE_PP_/D
    slack pass hold/func/FF 0.012155 ns (at least 0), u_lane_array.g_lane[48].u_lane.acc[2]$_DFFE_PP_/QN to u_lane_array.g_lane[48].u_lane.acc[0]$_DFFE_PP_/SI

The hold margin of each part, from ``make check-hold-margin``, and the
line on which its fault run failed as it must:

::

    PASS check-hold-margin: hold/func/FF +12.2 ps, hold/shift/FF +12.2 ps, at least +6.0 ps (build/signoff/ningaui_sfe_900)
    PASS check-hold-margin: hold/func/FF +12.6 ps, hold/shift/FF +12.6 ps, at least +6.0 ps (build/signoff/ningaui_sfe_rect)
    PASS check-hold-margin: hold/func/FF +12.2 ps, hold/shift/FF +12.2 ps, at least +6.0 ps (build/signoff/ningaui_sfe_ram64)
    PASS check-hold-margin: hold/func/FF +12.0 ps, hold/shift/FF +12.0 ps, at least +6.0 ps (build/signoff/ningaui_sfe_1000)
    FAIL check-hold-margin: hold/func/FF +1.9 ps below +6.0 ps (build/ningaui_sfe/checks/hold_margin_fault)

Against the previous releases
-----------------------------

Sign-off figures (setup at SS in ``func``, hold at FF, power at SS on the
workload, cells from synthesis as sign-off counts them, cell area, wire
length); the previous releases' are from ``runs/signoff.csv`` as it stood
before commit f0baa72:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - L, 2.0 to 2.1
     - rectangle, 3.0 to 3.1
     - memory derivative, 4.0 to 4.1
     - 1 GHz grade, 5.0 to 5.1
   * - setup (ps)
     - +54.1 to +43.1
     - +47.4 to +28.5
     - +44.5 to +63.5
     - +42.6 to +34.5
   * - setup at 1.25 ns (ps)
     - +193.1 to +182.1
     - -
     - -
     - -
   * - hold at FF (ps)
     - +9.2 to +12.2
     - +8.4 to +12.6
     - +8.2 to +12.2
     - +9.4 to +12.0
   * - power (mW)
     - 39.91 to 39.92
     - 40.25 to 39.97
     - 41.75 to 41.61
     - 41.23 to 41.33
   * - cells
     - 45,631 to 45,709
     - 45,631 to 45,709
     - 46,380 to 45,650
     - 47,164 to 47,738
   * - cell area (um2)
     - 7,649.9 to 7,693.1
     - 7,730.6 to 7,742.3
     - 7,878.4 to 7,842.9
     - 7,830.2 to 7,916.4
   * - wire length (um)
     - 412,832 to 424,280
     - 424,229 to 428,424
     - 425,081 to 428,413
     - 420,920 to 417,773

The memory derivative's model at SS
-----------------------------------

``make ram64-views`` failed its agreement check at SS on two arcs, which
``signoff/pending`` lists:

::

    compare_views: SS, model against the block, limit 5 ps
      setup       374 arcs, largest difference    6.44 ps at pix_tvalid fall
    FAIL compare_views: SS, 2 arcs differ by more than 5.0 ps or are missing (see build/ningaui_sfe_ram64/checks/compare/compare.SS.rpt)
    pix_tvalid         setup      fall block    216.46 model    222.90 difference    6.44
    pix_tvalid         setup      rise block    201.82 model    206.86 difference    5.04

The view is 6.44 and 5.04 ps more pessimistic than the routed macro on
``pix_tvalid``'s setup arcs, whose paths end at the skid buffer's 136 data
registers (``u_pixel_in.head_data`` and ``skid_data``, from the sign-off
run's timing of the same layout); TT (4.24 ps) and FF (3.19 ps) agree. The
L's and the rectangle's views agree with their macros within 0.1 ps on the
same arcs, and release 4.0's within 1.38 ps. The cause was not found in this
run: the enable net's fan-out and how the model writer tables a
high-fanout input are the first thing to read. A mend needs a new layout or
ECO of the derivative, so release 4.1 is released with this miss.

Not checked or not run
----------------------

* The record runs took the checks that give the recorded figures, not whole
  runs; the first whole sign-off of each new layout is its release run.
* The grade's backtrack placed at +42.6 ps, under the 45.8 ps gate that
  release 5.0 recorded for it; the layout was routed as a rebuild of a
  released part, not as a candidate, and its sign-off margin is +34.5 ps.
* ``make release-rebuild`` for releases 3.0, 4.0 and 5.0, which now stand
  only at their own commits, was run only as far as the clones at those
  commits (``make release-clone``, LOCK N/A for each); their layouts were
  not rebuilt here.
* ``make fold-equivalence``, which now reads the fold's own sources, needs
  release 1.3's rebuild and was not run; ``make bench-faults`` was not run.
* No whole CI run of commit bc276c4 was made; its lanes were run one by
  one (README, Status).
* The SRAM timing, power and IR figures rest on the SRAMs' typical-only
  views and stated powers. ASAP7 has no antenna rules and no SRAM layout,
  so antenna checks do not apply and the SRAMs are black boxes in DRC and
  LVS.
