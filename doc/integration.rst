Ningaui-SFE integration
=======================

``ningaui_sfe`` is hardened once, as a flat macro with nine SRAMs, and the chip
places four copies of it in an abutted column, one for each camera overlap.
Each copy connects to its own pixel source, DMA and blender on its west and
east edges, and to its neighbours in the column through the configuration
chain on its south and north edges. The notch in the north-east corner of each
copy is left to the top, which puts that channel's camera-receive controller
there.

Figures in this document come from the layout of run route-02, measured by
the make targets named with each table. The SRAM views are typical only, so
any figure on an SRAM path is an estimate.

Placement in the column
-----------------------

Every copy is placed in orientation R0, at the same x, with its south edge on
the north edge of the copy below. The column pitch is therefore the height of
the block. Mirroring a copy would move its chain pins and its notch, so it is
not allowed.

.. list-table:: Outline (route-02, ``make views``)
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 238.896 by 149.310 um
   * - notch
     - x from 167.238 um, y from 96.930 um, to the north-east corner
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, with the block's supply pins on M9

The configuration chain
-----------------------

The chain runs from south to north. Each ``cfg_in_*`` pin on the south edge
has its ``cfg_out_*`` partner on the north edge at exactly the same x, so the
chain of one copy meets the chain of the next by abutment and needs no routing.
The pins are M5 shapes 0.024 um wide and 0.5 um long, at a pitch of 0.192 um,
from x = 151.488 um to x = 158.040 um.

.. list-table::
   :header-rows: 1

   * - end of the column
     - connection at the top
   * - south edge of the lowest copy
     - ``cfg_in_data``, ``cfg_in_sop`` and ``cfg_in_valid`` from the host,
       ``cfg_in_ready`` back to it
   * - north edge of the highest copy
     - ``cfg_out_ready`` held high or driven by the host, ``cfg_out_data``,
       ``cfg_out_sop`` and ``cfg_out_valid`` left open or returned to the host
   * - between copies
     - abutment only

A copy's position in the chain is its instance ID, counted from 0 at the south
end. Broadcasts and packets for destinations above 3 leave the north end of
the column. If the top held the last ``cfg_out_ready`` low, the first such
packet would stop the chain for every copy, so it must be held high or
returned to the host.

Pins
----

Every pin other than the chain's lies on the west or east edge, on M4. The
south edge of a copy faces the copy below or its notch, and the north edge the
copy above, so neither can carry other pins.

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

The ports and their budgets are specified in the interface document.

Clock
-----

``clk`` enters on the west edge and reaches every register through the
block's own tree. The top balances its tree against the block's insertion
delay, which is the latency from the ``clk`` pin to the register clock pins.
The Liberty models state it as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``. The SRAM clock pins are tapped about 60 ps
ahead of the registers, which covers the hold time of the SRAM inputs, and
they have no path to a port.

.. list-table:: Insertion delay (route-02, ``make check-insertion``)
   :header-rows: 1

   * - corner
     - register clock pins
     - SRAM clock pins
     - clock gate
   * - SS, 0.63 V, 100 C
     - 224.9 to 285.4 ps
     - 159.4 to 207.6 ps
     - 102.0 to 117.8 ps
   * - TT
     - 171.2 to 217.7 ps
     - 124.3 to 157.4 ps
     - 77.7 to 89.3 ps
   * - FF
     - 143.2 to 183.1 ps
     - 105.9 to 131.7 ps
     - 65.5 to 75.1 ps

Each range runs from the earliest arrival with the early derate to the latest
with the late derate, in both modes alike. The specification limits the
insertion delay to 350 ps at SS.

Supplies
--------

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, one of each net
every 10.8 um. The ``VSS`` straps stand at x = 4.28 + 10.8 k um and the
``VDD`` straps at x = 7.48 + 10.8 k um. In the west leg they run the full
height of the block, and east of the notch they stop at its lower edge. Since
the copies stand at equal x, the straps of the four copies line up along the
column, and the top joins them from its own M9 straps or from the pad layer
above.

The notch
---------

The block places no cell, row, pin or metal shape in the notch on any layer,
so the top can place the camera-receive controller there and route to it on
every layer.

A LEF macro has a rectangular outline. The abstract states the bounding box as
its ``SIZE`` and keeps every obstruction and pin inside the L, with none in
the notch (``make check-abstract``). The kit's technology LEF defines no
overlap layer, which is the means LEF has of giving a block a rectilinear
outline, so the L itself cannot be stated. A placer or checker that works from
the macro's ``SIZE`` takes the notch as covered. The controller must therefore
be placed by hand and fixed, with the top's placement blockage around the
macro cut back to the L, and its clearance from the block is checked on the
merged GDS.

The block's GDS holds no shape or label in the notch on any layer
(``make check-gds-notch``). The one exception is the die-area outline on
layer 235/0, which is the rectangle of the bounding box, as in the DEF.

Views
-----

``make views`` writes the hand-off views into ``build/ningaui_sfe/views/``
from the final routed database, ``build/ningaui_sfe/fill.odb`` (make variable
``HANDOFF_DB``).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ningaui_sfe.gds``
     - layout, from the flow's GDS merge
   * - ``ningaui_sfe.lef``
     - abstract, with the notch free on every layer
   * - ``ningaui_sfe_SS.lib``, ``ningaui_sfe_TT.lib``, ``ningaui_sfe_FF.lib``
     - timing models in mode ``func``
   * - ``ningaui_sfe.v``
     - sign-off netlist, without fill and decap cells
   * - ``ningaui_sfe.spef``
     - parasitics extracted from the routed layout
   * - ``ningaui_sfe_func.sdc``, ``ningaui_sfe_shift.sdc``
     - the block's constraints as the timer reads them, with the port budgets'
       reference pins resolved

Each Liberty model is written in a session of its own with one corner loaded,
because with several corners loaded every model would take the slow
clock-to-output. The models are written from a copy of the functional
constraints without ``set_driving_cell``, since the model writer would
otherwise count the input driver's delay into every arc. Where one net drives
several inputs of a gate, the model writer times each input on its own, as
the sign-off timer does. The setup and hold arcs include the block's own 5%
derates, and the clock-to-output arcs do not, so a top that derates the
macro's cell delays times its outputs as the block does. No arc includes the
clock's uncertainty.

Model agreement
---------------

``make compare-views`` times the routed block and its model with the same
constraints and parasitics, at each corner, and compares every boundary arc.
The specification allows 5 ps.

.. list-table:: Largest differences, model less block (layout of route-02, built from e964a6d, models written at 3b24a99, ``make compare-views``)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
     - arcs over 5 ps
   * - SS
     - 0.20 ps
     - 0.17 ps
     - 0.87 ps
     - -0.52 ps
     - 0 of 1,128
   * - TT
     - -0.27 ps
     - 0.28 ps
     - 1.07 ps
     - 0.31 ps
     - 0 of 1,128
   * - FF
     - -0.13 ps
     - 0.15 ps
     - 0.60 ps
     - -0.25 ps
     - 0 of 1,128

Every arc agrees within 1.1 ps, and every setup and hold arc within 0.3 ps.

Note that neither the models nor the sign-off timing count two inputs of one
gate switching together where one net drives both. A timer that counts it
puts 36 arcs at SS (TT 5, FF 2) more than 5 ps above these, all on inputs of
the pixel stream and the chain. The most is on ``pix_tuser[1]``, whose path
runs into A2 and A3 of one AO32x1: 18.0 ps on hold and 10.7 ps on setup. A top
that leaves 18 ps of hold slack and 11 ps of setup slack at these inputs
covers it.
