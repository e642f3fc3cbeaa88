Release 5.0: the 1 GHz grade
============================

Release 5.0 is release 2.0's design closed at 1.000 ns, laid out in the L
with release 2.0's pins (plan, The 1 GHz grade). Its code is commit
8fbbe97. From a fresh clone of it in ``/work/citest/release-5.0``, with an
empty build folder (a link to an empty folder under ``/var/cache``) and an
empty HOME, ``make l-digest``, ``make rect-digest`` and ``make
ram64-digest`` built the L, the rectangle and the memory derivative and
compared their filled DEFs with releases 2.0, 3.0 and 4.0, and the grade's
release command ``make g1000-signoff`` synthesized, built and signed off the
grade with ``--release``.

.. image:: release-5.0.png
   :width: 480

The picture is the release layout. The clone built the filled DEF of the
record run byte for byte (SHA-256 b3676032..., kept in
``views/release-5.0``), so the picture is the same file as
``runs/route-1000.png``.

Results
-------

The clone ran ``signoff lock && make THREADS=8 l-digest && make THREADS=8
rect-digest && make THREADS=8 ram64-digest && make THREADS=8
g1000-signoff`` from 01:43 to 02:44 UTC on 2026-12-27 (3,665
s). Every step passed:

::

    LOCK PASS
    PASS release-digest: build/ningaui_sfe/fill.def is release 2.0's (0a1769afd8a7339a88da8a9fe73f0a7fccdc87e0bbe7c9ce93a318eaee959385)
    PASS release-digest: build/ningaui_sfe_rect/fill.def is release 3.0's (e224b669054492c9c327afe4d0ade287d7c72e124524ff068a8fda0d351281ff)
    PASS release-digest: build/ningaui_sfe_ram64/fill.def is release 4.0's (805d6dcd8b7bbdaacba3aec7c0c2d66d6e930c6f3776a8d4d52219879d797740)
    PASS g1000-gds (122 s)
    PASS g1000-signoff-run (1659 s)
    PASS g1000-views (386 s)
    PASS g1000-check-vt (10 s)
    PASS g1000-check-utilization (21 s)
    PASS g1000-check-insertion (539 s)
    PASS g1000-check-gating (202 s)
    PASS g1000-check-spares (30 s)
    PASS g1000-scan-shift (192 s)
    PASS g1000-check-input-capacitance (9 s)
    PASS g1000-check-chain-abutment (10 s)
    PASS g1000-compare-abstract (16 s)
    PASS g1000-compare-abstract-2.0 (14 s)
    PASS g1000-equivalence (31 s)
    PASS g1000-equivalence-test (114 s)
    PASS g1000-power-split (12 s)
    PASS g1000-power-split-macro-set-test (12 s)
    17 passed, 0 failed

The sign-off run (``signoff run signoff/ningaui_sfe_1000.toml --release -j
8``), from its summary:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 240 s
    PASS  placement    4 of 4 items passed, 248 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  corners      11 of 11 items passed, 252 s
    PASS  crossings    4 of 4 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  grid         7 of 7 items passed, 344 s
    PASS  routing      6 of 6 items passed, 829 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  macros       11 of 11 items passed, 997 s
    PASS  exceptions   3 of 3 items passed, 1075 s
    PASS  constrained  19 of 19 items passed, 1076 s
    PASS  clocks       10 of 10 items passed, 1076 s
    PASS  sdc          20 of 20 items passed, 1076 s
    PASS  rtl          7 of 7 items passed, 1081 s
    PASS  bench        15 of 15 items passed, 1134 s
    PASS  power        3 of 3 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  ir           2 of 2 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1638 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=47164 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7830.2 wire_length_um=4.2092e+05 power_mw=41.235 period_ns=1 setup_slack_ns=0.042638 hold_slack_ns=0.009445 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From its items (``report.json``):

::

    slack pass setup/func/SS 0.042638 ns (at least 0), u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_/QN to u_lane_array.g_lane[61].u_lane.acc[14]$_DFFE_PP_/D
    slack pass hold/func/FF 0.009445 ns (at least 0), u_lane_array.g_lane[40].u_lane.acc[3]$_DFFE_PP_/QN to u_lane_array.g_lane[40].u_lane.acc[1]$_DFFE_PP_/SI
    slack pass hold/func/SS 0.028229 ns (at least 0), u_lane_array.g_lane[40].u_lane.acc[3]$_DFFE_PP_/QN to u_lane_array.g_lane[40].u_lane.acc[1]$_DFFE_PP_/SI
    slack pass output_hold/func/FF 0.055037 ns (at least 0), u_backtrack.u_request_out.out_data[10]$_SDFFE_PP0P_/QN to req_tdata[10]
    clocks pass port_skew/func/SS/clk 0.011728 ns (at most 0.05), 0 of 456 port registers over
    bench pass clock/clk period_ns is 1.0; the runs applied 1.0 ns
    power pass total 41.23 mW on the run test=workload, mode func, corner SS
    ir pass drop/VDD 0.87524 % (at most 3), 5.51 mV at clkbuf_leaf_17_clk (17.28, 108.81)
    ir pass drop/VSS 0.79984 % (at most 3), 5.04 mV at clkbuf_leaf_40_clk (158.652, 99.36)
    routing pass rules 0 violations
    mutants pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants pass control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    coverage pass lines 98.534 % (at least 90), 941 of 955 covered
    coverage pass branches 98.861 % (at least 90), 521 of 527 covered
    size pass cells 47040 cells (at most 1e+05), buffers and ties aside
    goals pass macro_area_um2 9129.1 (at least 9129)
    goals pass die_area_um2 35670 (at most 35670)

The project's checks, from their logs in ``build/test``; the last line is
the placed-netlist proof's fault run, in which the buffer in front of
``cfg_out_data[3]`` is an inverter and the proof finds the difference:

::

    PASS check_vt: SLVT 10.7% of cells, limit 32%
    PASS check_utilization: outline as frozen, 52.60% at the start, 54.56% at the end
      sram          12     144.5     193.5
      register mean 257.7 ps
    PASS check_insertion: SS, mode func
    PASS gating_slack: FF, every clock-gate enable timed, none with negative slack
    PASS check_spares: 44 groups in build/ningaui_sfe_1000/fill.def, every row site within 25.0 um of one
    PASS scan_shift: 8 chains shift through build/ningaui_sfe_1000/views/ningaui_sfe.v, 7245 flops through clock gates
      0 of 187 other inputs over the limit, the largest pix_tdata[112] capacitance 0.8043 fF
    PASS check_input_capacitance: every input but clk and scan_en at most 2.0 fF
    PASS check_chain_abutment: every cfg_in_ pin has its cfg_out_ partner above it on the same layer and width, and no other pin on the south or north edge
    PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch
    PASS compare_abstract: the same outline and pins as the release, notch clearance not compared
    NOT-EQUIVALENT (exit 1): 87 outputs and 1266 macro pins compared, 8489 state bits in the RTL and 9338 in the netlist, 5355 netlist instances

Ten worst setup endpoints
-------------------------

``make PART=ningaui_sfe_1000 worst-endpoints
    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_lane_array       42.6     28     268.5      220.3    24.7  u_lane_array.g_lane[61].u_lane.acc[14]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    2     u_backtrack        43.6     26     247.4      211.6    31.0  u_backtrack.second_index[0][5]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    3     u_lane_array       43.8     25     268.7      222.9    24.7  u_lane_array.g_lane[11].u_lane.acc[11]$_DFFE_PP_ (u_lane_array.g_lane[11].u_lane.acc[3]$_DFFE_PP_)
    4     u_backtrack        44.3     24     247.4      217.5    22.8  u_backtrack.second_value[0][1]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    5     u_lane_array       45.0     27     268.5      222.5    24.7  u_lane_array.g_lane[63].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    6     u_lane_array       45.3     28     268.5      220.4    24.7  u_lane_array.g_lane[61].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    7     u_lane_array       45.5     25     267.0      221.8    35.7  u_lane_array.g_lane[35].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[34].u_lane.acc[1]$_DFFE_PP_)
    8     u_backtrack        45.9     26     247.4      211.6    31.0  u_backtrack.second_index[0][1]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    9     u_backtrack        46.3     24     247.4      217.5    22.8  u_backtrack.second_value[0][2]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    10    u_backtrack        47.4     26     247.4      211.6    31.0  u_backtrack.second_index[0][2]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)_RUN=build/signoff/ningaui_sfe_1000`` on the release run's folder.
The skew that a path sees is the launch less the capture and the common
part's credit (``crpr_ps``); ``cells`` counts the launching and capturing
registers too, and a full adder whose carry drives its own sum twice:

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_lane_array       42.6     28     268.5      220.3    24.7  u_lane_array.g_lane[61].u_lane.acc[14]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    2     u_backtrack        43.6     26     247.4      211.6    31.0  u_backtrack.second_index[0][5]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    3     u_lane_array       43.8     25     268.7      222.9    24.7  u_lane_array.g_lane[11].u_lane.acc[11]$_DFFE_PP_ (u_lane_array.g_lane[11].u_lane.acc[3]$_DFFE_PP_)
    4     u_backtrack        44.3     24     247.4      217.5    22.8  u_backtrack.second_value[0][1]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    5     u_lane_array       45.0     27     268.5      222.5    24.7  u_lane_array.g_lane[63].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    6     u_lane_array       45.3     28     268.5      220.4    24.7  u_lane_array.g_lane[61].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[62].u_lane.acc[1]$_DFFE_PP_)
    7     u_lane_array       45.5     25     267.0      221.8    35.7  u_lane_array.g_lane[35].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[34].u_lane.acc[1]$_DFFE_PP_)
    8     u_backtrack        45.9     26     247.4      211.6    31.0  u_backtrack.second_index[0][1]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    9     u_backtrack        46.3     24     247.4      217.5    22.8  u_backtrack.second_value[0][2]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)
    10    u_backtrack        47.4     26     247.4      211.6    31.0  u_backtrack.second_index[0][2]$_DFF_P_ (u_backtrack.first_value[0][1]$_DFF_P_)

Five of the ten are the lane loop's and five the backtrack's final minimum,
whose second stage starts at ``first_value[0][1]``, all within 4.8 ps of
each other. The loop's paths run between neighbouring lanes, and their
launch arrives about 48 ps after their capture before the common part's
credit of 25 to 36 ps. By unit (``make PART=ningaui_sfe_1000 unit-slack``),
the other units' worst endpoints are ``u_pyramid`` +51.9 ps, ``u_bank_store``
+72.7, ``u_pixel_in`` +98.2, ``u_cost`` +149.0, ``u_chain`` +228.0 and
``u_frame_ctrl`` +244.9.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 2.0, the L grade (1.111 ns)
     - release 5.0, the 1 GHz grade (1.000 ns)
   * - setup slack at SS, ``func``
     - +54.1 ps
     - +42.6 ps
   * - hold slack at FF
     - +9.2 ps
     - +9.4 ps
   * - power at SS on the workload
     - 39.91 mW
     - 41.23 mW
   * - leakage, all cells, at SS
     - 1.69 mW
     - 1.85 mW
   * - cells, synthesized and placed
     - 45,631 and 51,331
     - 47,164 and 53,025 (47,173 by the synthesis report)
   * - cell area (placed, sign-off)
     - 7,649.9 um2
     - 7,830.2 um2
   * - threshold voltage (LVT, RVT, SLVT)
     - 19.5%, 73.4%, 7.1%
     - 23.5%, 65.8%, 10.7%
   * - clock insertion at SS, registers
     - 206 to 269 ps, mean 254.8 ps
     - 207 to 275 ps, mean 257.7 ps
   * - SRAM clock arrivals at SS
     - 184.5 to 194.4 ps (banks), 173.1 to 176.0 ps (line buffers)
     - 185.2 to 193.5 ps (banks), 167.5 to 169.5 ps (line buffers)
   * - static IR drop
     - 0.58%
     - 0.88% (VDD), 0.80% (VSS)
   * - utilization at the start and the end of placement
     - 52.16%, 53.98%
     - 52.60%, 54.56%
   * - die area
     - 35,670 um2
     - 35,670 um2
   * - wire length
     - 412,832 um
     - 420,920 um
   * - largest input pin capacitance at SS, ``clk`` and ``scan_en`` aside
     - 7.56 fF (``seam_tready``)
     - 0.80 fF (``pix_tdata[112]``)

Release 2.0's figures are its records' (``runs/release-2.0.rst``,
``runs/route-900.rst``), and its leakage comes from a power-only run of the
sign-off command on its layout (``runs/route-1000.rst``). The placed counts
are those of the routed netlist with taps and fill aside (``make
check-vt``), spare, tree, hold and port buffers included.

Not checked or not run
----------------------

* The release ran ``make g1000-signoff`` as of commit 8fbbe97, whose step
  list does not yet hold the clock-gate probe bench; ``make
  g1000-test-gates`` and ``make g1000-gates-test`` were run after it in the
  same clone and passed: 0 mismatches on the 12 SRAM clock pins over four
  runs at 1.000 ns, and both faults, the idle banks and the counts under the
  memory derivative's macro set refused. Commit 93a43ac adds both to the
  step list.
* ``make bench-faults`` was not run for this release, since the grade's RTL
  is release 2.0's; run release-4.0 ran it last (22 passed).
* The SRAM timing, power and IR figures rest on the SRAMs' typical-only
  views and stated powers. ASAP7 has no antenna rules and no SRAM layout, so
  antenna checks do not apply and the SRAMs are black boxes in DRC and LVS.
