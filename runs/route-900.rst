route-900: the first routed layouts of the 900 MHz grade
========================================================

Two layouts of the grade went from placement to the GDS with the flow of
``make gds``: R1 from placement P2 of ``runs/place-900.rst`` (commit
76e4070, the folded RTL as it stands), and R2 from placement P3 (commit
8a83bf4, with the parallel-prefix adder in the row update). Both were timed
by ``signoff run signoff/ningaui_sfe_900.toml --only timing`` and signed off
whole. The per-unit figures of the flow's stages were written by the report
of commit 842e2ad on the same stages, which changes no cell (a rebuild of
R1 at 76e4070 with that report gives the same placed slack).

.. image:: route-900.png
   :width: 480

The picture is R1's filled layout.

R1: placed, routed and after the ECO stage
------------------------------------------

Worst setup slack at SS by unit (ps), with the flow's timer at placement
(estimates, ideal clocks with the planned leads), after routing and after
the ECO stage (extracted, propagated clocks), and at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - unit
     - placed
     - routed
     - after ECO
     - sign-off
   * - ``u_pixel_in``
     - 143.5
     - 103.0
     - 94.9
     - 101.2
   * - ``u_cost``
     - 201.4
     - 188.5
     - 188.5
     - 200.1
   * - ``u_pyramid``
     - 97.1
     - 102.7
     - 102.7
     - 113.1
   * - ``u_bank_store``
     - 88.5
     - 85.3
     - 85.3
     - 107.9
   * - ``u_lane_array``
     - 54.5
     - 20.3
     - 20.3
     - 30.1
   * - ``u_backtrack``
     - 61.9
     - 35.3
     - 35.3
     - 52.8
   * - ``u_chain``
     - 222.0
     - 216.3
     - 208.1
     - 222.8
   * - ``u_frame_ctrl``
     - 274.1
     - 288.1
     - 288.1
     - 295.2

The row-update loop lost 34 ps between placement and route, inside release
1.0's 14 to 42 ps, and the ECO stage found nothing to repair. The sign-off
column is the worst endpoint slack of each unit in ``timing/func/SS/sta.tsv``
of that run.

Sign-off's timing on R1
-----------------------

``signoff run signoff/ningaui_sfe_900.toml --only timing`` on R1 (run t900a,
6 min 54 s at 8 jobs) passed parasitics, electrical, slack, corners,
exceptions, clocks, constrained and sdc:

::

    figures: period_ns=1.111 setup_slack_ns=0.030132 hold_slack_ns=0.009333 timed_endpoints=46790
    SIGNOFF PARTIAL ningaui_sfe_900 (not signed off): 8 passed

The clock items, with the port registers on the balanced tree:

::

    clocks PASS tree/func 8485 clock pins
    clocks PASS port_skew/func/SS/clk 0.010297 ns (at most 0.05555), u_backtrack.u_seam_out.out_data[16]$_SDFFE_PP0P_/CLK at 0.2301, mean 0.2404; 0 of 456 port registers over
    clocks PASS port_skew/func/TT/clk 0.0087215 ns (at most 0.05555), ... 0 of 456 port registers over
    clocks PASS port_skew/func/FF/clk 0.008043 ns (at most 0.05555), ... 0 of 456 port registers over
    clocks PASS slew/func/TT 30.53 ps (at most 60), u_bank_store.raw_words[416]$_DFFE_PP_/CLK; 0 of 8476 pins over
    clocks PASS port_skew/shift/SS/clk 0.013609 ns (at most 0.5), u_bank_store.rc_cost[353]$_DFFE_PP_/CLK at 0.254, mean 0.2404

Output hold at FF, the five worst ports:

::

    slack PASS output_hold/func/FF 0.055294 ns (at least 0), u_chain.cfg_out_data[26]$_SDFFE_PP0P_/QN to cfg_out_data[26]
    output hold  +55.3 ps  cfg_out_data[26]
    output hold  +55.4 ps  cfg_out_data[6]
    output hold  +55.6 ps  cfg_out_data[4]
    output hold  +56.0 ps  cfg_out_data[5]
    output hold  +56.1 ps  cfg_out_data[0]

The ``req_`` setup paths at SS, from ``timing/func/SS/sta.tsv``: the request
outputs have 156 to 218 ps to spare of the 391 ps that the budget leaves,
and ``req_tready``, which drives the request register's load enable and the
backtrack's clock-gate enables, 73 ps:

::

    setup         +73.2 ps  req_tready to u_backtrack.u_request_out.read_pointer[0]/D
    setup         +92.2 ps  req_tready to u_backtrack.clockgate$_11/ENA
    setup        +137.8 ps  req_tready to u_backtrack.u_request_out.out_valid/D
    output setup +156.1 ps  u_backtrack.u_request_out.out_data[6]/QN to req_tdata[6]
    output setup +156.1 ps  u_backtrack.u_request_out.out_valid/QN to req_tvalid
    output setup +166.0 ps  u_backtrack.u_request_out.out_data[9]/QN to req_tdata[9]
    ...
    output setup +218.0 ps  u_backtrack.u_request_out.out_data[17]/QN to req_tdata[17]

The worst setup endpoints (``make worst-endpoints ENDPOINTS_RUN=build/signoff/t900a``)
are all in the loop. The capture clock is given before the pessimism on the
two clock paths' common part is given back (``crpr_ps``), so the skew that a
path sees is the launch less the capture and that credit, 7.9 ps for the
first:

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_lane_array       30.1     30     266.9      224.5    34.5  g_lane[4].acc[14] (g_lane[2].acc[13])
    2     u_lane_array       36.1     28     266.9      224.9    29.5  g_lane[2].acc[1] (g_lane[2].acc[13])
    3     u_lane_array       38.7     28     266.9      224.9    29.5  g_lane[2].acc[0] (g_lane[2].acc[13])

The whole sign-off of R1 (``--record``, 31 minutes at 6 jobs beside other
runs) ended in SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable: power 39.89 mW at SS on
the workload at 1.111 ns, drop 0.81%, 44,447 synthesized and 50,076 placed
cells, 0 DRC violations, coverage 98.5% of lines and 98.9% of branches,
mutants 100% and 90%.

R2 and R3: the parallel-prefix adder, then the notch bands
----------------------------------------------------------

R2 is placement P3. Its flow read +88.3 ps placed and +35.8 ps routed, and
sign-off's timing (run ppa8) +52.6 ps of setup and +9.1 ps of hold, with the
loop still the worst path. Its whole sign-off passed (28 checks, power 39.92
mW), but two comparisons with release 1.3's views failed on it:

::

    FAIL compare_abstract: M2 obstruction at (165.618 1.071 168.251 95.940) is 1.866 um from the notch, nearer than the release's 2.164 um
    FAIL compare_liberty: SS: clk max_clock_tree_path cell_fall moves by -10.91 to -3.79 ps, more than 10 ps

The M2 obstruction is the abstract's cover of R2's wiring in the south leg,
which ran up to the notch's keepout. The floorplan now blocks M2 to M7 in a
band around the notch as wide as release 1.3's clearance on each layer (2.164
um on M2, 1.625 on M3, 0.947 to 0.998 on M4 to M7), plus 0.05 um. The tree
of R2 spreads its registers less than release 1.3's (208 to 267 ps against
182 to 269), so at the same mean its latest register falls earlier; the ECO
stage now sets the mean 2 ps above release 1.3's. The next abstract then
showed an LVT cell in the row by the notch, 2.623 um from it where release
1.3 had only RVT cells that near. A cell there may take any threshold
voltage, so the abstract comparison now holds the N and P implant layers as
groups of any flavour (RVT at 2.623 and 2.488 um, as in release 1.3), with a
fault run that puts an LVT implant 1.784 um from the notch.

R3, the release layout (commit 22d18fd), placed at +46.5 ps, routed at +40.4
ps by the flow's timer and needed no repair in the ECO stage. By unit (ps):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - unit
     - placed
     - routed
     - after ECO
     - sign-off
   * - ``u_pixel_in``
     - 108.8
     - 116.9
     - 109.7
     - 114.4
   * - ``u_cost``
     - 168.7
     - 174.2
     - 174.2
     - 188.0
   * - ``u_pyramid``
     - 88.2
     - 95.5
     - 95.5
     - 103.8
   * - ``u_bank_store``
     - 97.3
     - 108.7
     - 108.7
     - 132.7
   * - ``u_lane_array``
     - 46.5
     - 40.4
     - 40.4
     - 54.1
   * - ``u_backtrack``
     - 48.1
     - 45.0
     - 45.0
     - 62.8
   * - ``u_chain``
     - 231.5
     - 235.9
     - 228.7
     - 232.4
   * - ``u_frame_ctrl``
     - 274.6
     - 271.8
     - 271.8
     - 282.1

Sign-off's timing on R3 (run p5) passed its eight checks with +54.1 ps of
setup and +9.2 ps of hold; 0 of 458 port registers lie outside the spread
(9.3 ps at SS), output hold at FF is +55.2 ps (``cfg_out_data[22]``) and the
worst ``req_`` path +92.0 ps (``req_tready`` to the request register). The
ten worst setup endpoints at SS are all in the row-update loop:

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

Rank 4 is a lane's own path, ``acc[0]`` to ``acc[8]`` of lane 47. Its two
registers share the tree down to ``clkbuf_leaf_35__0195_`` and then hang on
two inferred gates (``clockgate$_31`` and ``$_32``, 32.0 and 25.1 ps at SS),
so the loop sees 7.5 ps of skew against it once the common part's 34.3 ps
of pessimism is given back. The paths to a lane two columns over that share
less of the tree (ranks 2, 5 and 9) get 22.3 ps back and see 19 to 24
ps. No skew was built, and a tree that kept neighbouring lanes on one leaf
was not tried.
The whole sign-off of R3 (run record-900,
``--record``, 20 min 41 s at 8 jobs) ended in SIGNOFF PASS with 28 checks
passed: power 39.91 mW, drop 0.58%, 45,631 synthesized and 51,331 placed
cells, cell area 7,649.9 um2.

Not checked here
----------------

The rebuild of R1 with the per-unit report was not signed off again, and its
sign-off column is that of run t900a. Placement variance was not measured
beyond the notch bands' effect (P3 placed at +88.3 ps, R3's placement of
the same netlist at +46.5 ps).
