place-01: first placement of the full RTL
=========================================

The first layout of the complete RTL at 64 lanes went through synthesis, floorplan, power grid and
placement without a failed check. Timing is at SS (0.63 V, 100 C) in mode ``func``, with ideal clocks,
40 ps setup uncertainty, 5% derates and 10% on the SRAM views, from placement estimates. The SRAM views are
typical only, so every figure on an SRAM path is an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2, Liberty)
   * - u_lane_array
     - 23,618
     - 3,146.1
   * - u_bank_store (five SRAMs included)
     - 11,287
     - 8,449.5
   * - u_pyramid (three SRAMs included)
     - 6,667
     - 1,676.2
   * - u_backtrack (one SRAM included)
     - 6,093
     - 2,146.7
   * - u_pixel_in
     - 1,752
     - 249.8
   * - u_chain
     - 762
     - 107.2
   * - u_cost
     - 616
     - 75.1
   * - u_frame_ctrl
     - 154
     - 19.1
   * - top level and u_lane_clock_gate
     - 24
     - 5.0
   * - total
     - 50,973
     - 15,874.7

The netlist has 8,309 registers. The cell count is close to the plan's 50,000, so the lane count stays at 64.

Floorplan
---------

The outline was sized from the scan-inserted netlist as the plan sets out:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after the scan swap (LEF area, taps excluded)
     - 7,536.8 um2
   * - nine SRAMs
     - 9,129.1 um2
   * - L-shaped core at 54%
     - 30,861.2 um2
   * - bounding box (1.6:1, core 1.08 um inside)
     - 238.032 x 148.770 um
   * - notch (30% by 35%)
     - from x = 166.644 um, y = 96.660 um
   * - chain strip between backptr and the notch
     - from x = 143.40 um to 165.56 um (22.2 um), chain pins centred in it

The box is 12 um wider and 8 um taller than the plan's estimate of 226 by 141 um, because the cells take
0.148 um2 each on average after the scan swap, against the plan's 0.126.

Placement
---------

::

    worst slack 69.8 ps, total negative slack 0.0 ps
    worst hold slack 19.1 ps
    unit             worst_ps    failing
    u_pixel_in          295.1          0
    u_cost              311.3          0
    u_pyramid           157.0          0
    u_bank_store         92.6          0
    u_lane_array         69.8          0
    u_backtrack          72.1          0
    u_chain             312.2          0
    u_frame_ctrl        311.0          0
    R    45017 cells  76.9%
    L     9477 cells  16.2%
    SL    4033 cells   6.9%

The worst path runs from the lane array's row offset register into a lane's row cost register. The scan
chains hold 1,038 or 1,039 flops each, and the widest net of the scan_en tree drives 32 pins. The floorplan
check, the equivalence check of the placed netlist against the RTL (scan_en held at 0) and the early
sign-off run of the constraints all passed. The early run needed the two modes declared in the sign-off
configuration; without them it fails on scan_en held in every mode.

.. image:: place-01.png

Not checked here: the RTL of the chain unit and ``design.json`` were not yet committed when this run was
made, so the run is reproduced once they are.
