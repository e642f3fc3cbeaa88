retime-1000: release 2.0's layout at 1.000 ns
==============================================

The 1 GHz grade (part ``ningaui_sfe_1000``) starts from release 2.0's routed
layout, timed unchanged under the grade's limits, which are the 900 MHz
grade's with the functional clock at 1.000 ns. The layout is the L's build,
whose filled DEF is release 2.0's (SHA-256 ``0a1769af...``, as the run's
``report.json`` records for ``build/ningaui_sfe/fill.def``). ``make
retime-1000`` writes the grade's configuration with the L's files into
``build/retime-1000/ningaui_sfe_1000_l.toml`` and runs

::

    signoff run build/retime-1000/ningaui_sfe_1000_l.toml --only timing -j 8 --out build/signoff/retime-1000

The run (retime-1000) was made from commit 1d54cd6 and took 8 min 39 s. The
input and output delays are those of release 2.0, so every setup path has
111 ps less than at 1.111 ns and hold is unchanged.

Sign-off timing
---------------

Worst slack by mode and corner (ps), from ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of the run folder and the slack items of ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 16 18

   * - mode
     - corner
     - setup
     - output setup
     - hold
     - output hold
   * - func
     - SS
     - -56.9
     - +33.7
     - +28.4
     - +129.7
   * - func
     - FF
     - +132.5
     - +170.5
     - +9.2
     - +55.2
   * - shift
     - SS
     - +5455.9
     - +5596.0
     - +28.4
     - +129.7
   * - shift
     - FF
     - +5660.9
     - +5771.8
     - +9.2
     - +55.2

Setup at SS in mode func is the only item that fails. The run's verdict is
FAIL, with the checks corners, parasitics, clocks, electrical, sdc,
constrained and exceptions passed and slack failed. The console output of
``make retime-1000`` was not kept, so these lines are taken from
``report.json``:

::

    verdict: FAIL
    slack: fail
    setup/func/SS: fail  -0.056868 ns (at least 0), u_lane_array.g_lane[47].u_lane.acc[0]$_DFFE_PP_/QN to u_lane_array.g_lane[49].u_lane.acc[11]$_DFFE_PP_/D; 939 of 18741 endpoints miss, by 15.64 ns in all
    setup/func/FF: pass  0.13249 ns (at least 0), req_tready to u_backtrack.u_request_out.read_pointer[0]$_SDFFE_PP0P_/D
    hold/func/FF: pass   0.009156 ns (at least 0), u_pixel_in.skid_data[71]$_DFFE_PP_/QN to u_pixel_in.head_data[98]$_DFFE_PP_/SI
    figures: period_ns=1.0 setup_slack_ns=-0.056868 hold_slack_ns=0.009156 timed_endpoints=46790

At TT the run gives +81.8 ps of setup and +16.8 ps of hold. The clock items
pass as in release 2.0 (port registers within 9.3 ps of the 235.3 ps mean
at SS, clock slew 30.9 ps at TT).

Slack by unit
-------------

Setup at SS by unit (``make timing-summary
TIMING_RUN=build/signoff/retime-1000 CLK_PERIOD_PS=1000``), with the worst
slack of release 2.0 at 1.111 ns from ``runs/route-900.rst``. Every timed
endpoint of a unit's cells counts, the SRAM inputs and clock-gate enables
among them. The row ``top`` holds the endpoints outside the units, which are
the reset registers of the top (``engine_run`` and ``chain_run``) and the
lane array's clock gate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 16 18

   * - unit
     - endpoints
     - failing
     - TNS (ps)
     - worst (ps)
     - release 2.0 at 1.111 ns
   * - ``u_pixel_in``
     - 974
     - 0
     - 0.0
     - +3.4
     - +114.4
   * - ``u_cost``
     - 180
     - 0
     - 0.0
     - +77.0
     - +188.0
   * - ``u_pyramid``
     - 3748
     - 1
     - -7.2
     - -7.2
     - +103.8
   * - ``u_bank_store``
     - 5607
     - 0
     - 0.0
     - +21.7
     - +132.7
   * - ``u_lane_array``
     - 5645
     - 761
     - -13039.3
     - -56.9
     - +54.1
   * - ``u_backtrack``
     - 2062
     - 177
     - -2597.9
     - -48.2
     - +62.8
   * - ``u_chain``
     - 454
     - 0
     - 0.0
     - +121.4
     - +232.4
   * - ``u_frame_ctrl``
     - 66
     - 0
     - 0.0
     - +171.1
     - +282.1
   * - ``top``
     - 5
     - 0
     - 0.0
     - +296.2
     -
   * - outputs
     - 95
     - 0
     - 0.0
     - +33.7
     -
   * - total
     - 18836
     - 939
     - -15644.5
     - -56.9
     - +54.1

The total agrees with the sign-off item (939 of 18,741 register and macro
endpoints, 15.64 ns). Each unit lost exactly 111.0 ps. Hold at FF passes in
every unit, from +9.2 ps (``u_pixel_in``) to +14.1 ps (``u_frame_ctrl``),
with the worst in each unit on a scan input.

The failing endpoints by register, from the run's
``timing/func/SS/sta.tsv`` with the indices taken off the register names:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - registers
     - failing
     - TNS (ps)
     - worst (ps)
   * - ``u_lane_array.g_lane[].u_lane.acc[]``
     - 589
     - -9917.4
     - -56.9
   * - ``u_lane_array.g_lane[].u_lane.row_cost[]``
     - 165
     - -3084.3
     - -49.5
   * - ``u_lane_array.u_start_gen.start[]``
     - 7
     - -37.6
     - -12.6
   * - ``u_backtrack.first_value[][]``
     - 115
     - -1209.2
     - -37.3
   * - ``u_backtrack.second_index[][]``
     - 24
     - -825.4
     - -48.2
   * - ``u_backtrack.second_value[][]``
     - 19
     - -206.7
     - -21.5
   * - ``u_backtrack.first_index[][]``
     - 9
     - -102.9
     - -30.9
   * - ``u_backtrack.min_index[]``
     - 6
     - -141.8
     - -26.9
   * - ``u_backtrack.u_start_gen.change[]``
     - 2
     - -86.1
     - -45.0
   * - ``u_backtrack.u_request_out.read_pointer[]``
     - 2
     - -25.7
     - -19.0
   * - ``u_pyramid.h2_pixels[]``
     - 1
     - -7.2
     - -7.2

Worst endpoints
---------------

The twenty worst setup endpoints at SS (``make worst-endpoints
ENDPOINTS_RUN=build/signoff/retime-1000 ENDPOINTS_COUNT=20
CLK_PERIOD_PS=1000``, which hands the period to the script):

::

    rank  unit           slack_ps  cells launch_ps capture_ps crpr_ps  endpoint (startpoint)
    1     u_lane_array      -56.9     27     262.8      222.3    34.3  u_lane_array.g_lane[49].u_lane.acc[11]$_DFFE_PP_ (u_lane_array.g_lane[47].u_lane.acc[0]$_DFFE_PP_)
    2     u_lane_array      -56.5     26     262.1      220.7    22.3  u_lane_array.g_lane[58].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[56].u_lane.acc[0]$_DFFE_PP_)
    3     u_lane_array      -56.3     26     258.1      218.2    33.0  u_lane_array.g_lane[22].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[20].u_lane.acc[3]$_DFFE_PP_)
    4     u_lane_array      -55.7     26     262.8      221.0    34.3  u_lane_array.g_lane[47].u_lane.acc[8]$_DFFE_PP_ (u_lane_array.g_lane[47].u_lane.acc[0]$_DFFE_PP_)
    5     u_lane_array      -55.5     27     263.0      217.0    22.3  u_lane_array.g_lane[27].u_lane.acc[14]$_DFFE_PP_ (u_lane_array.g_lane[28].u_lane.acc[1]$_DFFE_PP_)
    6     u_lane_array      -54.4     28     263.0      219.8    34.2  u_lane_array.g_lane[30].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[28].u_lane.acc[1]$_DFFE_PP_)
    7     u_lane_array      -53.5     27     264.8      223.0    27.8  u_lane_array.g_lane[45].u_lane.acc[14]$_DFFE_PP_ (u_lane_array.g_lane[46].u_lane.acc[3]$_DFFE_PP_)
    8     u_lane_array      -51.2     27     258.5      216.9    33.3  u_lane_array.g_lane[13].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[11].u_lane.acc[2]$_DFFE_PP_)
    9     u_lane_array      -50.0     29     263.0      217.0    22.3  u_lane_array.g_lane[27].u_lane.acc[13]$_DFFE_PP_ (u_lane_array.g_lane[28].u_lane.acc[1]$_DFFE_PP_)
    10    u_lane_array      -49.5     27     263.4      213.5    22.3  u_lane_array.g_lane[10].u_lane.row_cost[10]$_DFFE_PP_ (u_lane_array.row_offset[3]$_DFFE_PP_)
    11    u_lane_array      -49.3     28     265.2      222.4    34.3  u_lane_array.g_lane[49].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[50].u_lane.acc[2]$_DFFE_PP_)
    12    u_lane_array      -49.2     23     263.4      214.2    22.3  u_lane_array.g_lane[34].u_lane.row_cost[10]$_DFFE_PP_ (u_lane_array.row_offset[1]$_DFFE_PP_)
    13    u_backtrack       -48.2     26     261.1      219.7    20.4  u_backtrack.second_index[2][1]$_DFF_P_ (u_backtrack.first_value[10][3]$_DFF_P_)
    14    u_backtrack       -48.2     27     243.9      220.4    29.0  u_backtrack.second_index[1][0]$_DFF_P_ (u_backtrack.first_value[7][2]$_DFF_P_)
    15    u_lane_array      -48.0     27     265.6      222.6    34.0  u_lane_array.g_lane[54].u_lane.acc[11]$_DFFE_PP_ (u_lane_array.g_lane[54].u_lane.acc[1]$_DFFE_PP_)
    16    u_backtrack       -47.6     27     243.9      220.4    29.0  u_backtrack.second_index[1][1]$_DFF_P_ (u_backtrack.first_value[7][2]$_DFF_P_)
    17    u_lane_array      -47.3     28     257.2      218.4    33.3  u_lane_array.g_lane[59].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[58].u_lane.acc[1]$_DFFE_PP_)
    18    u_lane_array      -47.1     25     261.0      221.0    34.4  u_lane_array.g_lane[40].u_lane.acc[10]$_DFFE_PP_ (u_lane_array.g_lane[39].u_lane.acc[2]$_DFFE_PP_)
    19    u_backtrack       -46.3     27     243.9      219.9    29.0  u_backtrack.second_index[1][5]$_DFF_P_ (u_backtrack.first_value[7][2]$_DFF_P_)
    20    u_lane_array      -46.0     26     262.2      214.8    33.1  u_lane_array.g_lane[17].u_lane.acc[8]$_DFFE_PP_ (u_lane_array.g_lane[15].u_lane.acc[0]$_DFFE_PP_)

The first ten are release 2.0's ten worst, in the same order, each 111.0 ps
lower. The ``cells`` column counts the capturing register as well, so it is
one above the stage count of the timing summary for the same path (27
against 26 for rank 1), and one more for each full adder whose carry drives
its own sum.

Ports
-----

The worst path of each port prefix, inputs and outputs apart, and of
``req_tready`` and ``pix_tvalid`` alone (``make timing-summary``). The
budget is what the external delay leaves inside the block at 1.000 ns after
the setup uncertainty, counted from the mean clock arrival. Stages are the
cells that the path passes after its startpoint. The clock and the scan
ports are left out.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 8 10 40

   * - ports
     - count
     - budget (ps)
     - setup SS (ps)
     - stages
     - hold FF (ps)
     - worst setup path
   * - ``pix_`` in
     - 140
     - 460
     - +3.4
     - 10
     - +22.8
     - ``pix_tvalid`` to ``u_pixel_in.skid_data[85]``
   * - ``pix_tvalid``
     - 1
     - 460
     - +3.4
     - 10
     - +28.9
     - ``pix_tvalid`` to ``u_pixel_in.skid_data[85]``
   * - ``pix_`` out
     - 1
     - 460
     - +254.1
     - 2
     - +74.7
     - ``u_pixel_in.pix_tready`` to ``pix_tready``
   * - ``cfg_`` in
     - 36
     - 520
     - +121.4
     - 7
     - +18.6
     - ``cfg_in_valid`` to ``u_chain.cfg_in_ready``
   * - ``cfg_`` out
     - 35
     - 520
     - +230.5
     - 3
     - +55.2
     - ``u_chain.cfg_in_ready`` to ``cfg_in_ready``
   * - ``seam_`` in
     - 1
     - 335
     - +38.5
     - 6
     - +38.8
     - ``seam_tready`` to ``u_backtrack.u_seam_out.read_pointer[1]``
   * - ``seam_`` out
     - 18
     - 335
     - +33.7
     - 3
     - +110.6
     - ``u_backtrack.u_seam_out.out_data[0]`` to ``seam_tdata[0]``
   * - ``req_`` in (``req_tready``)
     - 1
     - 280
     - -19.0
     - 6
     - +21.3
     - ``req_tready`` to ``u_backtrack.u_request_out.read_pointer[0]``
   * - ``req_`` out
     - 33
     - 280
     - +46.4
     - 2
     - +61.2
     - ``u_backtrack.u_request_out.out_valid`` to ``req_tvalid``
   * - ``rst_`` in
     - 1
     - 520
     - +296.2
     - 4
     - +21.1
     - ``rst_n`` to ``engine_run``

``cfg_rst_n`` falls under ``cfg_`` by its name, and its hold path into
``chain_run`` is the worst of that row at FF (+18.6 ps).

Where the time goes
-------------------

The row-update loop holds 761 of the 939 failing endpoints and 13.04 of the
15.64 ns. Its worst path runs from ``acc[0]`` of lane 47 to ``acc[11]`` of
lane 49, through the neighbour link two columns over, in 26 stages (the
launching register and 25 gates) and 975.8 ps of data path at SS. It needs
57 ps, about 6% of that path or one and a half of its 37.5 ps stages. The
clock takes 6.2 ps from it (launch 262.8 ps, capture 222.3 ps, 34.3 ps of
common path given back). The row costs miss by up to 49.5 ps on the
temporal penalty, where the distance from ``row_offset`` (149 endpoints) or
the weight (16) is multiplied and added to the cost through a full-adder
chain.

The backtrack's minimum over the lanes' final accumulators is a tree of
three register stages, and each of them misses. ``first_value`` and
``first_index`` are loaded straight from the lanes' ``acc`` (124 endpoints,
up to -37.3 ps over 26 stages), ``second_value`` and ``second_index`` from
``first_value`` (43 endpoints, up to -48.2 ps over 25 stages) and
``min_index`` from ``second_value`` (6 endpoints, up to -26.9 ps). The
start generator's ``change`` misses by 45.0 ps over 29 stages from its
``row`` register, and the lane array's copy of the start generator by 12.6
ps. In the pyramid, one sum of the level-2 horizontal pass
(``h2_pixels[30]``, 17 stages, nine of them full adders) misses by 7.2 ps.

At the ports only ``req_tready`` misses, by 19.0 ps against its 280 ps
budget, into the request queue's read pointer. Its last stage is a hold
buffer (``hold6041``, 41.7 ps at SS), and the same path has +21.3 ps of
hold at FF. The second pointer bit misses by 6.8 ps, also through a hold
buffer (``hold7630``, 29.6 ps). The three clock-gate enables that
``req_tready`` drives (``u_backtrack.clockgate$_9``, ``$_10`` and ``$_11``)
keep +35.9 to +37.9 ps, and the queue's ``out_valid`` +25.5 ps.
``pix_tvalid`` keeps +3.4 ps over 10 stages into the skid buffer. Two hold
buffers in front of ``skid_data[85]`` (``hold5988`` and ``hold7107``, 82.0
ps at SS) sit on that path, and they hold ``pix_tdata[85]`` into the same
register at +27.9 ps at FF. The other port rows keep at least +33.7 ps.

Not run or not read
-------------------

Only the timing group was run. Lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults
and record were not. The layout was not changed, and no repair was tried.
The unit and port rows and the worst endpoints were taken in mode func only.
The TT reports were read only for the figures above. ``make
timing-summary`` with its default run folder (``build/signoff/ningaui_sfe_900``)
was not run, since that folder is not in the build cache. The paths into and
out of the SRAMs rest on their typical-only views and are estimates.
