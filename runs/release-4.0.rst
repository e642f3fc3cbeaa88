Release 4.0: the 64-bit memory derivative
=========================================

Release 4.0 is the 900 MHz grade with each 256x128 SRAM built from two
``fakeram_256x64`` halves, laid out in the L with release 2.0's pins (plan,
The 64-bit memory derivative). Its code is commit d2bce8b. From a fresh clone
of it in ``/work/citest/rel40``, with an empty build folder (a link to an
empty folder under ``/var/cache``) and an empty HOME, ``make l-digest`` and
``make rect-digest`` built the L and the rectangle and compared their filled
DEFs with releases 2.0 and 3.0, and the derivative's release command ``make
ram64-signoff`` synthesized, built and signed off the derivative with
``--release``. ``make bench-faults`` ran once after it.

.. image:: release-4.0.png
   :width: 480

The picture is the release layout, layout B of ``runs/route-ram64.rst``.
The clone built the filled DEF of the record run byte for byte (SHA-256
805d6dcd..., kept in ``views/release-4.0``), and the picture is the same file
as ``runs/route-ram64.png``.

Results
-------

The clone ran ``signoff lock && make THREADS=8 l-digest && make THREADS=8
rect-digest && make THREADS=8 ram64-signoff`` from 20:48 to 22:01 UTC on
2026-12-26 (4,355 s), and then ``make bench-faults``. Every step passed:

::

    LOCK PASS
    PASS release-digest: build/ningaui_sfe/fill.def is release 2.0's (0a1769afd8a7339a88da8a9fe73f0a7fccdc87e0bbe7c9ce93a318eaee959385)
    PASS release-digest: build/ningaui_sfe_rect/fill.def is release 3.0's (e224b669054492c9c327afe4d0ade287d7c72e124524ff068a8fda0d351281ff)
    PASS ram64-gds (108 s)
    PASS ram64-signoff-run (1588 s)
    PASS ram64-views (463 s)
    PASS ram64-check-vt (11 s)
    PASS ram64-check-utilization (20 s)
    PASS ram64-check-insertion (742 s)
    PASS ram64-check-gating (209 s)
    PASS ram64-check-spares (34 s)
    PASS ram64-scan-shift (191 s)
    PASS ram64-check-input-capacitance (9 s)
    PASS ram64-check-chain-abutment (11 s)
    PASS ram64-compare-abstract (12 s)
    PASS ram64-compare-abstract-2.0 (15 s)
    PASS ram64-equivalence (30 s)
    PASS ram64-wrapper-equivalence (22 s)
    PASS ram64-test-lanes (307 s)
    PASS ram64-test-chain4 (53 s)
    PASS ram64-test-collisions (171 s)
    PASS ram64-test-xprop (13 s)
    PASS ram64-halves-test (161 s)
    20 passed, 0 failed

The first attempt of the same command, from a clone of commit c3449be,
passed the L's and the rectangle's digests and then failed in ``ram64-gds``,
and so in every step after it, which needs its build: the rule that writes
the derivative's SRAM reference did not make its build folder first, which
only a clean build shows. It was stopped before ``make bench-faults``.
Commit d2bce8b makes the folder, and a new clone with an empty build folder
ran through.

The sign-off run (``signoff run signoff/ningaui_sfe_ram64.toml --release -j
8``), from its summary:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  bench        15 of 15 items passed, 601 s
    PASS  coverage     3 of 3 items passed, 707 s
    PASS  power        3 of 3 items passed, 851 s
    PASS  clocks       10 of 10 items passed, 924 s
    PASS  routing      6 of 6 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  gatesim      24 of 24 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=46380 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7878.4 wire_length_um=4.2508e+05 power_mw=41.746 period_ns=1.111 setup_slack_ns=0.04453 hold_slack_ns=0.008172 timed_endpoints=46910 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_ram64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From its items (``report.json``):

::

    slack pass setup/func/SS 0.04453 ns (at least 0), u_backtrack.u_start_gen.sequence_level[1]$_SDFFE_PP0P_/QN to u_backtrack.u_start_gen.change[1]$_DFFE_PP_/D
    slack pass hold/func/FF 0.008172 ns (at least 0), u_bank_store.rc_cost[450]$_DFFE_PP_/QN to u_bank_store.rc_cost[442]$_DFFE_PP_/SI
    slack pass hold/func/SS 0.023508 ns (at least 0), u_lane_array.g_lane[48].u_lane.acc[1]$_DFFE_PP_/QN to u_lane_array.g_lane[46].u_lane.acc[8]$_DFFE_PP_/SI
    slack pass output_hold/func/FF 0.059401 ns (at least 0), u_backtrack.u_request_out.out_data[26]$_SDFFE_PP0P_/QN to req_tdata[26]
    power pass total 41.75 mW on the run test=workload, mode func, corner SS
    ir pass drop/VDD 0.51825 % (at most 3), 3.26 mV at clkbuf_3_0__f_clk (37.206, 17.01)
    macros pass supply/fakeram_256x64 0 faults
    routing pass rules 0 violations
    mutants pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants pass control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    coverage pass lines 98.534 % (at least 90), 941 of 955 covered
    coverage pass branches 98.861 % (at least 90), 521 of 527 covered
    goals pass macro_area_um2 9129.1 (at least 9129)
    goals pass die_area_um2 35670 (at most 35670)

The project's checks, from their logs in ``build/test``:

::

    PASS check_vt: SLVT 8.7% of cells, limit 32%
    PASS check_utilization: outline as frozen, 52.36% at the start, 54.72% at the end
      sram          18     138.1     195.0
      register mean 254.0 ps
    PASS check_insertion: SS, mode func
    PASS gating_slack: FF, every clock-gate enable timed, none with negative slack
    PASS check_spares: 49 groups in build/ningaui_sfe_ram64/fill.def, every row site within 25.0 um of one
    PASS scan_shift: 8 chains shift through build/ningaui_sfe_ram64/views/ningaui_sfe.v, 7245 flops through clock gates
      0 of 187 other inputs over the limit, the largest cfg_in_data[21] fall_capacitance 0.8716 fF
    PASS check_input_capacitance: every input but clk and scan_en at most 2.0 fF
    PASS check_chain_abutment: every cfg_in_ pin has its cfg_out_ partner above it on the same layer and width, and no other pin on the south or north edge
    PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch
    PASS compare_abstract: the same outline and pins as the release, notch clearance not compared
    EQUIVALENT (exit 0): 128 outputs and 0 macro pins compared, 32897 state bits in the RTL and 32897 in the netlist, 0 netlist instances dropped, 0 differences, 9 s

The last line is the wrapper proof's: the derivative's bank wrapper with
both ``fakeram_256x64`` models against the grade's with its
``fakeram_256x128`` model, every memory bit paired. The placed netlist was
proved equal to the derivative's sources in the same way as the grade's,
with the 15 SRAMs compared at their pins and scan held off.

Ten worst setup endpoints
-------------------------

``make PART=ningaui_sfe_ram64 worst-endpoints
ENDPOINTS_RUN=build/signoff/ningaui_sfe_ram64`` on the release run. The
skew that a path sees is the launch less the capture and the common part's
credit (``crpr_ps``); ``cells`` counts the path's stages, the launching
register included:

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_backtrack        44.5     31     254.2      209.4    27.0  u_backtrack.u_start_gen.change[1] (u_backtrack.u_start_gen.sequence_level[1])
    2     u_backtrack        51.0     27     255.3      218.4    15.8  u_backtrack.first_value[13][1] (u_lane_array.g_lane[53].u_lane.acc[4])
    3     u_lane_array       53.4     23     260.7      216.7    35.2  u_lane_array.g_lane[6].u_lane.acc[7] (u_lane_array.g_lane[6].u_lane.acc[1])
    4     u_lane_array       57.9     27     257.4      217.6    21.0  u_lane_array.g_lane[38].u_lane.row_cost[10] (u_lane_array.row_offset[5])
    5     u_lane_array       60.6     28     258.2      215.5    29.5  u_lane_array.g_lane[5].u_lane.acc[11] (u_lane_array.g_lane[5].u_lane.acc[1])
    6     u_backtrack        61.5     25     255.3      218.6    15.8  u_backtrack.first_value[13][6] (u_lane_array.g_lane[53].u_lane.acc[4])
    7     u_backtrack        61.6     25     255.3      218.2    15.8  u_backtrack.first_value[13][12] (u_lane_array.g_lane[53].u_lane.acc[4])
    8     u_backtrack        61.7     25     255.3      218.8    15.8  u_backtrack.first_index[13][0] (u_lane_array.g_lane[53].u_lane.acc[4])
    9     u_backtrack        61.9     25     255.3      218.8    15.8  u_backtrack.first_value[13][3] (u_lane_array.g_lane[53].u_lane.acc[4])
    10    u_lane_array       62.1     29     257.2      218.0    24.6  u_lane_array.g_lane[21].u_lane.row_cost[10] (u_lane_array.row_offset[3])

Six of the ten are the backtrack's and four the lane array's. The worst is
the start generator's logic-depth path, 31 stages through the coarse byte
comparison, two full adders and the select chain, whose launch register sits
45 ps later on the tree than its capture register before the 27 ps common
credit. The backtrack's ``first_value`` endpoints take a lane's ``acc`` over
the lane band into the backtrack at the east, and the loop's worst
(``g_lane[6].acc[1]`` to ``acc[7]``, within one lane) has +53.4 ps. By unit
(``make unit-slack``), the other units' worst endpoints are ``u_pixel_in``
+90.1 ps, ``u_pyramid`` +96.8, ``u_cost`` +211.4, ``u_bank_store`` +231.0,
``u_chain`` +271.0 and ``u_frame_ctrl`` +293.6.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 2.0, the L grade
     - release 4.0, the memory derivative
   * - setup slack at SS, ``func``
     - +54.1 ps
     - +44.5 ps
   * - hold slack at FF
     - +9.2 ps
     - +8.2 ps
   * - power at SS on the workload
     - 39.91 mW
     - 41.75 mW
   * - SRAMs
     - six 256x128, three 64x64
     - twelve 256x64, three 64x64
   * - cells, synthesized and placed
     - 45,631 and 51,331
     - 46,380 and 53,207 (45,790 by the synthesis report)
   * - cell area (placed, sign-off)
     - 7,649.9 um2
     - 7,878.4 um2
   * - threshold voltage (LVT, RVT, SLVT)
     - 19.5%, 73.4%, 7.1%
     - 19.0%, 72.3%, 8.7%
   * - clock insertion at SS, registers
     - 206 to 269 ps, mean 254.8 ps
     - 207 to 265 ps, mean 254.0 ps
   * - SRAM clock arrivals at SS
     - 184.5 to 194.4 ps (banks), 173.1 to 176.0 ps (line buffers), 12 pins
     - 183.4 to 195.0 ps (bank halves), 162.9 to 164.4 ps (line buffers),
       18 pins
   * - static IR drop, VDD
     - 0.58%
     - 0.52%
   * - utilization at the start and end of placement
     - 52.16% and 53.98%
     - 52.36% and 54.72%
   * - die area
     - 35,670 um2 box, 31,916 um2 of L
     - the same
   * - signal wire length
     - 412,832 um
     - 425,081 um
   * - largest input pin capacitance at SS
     - 7.56 fF (``seam_tready``)
     - 0.87 fF (``cfg_in_data[21]``); ``clk`` 3.10 fF, ``scan_en`` 2.44 fF

The derivative gives up 9.6 ps of setup and 1.0 ps of hold against the L
and draws 1.84 mW more. Its cell area is 3.0% larger and its wire 3.0%
longer, with each input's first buffer by its pin and the lane array fed
from two rows of SRAMs instead of one.

What failed or was not checked
------------------------------

* Nothing of the release run failed. Hold at FF has +8.2 ps, 2.2 ps above
  the +6 ps margin for a top's flat timing, on a scan link in the bank store.
* The L and the rectangle were not signed off again: their flow and checks
  now read the parts' macro sets from their descriptions, but ``make
  l-digest`` and ``make rect-digest`` rebuilt their filled DEFs to releases
  2.0's and 3.0's byte for byte, so runs release-2.0 and release-3.0 stand
  for them.
* The derivative's abstract keeps release 1.3's notch clearance but not
  release 2.0's: its obstructions on M2 to M7 stand up to 0.96 um nearer the
  notch than release 2.0's.
* Its views are compared with release 2.0's for the integration notes, not
  held to them: 567 of 568 arcs move by more than 2 ps, and the longest
  clock tree path moves by up to +44 ps at SS, beyond the 10 ps that ``make
  compare-liberty`` allows the L against release 1.3.
* The SRAM timing, power and drop figures rest on the SRAMs' typical-only
  views and their stated powers; ASAP7 has no antenna rules and no SRAM
  layout, so the SRAMs are black boxes in DRC and LVS.
* Two control mutants of the default draw still count as survivors at
  sign-off (proved at their unit by the project's own proofs), as in
  releases 2.0 and 3.0.

``make bench-faults``, which no release run had run since release 2.0, then
ran the locked testbench on 21 RTL faults of the two folded registers and on
the sources without a fault, 1,604 s with four jobs, and ended with:

::

    bench-faults: 22 passed, 0 failed

Each fault failed the runs named for it, with the named errors, and the
sources without a fault passed every run. It runs on the grade's sources,
which the derivative shares apart from the bank wrapper.
