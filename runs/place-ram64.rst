place-ram64: floorplan candidates of the 64-bit memory derivative
=================================================================

The derivative is the grade with each 256x128 SRAM built from two
``fakeram_256x64`` halves (16.72 by 42 um), laid out in the L outline of
release 2.0 with its pins read from release 2.0's abstract. Its own
synthesis gives 45,790 cells (the grade's 45,631). At the start of placement
the scan-inserted netlist has 7,144.3 um2 of cells and 9,129.1 um2 of
macros, 52.4% of the L core. Both candidates were placed and routed with the
flow of commit 77a5986 at 8 threads (A) and 4 threads (B), at SS in mode
``func`` with scan flops, clock gates, derates, uncertainty and the planned
clock leads, as for the grade.

The west input strip takes 4.05 um of width. In release 2.0 the bank row
started at x = 14.84 um and ended at 157.16 um, which left 9.0 um (8.998)
for the chain column below the notch. Both candidates take the strip out of
the three bank channels, which narrow from 14.0 to 12.6 um (4.2 um in all),
so the row runs from 18.89 to 157.01 um and the floorplan stage reports a
chain column of 9.148 um. The line-buffer gap stays 5.4 um.

Candidates
----------

A (``outline/candidates/ningaui_sfe_ram64_a.json``) stacks each bank's halves in the
column where its 256x128 stood, the low half south, both turned as the
256x128 was, so that the pin edges of a pair face their channel.
B (``outline/ningaui_sfe_ram64.json``) puts the six high halves
in a row along the north edge from the strip on (x = 5.13 to 143.25 um),
above the line buffers, and the six low halves in a row along the south edge
east of the line buffers (x = 18.89 to 157.01 um), turned (R180 and MX) so
that their read data pins face the lanes between the rows.

.. image:: place-ram64-a.png
   :width: 480

Candidate A placed, cells coloured by unit: pixel ingress orange, cost unit
brown, pyramid yellow, bank store green, lane array blue, backtrack magenta,
chain violet, frame control cyan, spare cells black, macros grey. The
pictures are drawn by ``flow/unit_map.py`` from each candidate's placed DEF
(``python3 flow/unit_map.py --outline outline/ningaui_sfe_ram64.json
build/ningaui_sfe_ram64/placed.def runs/place-ram64-b.png`` redraws B's). Neither
global route left an overflowed edge, so neither picture shows any. In A the
bank store fills the channels and the band under the columns, and the lane
array takes the east half of the south leg, as in release 2.0.

.. image:: place-ram64-b.png
   :width: 480

Candidate B placed. The lane array spreads east of the bank store across the
band between the rows and up the chain column's west side into the north-east
of the west leg. The pixel ingress and the cost unit stand in the south row's
first channel.

Worst setup slack at SS by unit (ps), at placement (estimates, ideal clocks
with the planned leads, ``placed_timing.rpt``) and on global-route wires
before the route stage's repair (``global_route_timing.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - unit
     - A placed
     - A global route
     - B placed
     - B global route
   * - ``u_pixel_in``
     - 169.8
     - 161.0
     - 147.4
     - 108.8
   * - ``u_cost``
     - 196.4
     - 197.5
     - 207.0
     - 185.1
   * - ``u_pyramid``
     - 112.5
     - 89.3
     - 118.6
     - 85.5
   * - ``u_bank_store``
     - 129.6
     - 160.1
     - 230.5
     - 216.5
   * - ``u_lane_array``
     - 61.7
     - 26.4
     - 94.6
     - 30.3
   * - ``u_backtrack``
     - 73.2
     - 15.3
     - 45.6
     - 14.9
   * - ``u_chain``
     - 297.2
     - 294.5
     - 277.9
     - 272.0
   * - ``u_frame_ctrl``
     - 251.6
     - 216.1
     - 291.2
     - 269.9
   * - worst hold (ps)
     - +2.9
     - -8.0
     - +0.2
     - +2.0
   * - first routes' overflow
     -
     - 7,686 tracks, 4,471 edges
     -
     - 5,306 tracks, 3,352 edges
   * - overflow after global route
     -
     - 0 edges
     -
     - 0 edges

Both placements clear the +36 ps that detailed routing needs, and they lie
16.1 ps apart, inside the 40 ps within which placed slack cannot rank
candidates. They are therefore decided at global route.

Paths read
----------

A's worst placed path is the loop itself, ``g_lane[14].u_lane.acc[2]`` to
``g_lane[13].u_lane.acc[13]`` (970.6 ps of arrival), through the lane's
compare and select chain and the adder of its neighbour. B's is the
backtrack's start generator, ``u_start_gen.sequence_level[1]`` to
``change[1]`` (985.6 ps), the logic-depth path that was the rectangle's worst
too. B's lanes have 33 ps more at placement because the lane band between
its rows is as tall as A's and its east end is free of the bank store. On
global-route wires both worst paths are the backtrack's (A +15.3, B +14.9
ps) and the lane arrays read +26.4 ps (A) and +30.3 ps (B).

In A the channels are 12.6 um wide against release 2.0's 14.0 um. The
tree stage finds them 10 to 42% full (release 2.0's at the same stage: 21
to 42%), and the lower halves' channels, where the bank store's write data
turns in, are the fullest (39 to 42%). The first routes overflow 7,686
tracks, about as many as release 2.0's (7,592 and 7,702), and the repair ends without overflow, so
the narrower channels cost nothing that the router could not clear.

Global route and the choice
---------------------------

B is chosen. Its lane array, the loop's unit, has 3.9 ps more than A's on
global-route wires (+30.3 against +26.4 ps), and its first routes overflow
31% fewer tracks (5,306 against 7,686). Both global routes end without
overflow, so neither congestion map shows an edge. The lead is small, and
routing did not widen it: both layouts were routed to the end and timed by
sign-off (``runs/route-ram64.rst``), A at +45.3 ps of setup at SS and +8.7
ps of hold at FF, B at +44.5 and +8.2 ps.

The tree stage's estimates first seemed to count against B. With a bank's
halves 63 um apart, B's gate for each bank stands in the lane band between
the rows, and on the stage's estimated wires its bank halves were clocked 10
to 22 ps after the register mean, where A's were 30 to 38 ps ahead. On
extracted wires this does not hold: at sign-off's SS parasitics B's bank
halves arrive at 185 to 199 ps against a register mean of 255.0 ps, and A's
at 180 to 191 ps against 255.9 ps, so both keep the plan's SRAM pins ahead
of the registers, and the two halves of a bank differ by at most 3.2 ps in B
and 1.6 ps in A.

B was routed at 4 threads for the comparison, and the same flow at 8
threads gives the same placed and filled DEFs byte for byte, so that run is
the layout carried on.

Not checked here: no third arrangement was tried, because B met every gate
with margin.
