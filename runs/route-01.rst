route-01: clock tree and routing
================================

The placement of place-01 went on through the clock tree, routing, fill and the GDS merge. Figures are the
flow's own, at SS in mode ``func``, after extraction with the kit's rules. They are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Worst hold slack
     - Hold buffers
   * - placement (ideal clock)
     - 69.8 ps
     - 19.1 ps
     - 0
   * - clock tree, after repair
     - 35.8 ps
     - 6.3 ps
     - 431
   * - detailed route, extracted
     - 27.3 ps
     - 14.8 ps
     - 273 more

The tree has a mean register latency of 228 ps (220 to 239 ps), within the 350 ps limit, on BUFx12f cells
with a 25 ps skew bound. Built as ordinary sinks, the SRAM clock pins came out balanced with the registers
(226 to 252 ps). Each SRAM was then given a clock buffer of its own, fed from higher up its branch:

::

    u_backtrack.u_backptr.u_ram          227.5 ps balanced,   169.7 ps tapped,   58.4 ps ahead
    u_bank_store.u_bank0.u_ram           231.5 ps balanced,   181.7 ps tapped,   46.5 ps ahead
    u_bank_store.u_bank3.u_ram           241.6 ps balanced,   186.6 ps tapped,   41.6 ps ahead
    u_pyramid.u_line0.u_ram              235.9 ps balanced,   158.3 ps tapped,   69.9 ps ahead

Two earlier attempts disconnected the SRAM pins during the tree and hung them on a tree net afterwards.
The long wire from a tree net to an SRAM's top-edge clock pin changed the delay of the tree net itself,
so the SRAMs landed 60 ps late to 130 ps early and the choice did not converge. Feeding a buffer of its own
from nets on the SRAM's own branch gave 41 to 70 ps on every SRAM in one pass.

Global routing ended with 20 overflowing gcell edges (22.5% of the resources used), and detailed routing
with no violation. Fill placed 447,053 filler cells of the three Vt flavours.

.. image:: route-01.png

Sign-off's timing group on this layout (with the modes ``func`` and ``shift`` declared) passed the clocks,
constraints and exceptions, and failed two items:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 131 ports meet logic with no buffer or pad between: cfg_out_ready, pix_tdata[0], ...
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002702 ns (at least 0), u_bank_store.raw_words[91]$_DFFE_PP_/QN to
                 u_bank_store.row_words[156]$_DFFE_PP_/SI; 8 of 17809 endpoints miss, by 0.008514 ns in all
    figures: period_ns=1.25 setup_slack_ns=0.058349 hold_slack_ns=-0.002702

The flow had repaired hold at the slow corner only, so eight scan paths from one flop's output to the
next flop's scan input were short at FF. The ports had no buffers because the flow never inserted any.
Both are mended in route-02: the layout stages load the FF libraries as a second corner, and placement
buffers every port.

Not checked here: IR drop, DRC and LVS. The number of hold buffers at SRAM inputs was not counted
separately.
