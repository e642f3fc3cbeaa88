Ningaui-SFE integration
=======================

``ningaui_sfe`` is hardened once, as a flat macro with nine SRAMs, and the chip
places four copies of it in an abutted column, one for each camera overlap.
Each copy connects to its own pixel source, DMA and blender on its west and
east edges, and to its neighbours in the column through the configuration
chain on its south and north edges. The notch in the north-east corner of each
copy is left to the top, which puts that channel's camera-receive controller
there.

The block comes as an 800 MHz part (releases 1.0 to 1.3) and a 900 MHz grade
(release 2.0) with the same outline, pins and function; the section "The 900
MHz grade" gives what changes for the top. Two derivatives of the grade have
sections of their own: a rectangle without the notch (release 3.0) and the
L built from 64-bit SRAMs (release 4.0). Release 1.1 gates the SRAM clocks
and most registers' clocks for power, with the same outline, pins and
function; the section "Release 1.1" gives what
changed for the top, with its figures from signoff-06 (commit fa1d02a). The
other sections give release 1.0's figures where they name its runs.
Coordinates and pin positions in this document were read from the layout
built from commit 6993671 (``make gds THREADS=4`` and ``make views``), from
its filled database ``fill.odb``, its DEF and its LEF abstract. Sign-off
figures come from signoff-05, the whole sign-off run of the same commit, whose
filled DEF is the same as that build's. Every figure on an SRAM path, and
every power and drop figure, rests on the SRAMs' typical-only views and stated
powers, so it is an estimate (see the last section).

Hand-off folder
---------------

``make views`` writes the hand-off folder ``build/ningaui_sfe/views/`` from
the final routed database, ``build/ningaui_sfe/fill.odb`` (make variable
``HANDOFF_DB``). The fill stage writes it from the checkpoint of the ECO stage
(``flow/eco.tcl``, ``build/ningaui_sfe/eco.odb``), which repairs the routed
design on extracted wires and from which a later ECO starts. ``make views``
also runs the comparison of each Liberty view with the routed block and
places its report beside the views, so the folder holds all that the top
receives.

.. list-table::
   :header-rows: 1
   :widths: 27 43 30

   * - file
     - written from
     - run of its figures
   * - ``ningaui_sfe.gds``
     - stage ``fill``, the flow's GDS merge of the filled DEF
     - commit 6993671 (notch), signoff-05 (DRC and LVS)
   * - ``ningaui_sfe.lef``
     - stage ``fill``, with the notch obstructions removed
     - commit 6993671 (outline, pins, supply straps)
   * - ``ningaui_sfe_SS.lib``
     - stage ``fill`` and the SPEF, SS cell Liberty and the typical SRAM
       views, mode ``func``
     - commit 6993671 (arcs and their agreement)
   * - ``ningaui_sfe_TT.lib``
     - the same at TT, mode ``func``
     - commit 6993671 (arcs and their agreement)
   * - ``ningaui_sfe_FF.lib``
     - the same at FF, mode ``func``
     - commit 6993671 (arcs and their agreement)
   * - ``ningaui_sfe.v``
     - stage ``fill``, without fill and decap cells
     - signoff-05 (timing, power, bench on the netlist)
   * - ``ningaui_sfe.spef``
     - stage ``fill``, extraction of the routed wires, one RC corner for all
       three process corners
     - signoff-05 (timing), commit 6993671 (agreement)
   * - ``ningaui_sfe_func.sdc``
     - ``constraints/func.sdc`` as read on stage ``fill``, mode ``func``
     - signoff-05 (timing in mode ``func``)
   * - ``ningaui_sfe_shift.sdc``
     - ``constraints/shift.sdc`` as read on stage ``fill``, mode ``shift``
     - signoff-05 (timing in mode ``shift``)
   * - ``ningaui_sfe_SS_agreement.log``
     - ``make compare-views`` at SS, the SS model against the routed block
     - commit 6993671
   * - ``ningaui_sfe_TT_agreement.log``
     - the same at TT
     - commit 6993671
   * - ``ningaui_sfe_FF_agreement.log``
     - the same at FF
     - commit 6993671

The SDC views are the block's constraints as the timer reads them, with the
port budgets' reference pins resolved. Mode ``shift`` has no Liberty view, so
the top times scan shift from the netlist, the SPEF and the ``shift`` SDC.

Placement in the column
-----------------------

Every copy is placed in orientation R0, at the same x, with its south edge on
the north edge of the copy below. The column pitch is therefore the height of
the block, 149.310 um, which is 553 rows of 0.27 um. No copy is mirrored,
because the chain runs from south to north and each north pin meets the south
pin of the copy above at the same x. Mirroring a copy would move its chain
pins and its notch, so it is not allowed. The abstract states no
``SYMMETRY``.

.. list-table:: Outline (commit 6993671, ``fill.odb`` and the LEF)
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 238.896 by 149.310 um (4,424 sites of 0.054 um by 553 rows)
   * - notch
     - x from 167.238 um, y from 96.930 um, to the north-east corner
       (71.658 by 52.380 um, 1,327 sites by 194 rows)
   * - L outline, counter-clockwise from the origin
     - (0, 0), (238.896, 0), (238.896, 96.930), (167.238, 96.930),
       (167.238, 149.310), (0, 149.310)
   * - column of four copies
     - 238.896 by 597.240 um
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, with the block's supply pins on M9

The outline was fixed at RTL freeze, and the sign-off limits hold its
bounding box to a die area of at most 35,670 um2 (35,669.6 um2 in signoff-05).

Coordinates below are relative to the south-west corner of copy 0. Copy
``k`` has its origin at (0, 149.310 k).

.. list-table:: Copies in the column
   :header-rows: 1

   * - copy
     - origin
     - north edge
     - instance ID in the chain
   * - 0 (south)
     - (0, 0)
     - 149.310
     - 0
   * - 1
     - (0, 149.310)
     - 298.620
     - 1
   * - 2
     - (0, 298.620)
     - 447.930
     - 2
   * - 3 (north)
     - (0, 447.930)
     - 597.240
     - 3

The notch
---------

The block places no cell, row, pin or metal shape in the notch on any layer,
so the top can place the camera-receive controller there and route to it on
every layer.

In the block's database the notch is covered by obstructions on M1 to M9, and
a placement blockage from (166.158, 95.850) to the north-east corner keeps the
block's cells and rows 1.08 um (the core margin) away from both edges of the
notch. The block's rows north of y = 95.850 end at x = 166.158. No instance
of the block that reaches above y = 96.930 extends east of x = 166.158, and
none that reaches east of x = 167.238 extends above y = 95.850.

A LEF macro has a rectangular outline. The abstract states the bounding box as
its ``SIZE`` and keeps every obstruction and pin inside the L, with none in
the notch (``make check-abstract``). The kit's technology LEF defines no
overlap layer, which is the means LEF has of giving a block a rectilinear
outline, so the L itself cannot be stated. A placer or checker that works from
the macro's ``SIZE`` takes the notch as covered. The controller must therefore
be placed by hand and fixed, with the top's placement blockage around the
macro cut back to the L, and its clearance from the block is checked on the
merged GDS.

For each copy the top therefore does the following:

#. It places a hard placement blockage over the two rectangles of the L, and
   none over the notch.
#. It cuts its own rows over the same two rectangles and keeps them in the
   notch. With the column's origin on the top's row and site grid, the notch
   holds 194 whole rows of 1,327 sites. Because the pitch is an odd number of
   rows, the first row of the notch has the opposite orientation in adjacent
   copies.
#. It places the controller's cells in the notch before its global placement
   and fixes them.

.. list-table:: Placement blockage, rows to cut and notch, per copy (um)
   :header-rows: 1
   :widths: 10 30 30 30

   * - copy
     - blockage and rows cut, south leg
     - blockage and rows cut, west leg
     - notch, rows kept, no blockage
   * - 0
     - (0, 0) to (238.896, 96.930)
     - (0, 96.930) to (167.238, 149.310)
     - (167.238, 96.930) to (238.896, 149.310)
   * - 1
     - (0, 149.310) to (238.896, 246.240)
     - (0, 246.240) to (167.238, 298.620)
     - (167.238, 246.240) to (238.896, 298.620)
   * - 2
     - (0, 298.620) to (238.896, 395.550)
     - (0, 395.550) to (167.238, 447.930)
     - (167.238, 395.550) to (238.896, 447.930)
   * - 3
     - (0, 447.930) to (238.896, 544.860)
     - (0, 544.860) to (167.238, 597.240)
     - (167.238, 544.860) to (238.896, 597.240)

The notch of copies 0 to 2 is closed on the north by the south leg of the copy
above. The notch of copy 3 opens onto the top. No chain pin lies over a notch,
since the chain pins end at x = 164.952.

The abstract's obstructions are on M1 to M9 and on the six threshold-voltage
implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). It states none on a cut
layer. Every one of these layers is free in the notch. The block's own shapes
come nearest the notch on M2 to M7, where its routing reaches within 0.13 um
of the south edge, and on M4 to M7 within 0.23 um of the west edge. The top's
router keeps its spacing to them from the abstract.

.. list-table:: Nearest shape of the block to the notch, per layer of the abstract (um)
   :header-rows: 1

   * - layer
     - west of the notch's west edge
     - south of the notch's south edge
   * - implant layers
     - 1.080 to 1.188
     - 1.080 to 2.025
   * - M1
     - 1.080
     - 1.071
   * - M2
     - 1.080
     - 0.036
   * - M3
     - 1.152
     - 0.031
   * - M4
     - 0.211
     - 0.090
   * - M5
     - 0.222
     - 0.079
   * - M6
     - 0.219
     - 0.130
   * - M7
     - 0.230
     - 0.119
   * - M8
     - 1.022
     - 1.450
   * - M9
     - 6.958
     - 1.000

The block's GDS holds no shape or label in the notch on any layer. The one
exception is the die-area outline on layer 235/0, which is the rectangle of
the bounding box, as in the DEF. ``make check-gds-notch`` checks the smallest
notch that the targets allow, from (168.422, 97.798). ``make check-abstract``
holds the LEF to the frozen outline: its ``SIZE`` must be the frozen die, and
no shape on any layer may reach into the frozen notch, from (167.238,
96.930), or leave the die. It reads these figures from the part's outline
description (``outline/ningaui_sfe.json``), as the floorplan, utilization and
GDS checks and the abstract comparison do. For a part without a notch, the
same checks hold every shape within the box instead.
The notch as built was also found free in the GDS by a query of the views of
commit 6993671.

Pins
----

Every pin other than the chain's and the supplies' lies on the west or east
edge, on M4. The south edge of a copy faces the copy below or its notch, and
the north edge the copy above, so neither can carry other pins. The ports and
their budgets are specified in the interface document.

``make check-chain-abutment`` holds the LEF abstract to the column: each
``cfg_in_*`` pin on the south edge has its ``cfg_out_*`` partner on the north
edge at the same x, on the same layer and of the same width, and no other pin
touches either edge. ``make check-input-capacitance`` fails any input other
than ``clk`` and ``scan_en`` whose capacitance in the SS view exceeds 2 fF,
taking the largest of ``capacitance``, ``rise_capacitance``,
``fall_capacitance`` and the bounds of their ranges. The L's views miss that
limit (release 2.0: 120 of the 187 inputs, the largest ``seam_tready`` at
7.56 fF), so only the other parts run the check in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``clk``, ``rst_n``, ``cfg_rst_n``, ``pix_*``, ``req_*``, ``scan_*``
   * - east
     - ``seam_*``, below the notch
   * - south
     - ``cfg_in_*``
   * - north
     - ``cfg_out_*``
   * - over the L, on M9
     - ``VDD``, ``VSS``

.. list-table:: Pin shapes (commit 6993671, LEF and DEF agree)
   :header-rows: 1

   * - edge
     - layer
     - shape
     - pitch
   * - west (x = 0)
     - M4
     - 0.084 um deep, 0.024 um wide
     - 0.192 um
   * - east (x = 238.896)
     - M4
     - 0.084 um deep, 0.024 um wide
     - 0.192 um
   * - south (y = 0)
     - M5
     - 0.5 um deep, 0.024 um wide
     - 0.192 um
   * - north (y = 149.310)
     - M5
     - 0.5 um deep, 0.024 um wide
     - 0.192 um

Positions are pin centres in copy 0. For copy ``k``, 149.310 k is added to
every y. The LEF gives the position of each bit. Within a span the bits do not
follow their index, except on the chain, on ``scan_out`` (bit 0 lowest) and on
``scan_in`` (bit 7 lowest).

.. list-table:: West edge, M4 (195 pins)
   :header-rows: 1

   * - port
     - direction
     - bits
     - y of the centres (um)
   * - ``pix_tdata``
     - in
     - 136
     - 2.268 to 28.764
   * - ``pix_tlast``
     - in
     - 1
     - 27.996
   * - ``pix_tuser``
     - in
     - 2
     - 28.188 and 28.572
   * - ``pix_tvalid``
     - in
     - 1
     - 28.956
   * - ``pix_tready``
     - out
     - 1
     - 29.148
   * - ``req_tdata``
     - out
     - 32
     - 62.940 to 66.972 (19 bits) and 83.868 to 98.268 (13 bits)
   * - ``scan_en``
     - in
     - 1
     - 64.092
   * - ``req_tvalid``
     - out
     - 1
     - 65.244
   * - ``req_tready``
     - in
     - 1
     - 66.588
   * - ``scan_out``
     - out
     - 8
     - 67.164 to 68.508
   * - ``clk``
     - in
     - 1
     - 68.700
   * - ``rst_n``
     - in
     - 1
     - 101.724
   * - ``cfg_rst_n``
     - in
     - 1
     - 144.348
   * - ``scan_in``
     - in
     - 8
     - 144.540 to 146.844

``pix_tlast`` and ``pix_tuser`` stand inside the top of the span of
``pix_tdata``, and ``scan_en``, ``req_tvalid`` and ``req_tready`` inside the
first group of ``req_tdata``. The second group of ``req_tdata`` is spaced
unevenly, from 0.192 to 6.528 um, and ``scan_in`` has one wider spacing of
1.152 um, between bits 5 and 4.

.. list-table:: East edge, M4, below the notch (19 pins)
   :header-rows: 1

   * - port
     - direction
     - bits
     - y of the centres (um)
   * - ``seam_tdata``
     - out
     - 16
     - 46.812 to 52.572
   * - ``seam_tlast``
     - out
     - 1
     - 47.196
   * - ``seam_tvalid``
     - out
     - 1
     - 47.580
   * - ``seam_tready``
     - in
     - 1
     - 47.772

``seam_tlast``, ``seam_tvalid`` and ``seam_tready`` stand inside the lower end
of the span of ``seam_tdata``. Six spacings within the span are wider than the
pitch, from 0.384 to 1.152 um, all between 47.196 and 51.804 um.

.. list-table:: South and north edges, M5, matched by x (35 pins on each edge)
   :header-rows: 1

   * - south pin (y = 0)
     - north pin (y = 149.310)
     - x of the centres (um)
   * - ``cfg_in_data[i]``, in
     - ``cfg_out_data[i]``, out
     - 158.412 + 0.192 i, for i = 0 to 31 (158.412 to 164.364)
   * - ``cfg_in_sop``, in
     - ``cfg_out_sop``, out
     - 164.556
   * - ``cfg_in_valid``, in
     - ``cfg_out_valid``, out
     - 164.748
   * - ``cfg_in_ready``, out
     - ``cfg_out_ready``, in
     - 164.940

Each south pin has its north partner at exactly the same x, bit for bit, so
the chain of one copy meets the chain of the next by abutment and needs no
routing. At the junction of copies ``k`` and ``k + 1`` the two 0.5 um shapes
touch at y = 149.310 (k + 1) and form one M5 shape 1.0 um long. The chain's
shapes span x = 158.400 to 164.952 um, in the 10.078 um strip between
``u_backptr`` (east edge at x = 157.160) and the notch.

The configuration chain
-----------------------

The chain runs from south to north through the four copies, and a copy's
position in it is its instance ID, counted from 0 at the south end.

.. list-table::
   :header-rows: 1

   * - end of the column
     - connection at the top
   * - south edge of copy 0
     - ``cfg_in_data``, ``cfg_in_sop`` and ``cfg_in_valid`` from the host,
       ``cfg_in_ready`` back to it
   * - north edge of copy 3
     - ``cfg_out_ready`` held high or driven by the host, ``cfg_out_data``,
       ``cfg_out_sop`` and ``cfg_out_valid`` left open or returned to the host
   * - between copies
     - abutment only

Broadcasts, read responses and packets for destinations above 3 leave the
north end of the column. If the top held the last ``cfg_out_ready`` low, the
first such packet would stop the chain for every copy, so it must be held high
or returned to the host. A host that returns the north end takes its words by
the valid and ready rules of the interface document's Handshake section, and
while it holds ``cfg_out_ready`` low the words queue back down the column.
Read responses reach the host only over that return.

Reset and configuration bring-up
--------------------------------

The resets, packets and registers are specified in the plan's Resets section
and in the interface document's sections Handshake, Configuration chain and
Register map. In short, the four copies are brought up as follows:

#. ``clk`` runs, and ``rst_n`` and ``cfg_rst_n`` of every copy are held low
   for at least 2 cycles. The order in which the two resets end is free.
#. From the second edge after ``cfg_rst_n`` is sampled high, a copy accepts
   chain words. It has ``weight`` 0 and no pending ``history_clear``, and it
   discards every word until one with ``sop`` set. A word offered to a copy
   that is still in reset waits in the copy below it.
#. The host writes ``CONTROL`` of each copy. Destination ``k`` in the header
   reaches copy ``k``, because each copy takes destination 0 and forwards
   destinations 1 to 14 with the destination less one. Destination 15 is a
   broadcast, taken by every copy. A forwarded word leaves a copy three cycles
   after it entered while ``cfg_out_ready`` is high, so a word from the host
   leaves the north end 12 cycles after it enters copy 0.
#. After ``rst_n``, each copy sends one frame request with the restart flag
   and drops pixel beats until a first beat with ``pix_tuser`` 3. A copy takes
   its copy of ``weight`` when it accepts a frame's first beat, so a write
   that completes before that beat applies to that frame.

A read is answered by the copy that takes it and travels north as a read
response with the copy's registers in its payload. A chain reset of one copy
alone loses the packet in progress in that copy and clears its registers, and
the chain stops at that copy until its reset ends.

Clock
-----

``clk`` enters on the west edge and reaches every register through the
block's own tree. The top balances its tree against the block's insertion
delay, which is the latency from the ``clk`` pin to the register clock pins.
The Liberty models state it as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, as tables over the slew at ``clk``. The
SRAM clock pins are tapped 48 to 76 ps ahead of the registers, which covers
the hold time of the SRAM inputs, and they have no path to a port.

.. list-table:: Insertion delay (signoff-05, and commit 6993671 with ``make check-insertion`` on the routed layout and its SPEF)
   :header-rows: 1

   * - corner
     - mode
     - register clock pins, signoff-05
     - register clock pins, derated
     - SRAM clock pins, derated
     - clock gate, derated
   * - SS, 0.63 V, 100 C
     - ``func``
     - 213.2 to 253.7 ps, mean 230.8 ps
     - 196.4 to 272.6 ps
     - 139.3 to 194.3 ps
     - 69.5 to 81.0 ps
   * - SS, 0.63 V, 100 C
     - ``shift``
     - 213.2 to 253.7 ps, mean 230.8 ps
     - 196.4 to 272.6 ps
     - 139.3 to 194.3 ps
     - 69.5 to 81.0 ps
   * - TT
     - ``func``
     - 160.2 to 196.1 ps, mean 175.7 ps
     - 148.0 to 209.4 ps
     - 107.0 to 151.5 ps
     - 53.5 to 61.8 ps
   * - TT
     - ``shift``
     - 160.2 to 196.1 ps, mean 175.7 ps
     - 148.0 to 209.4 ps
     - 107.0 to 151.5 ps
     - 53.5 to 61.8 ps
   * - FF
     - ``func``
     - 132.0 to 164.9 ps, mean 146.1 ps
     - 122.0 to 175.2 ps
     - 89.5 to 128.6 ps
     - 45.0 to 51.9 ps
   * - FF
     - ``shift``
     - 132.0 to 164.9 ps, mean 146.1 ps
     - 122.0 to 175.2 ps
     - 89.5 to 128.6 ps
     - 45.0 to 51.9 ps

The sign-off column gives the range and mean of the clock arrivals that
sign-off reports at the register clock pins. Each derated range runs from the
earliest arrival with the early derate to the latest with the late derate.
The tree has 503 buffers and reaches 8,449 register clock pins, 12 SRAM
clock pins and one clock gate. The specification limits the insertion delay to
350 ps at SS. The skew at the port registers is 18.8 ps at SS in mode ``func``
(signoff-05).

The clock tree stage places each SRAM's clock pins 48.2 to 76.3 ps ahead of
the registers' mean latency of 239.3 ps (``cts_clock.rpt`` of commit 6993671,
slow corner, placement parasitics).

The block's worst hold slack is +9.9 ps at FF, in mode ``func`` and the same
in mode ``shift``, on the path from ``u_lane_array.g_lane[11].u_lane.row_cost[3]``
to the scan input of ``u_lane_array.g_lane[15].u_lane.bp[1]``. Its worst setup
slack is +55.8 ps at SS in mode ``func`` (signoff-05). Both are taken with the
specification's uncertainties of 10 ps for hold and 40 ps for setup.

Hold at FF is at least +6 ps at sign-off in both modes in every part, the
margin that the block keeps for flat timing at the chip (plan, Repair and
ECO). Each part's figure is in its section below.

Supplies
--------

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, one of each net
every 10.8 um, 22 of each. They are the block's supply pins, and the top's
grid must meet every one of them.

.. list-table:: M9 supply pins (commit 6993671, LEF and DEF agree, from ``flow/pdn.tcl``)
   :header-rows: 1

   * - net
     - x of the left edges (um)
     - y (um)
   * - ``VSS``
     - 4.28 + 10.8 k, for k = 0 to 14 (4.28 to 155.48)
     - 1.071 to 148.239
   * - ``VSS``
     - 4.28 + 10.8 k, for k = 15 to 21 (166.28 to 231.08)
     - 1.071 to 95.930
   * - ``VDD``
     - 7.48 + 10.8 k, for k = 0 to 14 (7.48 to 158.68)
     - 1.071 to 148.239
   * - ``VDD``
     - 7.48 + 10.8 k, for k = 15 to 21 (169.48 to 234.28)
     - 1.071 to 95.930

In the west leg the straps run the full height of the core, and east of
x = 166.28 they stop 1.0 um below the notch. Below the M9 pins the block has
horizontal M8 straps at the same pitch and width. Since the copies stand at
equal x, the straps of the four copies line up along the column. They stop
1.071 um short of the south and north edges, so the straps of adjacent copies
leave a gap of 2.142 um at each junction. The top joins them across the gap
with M9 at the same x and width, or feeds every strap from the pad layer
above.

The three line buffers stand in one column against the west edge (x = 1.080
to 9.440 um, y = 1.104 to 85.264 um) and have a grid of their own, which feeds
their 4.5 mW from the M8 straps. It has M5 straps every 0.9 um and M7 straps
0.544 um wide every 2.7 um, three of each net over each buffer. These straps
are not pins. The abstract states the M7 straps among its M7 obstructions,
from x = 1.208 to 8.016 um, so the top sees them only as part of the block
and its router keeps clear of them as of the block's other shapes.

The specification limits the static drop to 3% per rail, from the chip's
supply to the cells, and the block's own grid takes part of it. The block's
figure assumes every M9 pin at the supply, so the rest is left to the chip's
grid, from its supply to the block's pins.

.. list-table:: Static drop at SS, 0.63 V, workload power
   :header-rows: 1

   * - rail
     - block, pins to cells
     - left to the chip's grid
     - source
   * - ``VDD``
     - 0.76% (4.8 mV), at ``u_line0``
     - 2.24% (14.1 mV)
     - signoff-05
   * - ``VSS``
     - 0.70% (4.4 mV), at ``u_line1``
     - 2.30% (14.5 mV)
     - signoff-05

One copy draws 64.6 mW at SS on the testbench's sustained workload at
800 MHz (signoff-05). Of this, 55.6 mW is in the nine SRAMs, whose stated
powers of 4 mW per 256x128 and 1.5 mW per 64x64 (28.5 mW for the nine) are
added to the 27.1 mW that their typical Liberty views give. Four copies draw
259 mW.

Views
-----

Each Liberty model is written in a session of its own with one corner loaded,
because with several corners loaded every model would take the slow
clock-to-output. The models are written from a copy of the functional
constraints without ``set_driving_cell``, since the model writer would
otherwise count the input driver's delay into every arc. No gate on a path
between a port and its first or last register takes one signal twice (see the
plan's section Boundary gates), so the models are the same whether the inputs
of a gate are timed together, as the model writer does, or one at a time, as
the sign-off timer does. Written both ways from commit 598f3d1, they differ
by at most 1.07 ps on any arc (TT, hold at ``req_tready``).

The setup and hold arcs include the block's own 5% derates, and the
clock-to-output arcs do not, so a top that derates the macro's cell delays
times its outputs as the block does. No arc includes the clock's uncertainty.

Model agreement
---------------

``make compare-views`` times the routed block and its model with the same
constraints and parasitics, at each corner, and compares every boundary arc.
The specification allows 5 ps. Its report for each corner is in the hand-off
folder.

.. list-table:: Largest differences, model less block (commit 6993671, ``make compare-views``)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
     - arcs over 5 ps
   * - SS
     - -0.29 ps
     - 1.35 ps
     - 1.02 ps
     - -0.52 ps
     - 0 of 1,128
   * - TT
     - 0.13 ps
     - 0.83 ps
     - 0.97 ps
     - -0.49 ps
     - 0 of 1,128
   * - FF
     - -0.12 ps
     - 0.96 ps
     - 0.78 ps
     - -0.33 ps
     - 0 of 1,128

Every arc agrees within 1.4 ps, and every setup arc within 0.3 ps. The views
need no margin from the top at the boundary.

Comparison with release 1.0
---------------------------

A later release must look the same to the top as release 1.0, so that the
top's placement, routing and clock balance stay valid. The repository keeps
release 1.0's LEF abstract and Liberty models, compressed, in
``views/release-1.0``, and two checks compare the hand-off folder with them.
Both run in ``make signoff``, and their fault runs in ``make test``.

``make compare-abstract`` requires the following of the abstract:

* the ``SIZE`` of release 1.0, and with it the same notch, taken as the
  smallest that the targets allow;
* the same pins, each with the same name, direction, use, layer, shape and
  position, to the database unit;
* obstructions on the same layers as release 1.0, every one of them inside
  the L, with none in the notch and none outside the die;
* on each layer, no obstruction nearer the notch than release 1.0's nearest
  obstruction on that layer.

Obstructions are not compared shape by shape, because they follow the routed
wires.

``make compare-liberty`` compares the model of each corner with release 1.0's
arc by arc. An arc is known by its pin, related pin, timing type and timing
sense, and by whether its group holds the early times (the groups with an
``sdf_cond``). Every table of an arc is compared at release 1.0's index
points, and a table whose index points have moved is read between its own
points as the timer reads it. The check fails where an arc or a pin is
added or missing, where a pin changes its direction, and where any entry of
``clk``'s ``min_clock_tree_path`` or ``max_clock_tree_path`` moves by more
than 10 ps, at any corner. The top balances its tree against these values.
Every arc whose largest change exceeds 2 ps, and every pin whose capacitance
changes, is listed in ``build/ningaui_sfe/checks/release/liberty_<corner>.rpt``
but does not fail, and the integration notes of the release list those arcs.

``make compare-abstract compare-liberty CURRENT_VIEWS=views/release-1.0``
compares release 1.0 with itself, which passes with no change.

Release 1.1
-----------

Release 1.1 has the abstract of release 1.0: the same ``SIZE``, notch and
pins, with obstructions no nearer the notch (``make compare-abstract`` passes
on signoff-06). What the top sees differently:

* Clock gates. Each SRAM clock pin has a clock gate of its own, and synthesis
  puts gates on 627 register enables; every gate's test pin is on
  ``scan_en``, so in mode ``shift`` every gate is open and the eight chains
  shift as before (``make scan-shift``: 7,229 of the 8,449 flops lie behind
  gates). Nothing changes at the ports.
* Power. One copy draws 38.8 mW at SS on the testbench's workload (64.6 mW in
  release 1.0), four copies 155 mW. Of this 28.5 mW is the SRAMs' stated
  power, unchanged, and 4.9 mW the SRAM views' clock-pin energy (27.1 mW in
  release 1.0), an estimate. The static drop is 0.55% of the supply
  (0.76% in release 1.0).
* Clock insertion. The ECO stage trims the routed clock so that the top can
  keep its balance. The mean insertion at the register clock pins is 255.4 ps
  at SS, 194.2 at TT and 162.2 at FF, +7.9, +6.8 and +7.1 ps from release
  1.0's; the registers span 207 to 268 ps at SS and the SRAM clock pins 148 to
  195 ps. ``clk``'s clock-tree paths in the views move from release 1.0's by:

  .. list-table:: ``clk`` clock-tree paths against release 1.0 (signoff-06, ``make compare-liberty``)
     :header-rows: 1

     * - corner
       - min, rise
       - min, fall
       - max, rise
       - max, fall
     * - SS
       - +5.0 to +6.0 ps
       - +6.1 to +7.7 ps
       - -9.9 to +1.0 ps
       - -7.6 to +2.6 ps
     * - TT
       - -4.2 to -3.5 ps
       - -6.9 to -5.6 ps
       - -7.2 to +1.7 ps
       - -7.1 to +1.5 ps
     * - FF
       - -9.9 to -9.3 ps
       - **-14.8 to -13.6 ps**
       - -4.8 to +2.8 ps
       - -4.6 to +2.9 ps

  Every value is within 10 ps of release 1.0's but the shortest falling path
  at FF, which the line buffers' clock pins set and which comes 13.6 to
  14.8 ps earlier; its rising path is 9.3 to 9.9 ps earlier. The top's tree
  balances on the rising edge; a top that also uses the falling edge's
  minimum (a pulse-width or falling-edge check against these pins) should
  take the new value. This is an open item of the release (route-04).
* Arcs. Every boundary arc of every view moved by more than 2 ps, most of
  them at the corners of their tables (the largest input slews and loads),
  because the paths between the ports and their first registers were built
  anew; the table below lists them, with each arc's largest change at each
  corner. Pin capacitances changed on 283 pins, by up to 12.4 fF at
  ``seam_tready``. The top re-times its paths to the block with the new
  views.

.. include:: integration_arcs.rst

Comparison with release 1.1
---------------------------

Release 1.2 is an ECO on release 1.1's final database, and the top keeps its
placement, routing and clock balance from release 1.1. Its bars against
release 1.1 are the following:

* the abstract of release 1.1, which has release 1.0's ``SIZE``, notch and
  pins, with its obstructions within release 1.1's rules against release 1.0
  (``make compare-abstract`` against ``views/release-1.0``, and ``make
  check-abstract``);
* every boundary arc within 2 ps of release 1.1's at each corner, ``clk``'s
  clock-tree paths included, and every pin capacitance unchanged;
* the mean insertion at the register clock pins, and the arrival at each SRAM
  clock pin, within 2 ps of release 1.1's at each corner and mode.

``views/release-1.1`` keeps release 1.1's LEF abstract, its Liberty models
and its clock insertion tables. The checks take their reference and their
tolerances from make variables. Their defaults are the comparison with
release 1.0 above, so ``make signoff`` on release 1.1 passes and fails as
before, with the same report lines.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - variable
     - default
     - release 1.2
   * - ``RELEASE_VIEWS``
     - ``views/release-1.0``
     - ``views/release-1.1`` (Liberty)
   * - ``LIBERTY_TOLERANCE_PS``
     - 10 (clock-tree paths)
     - 2
   * - ``LIBERTY_STRICT``
     - empty
     - 1
   * - ``INSERTION_REFERENCE``
     - ``views/release-1.0/insertion.tsv``
     - ``views/release-1.1/insertion.tsv``
   * - ``INSERTION_TOLERANCE_PS``
     - 10
     - 2
   * - ``SRAM_REFERENCE``
     - empty, no SRAM pin compared
     - ``views/release-1.1/sram_clock_corners.tsv``
   * - ``SRAM_TOLERANCE_PS``
     - ``INSERTION_TOLERANCE_PS``
     - 2

With ``LIBERTY_STRICT`` set, ``make compare-liberty`` also fails on every arc
whose largest change in any of its tables (delay, transition or constraint)
exceeds ``LIBERTY_TOLERANCE_PS``, and on every pin whose capacitance changes
at all (by more than 0.0000005 fF, below the views' last digit). Each one is
a ``FAIL`` line and stands in the report. The clock-tree paths are held to
the same tolerance.

With ``SRAM_REFERENCE`` set, ``make check-insertion`` also fails where the
latest rising arrival at an SRAM clock pin moves by more than
``SRAM_TOLERANCE_PS`` from the table's line for the same pin, corner and
mode, where a pin of the layout has no line, and where a pin of the table is
not on the clock network. A table of two fields, in the form of release 1.0's
``sram_clock.tsv``, holds at SS only, so at TT and FF the check fails for
want of a reference. The tables give 0.1 ps, as the logs that they come from.

Against ``views/release-1.1``, ``make compare-abstract`` holds every layer's
obstructions no nearer the notch than release 1.1's, which is tighter than
the bar, so the bar is taken against ``views/release-1.0``.

The ECO's build folder is ``build/mask_cost``. With ``BUILD`` set to it, make
would also take the stage rules of release 1.1 for that folder and rebuild
its handoff database from synthesis, so every call names the ECO's own
``fill.odb`` with ``-o``:

::

    make BUILD=build/mask_cost -o build/mask_cost/fill.odb check-abstract compare-abstract
    make BUILD=build/mask_cost -o build/mask_cost/fill.odb RELEASE_VIEWS=views/release-1.1 \
        LIBERTY_TOLERANCE_PS=2 LIBERTY_STRICT=1 compare-liberty
    make BUILD=build/mask_cost -o build/mask_cost/fill.odb INSERTION_REFERENCE=views/release-1.1/insertion.tsv \
        INSERTION_TOLERANCE_PS=2 SRAM_REFERENCE=views/release-1.1/sram_clock_corners.tsv check-insertion

On release 1.1's own build these strict calls pass, every arc and pin
unchanged and every clock figure within 0.05 ps. ``make
compare-liberty-strict-test`` and ``make check-insertion-strict-test`` are
their fault runs.

Release 1.2
-----------

Release 1.2 adds ``MASK_COST`` (interface document, Register map) as an ECO
on release 1.1's routed database, and leaves spare groups in the layout for
later metal-only changes. What changes for the top:

* The register. Address 0x03 now reads ``MASK_COST``: bits 7:0 ``cost``,
  0xFF after a chain reset, the other bits 0. Software that never writes it
  gets release 1.1's seams bit for bit. A write reaches a frame if the
  register changes on or before the edge of the frame's first beat transfer
  on ``pix_*``. Unless a forwarded word ahead of the write's last payload
  word, one of the write's own included, is queued in the chain when that word
  crosses ``cfg_in_*`` (interface document, Register map), that is the case if
  the write's last payload word crosses ``cfg_in_*`` one edge before that
  transfer or earlier. A queued word can make the change later.
* The views. The abstract is release 1.1's (``SIZE``, notch, pins; ``make
  compare-abstract`` passes against release 1.0's rules). Against release
  1.1's Liberty views, every arc stays within 2 ps but the setup and hold
  arcs of ``scan_in[1]``, which move by up to +4.31 and -4.15 ps at SS
  (2.90 ps at TT, 2.13 ps at FF) at the tables' largest input slew, and 53
  pin capacitances change by at most 0.0038 fF (``cfg_out_data[0]``, of
  0.1210 fF). ``clk``'s clock-tree paths move by at most 0.3 ps. Both misses
  stand in ``signoff/pending`` (row ``mask-cost-compare``).
* Clock insertion. The mean at the register clock pins moves by +0.3, +0.2
  and +0.1 ps at SS, TT and FF (255.7, 194.4 and 162.3 ps), and no SRAM
  clock pin moves by more than 0.1 ps, so the top keeps release 1.1's clock
  balance.
* Power and timing. One copy draws 38.86 mW at SS on the testbench's workload
  (38.78 mW in release 1.1), spare groups included; setup slack is +36.5 ps
  and hold slack +7.1 ps.
* Spare groups. 44 groups of 20 cells (scan flops, a clock gate, NAND2,
  NOR2, INV, AOI22, OAI22, XOR2, BUF and an AO22 with an inverter) stand over
  the whole L, every row site within 25 um of one, with inputs tied low,
  outputs open and each gate's test pin on ``scan_en``. Their flops are on no
  scan chain (``make scan-shift`` counts them apart). The plan (Spare cells)
  says how a metal-only change reaches the clock, scan and tie nets.

The top takes release 1.2's views from ``build/mask_cost/views`` (``make
mask-cost-views``), with the same files and names as release 1.1's.

Release 1.3
-----------

Release 1.3 adds ``ERRORS`` (interface document, Register map) as a
metal-only change on release 1.2's final database: 17 spare cells of two
groups are rewired, and every cell, filler and wire above M3 stays as in
release 1.2, so only the masks of M1 to M3 and of V1 and V2 change. What
changes for the top:

* The register. Address 0x04 now reads ``ERRORS``: bit 0 ``ignored_write``,
  0 after a chain reset, the other bits 0. A write packet that names
  ``STATUS``, ``FRAMES``, any address from 0x05 up or an address past 0xFF
  sets it, and writing 1 to it as a packet's last word clears it. In mode
  ``func`` with ``scan_en`` low, software that writes no register that ignores
  writes sees release 1.2's block bit for bit.
* The views. The abstract keeps release 1.2's size, notch and pins (``make
  compare-abstract`` against release 1.2's). Its M3 obstruction is cut into
  two more rectangles and leaves 0.18 um2 open that release 1.2 obstructed,
  where wiring to pins that spare inputs gave up was taken off. No new shape
  lies outside release 1.2's obstructions, so a top routed against release
  1.2's abstract stays legal. Against release 1.2's Liberty views every arc
  stays within 2 ps and no pin capacitance changes, at SS, TT and FF.
* Clock insertion. The register mean and every SRAM clock pin stay within
  0.1 ps of release 1.2's at each corner, so the top keeps its clock balance.
* Scan. Two spare flops join chains 5 and 6, which grow from 1,059 to 1,060
  flops and stop inverting, so the chip's scan patterns for those chains
  change:

  .. list-table::
     :header-rows: 1
     :widths: 16 21 21 21 21

     * - chain
       - flops, release 1.2
       - inverting, release 1.2
       - flops, release 1.3
       - inverting, release 1.3
     * - 0, 1, 3, 4
       - 1,059
       - yes
       - 1,059
       - yes
     * - 2, 7
       - 1,060
       - no
       - 1,060
       - no
     * - 5, 6
       - 1,059
       - yes
       - 1,060
       - no

* Spare groups. Groups 34 and 35 are partly used, and 42 of the 44 groups
  stay whole. The farthest row site from a whole group is 29.9 um.

The top takes release 1.3's views from ``build/ignored_write/views`` (``make
ignored-write-views``), with the same files and names as release 1.2's.

What the figures rest on
------------------------

The SRAM macros have typical-only timing views, which every corner uses. The
drop and power figures take 4 mW for each 256x128 and 1.5 mW for each 64x64
two-port macro, as the requirements state, and the power check adds these to
what the typical Liberty views give. Every figure on an SRAM path (SRAM setup
and hold, the SRAM clock pins' lead) and every power and drop figure is
therefore an estimate. The SPEF and every Liberty view come from one
extraction, whose RC corner all three process corners share.

The 900 MHz grade
-----------------

Release 2.0 is the block closed at 1.111 ns, for a chip whose pixel clock runs
at 900 MHz. It is laid out afresh from the folded sources, with release 1.3's
function, outline, notch, pins, layers and SRAMs, so either part drops into
the same column; a chip at 800 MHz may take either. ``make views`` writes the
grade's hand-off folder as for the earlier releases, and its views are
released apart from release 1.3's (``views/release-1.3``). The figures below
come from the release layout's views (run release-2.0).

What stays the same for the top:

* The abstract: ``SIZE``, notch and all 286 pins equal release 1.3's, and on
  every metal layer and both implant groups the obstructions keep at least
  release 1.3's clearance to the notch (``make compare-abstract``). The
  floorplan blocks M2 to M7 in a band around the notch as wide as release
  1.3's clearance on each layer.
* The clock balance: the ECO stage trims the tree to release 1.3's register
  mean (set 2 ps above it) and to each SRAM clock pin's arrival. ``make
  check-insertion`` holds the mean and every SRAM pin within 10 ps of release
  1.3's at each corner and mode, and ``make compare-liberty`` the views'
  clock tree paths, which move by at most 2.3 ps at SS, TT and FF.
* The port budgets in ps, the modes and the constraints of each mode, with
  ``clk`` at 1.111 ns in ``func``.

What the top re-times:

* The boundary arcs. Of 568 arcs, 552 at SS (543 at TT, 529 at FF) move by
  more than 2 ps against release 1.3's views, most of them earlier: the
  grade's paths are faster everywhere, and ``clk``'s minimum period falls
  from 1,227 ps to 1,071 ps at SS. The reports of ``make compare-liberty``
  (``build/ningaui_sfe/checks/release/liberty_*.rpt``) list every arc with
  its change.
* Pin capacitances. 284 pins change, 32 of them by more than 1 fF. The
  largest are inputs whose first buffer the repair placed away from the pin,
  so that the top's driver sees the wire: ``seam_tready`` 7.6 fF (0.7 fF in
  release 1.3), and at the east edge the outputs ``seam_tlast`` and
  ``seam_tdata[7]``, ``[13]`` near 3.3 fF (0.1 to 0.2 fF). ``scan_en``
  falls from 8.1 to 2.4 fF.
* Flat timing at the chip's period: the block's own paths are signed off at
  1.111 ns and at 1.25 ns (``signoff/ningaui_sfe.toml`` on the same layout),
  and the views' arcs hold for either period.

From release 2.0 the comparison targets take release 1.3's views by default
(``RELEASE_VIEWS``, ``INSERTION_REFERENCE`` and ``SRAM_REFERENCE`` name
``views/release-1.3``). The sections above give the comparisons as releases
1.1 to 1.3 ran them at their own commits, which ``make release-rebuild``
repeats.

The rectangular derivative
--------------------------

Release 3.0 is the grade laid out in a rectangle, for a column that needs no
notch. It is the same module, ``ningaui_sfe``, with release 2.0's netlist,
function, modes, constraints, port budgets, layers and SRAMs, so a chip uses
one part or the other and never both. ``make PART=ningaui_sfe_rect views``
writes its hand-off folder, ``build/ningaui_sfe_rect/views``, with the same
files as the L's; ``views/release-3.0`` keeps release 3.0's LEF, Liberty at
SS, TT and FF, clock insertion tables and the filled DEF's digest. The
figures below come from the derivative's layout (run record-rect, commit
071e2f0), which the release run release-3.0 rebuilt byte for byte.

Clock insertion at SS, for balancing the column (``views/release-3.0``):
register mean 258.4 ps (197.3 ps at TT, 164.6 ps at FF), SRAM clock pins
166 to 193 ps.

.. list-table:: Outline and column
   :header-rows: 1

   * - item
     - the derivative
     - the L grade
   * - bounding box
     - 222.048 by 138.780 um (4,112 sites by 514 rows), a rectangle
     - 238.896 by 149.310 um less the notch
   * - die area
     - 30,816 um2
     - 31,916 um2 of L in a 35,670 um2 box
   * - column pitch
     - 138.780 um, copy ``k`` at (0, 138.780 k)
     - 149.310 um
   * - column of four copies
     - 222.048 by 555.120 um
     - 238.896 by 597.240 um
   * - chain pins
     - x from 193.932 to 200.460 um, M5, 0.024 um wide, 0.5 um deep
     - x from 158.412 to 164.940 um, M5, the same size
   * - signal and supply layers
     - M1 to M7, M8 and M9, supply pins on M9
     - the same

Each copy is placed in R0, with its south edge on the north edge of the copy
below. Each ``cfg_in_`` pin on the south edge and its ``cfg_out_`` partner on
the north edge stand at the same x, on M5 and of the same width, so the chain
connects by abutment (``make PART=ningaui_sfe_rect check-chain-abutment``).
No other pin is on the south or north edge, and the whole outline may hold
the block's wiring, so the top routes nothing over it but on M8 and M9 where
its own straps allow.

Pins. Every pin has its L edge, layer, size and order. The 195 west pins run
from y = 2.268 to 136.284 um, where the L's run to 146.844 um: groups of
neighbouring pins keep their 0.192 um pitch, and the gaps between groups
shrink, so a pin's height differs from the L's (``clk`` at 65.436 um against
68.700 um). The 19 seam pins keep their heights on the east edge, at x =
222.048 um. The LEF gives every position.

Input pins. Each input but ``clk`` drives one buffer in the row nearest its
pin, so the top sees a small and steady load: at most 0.80 fF at SS
(``pix_tdata[132]``), ``scan_en`` 0.74 fF and ``clk`` 3.02 fF, where the L's
inputs reach 7.56 fF (``seam_tready``). ``make PART=ningaui_sfe_rect
check-input-capacitance`` holds every input but ``clk`` and ``scan_en`` to
2 fF.

Clock. The tree is trimmed to release 2.0's register mean (256.8 ps at SS,
2 ps above it) and SRAM clock pin arrivals, so a top balances the
derivative on the grade's figures.

What differs from the L for the top:

* The outline, the pitch and every pin's position.
* The boundary arcs, which come from another layout. The views are the
  derivative's own and are not compared with the L's or release 1.3's.
* The pin capacitances, which are lower throughout.

The 64-bit memory derivative
----------------------------

Release 4.0 is the grade built for a chip whose memory set has no
single-port SRAM wider than 64 bits. Each 256x128 memory is two
``fakeram_256x64`` halves on one clock gate, and the function, modes,
registers, constraints, port budgets and layers are release 2.0's. It takes
the L's place in that chip's column: the outline, notch, bounding box and
every pin are release 2.0's, so the top places and connects it exactly as it
does the L (sections Placement in the column, The notch, Pins). ``make
PART=ningaui_sfe_ram64 views`` writes its hand-off folder,
``build/ningaui_sfe_ram64/views``, with the same files as the L's;
``views/release-4.0`` keeps release 4.0's LEF, Liberty at SS, TT and FF,
clock insertion tables and the filled DEF's digest. The figures below come
from the derivative's layout (run record-ram64, commit af50233), which the
release run release-4.0 rebuilt byte for byte.

Clock insertion at SS, for balancing the column (``views/release-4.0``):
register mean 254.0 ps (189.8 ps at TT, 155.1 ps at FF), against release
2.0's 254.8, 194.7 and 163.2 ps; the 18 SRAM clock pins 138 to 195 ps.

What differs from release 2.0 for the top:

* The abstract's obstructions. The signal wiring on M2 to M7 comes up to
  0.96 um nearer the notch than release 2.0's (M6 at 1.126 um against
  2.086 um from the smallest notch that the targets allow), and keeps at
  least release 1.3's clearance on every layer, which the top's routing
  around the notch already assumes.
* Input pin capacitance. Each input but ``clk`` drives one buffer in the row
  nearest its pin, the west inputs' in a 4.05 um strip along the west edge,
  so every input but ``clk`` and ``scan_en`` loads the top with at most
  0.87 fF at SS (``cfg_in_data[21]``), where release 2.0's reach 7.56 fF
  (``seam_tready``); ``scan_en`` is 2.44 fF and ``clk`` 3.10 fF.
* The boundary arcs. Every arc but one moves by more than 2 ps, since each
  input now starts at its own buffer and each output leaves from another
  placement: input setup constraints fall by up to 220 ps at SS and the
  outputs' clock-to-output and transitions move by up to 180 ps. The table
  below gives each arc's largest change at each corner. The clock tree
  paths of ``clk`` move too: the shortest by at most 1.5 ps at every corner,
  the longest by up to +44 ps at SS (+31 ps at TT, +16 ps at FF) at the
  largest input slew of the tables, so the top re-times the column with
  these views.
* Power. One copy draws 41.75 mW at SS on the testbench's workload (35.36
  mW of it in the SRAMs, by their Liberty and stated power), against release
  2.0's 39.91 mW; the static drop is 0.52% on VDD and 0.49% on VSS.

The table lists the arcs of ``build/ningaui_sfe_ram64/views`` that moved by
more than 2 ps against ``views/release-2.0`` (``make PART=ningaui_sfe_ram64
compare-liberty RELEASE_VIEWS=views/release-2.0
RELEASE_CHECKS=build/ningaui_sfe_ram64/checks/release-2.0``, then
``scripts/arc_moves.py`` on its reports with release 2.0 named). That
comparison fails its own 10 ps bound on the longest clock tree paths, which
is the L's bar against release 1.3 and not the derivative's, whose views are
its own.

.. include:: integration_arcs_ram64.rst

The 1 GHz grade
---------------

Release 5.0 is release 2.0's design closed at 1.000 ns, for a chip whose
pixel clock runs at 1 GHz. Its function, modes, registers, constraints, port
budgets in ps, layers and SRAMs are release 2.0's, and so are the outline,
notch, bounding box and every pin, so the top places and connects it exactly
as it does the L (sections Placement in the column, The notch, Pins). ``make
PART=ningaui_sfe_1000 views`` writes its hand-off folder,
``build/ningaui_sfe_1000/views``, with the same files as the L's;
``views/release-5.0`` keeps release 5.0's LEF, Liberty at SS, TT and FF,
clock insertion tables and the filled DEF's digest. The figures below come
from the grade's layout (run record-1000), which the release run
release-5.0 rebuilt byte for byte.

Clock insertion at SS, for balancing the column (``views/release-5.0``):
register mean 257.7 ps (192.9 ps at TT, 158.2 ps at FF), against release
2.0's 254.8, 194.7 and 163.2 ps; the 12 SRAM clock pins 144.5 to 193.5 ps,
each within 7 ps of release 2.0's.

What differs from release 2.0 for the top:

* The period. Every path inside the block is signed off at 1.000 ns, and
  the port budgets keep their ps, so the top's own share of each port path
  is unchanged while the block's share falls by 111 ps (section The 900 MHz
  grade gives the budgets).
* Input pin capacitance. Each input but ``clk`` drives one buffer in the
  row nearest its pin, the west inputs' in a 4.05 um strip along the west
  edge, so every input but ``clk`` and ``scan_en`` loads the top with at
  most 0.80 fF at SS (``pix_tdata[112]``), where release 2.0's reach 7.56 fF
  (``seam_tready``); ``scan_en`` is 0.72 fF and ``clk`` 3.12 fF.
* The boundary arcs, which the table below lists by their largest change
  at each corner, so the top re-times the column at 1 GHz with these
  views.
* Power. One copy draws 41.23 mW at SS on the testbench's workload at
  1.000 ns (1.85 mW of it leakage), against release 2.0's 39.91 mW at
  1.111 ns; the static drop is 0.88% on VDD and 0.80% on VSS.

The table lists the arcs of ``build/ningaui_sfe_1000/views`` that moved by
more than 2 ps against ``views/release-2.0`` (``make PART=ningaui_sfe_1000
compare-liberty RELEASE_VIEWS=views/release-2.0
RELEASE_CHECKS=build/ningaui_sfe_1000/checks/release-2.0`` in the release
run's clone, then ``scripts/arc_moves.py`` on its reports with release 2.0
named). All 568 arcs move. At SS, input setup constraints change by -221 to
+56 ps and input hold constraints by -46 to +189 ps, since each input now
starts at its own buffer in the row by its pin, and the outputs'
clock-to-output moves by -148 to +125 ps. ``clk``'s minimum period falls by
98.8 ps. The clock tree paths move too: the shortest by +4.7 to +9.8 ps at
every corner and the longest by up to +54 ps at SS (+39 ps at TT, +22 ps at
FF) at the largest input slew of the tables. That comparison fails its own
10 ps bound on the longest clock tree paths, which is the L's bar against
release 1.3 and not the grade's, whose views are its own.

.. include:: integration_arcs_1000.rst

Releases 2.1 to 5.1
-------------------

Releases 2.1, 3.1, 4.1 and 5.1 take the place of releases 2.0, 3.0, 4.0 and
5.0. Outlines, notch, pins, constraints, port budgets, registers and the
chain are unchanged, so the top places and connects each part as before.
The sections above give the earlier releases' figures, and this section the
new ones. Three things differ for the top:

* Resets. The ready and valid outputs of the interfaces behind a reset are
  low from the second edge that samples the port low (plan, Resets), one
  edge earlier than before, so a word offered from that edge waits until the
  second edge after the reset ends instead of being taken and lost. Each
  reset port now also reaches the registers of those outputs through one
  gate, within its input budget of 440 ps.
* Timing views. Each part was laid out again, so its LEF obstructions,
  Liberty arcs, pin capacitances and insertion tables are new
  (``views/release-2.1``, ``-3.1``, ``-4.1`` and ``-5.1``) and the top
  re-times the column with them. Against the part's previous release,
  almost every boundary arc moves by more than 2 ps (table below, from
  ``make compare-liberty`` with ``RELEASE_VIEWS`` set to the previous
  release's views in the release run's clone).
* Hold. Every part keeps at least +6 ps of hold at FF in both modes at
  sign-off (section Clock).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - item
     - L (2.1)
     - rectangle (3.1)
     - memory derivative (4.1)
     - 1 GHz grade (5.1)
   * - register mean insertion at SS, TT, FF (ps)
     - 259.4, 196.0, 162.6 (2.0: 254.8, 194.7, 163.2)
     - 258.5, 196.9, 164.0 (3.0: 258.4, 197.3, 164.6)
     - 256.7, 194.4, 161.1 (4.0: 254.0, 189.8, 155.1)
     - 257.6, 195.4, 162.3 (5.0: 257.7, 192.9, 158.2)
   * - SRAM clock pins at SS (ps)
     - 171.4 to 198.9
     - 164.4 to 192.6
     - 161.2 to 195.8
     - 167.4 to 198.0
   * - arcs moved by more than 2 ps at SS, TT, FF (of 568)
     - 567, 553, 567
     - 568, 568, 567
     - 567, 566, 567
     - 567, 567, 567
   * - largest input capacitance at SS, ``clk`` and ``scan_en`` aside
     - 9.61 fF (``seam_tready``), 124 inputs above 2 fF
     - 0.90 fF (``cfg_in_data[27]``)
     - 0.87 fF (``cfg_in_data[17]``)
     - 0.82 fF (``cfg_in_data[19]``)
   * - power at SS on the workload
     - 39.92 mW
     - 39.97 mW
     - 41.61 mW
     - 41.33 mW, 1.87 mW of it leakage
   * - hold at FF, both modes
     - +12.2 ps
     - +12.6 ps
     - +12.2 ps
     - +12.0 ps

The L's clock tree paths move within 10 ps of release 2.0's at every
corner. The rectangle's longest clock tree path moves by up to +16.3 ps at
SS and +10.6 ps at TT against release 3.0's (within 10 ps at FF), so the
top balances the rectangle's column with its new insertion tables. The
memory derivative's longest clock tree path moves by up to -12.6 ps at SS
against release 4.0's (within 10 ps at TT and FF), and its SS view gives
``pix_tvalid``'s setup arcs up to 6.44 ps more than its routed macro, beyond
the 5 ps agreement (``views/release-4.1``). Release 4.2 takes its place
(section Releases 4.2 and 5.2).
The grade's longest clock tree path moves by up to -20.8 ps at SS and
-11.6 ps at TT against release 5.0's (within 10 ps at FF).

Releases 4.2 and 5.2
--------------------

Releases 4.2 and 5.2 take the place of releases 4.1 and 5.1 for the memory
derivative and the 1 GHz grade; the L (2.1) and the rectangle (3.1) stay.
Sources, outlines, notch, pins, constraints, port budgets, registers, chain
and reset window are those of releases 4.1 and 5.1, so the top places and
connects each part as before. What differs for the top:

* Timing views. No gate on a port's path takes one signal on two inputs
  now, a copy of a gate that the repair made on the same inputs counted
  (``flow/boundary_gates.tcl``). Release 4.1 had two such gates on
  ``pix_tvalid``'s path, and its SS view gave that input's setup arcs up to
  6.44 ps more than the routed macro; release 5.1 had fifteen on the pixel
  input's enable. Both parts were laid out again, so their LEF obstructions,
  Liberty arcs, pin capacitances and insertion tables are new
  (``views/release-4.2`` and ``-5.2``), and every boundary arc of their
  views agrees with the routed macro within 0.82 ps and 0.74 ps at
  every corner (``make ram64-views``, ``make g1000-views``). Against
  releases 4.1 and 5.1 most boundary arcs move by more than 2 ps (table
  below, ``make compare-liberty`` with ``RELEASE_VIEWS`` set to the previous
  release's views), and the clock tree paths move by at most 1.44 ps.
* Hold. Both parts keep at least +6 ps of hold at FF in both modes at
  sign-off (section Clock).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - memory derivative (4.2)
     - 1 GHz grade (5.2)
   * - register mean insertion at SS, TT, FF (ps)
     - 257.6, 195.2, 161.7 (4.1: 256.7, 194.4, 161.1)
     - 257.2, 195.1, 162.0 (5.1: 257.6, 195.4, 162.3)
   * - SRAM clock pins at SS (ps)
     - 160.1 to 196.2
     - 166.2 to 192.1
   * - arcs moved by more than 2 ps at SS, TT, FF (of 568)
     - 496, 475, 459
     - 440, 410, 372
   * - largest input capacitance at SS, ``clk`` and ``scan_en`` aside
     - 0.88 fF (``cfg_in_data[24]``)
     - 0.81 fF (``cfg_in_data[19]``)
   * - power at SS on the workload
     - 41.47 mW
     - 41.31 mW
   * - setup at SS, hold at FF, both modes
     - +35.2 ps, +12.4 ps
     - +32.4 ps, +11.9 ps

