route-03: line buffers in one column, an ECO stage of its own, boundary gates rebuilt
=====================================================================================

route-02 and every run after it started detailed routing with 28 gcell
edges one track over the capacity that the 0.25 layer adjustment leaves, 6
on M2 and 22 on M6, all at the line buffers. The congestion report named
their nets, and a count of the nets whose M6 routes crossed a line buffer
gave about 450, almost all between cells in the 14 um channels between the
buffers and cells east of them (select and data nets of the buffers'
multiplexers, which synthesis shares between all three). Over a line buffer
M1 to M4 are blocked and M5 and M7 run north to south, so those nets had M6
alone. No net of the pixel pins crossed a buffer, and the M6 straps take
about 13% of the tracks everywhere, so neither was the cause.

::

    M2     544389   84762   15.57%   1 / 0 /  6
    M6     499569  163005   32.63%   1 / 0 / 22
    Total 3675460  767173   20.87%   2 / 0 / 28

Three layouts were judged at global route. Turning the buffers so that their
pins face north (R270, pins on M5 tracks) cleared the overflow to 2 edges but
left 2,342 router violations (M4 end-of-line rules between pins 0.096 um
apart). Two buffers stacked at the west edge with the third facing them
still left 26 overflowed edges over the third. The layout that was kept
stands all three in one column against the west edge, pins east, and starts
the bank row 5.4 um east of it; no cell lies behind a buffer, and both
global routes of the routing stage report no overflow:

::

    Total 3674798  776849   21.14%   0 / 0 / 0    (before repair)
    Total 3674792  777581   21.16%   0 / 0 / 0    (before detailed routing)

.. image:: route-03-before.png
   :width: 320

.. image:: route-03-after.png
   :width: 320

The overflowed gcell edges of the first global route, before (route-02's
floorplan at commit f1a7c7e) and after (commit 6993671), drawn by
``flow/congestion_map.py`` (red squares, 2 um each; macros blue).

In the column the three line buffers draw their 4.5 mW through the few core
straps at the west edge, and the first sign-off run of the new floorplan
(commit 598f3d1) read 1.49% of static drop at ``u_line0``, against 1.32% at
signoff-04. The line buffers' macro grid now has M5 straps every 0.9 um and
M7 straps every 2.7 um of its own, and the drop fell to 0.76%. The new grid
moved the placement, and the global route after repair then overflowed
three edges at ``u_bank3``'s pin edge, where the channel's registers stood
against the pins; a 1.5 um soft blockage along each bank's pin edge keeps
global placement off them, and both global routes are again without
overflow.

The repair on extracted wires moved out of the routing stage into
``flow/eco.tcl``, with its own checkpoint, from which fill and the GDS are
written. Measured against a sign-off run's fast-corner parasitics, the flow
read one input hold path 14.7 ps better than sign-off did, because the
stage read the constraints before extraction and the port budgets took
their reference register from unextracted arrivals; the stage now reads
them on extracted wires, and the two then agree within 2.65 ps on every
endpoint within 20 ps of hold (3.12 ps on the final layout). The hold margin of the ECO stage is now
derived from that and from the clock edge at the top (doc/plan.rst, Repair
and ECO) as 5 ps, in place of 12, and at 5 ps the routed block needed no
repair after routing, where 12 ps took 1,245 buffers.

Synthesis builds many gates from a larger cell with two inputs joined, and
every enable as an AND-OR of the enable and its complement. On port paths
the layout tool's timer, which times such inputs as switching together, read
the views up to 18 ps off the block; the views were written with that
setting off. ``flow/boundary_gates.tcl`` now rebuilds each gate on a port's
path that takes one signal twice (259 at placement and one after the clock
tree's repair in this layout). On the first layout with rebuilt gates the
views written either way differed by at most 1.07 ps, so the setting went.

.. list-table::
   :header-rows: 1

   * - figure
     - route-02 (signoff-04, a383a23)
     - route-03 (signoff-05, 6993671)
   * - global-route overflow (edges over the adjusted capacity)
     - 28
     - 0
   * - setup at SS, hold at FF (sign-off)
     - +43.3 ps, +14.4 ps
     - +55.8 ps, +9.9 ps
   * - hold buffers added after routing
     - 1,337
     - 0
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - static IR drop, worst rail
     - 1.32%
     - 0.76% (VDD), 0.70% (VSS)
   * - Liberty views against the routed block (worst arc)
     - 0.9 ps at SS (written timing one input at a time)
     - 1.35 ps at SS (written with the tool's default)
   * - cells placed, cell area
     - 56,856, 8,109 um2
     - 56,401, 8,031 um2

Not done here: the layer adjustment stays 0.25, and the pixel pins now reach
their registers over the line-buffer column on M6.

.. image:: route-03.png
