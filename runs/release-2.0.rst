Release 2.0: the 900 MHz grade
==============================

Release 2.0 is the block closed at 1.111 ns, with release 1.3's function
folded into the sources and one edit for the grade, the parallel-prefix
adder of the row update (plan, The 900 MHz grade). Its code is commit
d094a92. From a fresh clone of it in ``/work/citest/rel20``, with an empty
build folder (a link to an empty folder under ``/var/cache``) and an empty
HOME, the grade's release command ``make signoff`` was run, which signs off
the layout with ``--release`` on both configurations, and ``make
release-rebuild RELEASE=1.3`` rebuilt release 1.3 from its commit beside it.

.. image:: release-2.0.png
   :width: 480

The picture is the release layout (R3 of ``runs/route-900.rst``); the clone
rebuilt its filled DEF byte for byte (SHA-256 0a1769af...).

Results
-------

``make signoff`` (58 min at ``THREADS=8``) passed all 16 steps:

::

    PASS gds (67 s)
    PASS signoff-run (1184 s)
    PASS signoff-run-800 (1118 s)
    PASS views (238 s)
    PASS check-vt (3 s)
    PASS check-utilization (8 s)
    PASS check-insertion (350 s)
    PASS check-gating (171 s)
    PASS check-spares (27 s)
    PASS scan-shift (151 s)
    PASS compare-views (2 s)
    PASS compare-abstract (6 s)
    PASS compare-liberty (4 s)
    PASS grade-equivalence (36 s)
    PASS model-agreement (112 s)
    PASS test-xprop (2 s)
    16 passed, 0 failed

``signoff-run`` and ``signoff-run-800`` are ``signoff run --release`` on
``signoff/ningaui_sfe_900.toml`` and ``signoff/ningaui_sfe.toml``; both ended
in SIGNOFF PASS with 29 checks passed, the record within 2% of
``runs/signoff.csv`` among them, and frozen, antenna, rebuilt, levels and
faults not applicable. The project's checks gave, among others:

::

    PASS check_vt: SLVT 7.1% of cells, limit 32%
    PASS check_utilization: outline as frozen, 52.16% at the start, 53.98% at the end
      register mean 254.8 ps against 255.7 ps in the reference, -0.9 ps
      SRAM clock pins against views/release-1.3/sram_clock_corners.tsv: largest move -3.0 ps at u_bank_store.u_bank4.u_ram/clk
    PASS check_spares: 45 groups in build/ningaui_sfe/fill.def, every row site within 25.0 um of one
    PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch
    PASS compare_liberty: SS: the same arcs and pins as the release, clock tree paths within 10 ps
    EQUIVALENT (exit 0): 87 outputs and 1266 macro pins compared, 8489 state bits in the RTL and 9343 in the netlist, 4838 netlist instances dropped, 0 differences, 33 s
    SCAN PASS

Release 1.3 rebuilt
-------------------

``make release-rebuild RELEASE=1.3`` cloned commit cc63c32 into
``build/releases/1.3``, where ``signoff lock`` has nothing to judge, built
release 1.2's layout that its first step checks, and ran ``make
ignored-write-signoff`` (53 min 52 s):

::

    LOCK N/A (no lock folder beside the clone, nothing compared)
    PASS check-frozen-build-1.2 (1 s)
    PASS ignored-write-source (43 s)
    PASS ignored-write-bench (462 s)
    PASS ignored-write-gds (92 s)
    PASS ignored-write-signoff-run (1288 s)
    PASS ignored-write-views (289 s)
    PASS ignored-write-held-wires (8 s)
    PASS ignored-write-new-shapes (15 s)
    PASS ignored-write-compare (371 s)
    PASS ignored-write-spares (20 s)
    PASS ignored-write-project-checks (334 s)
    PASS ignored-write-xprop (1 s)
    PASS release-outcome: make ignored-write-signoff gave 12 passed, 0 failed, as in release 1.3's run
    PASS release-digest: build/releases/1.3/build/ignored_write/fill.def is release 1.3's (40d78bc132b182e8810311f35e852e56e4121d6892dc7a1753c64065357fe0a4)

On that rebuild, ``make fold-equivalence`` proved the grade's sources equal
to release 1.3's routed netlist, and both faults of ``make
fold-equivalence-test`` were proved different:

::

    EQUIVALENT (exit 0): 87 outputs and 1266 macro pins compared, 8489 state bits in the RTL and 9336 in the netlist, 4838 netlist instances dropped, 0 differences, 53 s
    PASS fold-equivalence-test and_to_or: NOT-EQUIVALENT (exit 1): ... first at cfg_out_data[13] in frame 26
    PASS fold-equivalence-test nand_input: NOT-EQUIVALENT (exit 1): ... first at cfg_out_data[0] in frame 30

Worst setup endpoints
---------------------

The ten worst setup endpoints at SS (``make worst-endpoints``) are all in the
lane array's row-update loop; ``crpr_ps`` is the pessimism given back on the
two clock paths' common part:

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_lane_array       54.1     27     262.8      222.3    34.3  g_lane[49].acc[11] (g_lane[47].acc[0])
    2     u_lane_array       54.5     26     262.1      220.7    22.3  g_lane[58].acc[13] (g_lane[56].acc[0])
    3     u_lane_array       54.7     26     258.1      218.2    33.0  g_lane[22].acc[10] (g_lane[20].acc[3])
    4     u_lane_array       55.3     26     262.8      221.0    34.3  g_lane[47].acc[8] (g_lane[47].acc[0])
    5     u_lane_array       55.5     27     263.0      217.0    22.3  g_lane[27].acc[14] (g_lane[28].acc[1])
    6     u_lane_array       56.6     28     263.0      219.8    34.2  g_lane[30].acc[10] (g_lane[28].acc[1])
    7     u_lane_array       57.5     27     264.8      223.0    27.8  g_lane[45].acc[14] (g_lane[46].acc[3])
    8     u_lane_array       59.8     27     258.5      216.9    33.3  g_lane[13].acc[13] (g_lane[11].acc[2])
    9     u_lane_array       61.0     29     263.0      217.0    22.3  g_lane[27].acc[13] (g_lane[28].acc[1])
    10    u_lane_array       61.5     27     263.4      213.5    22.3  g_lane[10].row_cost[10] (row_offset[3])

Each loop path passes 26 to 29 cells: the launching accumulator, the three
comparisons of the neighbour minimum, the window and realignment selects, the
parallel-prefix addition and the saturation. Rank 10 is the row cost's load
from the corridor offset. The worst endpoint of each other unit at sign-off:
``u_backtrack`` +62.8 ps, ``u_pyramid`` +103.8, ``u_pixel_in`` +114.4,
``u_bank_store`` +132.7, ``u_cost`` +188.0, ``u_chain`` +232.4,
``u_frame_ctrl`` +282.1.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (1.25 ns)
     - release 2.0 (1.111 ns)
   * - setup at SS, ``func``
     - +36.5 ps
     - +54.1 ps (+193.1 ps at 1.25 ns)
   * - hold at FF
     - +7.1 ps
     - +9.2 ps
   * - power at SS on the workload
     - 38.86 mW
     - 39.91 mW (38.84 mW at 1.25 ns)
   * - cells synthesized, placed
     - 43,999, 50,012
     - 45,631, 51,331
   * - cell area
     - 7,536.5 um2
     - 7,649.9 um2
   * - Vt mix of the routed cells (LVT, RVT, SLVT)
     - 16.1%, 76.6%, 7.3%
     - 19.5%, 73.4%, 7.1%
   * - insertion at SS: registers, SRAM clock pins
     - 182 to 269 ps (mean 255.7), 171 to 196 ps
     - 206 to 269 ps (mean 254.8), 173 to 194 ps
   * - static IR drop
     - 0.54%
     - 0.58%
   * - utilization at the start and the end of placement
     - 51.52%, 53.62%
     - 52.16%, 53.98%

Release 1.3's figures are its records' (``runs/release-1.3.rst``,
``runs/release-1.2.rst``) and, for the Vt mix and the insertion, its rebuilt
views (``make check-vt`` and ``make check-insertion`` on its build).

Sign-off excerpts
-----------------

The grade's configuration, ``signoff run signoff/ningaui_sfe_900.toml
--release -j 8`` (1,184 s), with the record of run record-900 in
``runs/signoff.csv``:

::

    PASS  bench        15 of 15 items passed, 194 s
    PASS  slack        36 of 36 items passed, 309 s
    PASS  power        3 of 3 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=45631 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7649.9 wire_length_um=4.1283e+05 power_mw=39.91 period_ns=1.111 setup_slack_ns=0.054132 hold_slack_ns=0.009156 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    power total 39.91 mW on the run test=workload, mode func, corner SS
    power period/clk the workload test=workload runs clk at 1.112 ns, and the mode func signs it off at 1.111 ns
    ir drop/VDD 0.58222 % (at most 3), 3.67 mV at clkbuf_leaf_29_clk (128.034, 77.49)
    slack setup/func/SS 0.054132 ns (at least 0), u_lane_array.g_lane[47].u_lane.acc[0]$_DFFE_PP_/QN to u_lane_array.g_lane[49].u_lane.acc[11]$_DFFE_PP_/D

The 800 MHz configuration on the same layout, ``signoff run
signoff/ningaui_sfe.toml --release -j 8`` (1,118 s):

::

    figures: bench_seam_cycles=2830 synth_cells=45631 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7649.9 wire_length_um=4.1283e+05 power_mw=38.836 period_ns=1.25 setup_slack_ns=0.19313 hold_slack_ns=0.009156 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among the notes of both runs: 176 of 26,721 compare points of the RTL check
rest on 20,000 random cycles (``u_pyramid.h1_pixels``), power leaves out
glitches, every SRAM path is an estimate from typical-only views, the DRC
leaves 54,292 markers in 14 rules that stock blocks break too, and LVS
traces metal and vias to the cells' pins with no device extracted.

What failed or was not checked
------------------------------

* Nothing of the release run failed. The hold margin is thin: +9.2 ps at FF
  in both modes, on the scan link from ``u_pixel_in.skid_data[71]`` to the
  ``SI`` pin of ``head_data[98]``.
* 552 of 568 arcs at SS move by more than 2 ps against release 1.3's views
  (most of them earlier), and 32 pins change capacitance by more than 1 fF
  (``seam_tready`` 7.6 fF against 0.7 fF), so the top re-times the block
  with the grade's views (``doc/integration.rst``).
* ``make bench-faults`` (21 RTL faults of the two folded registers) and the
  survivor tests ran in their own builds, not in this run; CI runs the
  survivor tests.
* The grade has 45 spare groups against release 1.2's 44, as the placement
  stage's grid falls on the grade's placement.
* Release 1.3's rebuild ran at the thread count of its release (8); the
  other releases were not rebuilt in this run.
* The power figure rests on the SRAMs' stated powers and on activity without
  cell delays, and every SRAM path on typical-only views; ASAP7 has no
  antenna rules and no LVS deck, so antenna checks do not apply and LVS
  traces metal to the cells' pins.
