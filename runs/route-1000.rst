route-1000: the routed layout of the 1 GHz grade
================================================

Layout P0 (``runs/place-1000.rst``) cleared every unit's gate at placement
and was routed by the flow of commit 1d54cd6: clock tree, routing, the
ECO stage's latency trim and hold repair on extracted wires, fill and GDS.
The flow needed no change and no repair beyond its own stages. Its first
whole sign-off, run record-1000 (``make g1000-signoff-run
G1000_SIGNOFF_FLAGS=--record`` on commit 49e4bee, whose flow files are
1d54cd6's), ended in SIGNOFF PASS with 28 checks passed, and wrote the
grade's figures to ``runs/signoff.csv``. A fresh clone built at eight
threads with an empty build folder and HOME gave the same synthesized
netlist, placed DEF and filled DEF (SHA-256 ``b3676032...``).

.. image:: route-1000.png
   :width: 480

The routed layout (``build/ningaui_sfe_1000/fill.def``): the bank columns
along the north edge of the west leg, the line buffers at the west behind
the input strip, and the notch at the north-east.

Slack by stage
--------------

Worst setup slack at SS by unit (ps): placed and on global-route wires as
in the placement record, routed (``route_timing.rpt``), after the ECO
stage (``eco.rpt``) and at sign-off (``make PART=ningaui_sfe_1000
unit-slack`` on run record-1000's layout and parasitics). The gate is each
unit's largest loss from placement to sign-off recorded before this layout.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 11 10 10 11 9 9

   * - unit
     - placed
     - global route
     - routed
     - ECO
     - sign-off
     - loss
     - gate
     - verdict
   * - ``u_pixel_in``
     - 93.5
     - 82.6
     - 111.3
     - 94.2
     - 98.2
     - -4.7
     - 57
     - passes
   * - ``u_cost``
     - 114.7
     - 136.2
     - 135.3
     - 135.3
     - 149.0
     - -34.3
     -
     -
   * - ``u_pyramid``
     - 45.5
     - 36.0
     - 46.5
     - 46.5
     - 51.9
     - -6.4
     - 22
     - passes
   * - ``u_bank_store``
     - 88.1
     - 63.3
     - 59.6
     - 59.6
     - 72.7
     - 15.4
     -
     -
   * - ``u_lane_array``
     - 59.6
     - -0.5
     - 28.2
     - 28.2
     - 42.6
     - 17.0
     - 48
     - passes
   * - ``u_backtrack``
     - 89.4
     - 4.3
     - 36.0
     - 36.0
     - 43.6
     - 45.8
     - 28
     - passes
   * - ``u_chain``
     - 227.0
     - 218.7
     - 219.3
     - 220.8
     - 228.0
     - -1.0
     -
     -
   * - ``u_frame_ctrl``
     - 206.3
     - 216.1
     - 230.9
     - 230.9
     - 244.9
     - -38.6
     -
     -

Every gated unit passed at placement and signed off with margin. The
backtrack lost 45.8 ps from placement to sign-off, more than its gate of
28 ps. Its sign-off worst is the final minimum's second stage,
``first_value[0][1]`` to ``second_index[0][5]`` (24 cells), whose launching
register, an RVT ``SDFHx1``, takes 109.3 ps from clock to output into its
fan-out on routed wires. The lane array lost 17.0 ps,
well inside its 48. The global-route figures are taken before the route
stage's repair and read low on the lanes and the backtrack, as in the
earlier parts. The backtrack's 45.8 ps is the new largest recorded loss for
that unit.

Worst endpoints
---------------

The ten worst setup endpoints at SS in mode ``func`` at sign-off (``make
PART=ningaui_sfe_1000 worst-endpoints
ENDPOINTS_RUN=build/signoff/ningaui_sfe_1000``; the cells column counts the
launching register and the capturing one, and a full adder whose carry
drives its own sum twice):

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

The loop's worst path launches at 268.5 ps and captures at 220.3 ps, so
23.5 ps of clock skew, after 24.7 ps of common-path pessimism is given
back, counts against it: the centre lane's neighbours hang on other leaves
of the lane array's gated tree. The backtrack's four paths all start at
``first_value[0][1]``.

Ports
-----

The worst path of each port prefix at sign-off (``make PART=ningaui_sfe_1000
timing-summary``), setup at SS and hold at FF, against release 2.0's layout
timed at 1.000 ns (``runs/retime-1000.rst``):

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 14 10 14

   * - ports
     - left (ps)
     - setup, grade
     - setup, release 2.0 at 1.000 ns
     - stages
     - hold at FF, grade
   * - ``pix_`` in
     - 460
     - +98.2
     - +3.4
     - 10
     - +18.2
   * - ``pix_tvalid``
     - 460
     - +98.2
     - +3.4
     - 10
     - +29.0
   * - ``pix_`` out
     - 460
     - +222.4
     - +254.1
     - 2
     - +83.0
   * - ``cfg_`` in
     - 520
     - +228.0
     - +121.4
     - 4
     - +12.8
   * - ``cfg_`` out
     - 520
     - +260.9
     - +230.5
     - 2
     - +60.4
   * - ``seam_tready``
     - 335
     - +72.2
     - +38.5
     - 6
     - +26.2
   * - ``seam_`` out
     - 335
     - +89.7
     - +33.7
     - 2
     - +80.5
   * - ``req_tready``
     - 280
     - +55.2
     - -19.0
     - 6
     - +16.7
   * - ``req_`` out
     - 280
     - +87.8
     - +46.4
     - 3
     - +55.0
   * - ``rst_n``
     - 520
     - +311.4
     - +296.2
     - 5
     - +23.3

Both cones that missed in release 2.0's layout now pass with no stage
added. ``req_tready`` reaches the request queue's read pointer through its
first buffer in the west strip (an SLVT ``BUFx3``, 15.5 ps), four gates and
one hold buffer (30.1 ps at SS), where release 2.0's path carried two hold
buffers (41.7 and 29.6 ps). ``pix_tvalid`` reaches the skid buffer's data
registers through its strip buffer, six SLVT and RVT gates in 203 ps and
three hold buffers (87 ps at SS), and still has +98.2 ps, against +3.4 ps in
release 2.0's layout with two hold buffers (82 ps).

Hold
----

Hold at FF in mode ``func`` by unit (ps, ``make PART=ningaui_sfe_1000
unit-slack``): pixel ingress +11.1, cost unit +11.2, pyramid +9.5, bank
store +10.7, lane array +9.4, backtrack +9.5, chain +12.8, frame control
+15.5. The worst is a scan input of ``g_lane[40].u_lane.acc[1]``, and no
endpoint fails. Output hold at FF is +55.0 ps (``req_tdata[10]``), and hold
into the 1,254 SRAM input pins +22.2 ps (``u_bank0`` ``addr_in[3]``). The
ECO stage found 8 endpoints below the repair's margin on extracted wires
and added 267 hold buffers, which took the layout from -3.1 to +9.6 ps in
its own timing with setup unchanged at +28.2 ps.

Clock
-----

The tree keeps every sink within the 350 ps bar at SS (``make
g1000-check-insertion`` on the filled DEF and the views' SPEF):

::

    sinks      count  earliest    latest   (ps, 218 buffers in the tree)
    register    8476     207.1     275.4
    gate         642      99.6     241.3
    sram          12     144.5     193.5
    register mean 257.7 ps

The ECO stage trims the tree to release 2.0's register mean (256.8 ps in its
target) and SRAM table with delay buffers at the SRAM clock pins and one
root buffer. The 12 SRAM clock pins at SS against release 2.0's
(``views/release-2.0/sram_clock.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - pin
     - grade (ps)
     - release 2.0 (ps)
   * - ``u_bank0`` ``clk``
     - 193.5
     - 194.4
   * - ``u_bank1`` ``clk``
     - 188.4
     - 192.8
   * - ``u_bank2`` ``clk``
     - 185.7
     - 190.2
   * - ``u_backptr`` ``clk``
     - 188.0
     - 189.4
   * - ``u_bank3`` ``clk``
     - 185.2
     - 184.5
   * - ``u_bank4`` ``clk``
     - 188.1
     - 186.8
   * - ``u_line0`` ``rclk``, ``wclk``
     - 169.0, 168.8
     - 175.3, 176.0
   * - ``u_line1`` ``rclk``, ``wclk``
     - 167.7, 167.5
     - 173.1, 173.2
   * - ``u_line2`` ``rclk``, ``wclk``
     - 169.5, 169.1
     - 173.9, 173.6

Every SRAM pin arrives 64 to 90 ps ahead of the register mean, as the plan
sets, and within 7 ps of release 2.0's. The register mean is 257.7 ps at
SS against release 2.0's 254.8 ps. The clock-gate enables are timed at SS,
TT and FF with no negative slack (``make g1000-check-gating``).

Power
-----

``make g1000-power-split`` on run record-1000, against release 2.0's run at
its own period (``signoff run signoff/ningaui_sfe_900.toml --only power``
into ``build/signoff/l-power``, 39.91 mW as recorded):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mW at SS on the workload
     - release 2.0 (1.111 ns)
     - grade (1.000 ns)
   * - total
     - 39.91
     - 41.23
   * - SRAMs, stated and from the views
     - 33.87
     - 34.34
   * - flip-flops
     - 2.15
     - 2.39
   * - clock network
     - 2.38
     - 2.60
   * - other cells
     - 1.51
     - 1.90
   * - leakage, all cells
     - 1.69
     - 1.85

The grade draws 1.32 mW more than release 2.0, 0.16 mW of it leakage from
the larger LVT and SLVT shares, and keeps 2.77 mW of the 44.0 mW budget.
The static drop is 0.88% on VDD and 0.80% on VSS.

Not run or not checked
----------------------

Only one layout was routed, so the table above has one column of each
stage. The global-route figures are those before the route stage's repair,
which the flow does not report by unit after it. The power of release 2.0
comes from a power-only run of the sign-off command on its layout, not from
its release run's folder, which is no longer kept.
