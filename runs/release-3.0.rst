Release 3.0: the rectangular derivative
=======================================

Release 3.0 is the 900 MHz grade's design laid out in a 222.048 by 138.780
um rectangle (plan, The rectangular derivative), with no RTL change. Its
code is commit 965e6ca. From a fresh clone of it in ``/work/citest/rel30``,
with an empty build folder (a link to an empty folder under ``/var/cache``)
and an empty HOME, ``make l-digest`` built the L and compared its filled DEF
with release 2.0's, and the derivative's release command ``make
rect-signoff`` built the derivative and signed it off with ``--release``.

.. image:: release-3.0.png
   :width: 480

The picture is the release layout, R1 of ``runs/route-rect.rst``. The clone
built the filled DEF of the record run byte for byte (SHA-256 e224b669...,
kept in ``views/release-3.0``).

Results
-------

The clone ran ``signoff lock && make THREADS=8 l-digest && make THREADS=8
rect-signoff`` from 15:27 to 16:08 UTC on 2026-12-26 (41 minutes; the log
is not kept). Every step passed:

::

    LOCK PASS
    PASS l-digest: build/ningaui_sfe/fill.def is release 2.0's filled DEF (0a1769afd8a7339a88da8a9fe73f0a7fccdc87e0bbe7c9ce93a318eaee959385)
    PASS rect-gds (83 s)
    PASS rect-signoff-run (1254 s)
    PASS rect-views (287 s)
    PASS rect-check-vt (7 s)
    PASS rect-check-utilization (11 s)
    PASS rect-check-insertion (342 s)
    PASS rect-check-gating (155 s)
    PASS rect-check-spares (24 s)
    PASS rect-scan-shift (135 s)
    PASS rect-check-input-capacitance (4 s)
    PASS rect-check-chain-abutment (4 s)
    PASS rect-grade-equivalence (44 s)
    PASS model-agreement (117 s)
    PASS test-xprop (3 s)
    14 passed, 0 failed

The derivative's filled DEF has the SHA-256 of the record run,
``e224b669054492c9c327afe4d0ade287d7c72e124524ff068a8fda0d351281ff``, and
its LEF, its Liberty models and its three insertion tables are those kept in
``views/release-3.0``; its picture is the same file as
``runs/route-rect.png``. The sign-off run (``signoff run
signoff/ningaui_sfe_rect.toml --release -j 8``), from its summary:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  power        3 of 3 items passed, 604 s
    PASS  routing      6 of 6 items passed, 651 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  gatesim      24 of 24 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seam_cycles=2830 synth_cells=45631 die_area_um2=30816 core_area_um2=30041 cell_area_um2=7730.5 wire_length_um=4.2423e+05 power_mw=40.251 period_ns=1.111 setup_slack_ns=0.047443 hold_slack_ns=0.008365 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From its items (``report.json``):

::

    slack pass setup/func/SS 0.047443 ns (at least 0), u_backtrack.u_start_gen.coarse_byte[0]$_SDFFE_PP0P_/QN to u_backtrack.u_start_gen.change[1]$_DFFE_PP_/D
    slack pass hold/func/FF 0.008365 ns (at least 0), u_pyramid.v2_above2[50]$_DFFE_PP_/QN to u_pyramid.p2_low_pixels[19]$_DFFE_PP_/SI
    slack pass hold/func/SS 0.026748 ns (at least 0), u_lane_array.g_lane[54].u_lane.acc[1]$_DFFE_PP_/QN to u_lane_array.g_lane[55].u_lane.acc[10]$_DFFE_PP_/SI
    slack pass output_hold/func/FF 0.056394 ns (at least 0), u_chain.cfg_out_data[17]$_SDFFE_PP0P_/QN to cfg_out_data[17]
    power pass total 40.25 mW on the run test=workload, mode func, corner SS
    ir pass drop/VDD 0.5681 % (at most 3), 3.58 mV at clkbuf_3_2__f_clk (37.206, 103.41)
    routing pass rules 0 violations
    mutants pass all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants pass control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    coverage pass lines 98.534 % (at least 90), 941 of 955 covered
    coverage pass branches 98.861 % (at least 90), 521 of 527 covered
    goals pass die_area_um2 30816 (at most 31916)

The project's checks, from their logs in ``build/test``:

::

    PASS check_vt: SLVT 9.0% of cells, limit 32%
    PASS check_utilization: outline as frozen and as sized from the netlist, 53.97% at the start, 56.12% at the end
      register mean 258.4 ps
      u_bank_store.u_bank0.u_ram/clk            192.5 ps,  65.9 ps ahead of the register mean
    PASS gating_slack: FF, every clock-gate enable timed, none with negative slack
    PASS check_spares: 50 groups in build/ningaui_sfe_rect/fill.def, every row site within 25.0 um of one
    PASS scan_shift: 8 chains shift through build/ningaui_sfe_rect/views/ningaui_sfe.v, 7245 flops through clock gates
      0 of 187 other inputs over the limit, the largest pix_tdata[132] 0.7986 fF
    PASS check_input_capacitance: every input but clk and scan_en at most 2.0 fF
    PASS check_chain_abutment: every cfg_in_ pin has its cfg_out_ partner above it on the same layer and width, and no other pin on the south or north edge
    EQUIVALENT (exit 0): 87 outputs and 1266 macro pins compared, 8489 state bits in the RTL and 9368 in the netlist, 5257 netlist instances dropped, 0 differences, 40 s

Ten worst setup endpoints
-------------------------

``make PART=ningaui_sfe_rect worst-endpoints ENDPOINTS_RUN=build/signoff/ningaui_sfe_rect``
on the release run. The skew that a path sees is the launch less the capture
and the common part's credit (``crpr_ps``):

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_backtrack        47.4     27     268.2      218.1    23.0  u_backtrack.u_start_gen.change[1]$_DFFE_PP_ (u_backtrack.u_start_gen.coarse_byte[0]$_SDFFE_PP0P_)
    2     u_lane_array       54.7     27     258.7      227.1    28.4  u_lane_array.g_lane[43].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[43].u_lane.acc[2]$_DFFE_PP_)
    3     u_backtrack        58.4     26     268.2      218.2    23.0  u_backtrack.u_start_gen.change[0]$_DFFE_PP_ (u_backtrack.u_start_gen.coarse_byte[0]$_SDFFE_PP0P_)
    4     u_lane_array       59.3     28     266.3      222.3    28.2  u_lane_array.g_lane[6].u_lane.acc[7]$_DFFE_PP_ (u_lane_array.g_lane[8].u_lane.acc[2]$_DFFE_PP_)
    5     u_lane_array       59.4     28     258.7      227.1    28.4  u_lane_array.g_lane[43].u_lane.acc[14]$_DFFE_PP_ (u_lane_array.g_lane[43].u_lane.acc[2]$_DFFE_PP_)
    6     u_lane_array       63.0     29     265.3      218.0    34.3  u_lane_array.g_lane[15].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[14].u_lane.acc[0]$_DFFE_PP_)
    7     u_lane_array       65.0     27     258.7      219.6    34.2  u_lane_array.g_lane[45].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[43].u_lane.acc[2]$_DFFE_PP_)
    8     u_backtrack        67.4     27     264.1      218.1    22.5  u_backtrack.min_index[2]$_DFF_P_ (u_backtrack.second_value[1][3]$_DFF_P_)
    9     u_lane_array       67.8     24     271.2      218.4    23.0  u_lane_array.g_lane[42].u_lane.row_cost[10]$_DFFE_PP_ (u_lane_array.row_offset[3]$_DFFE_PP_)
    10    u_lane_array       68.0     26     271.1      219.2    23.0  u_lane_array.g_lane[18].u_lane.row_cost[10]$_DFFE_PP_ (u_lane_array.row_offset[2]$_DFFE_PP_)

Seven of the ten are the lane array's (the row-update loop's ``acc`` paths
and the row offset's broadcast into ``row_cost``) and three the backtrack's.

The backtrack's two ``change`` endpoints of the start generator are logic
depth paths (26 and 27 cells through the coarse byte comparison, two full
adders and the AO/OA select chain) whose launch register sits 27 ps later on
the tree than their capture register. The loop's own paths see 3 ps, and its
paths from a lane one or two columns over 5 to 16 ps.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 2.0, the L
     - release 3.0, the derivative
   * - setup slack at SS, ``func``
     - +54.1 ps
     - +47.4 ps
   * - hold slack at FF
     - +9.2 ps
     - +8.4 ps
   * - power at SS on the workload
     - 39.91 mW
     - 40.25 mW
   * - cells, synthesized and placed
     - 45,631 and 51,331
     - 45,631 and 51,850
   * - cell area (placed, sign-off)
     - 7,649.9 um2
     - 7,730.5 um2
   * - threshold voltage (LVT, RVT, SLVT)
     - 19.5%, 73.4%, 7.1%
     - 19.3%, 71.7%, 9.0%
   * - clock insertion at SS, registers
     - 206 to 269 ps, mean 254.8 ps
     - 210 to 269 ps, mean 258.4 ps
   * - static IR drop, VDD
     - 0.58%
     - 0.57%
   * - utilization at the start and end of placement
     - 52.16% and 53.98%
     - 53.97% and 56.12%
   * - die area
     - 35,670 um2 box, 31,916 um2 of L
     - 30,816 um2
   * - signal wire length
     - 412,832 um
     - 424,229 um
   * - largest input pin capacitance at SS
     - 7.56 fF (``seam_tready``)
     - 0.80 fF (``pix_tdata[132]``); ``clk`` 3.02 fF

The derivative spends 7 ps of setup and 0.34 mW more than the L in 14% less
box and 3.4% less area than the L itself. Its wire is 2.8% longer, because
the lane array sits at the east end, away from the bank channels.

What failed or was not checked
------------------------------

* The L grade was not signed off again. Its floorplan stage and its
  outline checks now read ``outline/ningaui_sfe.json`` in place of typed
  numbers, but ``make l-digest`` rebuilt its filled DEF to release 2.0's
  digest byte for byte, so the layout did not move and run release-2.0
  (commit d094a92) stands for it.
* Only the first layout (R1) was routed to the end and signed off. Candidate
  B was routed once for comparison (+32.9 ps routed) and neither signed off
  nor kept (``runs/route-rect.rst``).
* No clock tree with neighbouring lanes on shared leaves was built: the
  loop's paths between lanes see 5 to 16 ps of skew, but the worst endpoint
  is the backtrack's, so the loop was not the path to move.
* Hold at FF has +8.4 ps, on a scan link of the pyramid (a functional flop's
  output into the next flop's scan input), the same class as the grade's
  +9.2 ps.
* The derivative's step list leaves out ``compare-abstract`` and
  ``compare-liberty``, which compare the L's views with release 1.3's; the
  derivative has a new outline, so its LEF is held to its own description
  (``check_abstract``, the GDS box check) and its Liberty to its own routed
  macro (``compare_views``, worst 1.57 ps at SS).
* ``make bench-faults`` (the bench's fault runs, about 20 minutes) and
  ``make fold-equivalence`` (which needs release 1.3 rebuilt first) are
  neither in the release command nor in CI, and were not run for this
  release.
* SRAM timing, power and IR drop rest on the SRAMs' typical-only views and
  stated powers, so those figures are estimates. ASAP7 has no antenna rules
  (``antenna`` not applicable) and no LVS deck; sign-off traced the GDS's
  metal to the cells' pins and took the SRAMs as their LEF pins.
* Sign-off's equivalence item notes that 170 of 26,721 compare points rest
  on 20,000 random cycles rather than a proof; the project's own
  ``rect-grade-equivalence`` proved the placed netlist equivalent to the
  folded sources (0 differences).
* The release run's log was written to a scratch file and is not kept; the
  excerpts above were copied from it and from the run's ``report.json``.
