place-1000: placement of the 1 GHz grade
========================================

The grade (part ``ningaui_sfe_1000``) is release 2.0's design in release
2.0's L outline, with its pins read from release 2.0's abstract, a 4.05 um
west input strip and bank channels of 12.6 um, synthesized and laid out at
1.000 ns. One layout, P0, was placed. It cleared every unit's gate, so it was
routed and signed off (``runs/route-1000.rst``), and no second candidate was
needed.

Before the flow changed, ``make l-digest``, ``make rect-digest`` and ``make
ram64-digest`` passed on the present builds against release 2.0's, 3.0's and
4.0's filled DEF digests, and each digest's fault run refused a DEF with one
component moved. After the period and the Vt list moved into the part
descriptions, the L was placed again and rebuilt to release 2.0's filled DEF
(``make retime-1000`` runs ``make l-digest`` first).

Trial P0: synthesis at the grade's period
-----------------------------------------

What changed: nothing in the RTL. The grade has its own design description
at 1.000 ns, so synthesis runs at the grade's period in the grade's own
build folder. Release 2.0's netlist was synthesized at 1.111 ns and, timed
unchanged at 1.000 ns, misses by 56.9 ps in the lane loop and by 48.2 ps in
the backtrack's final minimum (``runs/retime-1000.rst``).

The flow of commit 1d54cd6 ran synthesis and placement at four threads and
the later stages at eight. Synthesis reports 47,173 cells, 8,476 of them
registers, and 15,546.3 um2 (release 2.0: 45,631 cells), and estimates the
1,000 ps clock met with 6 ps to spare. At the start of placement the
scan-inserted netlist has 7,220.5 um2 of cells and 9,129.1 um2 of macros,
52.6% of the L core (release 2.0: 7,084.3 um2, 52.2%). The floorplan stage
reports a chain column of 9.148 um, and the input strip holds 188 first
buffers, the farthest 1.45 um from its pin.

.. image:: place-1000.png
   :width: 480

P0 placed, cells coloured by unit: pixel ingress orange, cost unit brown,
pyramid yellow, bank store green, lane array blue, backtrack magenta, chain
violet, frame control cyan, spare cells black, macros grey (``python3
flow/unit_map.py --outline outline/ningaui_sfe_1000.json
build/ningaui_sfe_1000/placed.def runs/place-1000.png``). The bank columns
and line buffers stand as in release 2.0, the lane array fills the east
half of the south leg and the band under the notch, and the backtrack
stands in and around it.

Slack against the gate
----------------------

Worst setup slack at SS by unit (ps), at placement (estimated wires, ideal
clocks with the planned leads, ``placed_timing.rpt``) and on global-route
wires before the route stage's repair (``global_route_timing.rpt``). The
gate is each unit's largest loss from placement to sign-off recorded so far.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - unit
     - gate
     - P0 placed
     - verdict
     - P0 global route
   * - ``u_pixel_in``
     - 57
     - 93.5
     - passes
     - 82.6
   * - ``u_cost``
     - none
     - 114.7
     -
     - 136.2
   * - ``u_pyramid``
     - 22
     - 45.5
     - passes
     - 36.0
   * - ``u_bank_store``
     - none
     - 88.1
     -
     - 63.3
   * - ``u_lane_array``
     - 48
     - 59.6
     - passes
     - -0.5
   * - ``u_backtrack``
     - 28
     - 89.4
     - passes
     - 4.3
   * - ``u_chain``
     - none
     - 227.0
     -
     - 218.7
   * - ``u_frame_ctrl``
     - none
     - 206.3
     -
     - 216.1
   * - worst hold (ps)
     -
     - +9.2
     -
     - +4.1

For comparison, release 2.0's placement, placed again by the present flow
at 1.111 ns, reads +32.7 ps in the lane array and +43.7 ps in the backtrack,
which would be -78.3 and -67.3 ps at 1.000 ns.

The first routes of the route stage overflow 7,009 tracks on 3,322 gcell
edges (release 2.0: 7,702), and both global routes end without overflow,
so no congestion report was written and the map has no edge to draw.

Paths read
----------

The lane array's worst placed endpoint is not the loop but the temporal
penalty, ``u_lane_array.row_offset[3]`` to ``g_lane[19].u_lane.row_cost[10]``
(26 cells, +59.6 ps), through the distance, the 4-by-7 product and the add
of the bank cost. The loop itself, ``g_lane[14].u_lane.acc[2]`` to
``g_lane[15].u_lane.acc[14]``, has +83.9 ps on placement estimates without
the planned leads. It passes 25 cells after the register, 20 of them SLVT:
the three comparisons come out as ten cells of AND-OR logic in 215 ps, where
release 2.0's placement (P2, P3) spent 290 ps in a chain of seven
``OA222``, and the window and realignment selects and the saturating add
follow in about 380 ps with a single full adder left on the path. The
comparisons and the adder are therefore not yet the four- or five-level
trees that the plan asks for first, but the unit clears its gate by 11.6
ps, so the lane RTL is unchanged and the add-compare-select form, with its
128 to 256 extra adders, was not costed.

The pyramid's worst path, ``u_pyramid.v1_centre[3]`` to
``p1_pixels[6]`` (+45.5 ps), is the level-1 average and clears its gate by
23.5 ps. On the same placement the backtrack's final minimum
(``first_value``) has +134.0 ps and the start generator's ``change``
+120.0 ps (estimates without leads), so neither needed a change of
placement or structure. The two port cones that miss in release 2.0's
layout have +96.0 ps (``req_tready`` to ``u_backtrack.u_request_out.read_pointer[1]``)
and +93.5 ps (``pix_tvalid`` to ``u_pixel_in.pix_tready``) inside their
280 and 460 ps, with the first buffers in the west strip and no stage
added.

Threshold voltage, leakage and cells
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - placed
     - release 2.0's placement
     - P0
   * - cells (flow's Vt count)
     - 54,381
     - 56,204
   * - LVT, RVT, SLVT
     - 20.1%, 75.1%, 4.8%
     - 24.8%, 61.8%, 13.4%
   * - cell leakage at SS, ``report_power`` on the placed checkpoint
     - 0.27 mW
     - 0.59 mW

Synthesis at 1.000 ns moves cells from RVT to both LVT and SLVT, and the
SLVT share almost triples at placement. That doubles the cells' leakage at
SS, which the 2.7 mW left in the 44.0 mW budget holds. The routed layout
has 10.7% SLVT (``make g1000-check-vt``). Synthesis and repair choose each
cell's flavour by slack among the three, so LVT was not tried ahead of
SLVT as a separate step.

Not run: no second floorplan candidate and no RTL trial, because P0
cleared every gate; the leakage above comes from an interactive
``report_power`` at SS on the placed checkpoints, not from a make target.
