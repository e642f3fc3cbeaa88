place-rect: floorplan candidates of the rectangular derivative
==============================================================

The derivative is the grade's synthesized netlist laid out in a 222.048 by
138.780 um rectangle (``outline/ningaui_sfe_rect.json``). The box follows
from the scan-inserted netlist: 7,084.3 um2 of cells and 9,129.1 um2 of
macros at 54% give a core height of 138.743 um, rounded up to 138.780 um (514
rows), and a width of 1.6 times that, 222.048 um on the site grid. The core
then starts placement at 54.0%. Both candidates were placed and routed with
the flow of commit caaf500 at 8 threads (``make PART=ningaui_sfe_rect
route``), at SS in mode ``func`` with scan flops, clock gates, derates,
uncertainty and the planned clock leads, as for the grade.

Candidates
----------

A is the planned floorplan. The six 256x128 macros stand upright along the
north edge as the pairs (bank0, bank1), (bank2, bank3) and (bank4, backptr)
with 14 um channels opening south, the three line buffers stand in one
column at the west from x = 5.13 um, and a 4.05 um strip of rows lies
between them and the west pins. B is A with the gap between the line-buffer
column and ``u_bank0`` widened from 5.4 to 10.8 um
(``outline/candidates/ningaui_sfe_rect_b.json``), which gives ``u_line2``'s
pin edge more room and moves the bank row 5.4 um east.

.. image:: place-rect-a.png
   :width: 480

Candidate A placed, cells coloured by unit: pixel ingress orange, cost unit
brown, pyramid yellow, bank store green, lane array blue, backtrack magenta,
chain violet, frame control cyan, spare cells black, macros grey. The
pictures are drawn by ``flow/unit_map.py`` from each candidate's placed DEF,
its description's macro sizes and, for B, its global route's overflow report
(red squares); ``python3 flow/unit_map.py --outline
outline/ningaui_sfe_rect.json build/ningaui_sfe_rect/placed.def
runs/place-rect-a.png`` redraws A's byte for byte from the release run's
placement. In both candidates the placer put the bank store's realignment
under the macro row and spread the lane array over the east end at full
height and along the south edge, rather than into the 52 um band under the
channels, since the loop's wires are shortest where the lanes have room. The
backtrack wraps round the lane array's east and south sides.

.. image:: place-rect-b.png
   :width: 480

Candidate B placed, with the gcell edges that its two global routes left
overflowed drawn in red, under ``u_bank4``.

Worst setup slack at SS by unit (ps), at placement (estimates, ideal clocks
with the planned leads) and on global-route wires before the route stage's
repair (``global_route_timing.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - unit
     - A placed
     - A global route
     - B placed
     - B global route
   * - ``u_pixel_in``
     - 157.3
     - 166.9
     - 140.1
     - 139.0
   * - ``u_cost``
     - 188.2
     - 163.5
     - 177.4
     - 165.1
   * - ``u_pyramid``
     - 101.2
     - 75.1
     - 87.1
     - 93.8
   * - ``u_bank_store``
     - 136.9
     - 117.9
     - 117.0
     - 88.0
   * - ``u_lane_array``
     - 102.6
     - 50.1
     - 52.4
     - 35.6
   * - ``u_backtrack``
     - 49.0
     - 20.1
     - 47.1
     - 51.4
   * - ``u_chain``
     - 280.3
     - 274.0
     - 249.6
     - 215.6
   * - ``u_frame_ctrl``
     - 195.0
     - 160.4
     - 245.0
     - 173.3
   * - worst hold (ps)
     - +6.3
     - -11.2
     - +5.7
     - -6.6
   * - overflow after global route
     -
     - 0 edges
     -
     - 3 edges

Both placements clear the +36 ps that detailed routing needs, and they lie
1.9 ps apart, well inside the 40 ps within which placed slack cannot rank
candidates (the grade's same netlist placed at +88.3 and +46.5 ps). They are
therefore decided at global route.

Paths read
----------

In both candidates the worst placed path is the backtrack's start generator,
``u_backtrack.u_start_gen.sequence_level[1]`` to ``change[1]`` in A (979.8
ps of arrival against 1,028.7 ps required): 27 cells through the coarse
byte compare, two full adders and the AO/OA select chain, all within the
backtrack's own cells at the lane array's east end. Its wires are short, so
it is a logic depth path, and it gains on extracted wires (A: +47.4 ps at
sign-off). The loop's worst paths are lane-to-lane ``acc`` paths two lanes
over. In A they have 102.6 ps at placement and 50.1 ps on global-route
wires, in B 52.4 and 35.6 ps. B's bank row stands 5.4 um further east, so
the lane array has that much less width east of ``u_backptr``.

Global route and the choice
---------------------------

A's two global routes end with no overflow (21.2% of the resources used,
533,015 um of wire). B's first global route ends with 2 overflowed edges and
its second with 3, at the south-west corner of ``u_bank4`` and 7 to 9 um
below it, where the bank store's realignment meets the lane array's west
edge (20.8%, 526,033 um). In neither candidate does any gcell overflow along
``u_line2``'s pin edge, which faces the back of ``u_bank0`` across 5.4 um in A
and 10.8 um in B, so the narrow gap costs nothing at global route.

A is chosen: its loop has 14.5 ps more on global-route wires than B's, its
global route has no overflow, and B's only gain, on the backtrack, is on a
path that gains at sign-off anyway. Both went on through detailed route (A
+33.3 ps, B +32.9 ps routed, 0 violations each), and A's layout is the one
carried on in ``runs/route-rect.rst``.

Not checked here: the candidates' hold was not repaired or compared before
the route stage, and no third arrangement (the macro row moved, or the lane
array held under the channels by a region) was tried, because A met every
gate with margin.
