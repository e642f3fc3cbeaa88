place-900: placement of the 900 MHz grade
=========================================

The grade is placed on the frozen floorplan at a 1.111 ns period, at SS
(0.63 V, 100 C) in mode ``func``, with scan flops, clock gates, 5% derates
(10% on the SRAM views), 40 ps setup uncertainty and the planned clock leads
of the SRAM pins and the clock gates (plan, The 900 MHz grade). Timing is
from placement estimates with ideal clocks. Every trial ran the flow of
commit 76e4070 through ``make place``, the last two with the lane edit of
the commit that follows it.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - netlist
     - setup (ps)
     - failing
     - hold (ps)
     - SLVT
   * - P0
     - release 1.3's RTL (the folded sources) synthesized at 1.25 ns
     - -24.5
     - 31
     - +0.3
     - 10.5%
   * - P1
     - the same RTL synthesized at 1.111 ns, the leads set before the scan
       flops were swapped in
     - +36.8
     - 0
     - -122.9
     - 7.7%
   * - P2
     - as P1, with the register latencies set after the swap
     - +54.5
     - 0
     - +11.5
     - 6.6%
   * - P3
     - P2 with the row update's addition as a parallel-prefix adder
     - +88.3
     - 0
     - +7.1
     - 12.3%
   * - P4
     - P3 with the three comparisons also as trees
     - +53.2
     - 0
     - +3.0
     - 6.6%

Worst setup slack by unit (ps):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - unit
     - P0
     - P1
     - P2
     - P3
     - P4
   * - ``u_pixel_in``
     - -24.5
     - 65.5
     - 143.5
     - 91.5
     - 185.6
   * - ``u_cost``
     - 209.3
     - 205.0
     - 201.4
     - 200.6
     - 203.2
   * - ``u_pyramid``
     - 51.2
     - 105.1
     - 97.1
     - 102.8
     - 122.3
   * - ``u_bank_store``
     - 152.2
     - 125.6
     - 88.5
     - 135.2
     - 125.4
   * - ``u_lane_array``
     - 37.6
     - 36.8
     - 54.5
     - 88.3
     - 60.4
   * - ``u_backtrack``
     - 51.0
     - 47.0
     - 61.9
     - 116.1
     - 53.2
   * - ``u_chain``
     - 270.0
     - 234.6
     - 222.0
     - 236.3
     - 232.0
   * - ``u_frame_ctrl``
     - 298.1
     - 265.6
     - 274.1
     - 265.8
     - 168.9

Cells after synthesis: 44,008 (P0), 44,456 (P1, P2), 45,640 (P3, of which
22,902 in the lane array against 21,696).

Paths read
----------

P0. Release 1.3's netlist fails only on the 31 paths from ``pix_tvalid`` to
the skid buffer's head and data registers, which have 571 ps inside the block
at the grade's period against 710 ps at 1.25 ns. The load enable that
``pix_tvalid`` forms drives the 136-bit buffer from an ``INVx1`` that
synthesis sized for 1.25 ns, and placement repair splits it with two
``BUFx2`` stages (393 ps from the inverter to the last buffer):

::

     500.0  500.0 v input external delay
      21.7  530.3 v input4719/Y (BUFx3_ASAP7_75t_SL)
      32.6  562.9 v u_pixel_in._1693_/Y (AO21x2_ASAP7_75t_SL)
      32.7  595.6 v u_pixel_in._1694_/Y (AND2x4_ASAP7_75t_SL)
     114.1  709.7 ^ u_pixel_in._1695_/Y (INVx1_ASAP7_75t_L)
     130.5  840.2 ^ rebuffer2436/Y (BUFx2_ASAP7_75t_L)
     148.0  988.2 ^ fanout5264/Y (BUFx2_ASAP7_75t_R)
      40.8 1029.0 v u_pixel_in._2044__term1/Y (NAND2x1_ASAP7_75t_R)
      24.1 1053.2 ^ u_pixel_in._2044_/Y (NAND2x1_ASAP7_75t_R)
    1053.2   data arrival time, 1028.6 required

Every other unit has room, the lane array least (+37.6 ps). The cause is the
synthesis target, so the fix is synthesis at the grade's period, which sizes
the enable's tree for it.

P1. Synthesized at 1.111 ns the pixel ingress had +65.5 ps, and the worst
path was the lane array's ``row_offset`` to a lane's ``row_cost``. Its report
showed the ideal clock at -32.0 ps at both registers. That is the register
gates' lead: it had been set before the placement stage swaps every flop for
its scan flop, so the new flops kept no latency of their own and took their
gate's. Hold read -122.9 ps for the same reason. The register latencies are
now set after the swap.

P2. With the leads as planned, the worst path of the block is the row-update
loop, from ``g_lane[11].acc[5]`` to ``g_lane[13].acc[14]``, 54.5 ps of slack
over 29 cells:

::

     101.8  101.8 ^ u_lane_array.g_lane[11].u_lane.acc[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      52.4  154.2 v u_lane_array._25257_/Y (INVx1_ASAP7_75t_SL)
      ...                                   comparisons, 5 cells to 337.6 ps
      50.8  488.9 v u_lane_array._30329_/Y (AO222x2_ASAP7_75t_SL)    window
      43.7  532.6 v u_lane_array._30440_/Y (AO222x2_ASAP7_75t_SL)    realignment
      29.5  584.2 v u_lane_array._30442_/CON (FAx1_ASAP7_75t_L)
      ...                                   full adders and majority gates
      32.0  904.0 ^ u_lane_array._30456_/Y (OR2x2_ASAP7_75t_SL)
      25.8  981.4 ^ u_lane_array._30482_/Y (AOI22x1_ASAP7_75t_R)     saturation
     981.4   data arrival time, 1036.0 required

The addition of the row cost took 350 ps of it as a ripple of ten full adders
and majority gates. The loop is one cycle and no skew can help it, so the
first fix in the plan's order is the adder's structure.

P3. With the Sklansky adder in ``sfe_lane`` the loop places at +88.3 ps and
the adder's part falls to about 230 ps, of which synthesis still maps some
bits onto full adders. The worst path is now the same loop with its
comparisons, which synthesis built as a chain of seven ``OA222`` cells (290
ps). The backtrack's final minimum follows at +116.1 ps. The pixel ingress
lost 52 ps against P2 to repair's choices elsewhere and keeps +91.5 ps.

P4. The comparisons were then written as a tree of greater and equal terms.
The loop lost 28 ps against P3 and the netlist grew by 3,554 placed cells,
because synthesis rebuilt the tree with more and slower cells than its own
comparator. The edit was not kept.

P3 went on to the clock tree and the route. The flow's timer read +35.8 ps
of setup and +9.0 ps of hold on the routed design, where P2 had read +20.3
ps and +9.2 ps. The worst routed path of P3 is the backtrack's final minimum
(``g_lane[27].acc[4]`` to ``u_backtrack.first_value[6][6]``), with the loop
behind it.

Not done
--------

Threshold voltage and placement (the plan's second and third fixes) were not
needed: the SLVT share is 12.3% of the placed cells, and the lane array, the
bank channels and the backtrack keep the floorplan's places. Trials P0 and
P4 were placed in build folders of their own and are not kept.
