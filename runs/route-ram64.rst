route-ram64: the routed layouts of the 64-bit memory derivative
===============================================================

Both floorplan candidates of ``runs/place-ram64.rst`` went from placement to
the GDS with ``make PART=ningaui_sfe_ram64 gds``: clock tree, route, the
post-route ECO stage (the tree trimmed to release 2.0's register mean and
SRAM pin arrivals, each half of a bank taking its 256x128's arrival, then
repair on extracted wires), fill and GDS. A was built at 8 threads from
commit 77a5986 and B at 4 threads from the same commit with B's
description; B rebuilt at 8 threads from commit af50233 gives the same
filled DEF byte for byte. Each was timed by ``signoff run
signoff/ningaui_sfe_ram64.toml --only timing,layout`` (runs ram64-timing-a
and ram64-timing-b) and signed off whole with ``--record`` (record-ram64-a
on A at commit 7dba235, record-ram64 on B at commit af50233). Both met every
target at the first attempt, so no repair was made and no third layout was
built. B is the derivative's layout.

.. image:: route-ram64.png
   :width: 480

B's filled layout: the high halves in the north row, the low halves in the
south row, the line buffers at the west edge, the notch at the north-east.

Slack by stage
--------------

Worst setup slack at SS by unit (ps): the flow's timer at placement
(estimates, ideal clocks with the planned leads), on global-route wires
before the route stage's repair, after detailed routing and after the ECO
stage (extracted wires, propagated clocks), and sign-off's parasitics at SS
(``make PART=ningaui_sfe_ram64 unit-slack`` on each record run).

.. list-table:: Layout B (carried on)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - unit
     - placed
     - global route
     - routed
     - after ECO
     - sign-off
   * - ``u_pixel_in``
     - 147.4
     - 108.8
     - 90.9
     - 88.0
     - 90.1
   * - ``u_cost``
     - 207.0
     - 185.1
     - 201.0
     - 201.0
     - 211.4
   * - ``u_pyramid``
     - 118.6
     - 85.5
     - 89.3
     - 89.3
     - 96.8
   * - ``u_bank_store``
     - 230.5
     - 216.5
     - 219.9
     - 219.9
     - 231.0
   * - ``u_lane_array``
     - 94.6
     - 30.3
     - 40.3
     - 40.3
     - 53.4
   * - ``u_backtrack``
     - 45.6
     - 14.9
     - 30.5
     - 30.5
     - 44.5
   * - ``u_chain``
     - 277.9
     - 272.0
     - 273.6
     - 270.6
     - 271.0
   * - ``u_frame_ctrl``
     - 291.2
     - 269.9
     - 280.5
     - 280.5
     - 293.6
   * - worst hold
     - +0.2
     - +2.0
     - +8.9
     - +8.9
     - +8.2 (FF)

.. list-table:: Layout A
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - unit
     - placed
     - global route
     - routed
     - after ECO
     - sign-off
   * - ``u_pixel_in``
     - 169.8
     - 161.0
     - 132.0
     - 132.0
     - 135.8
   * - ``u_cost``
     - 196.4
     - 197.5
     - 203.5
     - 203.5
     - 215.2
   * - ``u_pyramid``
     - 112.5
     - 89.3
     - 98.1
     - 98.1
     - 104.3
   * - ``u_bank_store``
     - 129.6
     - 160.1
     - 168.8
     - 168.8
     - 192.7
   * - ``u_lane_array``
     - 61.7
     - 26.4
     - 37.0
     - 37.0
     - 53.1
   * - ``u_backtrack``
     - 73.2
     - 15.3
     - 27.4
     - 27.4
     - 45.3
   * - ``u_chain``
     - 297.2
     - 294.5
     - 294.2
     - 294.2
     - 301.7
   * - ``u_frame_ctrl``
     - 251.6
     - 216.1
     - 224.4
     - 224.4
     - 236.3
   * - worst hold
     - +2.9
     - -8.0
     - +8.9
     - +8.9
     - +8.7 (FF)

Detailed routing started from +45.6 ps (B) and +61.7 ps (A) placed, both
above the +36 ps that it needs, with the planned clock leads in. The route
stage's repair left both at +8.9 ps of hold by the flow's timer, and the
ECO stage found nothing to repair in either; it added one root delay buffer
(the register mean from 220.4 to 253.8 ps routed in B, against release 2.0's
254.8 ps plus the 2 ps offset) and one delay buffer in front of each line
buffer's gates. The bank halves' gates took none: on extracted wires B's
bank pins arrive 4 to 13 ps after release 2.0's figures and A's within -2 to
+7 ps of them, and the stage only adds delay. The loop lost 64 ps
(B) and 35 ps (A) from placement to global route, and sign-off gave 13 and
16 ps of it back against the routed figures.

Worst endpoints
---------------

The ten worst setup endpoints at SS of record-ram64 (``make
PART=ningaui_sfe_ram64 worst-endpoints
ENDPOINTS_RUN=build/signoff/ningaui_sfe_ram64``), with the cells of each
path and both clock arrivals:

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

The worst is the backtrack's start generator, a 31-cell logic-depth path
that was the grade's and the rectangle's worst too. The loop's worst is
+53.4 ps, within one lane (``acc[1]`` to ``acc[7]``). In A the ten worst
are all lane-to-backtrack paths into ``first_value`` (+45.3 to +48.0 ps),
and its loop is not among its twenty worst. Since the loop is not the
block's worst path in either layout, SLVT on its cones was not needed. SLVT
is 8.7% of B's cells (``make PART=ningaui_sfe_ram64 check-vt``).

Hold
----

Worst hold slack at FF by unit (ps, ``make unit-slack``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - unit
     - B
     - A
   * - ``u_pixel_in``
     - 10.6
     - 10.6
   * - ``u_cost``
     - 11.6
     - 12.7
   * - ``u_pyramid``
     - 9.8
     - 10.1
   * - ``u_bank_store``
     - 8.2
     - 8.7
   * - ``u_lane_array``
     - 8.8
     - 8.8
   * - ``u_backtrack``
     - 10.3
     - 10.8
   * - ``u_chain``
     - 11.7
     - 10.5
   * - ``u_frame_ctrl``
     - 14.8
     - 11.5
   * - output hold
     - +59.4 (``req_tdata[26]``)
     - +58.3 (``req_tdata[26]``)
   * - SRAM inputs (1,314 pins)
     - +34.2 (``u_bank3.u_ram_low/wd_in[6]``)
     - +31.3 (``u_backptr.u_ram_low/wd_in[43]``)

The worst hold path of B is a scan link in the bank store
(``rc_cost[450]`` into ``rc_cost[442]``'s scan input, +8.2 ps), and of A a
scan link from the pyramid into the bank store (+8.7 ps). Both keep the +6
ps that a top's flat timing may take from hold inside the block.

Clock
-----

The tree keeps every sink within the 350 ps bar at SS (``make
PART=ningaui_sfe_ram64 check-insertion INSERTION_REFERENCE= SRAM_REFERENCE=``
on B's filled DEF and the views' SPEF):

::

    sinks      count  earliest    latest   (ps, 244 buffers in the tree)
    register    8476     207.0     265.2
    gate         642      69.6     230.4
    sram          18     138.1     195.0
    register mean 254.0 ps

The check takes the SRAM clock pins from the macro set's clock pins and
finds all 18 on the clock network: both halves of the six banks and the
read and write clocks of the three line buffers. Each bank's two halves hang
on one gate, and their arrivals differ by 1.8 to 2.9 ps. At SS, against
release 2.0's table (``views/release-2.0/sram_clock.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - SRAM
     - low half (ps)
     - high half (ps)
     - release 2.0 (ps)
   * - ``u_bank0``
     - 188.6
     - 190.5
     - 194.4
   * - ``u_bank1``
     - 188.2
     - 190.0
     - 192.8
   * - ``u_bank2``
     - 189.1
     - 186.8
     - 190.2
   * - ``u_bank3``
     - 185.7
     - 183.4
     - 184.5
   * - ``u_bank4``
     - 187.4
     - 190.3
     - 186.8
   * - ``u_backptr``
     - 193.0
     - 195.0
     - 189.4
   * - ``u_line0`` read, write
     - 164.3
     - 164.4
     - 175.3, 176.0
   * - ``u_line1`` read, write
     - 163.8
     - 162.9
     - 173.1, 173.2
   * - ``u_line2`` read, write
     - 164.4
     - 164.0
     - 173.9, 173.6

The bank halves stand 59 to 71 ps ahead of the register mean and the line
buffers about 90 ps, so the SRAM inputs' hold rests on the tree (+34.2 ps at
FF at the worst of the 1,314 input pins). The register mean is 254.0 ps at
SS, 189.8 ps at TT and 155.1 ps at FF, against release 2.0's 254.8, 194.7
and 163.2 ps. The line buffers arrive 9 to 12 ps earlier than in release
2.0, because the ECO stage's one delay buffer in front of their gates fell
short of the target once routed. Sign-off's clock items: clock slew at TT
30.8 ps at most (limit 60 ps), port registers within 9.7 ps of the mean at
SS (limit 55.6 ps).

Whole sign-off
--------------

``signoff run signoff/ningaui_sfe_ram64.toml --record -j 8`` on B (run
record-ram64, commit af50233, 32 minutes beside other runs) ended in
SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable, and wrote the derivative's figures to
``runs/signoff.csv``:

::

    figures: bench_seam_cycles=2830 synth_cells=46380 die_area_um2=35670 core_area_um2=34836 cell_area_um2=7878.4 wire_length_um=4.2508e+05 power_mw=41.746 period_ns=1.111 setup_slack_ns=0.04453 hold_slack_ns=0.008172 timed_endpoints=46910 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ningaui_sfe_ram64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: power 41.75 mW at SS on the workload (35.36 mW of it the
SRAMs' stated power), static drop 0.52% on VDD and 0.49% on VSS, 46,285
synthesized cells (buffers and ties aside) and 53,207 placed, 425,081 um of
signal wire on M2 to M7 with no net above M7, 0 router and 0 judged DRC
violations, coverage 98.5% of lines and 98.9% of branches, mutants 100% and
90%. The same run on A (record-ram64-a) also ended in SIGNOFF PASS, at
41.55 mW, +45.3 ps and +8.7 ps; its figures were not kept in
``runs/signoff.csv``, which holds B's.

Not checked or not done: B's tree was not reworked, since its bank halves
already stand 56 to 70 ps ahead of the register mean on extracted wires; the
SRAM timing, power and drop figures rest on the typical-only SRAM views and
the stated macro power.
