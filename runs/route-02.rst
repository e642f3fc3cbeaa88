route-02: both corners, port buffers, denser grid
=================================================

route-01 failed sign-off on hold at FF and on unbuffered ports. This run went from synthesis to the GDS
with four changes, each found by sign-off's timing and layout groups and checked there again:

* the layout stages load the FF libraries as a second corner, so that hold is repaired where it binds;
* placement puts a buffer on every port;
* the M8 and M9 straps stand at a 10.8 um pitch in place of 21.6 um, and a macro grid adds M5 straps
  every 1.8 um over each SRAM, because a line buffer is only 8.4 um wide and the first grid left one of
  them at 3.27% of static drop;
* after detailed routing, hold is repaired again on extracted wires to a margin of 12 ps. Global-route
  estimates had read the short paths about 8 ps better than extraction, and one scan input path still
  missed hold at FF by 0.4 to 0.8 ps with margins of 5 and 10 ps at global route.

Sign-off, with the modes ``func`` and ``shift`` declared and ``--only timing,layout``:

::

    PASS  placement, grid, macros, parasitics, electrical, slack, corners, power, routing,
          exceptions, constrained, clocks, sdc, ir
    figures: setup_slack_ns=0.043311 hold_slack_ns=0.014381 clock_latency_ns=0.2553
             clock_skew_ns=0.0239 port_skew_ns=0.0121 ir_drop_pct=1.32 power_mw=64.77
             router_violations=0 cell_area_um2=8109.2 utilisation_pct=49.86
    SIGNOFF PARTIAL ningaui_sfe (not signed off): 14 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - worst setup slack, SS (sign-off)
     - +58.3 ps
     - +43.3 ps
   * - worst hold slack, FF (sign-off)
     - -2.7 ps
     - +14.4 ps
   * - ports without a buffer
     - 131
     - 0
   * - static drop on VDD
     - not run
     - 1.32%
   * - hold buffers
     - 704
     - 2,447
   * - clock latency at SS
     - 228 ps (flow)
     - 255 ps (sign-off)
   * - SRAM clock pins ahead of the registers
     - 41 to 70 ps
     - 53 to 70 ps

The SLVT share at placement is 10.3% of the cells. The bank inputs have about 0.7 buffers each in front
of them and the bank channels are 21 to 27% full.

.. image:: route-02.png

Open: 1,337 of the hold buffers come from the repair on extracted wires, which pads every short path to
12 ps; a smaller margin there was not tried. DRC, LVS, the function groups and the shift simulation
were not run, and every figure on an SRAM path rests on typical-only views, so it is an estimate.
