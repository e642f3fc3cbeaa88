route-rect: the first routed layout of the rectangular derivative
=================================================================

Candidate A of ``runs/place-rect.rst`` went from placement to the GDS with
the flow of ``make PART=ningaui_sfe_rect gds`` at commit 071e2f0, 8 threads:
clock tree, route, the post-route ECO stage (the tree trimmed to release
2.0's register mean and SRAM pin arrivals, then repair on extracted wires),
fill and GDS. It was timed by ``signoff run signoff/ningaui_sfe_rect.toml
--only timing`` (run rect-timing) and then signed off whole with
``--record`` (run record-rect). It is layout R1, and the first one met
every target, so no second layout was made.

.. image:: route-rect.png
   :width: 480

R1's filled layout.

Slack by stage
--------------

Worst setup slack at SS by unit (ps): the flow's timer at placement
(estimates, ideal clocks with the planned leads), on global-route wires
before the route stage's repair, after detailed routing and after the ECO
stage (extracted wires, propagated clocks), and sign-off's worst endpoint of
each unit in ``timing/func/SS/sta.tsv`` of run rect-timing.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - unit
     - placed
     - global route
     - routed
     - after ECO
     - sign-off
   * - ``u_pixel_in``
     - 157.3
     - 166.9
     - 125.4
     - 125.4
     - 129.1
   * - ``u_cost``
     - 188.2
     - 163.5
     - 184.2
     - 184.2
     - 194.8
   * - ``u_pyramid``
     - 101.2
     - 75.1
     - 93.8
     - 93.8
     - 101.3
   * - ``u_bank_store``
     - 136.9
     - 117.9
     - 121.4
     - 121.4
     - 139.0
   * - ``u_lane_array``
     - 102.6
     - 50.1
     - 33.3
     - 33.3
     - 54.7
   * - ``u_backtrack``
     - 49.0
     - 20.1
     - 35.7
     - 35.7
     - 47.4
   * - ``u_chain``
     - 280.3
     - 274.0
     - 281.9
     - 281.9
     - 285.6
   * - ``u_frame_ctrl``
     - 195.0
     - 160.4
     - 177.6
     - 177.6
     - 185.4
   * - worst hold
     - +6.3
     - -11.2
     - +9.0
     - +9.0
     - +8.4 (FF)

The row-update loop lost 69 ps from placement to route by the flow's timer,
more than in the grade (34 ps), and sign-off gave 21 ps of it back. The ECO
stage added one root delay buffer and one delay buffer at each SRAM clock pin
(register mean 239.0 ps routed, 258.3 ps trimmed, against the grade's 254.8
ps plus the 2 ps offset) and found nothing to repair. Candidate B, routed the
same way for comparison, reached +32.9 ps routed (lane array 32.9, backtrack
43.4 ps).

Sign-off's timing
-----------------

``signoff run signoff/ningaui_sfe_rect.toml --only timing -j 8 --out
build/signoff/rect_timing`` (run rect-timing, 5 min 48 s) passed
parasitics, electrical, slack, corners, exceptions, clocks, constrained and
sdc:

::

    figures: period_ns=1.111 setup_slack_ns=0.047443 hold_slack_ns=0.008365 timed_endpoints=46790
    SIGNOFF PARTIAL ningaui_sfe_rect (not signed off): 8 passed

The clock items, with the port registers on the balanced tree:

::

    clocks pass tree/func 8485 clock pins
    clocks pass port_skew/func/SS/clk 0.0095389 ns (at most 0.05555), u_pixel_in.head_data[72]$_DFFE_PP_/CLK at 0.2485, mean 0.239; 0 of 458 port registers over
    clocks pass port_skew/func/TT/clk 0.0080218 ns (at most 0.05555), ... 0 of 458 port registers over
    clocks pass port_skew/func/FF/clk 0.0074947 ns (at most 0.05555), ... 0 of 458 port registers over
    clocks pass slew/func/TT 30.289 ps (at most 60), u_lane_array.g_lane[37].u_lane.acc[2]$_DFFE_PP_/CLK; 0 of 8476 pins over
    clocks pass port_skew/shift/SS/clk 0.01331 ns (at most 0.5), u_lane_array.row_cost[3]$_DFFE_PP_/CLK at 0.2523, mean 0.239

Hold, and output hold at FF, the five worst ports:

::

    slack pass hold/func/FF 0.008365 ns (at least 0), u_pyramid.v2_above2[50]$_DFFE_PP_/QN to u_pyramid.p2_low_pixels[19]$_DFFE_PP_/SI
    slack pass output_hold/func/FF 0.056394 ns (at least 0), u_chain.cfg_out_data[17]$_SDFFE_PP0P_/QN to cfg_out_data[17]
    output hold  +56.4 ps  cfg_out_data[17]
    output hold  +56.8 ps  cfg_out_data[20]
    output hold  +56.8 ps  cfg_out_data[22]
    output hold  +57.0 ps  cfg_out_data[21]
    output hold  +57.1 ps  cfg_out_data[0]

The worst hold path at FF is a scan link, a functional flop's output into
the next flop's scan input, as in the grade (+9.2 ps there).

The ``req_`` setup paths at SS: ``req_tready``, which drives the request
register's load enable and the backtrack's clock-gate enables, has 107.7 ps
to spare (73.2 ps in the grade), and the request outputs 148.4 to 216.0 ps
of the 391 ps that the budget leaves:

::

    setup         +107.7 ps  req_tready to u_backtrack.u_request_out.read_pointer[0]/D
    setup         +112.0 ps  req_tready to u_backtrack.clockgate$_11/ENA
    setup         +114.8 ps  req_tready to u_backtrack.clockgate$_10/ENA
    setup         +132.5 ps  req_tready to u_backtrack.u_request_out.out_valid/D
    output setup  +148.4 ps  u_backtrack.u_request_out.out_data[1]/QN to req_tdata[1]
    output setup  +154.5 ps  u_backtrack.u_request_out.out_data[2]/QN to req_tdata[2]
    ...
    output setup  +216.0 ps  u_backtrack.u_request_out.out_data[28]/QN to req_tdata[28]

The worst setup endpoint is the backtrack's start generator (``change[1]``
from ``coarse_byte[0]``, +47.4 ps), the loop's worst is +54.7 ps
(``g_lane[43].acc[13]`` from its own ``acc[2]``), and the first loop path
between lanes two columns apart is fourth, at +59.3 ps (``g_lane[6].acc[7]``
from ``g_lane[8].acc[2]``). The loop is not the block's worst path, so no
leaf sharing for neighbouring lanes was tried.

Whole sign-off
--------------

``signoff run signoff/ningaui_sfe_rect.toml --record -j 8`` on R1 (run
record-rect, commit 071e2f0, 18 minutes beside other runs) ended in SIGNOFF
PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and
record not applicable. It wrote the derivative's figures to
``runs/signoff.csv``:

::

    figures: bench_seam_cycles=2830 synth_cells=45631 die_area_um2=30816 core_area_um2=30041 cell_area_um2=7730.5 wire_length_um=4.2423e+05 power_mw=40.251 period_ns=1.111 setup_slack_ns=0.047443 hold_slack_ns=0.008365 timed_endpoints=46790 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: power 40.25 mW at SS on the workload (33.88 mW of it the
SRAMs' stated power), static drop 0.57% on VDD and 0.54% on VSS, 45,538
synthesized cells (buffers and ties aside) and 51,850 placed, 56.6%
utilization at the end, 424,229 um of signal wire on M2 to M7 with no net
above M7, 0 router and 0 judged DRC violations, coverage 98.5% of lines and
98.9% of branches, mutants 100% and 90%, and the die area 30,816 um2 against
the 31,916 um2 goal.

Input pins
----------

Every input's first buffer stands in the row nearest its pin, the farthest
1.43 um away at placement. The derivative's Liberty view at SS (``make
PART=ningaui_sfe_rect check-input-capacitance``) gives every input but
``clk`` at most 0.80 fF (``pix_tdata[132]``), ``scan_en`` 0.74 fF and
``clk`` 3.02 fF, where the L has 120 of 187 such inputs above 2 fF and
``seam_tready`` at 7.56 fF.
