Ningaui-SFE plan
================

Ningaui-SFE finds the stitching seam in one 256 by 256 camera overlap per
frame. It forms a per-pixel cost from the two warped luma images, builds a
three-level cost pyramid, and runs a dynamic program from the coarsest level
to the finest, each finer search held to a corridor around the seam of the
level above. The seam leaves the block as one (row, column) word per image
row. The block is hardened in ASAP7, as an 800 MHz part (releases 1.0 to
1.3) and a 900 MHz grade (release 2.0) with the same outline, pins and
function, and the chip places four copies in an abutted column, one per
camera overlap.

The ports, packets, request words and the register map are specified in the
interface document. This document gives the function, the frame schedule,
the resets, the units and the physical plan.

Level, clock and modes
----------------------

The block is one level, ``ningaui_sfe``, hardened flat with nine SRAM macros.
It has no partitions, so timing across a hierarchy does not apply: every path
is timed flat in the block's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - clock
     - ``clk``, 1.111 ns in mode ``func`` for the 900 MHz grade and 1.25 ns
       for the 800 MHz part, 10 ns in mode ``shift``
   * - engine reset
     - ``rst_n``, active low, synchronous, resets everything but the chain
   * - chain reset
     - ``cfg_rst_n``, active low, synchronous, resets the chain unit and its
       registers
   * - modes
     - ``func`` holds ``scan_en`` at 0; ``shift`` leaves it free and times it
   * - scan
     - eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, enable ``scan_en``
   * - sizing parameter
     - ``LANES``, 64 by default, 48, 56 or 64

Every register is clocked by the rising edge of ``clk``. There is only one
clock and no asynchronous input, so the block has no clock-domain crossing and
no synchronizer. Both resets are synchronous to ``clk``.

Cost and pyramid
----------------

The cost of a level-0 pixel is ``C0 = min(255, |Ya - Yb|)``, or the frame's
copy of ``MASK_COST.cost`` where its mask bit is set (0xFF after a chain
reset). A pixel that the block adds to complete a short row (see the interface
document) has cost 255.

Level 1 (128 by 128) is made from level 0, and level 2 (64 by 64) from level
1, by the same two passes. Both use the kernel 1-4-6-4-1 and round as
``(sum + 8) >> 4``. Indices outside the image are clamped to the nearest edge
(replicated edges), and the even samples are kept:

::

    H[y][j] = (X[y][2j-2] + 4 X[y][2j-1] + 6 X[y][2j] + 4 X[y][2j+1] + X[y][2j+2] + 8) >> 4
    P[i][j] = (H[2i-2][j] + 4 H[2i-1][j] + 6 H[2i][j] + 4 H[2i+1][j] + H[2i+2][j] + 8) >> 4

The horizontal pass runs first. Every value stays within 0 to 255.

Seam search
-----------

Each level ``l`` has ``R`` rows and ``W`` columns (64 at level 2, 128 at
level 1, 256 at level 0), and ``N = LANES``. The search of a level is a
dynamic program over its rows, with lane ``i`` of row ``r`` holding the
accumulator of column ``c = start[r] + i``.

Corridor starts. With ``clamp(x) = min(max(x, 0), W - N)``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - ``start[r]``
   * - 2
     - ``clamp(p[r] - N/2)`` while a previous level-2 seam ``p`` is valid,
       else ``clamp(32 - N/2)``. At ``N = 64`` this is 0 for every row, and
       the corridor is the whole row.
   * - 1
     - ``clamp(s2[r >> 1] + s2[min((r + 1) >> 1, 63)] - N/2)``
   * - 0
     - ``clamp(s1[r >> 1] + s1[min((r + 1) >> 1, 127)] - N/2)``

``s2`` and ``s1`` are the seams found at levels 2 and 1 of the same frame.
Because a seam moves by at most one column per row, ``start`` also moves by
``d = start[r] - start[r-1]``, which is -1, 0 or +1.

Below 64 lanes the level-2 corridor follows the previous seam whenever it is
valid, whatever the weight, so a seam that moves by more than about
``(64 - N) / 2`` level-2 columns between frames is found only within the
corridor. A history clear recentres the corridor on column 32.

Row cost. ``cost[r][i] = Cl[r][c]``, plus at level 2 the temporal penalty
``weight * |c - p[r]|`` while ``p`` is valid. ``weight`` is the frame's copy
of ``CONTROL.weight``. The penalty is zero while no valid ``p`` exists: after
an engine reset, and for the first frame whose first beat consumed a pending
``history_clear``. ``p`` becomes valid, and equal to the frame's ``s2``, when
the level-2 trace of a frame is complete.

Row update. Row 0 takes ``acc[0][i] = cost[0][i]``. Each later row takes

::

    acc[r][i] = min(65535, cost[r][i] + min(left, centre, right))

where ``left``, ``centre`` and ``right`` are the accumulators of columns
``c - 1``, ``c`` and ``c + 1`` in row ``r - 1``. A neighbour that lies outside
the previous row's corridor, ``start[r-1]`` to ``start[r-1] + N - 1``, takes
no part in the minimum. At least one of the three always lies inside. On equal
values the centre wins, then the left, then the right. The lane writes the
direction of the winner as a 2-bit backpointer: 0 left, 1 centre, 2 right.
Row 0 writes none.

Final minimum and trace. The trace starts at the lane of the lowest
``acc[R-1][i]``, the lowest ``i`` on equal values, so ``s[R-1] = start[R-1]
+ i``. For ``r`` from ``R - 1`` down to 1, the backpointer of that lane gives
``s[r-1] = s[r] + bp - 1``, and the lane of row ``r - 1`` is ``s[r-1] -
start[r-1]``.

The search runs level 2, then level 1, then level 0. The level-0 seam is the
block's output, sent from row 255 to row 0.

Frame schedule
--------------

The block paces its source. It sends a frame request when it can take a
frame: once after each engine reset, with the restart flag, and once after the
last seam word of each frame has been accepted. Until then the backpointers,
the corridor starts and the seams of levels 1 and 2 are still in use. The
search fields of the register file are copied when the first beat of a frame
is accepted, so a write takes effect from the next frame.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - phase after the last ingest beat
     - cycles at ``LANES = 64``
   * - pyramid flush and last bank writes
     - 64
   * - level 2 rows, final minimum, trace
     - 72 + 8 + 68
   * - level 1 rows, final minimum, trace
     - 136 + 8 + 132
   * - level 0 returns (DMA first-beat latency ``D``)
     - D + 2,048
   * - last level-0 update, final minimum, trace with seam output
     - 8 + 8 + 260
   * - total
     - 2,812 + D

The specification bounds the time from the last ingest beat to the last seam
word accepted at 4,000 cycles, with the DMA returning at full rate. That
leaves about 1,100 cycles for ``D``. The testbench's DMA model answers with
``D = 64``. A frame then takes about 8,192 + 2,876 cycles, 13.8 us. The
workload run of the testbench measures 2,830 cycles from the last ingest beat
to the last seam word (signoff-02).

Level-2 and level-1 rows are read from the banks at one row per cycle. For
level 0 the block sends one corridor request per row, rows 0 to 255 in order,
as fast as ``req_tready`` allows, and updates each row once its
``LANES / 8`` beats are in.

Resets
------

Each reset port is sampled by a register at the port, and that register
clears every register behind it synchronously at the next edge. The registers
that drive the ready and valid outputs of the interfaces behind it also take
the port itself, so they clear on the edge that first samples it low, one edge
ahead of the rest. A reset must stay low for at least 2 cycles. From the second edge at which a reset is
sampled low until the second edge after it is sampled high, the ready and
valid outputs of the interfaces behind it are low, so no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the ingress, cost, pyramid, bank write queue, lane array,
       backtrack and sequencer, the status counters and the previous
       level-2 seam's validity, and abandons the frame in progress. The
       chain keeps forwarding, and the register file keeps its values. A
       frame whose first beat was transferred before the reset may still
       consume a pending ``history_clear``. After the reset the block sends a
       frame request with the restart flag and drops every pixel beat until a
       beat with ``pix_tuser`` 3. SRAM contents are not cleared and are never
       read before they are written.
   * - ``cfg_rst_n`` alone
     - Clears the chain unit and the register file (``weight`` 0, no pending
       ``history_clear``, ``cost`` 0xFF, ``ignored_write`` 0). A packet in
       progress is lost, and the unit discards words until one with ``sop``
       set. The engine keeps running, and its next frame copies the reset
       values.
   * - both
     - Both of the above. The order in which they end is free.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module (instance)
     - function
   * - ``sfe_pixel_in`` (``u_pixel_in``)
     - skid buffer on the pixel stream, phase check, row framing and row
       completion, dropped and framing counters
   * - ``sfe_cost`` (``u_cost``)
     - the eight costs of a beat, one register stage
   * - ``sfe_pyramid`` (``u_pyramid``)
     - horizontal and vertical passes for levels 1 and 2, line buffers
       ``u_line0``, ``u_line1`` and ``u_line2``, bank words of 16 pixels
   * - ``sfe_bank_store`` (``u_bank_store``)
     - banks ``u_bank0`` to ``u_bank4``, write queue, row read of 640 bits,
       rotation and byte shift to the lanes
   * - ``sfe_lane_array``, ``sfe_lane`` (``u_lane_array``)
     - ``LANES`` lanes of the row update, temporal penalty, corridor row
       assembly at level 0, backpointer rows
   * - ``sfe_backtrack`` (``u_backtrack``)
     - backpointer memory ``u_backptr``, final minimum, trace, corridor
       starts, corridor requests, seam output
   * - ``sfe_start_gen`` (in ``u_backtrack`` and ``u_lane_array``)
     - corridor starts from the coarser seam, one for the requests and the
       trace, one for the level-0 rows as they return
   * - ``sfe_stream_out`` (in ``u_backtrack``)
     - the two-entry queues and output registers of ``req_`` and ``seam_``
   * - ``sfe_chain`` (``u_chain``)
     - chain decode and forwarding, register file
   * - ``sfe_frame_ctrl`` (``u_frame_ctrl``)
     - frame phases, level order, frame requests, per-frame copy,
       clock-gate enables
   * - ``sfe_sram_256x128``, ``sfe_sram_64x64_2p``, ``sfe_clock_gate``
     - wrappers, the only modules that name kit cells or macros; the macro
       inside each SRAM wrapper is ``u_ram``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - instances
     - macro
     - contents
   * - ``u_bank0`` to ``u_bank4``
     - ``fakeram_256x128``
     - levels 1 and 2, 16 pixels a word, pixel ``k`` of a word in bits
       ``8k+7:8k``. Word ``w`` of level-1 row ``r`` has linear index ``L = 8r
       + w``, word ``w`` of level-2 row ``r`` has ``L = 1024 + 4r + w``. Bank
       ``L mod 5``, address ``L div 5``.
   * - ``u_backptr``
     - ``fakeram_256x128``
     - backpointers of the level being searched, row ``r`` at address ``r``,
       lane ``i`` in bits ``2i+1:2i``
   * - ``u_line0``, ``u_line1``
     - ``fakeregfile_64x64``
     - during ingest, level-1 horizontal rows for the vertical pass, 8 pixels
       a word. From the level-1 trace to the frame's last seam word, the
       level-1 seam, in both: row ``r`` in bits ``8(r mod 8)+7 : 8(r mod
       8)`` of address ``r div 8``
   * - ``u_line2``
     - ``fakeregfile_64x64``
     - during ingest, level-2 horizontal rows at addresses 0 to 31. The
       level-2 seam at addresses 56 to 63, packed as above, kept from the
       level-2 trace of one frame to the level-2 search of the next, where it
       is the previous seam ``p``

Any five consecutive words lie in five different banks, so a corridor of up to
64 pixels at level 1 is one read of all five banks, 640 bits. The realignment
is a rotation by ``L mod 5`` and a byte shift of ``start mod 16``, both in
registered stages ahead of the lanes and outside the row-update loop. The
banks are single-port, written only during ingest and read only after it.

The two-port line buffers are used by the pyramid during ingest and by the
search after it, and neither reads and writes one address in the same cycle.

Each SRAM clock pin has a clock gate of its own in the wrapper (Clock tree).
It passes the clock edge only in a cycle in which the port is accessed: a
256x128 macro when ``ce`` is high, a line buffer's read clock when ``rd_en``
is high and its write clock when ``wr_en`` is high. In any other cycle the
macro would ignore its inputs and hold its output, so the gate changes no
result: the read data stays as the last read left it, as before. In the
release-1.0 workload a bank's ``ce`` is high in 4.1% of the cycles,
``u_backptr``'s in 8.1%, and the line buffers read in 37, 37 and 19% and write
in 20, 20 and 10% of them (power-01). An access in the cycle after an idle
one gets its edge, because the gate's latch takes the enable in the low phase
before that edge.
The kit's model of ``fakeregfile_64x64`` has the wrong ports, so the project
has its own, written from the macro's LEF and Liberty.

Verification plan
-----------------

The reference model (``model/``) implements this document bit for bit and
writes the expected seams of the test cases in ``tests/cases/``. The
self-checking testbench (``tb/``) drives the block through a DMA model, which
answers a corridor request with its first beat 64 cycles later and then at
full rate, and a blender model on ``seam_``, and compares every seam with the
model.

Size and lane count
-------------------

The first synthesis of the whole RTL (place-01, 64 lanes, SS libraries,
registers kept) counted 50,973 cells, of which 8,309 are registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - plan
     - area (um2, SRAMs included)
   * - ``u_lane_array``
     - 23,618
     - about 24,000
     - 3,146
   * - ``u_bank_store``
     - 11,287
     -
     - 8,450
   * - ``u_pyramid``
     - 6,667
     -
     - 1,676
   * - ``u_backtrack``
     - 6,093
     -
     - 2,147
   * - ``u_pixel_in``
     - 1,752
     -
     - 250
   * - ``u_chain``
     - 762
     -
     - 107
   * - ``u_cost``
     - 616
     -
     - 75
   * - ``u_frame_ctrl``
     - 154
     -
     - 19
   * - top and the lane clock gate
     - 24
     -
     - 5
   * - total
     - 50,973
     - 50,000
     - 15,875

The lane count was to be set between 48 and 64 to come nearest 50,000 cells.
At 64 lanes the count is 2% above the plan, and 48 lanes would take about
6,000 cells off the lane array and 1,300 off the bank store, 14% below. So
``LANES`` stays at 64, the planned size stays at 50,000 cells, and the seam
budget of 4,000 cycles is met with the full corridor. Hold and tree buffers
are added later and are not in this count.

The locked limits plan 100,000 cells with a size ratio of 1.0, so the size
check bars a synthesized netlist over 100,000 cells. That ceiling is twice the
estimate on purpose, because synthesis settings alone move the count by about
half.

The 900 MHz grade
-----------------

Release 2.0 is the same block closed at a 1.111 ns period, for a chip that
runs the pixel clock at 900 MHz and places the same four-copy column. It has
release 1.3's function, outline, pins, layers, SRAMs and ``LANES = 64``, so
either part drops into the column. Release 1.3 stays the 800 MHz part. The
main flow builds the grade from the sources, and the same layout is signed
off against both parts' limits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 800 MHz part (releases 1.0 to 1.3)
     - 900 MHz grade (release 2.0)
   * - configuration
     - ``signoff/ningaui_sfe.toml``, ``design.json``
     - ``signoff/ningaui_sfe_900.toml``, ``design_900.json``
   * - ``clk`` in ``func``, in ``shift``
     - 1.25 ns, 10 ns
     - 1.111 ns, 10 ns
   * - uncertainty, derates, corners
     - 40 ps setup, 10 ps hold, 5%, setup at SS, hold at FF and SS
     - the same
   * - port budgets in ``func``
     - ``pix_`` 500, ``cfg_`` 440, ``seam_`` 625, ``req_`` 680 ps
     - the same in ps
   * - power at SS on the workload
     - 38.86 mW (release 1.3)
     - at most 44.0 mW

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` takes the period from ``CLK_PERIOD_PS``, which the
Makefile takes for the flow from the part's design description and each
configuration sets for its own mode ``func`` (1000, 1111 and 1250). The file stops when the variable is missing.
Everything else in it is unchanged, because the wires and flip-flops outside
the block do not get faster: the port budgets stay in ps, counted from the
mean clock arrival at the registers. The time left inside the block for a
port path is the period less the setup uncertainty and the budget:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - interface
     - budget
     - left at 1.25 ns
     - left at 1.111 ns
     - left at 1.000 ns
   * - ``pix_``
     - 500 ps
     - 710 ps
     - 571 ps
     - 460 ps
   * - ``cfg_in_``, ``cfg_out_``, resets, ``scan_``
     - 440 ps
     - 770 ps
     - 631 ps
     - 520 ps
   * - ``seam_``
     - 625 ps
     - 585 ps
     - 446 ps
     - 335 ps
   * - ``req_``
     - 680 ps
     - 530 ps
     - 391 ps
     - 280 ps

An output has that time for clock-to-output, the port buffer and the wire to
the pin, and an input for the wire, the port buffer and the skid register's
setup. The port registers stay on the balanced tree next to their pins. An
early leaf for them would give an output more time at SS, but sign-off holds
port registers within 5% of the period or 30 ps of the mean at every corner,
and with a minimum output delay of 0 a lead of more than about 40 ps at SS
fails output hold at FF. ``constraints/shift.sdc`` is unchanged.

Placement with the tree's leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and placement time the design with ideal clocks, but the tree taps
the SRAM clock pins and the clock gates ahead of the registers. An SRAM's
read data then leaves early, and the enables of its gate and of every
register gate must settle earlier. Placement therefore sets these leads as
ideal latencies (``set_planned_latencies`` in ``flow/setup.tcl``), taken
from release 1.3's routed tree at SS against its register mean of 255.7 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - clock pins
     - release 1.3 at SS
     - lead set
   * - bank and backpointer SRAMs (``u_bank0`` to ``u_bank4``, ``u_backptr``)
     - 182 to 196 ps
     - 65 ps
   * - line-buffer SRAMs, both ports
     - 170 to 175 ps
     - 83 ps
   * - the gates of the bank and backpointer SRAMs
     - 136 to 145 ps
     - 115 ps
   * - the gates of the line buffers
     - 123 to 130 ps
     - 130 ps
   * - the lane array's gate (``u_lane_clock_gate``)
     - 105.5 ps
     - 150 ps
   * - the register gates that synthesis infers
     - 217 to 230 ps
     - 32 ps

A latency set on a gate's clock pin would reach the registers behind it, so
every register clock pin gets a latency of 0 of its own, after the placement
stage has swapped each flop for its scan flop. Set before the swap, the new
flops took their gate's lead instead (``runs/place-900.rst``, trial P1). Routing starts only from a placement with a
setup slack of at least 0 ps at SS with these leads in, because release 1.0
lost 14 to 42 ps between placement and route.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.25 ns the routed block had 36.5 ps of setup slack, so the grade needs
about 103 ps more on its worst paths. Release 1.3's RTL synthesized at 1.25
ns and placed at 1.111 ns misses by 24.5 ps, on 31 input paths of the pixel
ingress (``pix_tvalid`` to the skid buffer's load enables), with the lane
array at +37.6 ps. Synthesized at the grade's period, the same RTL places at
+54.5 ps, which leaves the row-update loop as the worst path of the
block. That path runs from a lane's accumulator through the three
comparisons of the neighbour minimum, the window and realignment selects and
the 16-bit addition of the row cost to the saturated accumulator of a lane
two columns over. Synthesis built the addition as a ripple of full adders
and majority gates: about 350 ps of the path's 981 ps.

The loop stays one cycle, since level-1 rows stream at one per cycle, and
skew cannot help it: with no corridor move the centre neighbour launches and
captures at one register, and lane paths run both ways. The addition in
``sfe_lane`` is therefore written as a parallel-prefix adder. Bit
generate and propagate terms pass four levels of the recursive dot operator
(the Sklansky form), whose structure is that of *Appendix A, VHDL Module
Description Code*, sections A.1.3 (Adder/Subtractor) and A.1.4 (Dot
Procedure). Each sum bit is its propagate term against the group carry below
it, and the saturation takes the top group carry, so neither waits for a
full sum. The registers of the lane are unchanged, so the equivalence check
against the folded RTL covers the edit. With it the design placed at
+88.3 ps and routed at +35.8 ps by the flow's timer, where the ripple gave
+54.5 ps and +20.3 ps, and sign-off's timing read +52.6 ps against +30.1 ps
(``runs/place-900.rst``, ``runs/route-900.rst``). A placed figure moves by
tens of picoseconds with small changes elsewhere: the notch bands below
took the same netlist's placed slack to +46.5 ps while its routed slack rose
to +40.4 ps, so the edit is judged on the routed and signed-off figures. Comparisons written as a tree of
greater and equal terms were tried next. They placed 35 ps worse with 3,554
more cells, because synthesis rebuilt the tree with more and slower cells than
its own comparator, and were not kept.

The first routed layout with the adder missed two comparisons with release
1.3's views. Its abstract had M2 wiring 1.866 um from the notch, where release
1.3 keeps 2.164 um, so the floorplan now blocks each signal layer from M2 to
M7 in a band around the notch as wide as release 1.3's clearance on that
layer, plus 0.05 um. And its tree, tighter than release 1.3's at the same
mean, brought the views' longest falling tree path at SS 10.9 ps earlier,
so the ECO stage sets the register mean 2 ps above release 1.3's.

No register stage was added. The chain's three-cycle forwarding and the
configuration copy three cycles after a frame's first beat, which the
testbench counts, are unchanged, and the seam latency is that of release 1.3.
No useful skew is used: the tree is balanced, and the ECO stage trims it to
release 1.3's register mean and SRAM pin arrivals. Threshold voltage follows
synthesis and repair, which mix LVT, RVT and SLVT cells with the SLVT share
held to 32% by ``make check-vt``.

Power
~~~~~

Of release 1.3's 38.86 mW at SS on the workload, 28.5 mW is the SRAMs' stated
power, which does not depend on the clock. The other 10.36 mW scales with
the clock to 11.66 mW, and lower thresholds and larger drives may add a third
to that, so the grade's bar is 44.0 mW. Sign-off takes the activity from the
bench at the period of the configuration's design description, so
``design_900.json`` gives 1.111 ns.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 are rebuilt from their release commits by ``make
release-rebuild RELEASE=1.0`` (and 1.1, 1.2, 1.3), each with its own flow,
make targets and limits file, in a clone under ``build/releases``. No lock
stands beside such a clone, so sign-off's lock check has nothing to judge
there.

The rectangular derivative
--------------------------

Release 3.0 is the grade laid out in a rectangle, for a chip that places
four copies in an abutted column beside its own camera-receive block, so
its column needs no notch. The derivative has release 2.0's RTL, synthesized
netlist, function, pins on each edge, port budgets, layers and SRAMs. Only
the outline, the floorplan and the pin positions along the edges differ, and
the L stays buildable from the same sources (``make l-digest`` rebuilds it
to release 2.0's filled DEF).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - the L grade (release 2.0)
     - the derivative (release 3.0)
   * - part, build folder
     - ``ningaui_sfe``, ``build/ningaui_sfe``
     - ``ningaui_sfe_rect``, ``build/ningaui_sfe_rect``
   * - configuration, limits
     - ``signoff/ningaui_sfe_900.toml``
     - ``signoff/ningaui_sfe_rect.toml``, die area at most 31,916 um2
   * - outline description
     - ``outline/ningaui_sfe.json``
     - ``outline/ningaui_sfe_rect.json``
   * - outline
     - 238.896 x 149.310 um less the notch
     - 222.048 x 138.780 um
   * - input pin capacitance at SS
     - up to 7.6 fF (``seam_tready``)
     - at most 2 fF, ``clk`` and ``scan_en`` listed
   * - sign-off steps
     - ``make signoff``
     - ``make rect-signoff``

Outline description
~~~~~~~~~~~~~~~~~~~

Each part's outline is a description in ``outline/``: the box, the core
margin, the sizing rule, the notch or none, the pin plan, the notch's
keep-out bands, the input strip and the macro gaps. The floorplan stage and
every check that knows the outline read it (floorplan, utilization,
abstract, GDS notch and abstract comparison), so that no number of an
outline is typed twice. ``PART`` selects the part, and its build folder and
description follow.

Sizing
~~~~~~

Utilization is counted as for the L: standard-cell and macro area over the
core at the start of placement, from the scan-inserted netlist. With ``a``
that area, ``m`` the 1.08 um margin and ``h`` the height, ``(1.6h - 2m)(h -
2m) = a / 0.54`` is solved for ``h``, rounded up to whole rows, and the width
is ``1.6h`` rounded up to the site grid. The grade's netlist gives ``a`` =
7,084.3 + 9,129.1 = 16,213.4 um2, ``h`` = 138.743 um, and so a box of
222.048 by 138.780 um (30,816 um2), which starts placement at 54.0%. The
floorplan stage stops when the description's box is not the one that the
netlist gives, and ``make check-utilization`` holds the layout to it.

Floorplan
~~~~~~~~~

The first candidate keeps what closed the L. The six 256x128 macros stand
upright along the north edge as the pairs (bank0, bank1), (bank2, bank3) and
(bank4, backptr), the west one of each pair mirrored so that both pin edges
face a 14 um channel that opens south. The three line buffers stand in one
column at the west, 5.4 um from ``u_bank0``'s back, and a 4.05 um strip of
rows lies between them and the west pins for the inputs' first buffers. The
area that was the notch is the east end of the core at full height, about
60 um wide east of ``u_backptr``. The placer puts the lane array there and
along the south edge, and the bank store's realignment under the macro row
(``runs/place-rect.rst``).

Placed slack moved by 42 ps between two placements of the same netlist in
the grade, so candidates within 40 ps of each other at placement are decided
at global route by the loop's worst slack, overflow and the congestion map.
Detailed routing starts at a placed slack of at least +36 ps at SS with the
planned clock leads in. The RTL is closed, so SLVT on the loop's cones is the
first repair, then placement and the tree.

Pins
~~~~

The pin plan ``edges`` places release 2.0's pins along the new box with the
same edges, layers, sizes and order. The west pins keep their order and the
spacing within each group of neighbours, and the gaps between groups shrink
by one factor, so that the first and last pins keep their distance from the
corners of the 10.5 um shorter edge. Each group starts on an M4 track of the
same phase as before. The seam pins keep their height on the east edge, and
the chain pins move together to x = 193.932 um, so that each south pin and
its north partner stay at equal x on M5. No other pin is on the south or
north edge.

Every input but ``clk`` drives one buffer that placement moves to the row
nearest its pin and then holds (placed firm, neither resized nor bypassed by
repair), so that the top sees a small and steady load. The west inputs'
buffers stand in the strip, which global placement keeps free until then.

Clock and ECO
~~~~~~~~~~~~~

The clock tree is built as in the L, with the SRAM clock pins tapped ahead of
the registers and the port registers on the balanced tree. The ECO stage
trims the tree to release 2.0's register mean and SRAM pin arrivals, the
grade's own figures, as the L's is trimmed to release 1.3's.

The 64-bit memory derivative
----------------------------

Release 4.0 is the grade for a chip whose memory set has no single-port SRAM
wider than 64 bits. Each 256x128 memory is built from two
``fakeram_256x64`` macros (16.72 by 42 um, with the pins per bit and timing
arcs of the 256x128), and the part takes the L's place in that chip's
column with release 2.0's outline and pins. The logical memories, the bank
interleaving, the 640-bit read, every register and the function stay as
they are, and the line buffers stay ``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - the L grade (release 2.0)
     - the memory derivative (release 4.0)
   * - part, build folder
     - ``ningaui_sfe``, ``build/ningaui_sfe``
     - ``ningaui_sfe_ram64``, ``build/ningaui_sfe_ram64``
   * - design description, configuration
     - ``design_900.json``, ``signoff/ningaui_sfe_900.toml``
     - ``design_ram64.json``, ``signoff/ningaui_sfe_ram64.toml``
   * - SRAMs
     - six ``fakeram_256x128``, three ``fakeregfile_64x64``
     - twelve ``fakeram_256x64``, three ``fakeregfile_64x64``, 9,129.1 um2
       in both
   * - SRAM clock pins
     - 12
     - 18
   * - power for power and IR drop
     - 4.0 mW per 256x128, 1.5 mW per 64x64
     - 2.0 mW per 256x64, 1.5 mW per 64x64, 28.5 mW in both
   * - input pin capacitance at SS
     - up to 7.6 fF (``seam_tready``)
     - at most 2 fF, ``clk`` and ``scan_en`` listed
   * - sign-off steps
     - ``make signoff``
     - ``make ram64-signoff``

Memories
~~~~~~~~

``sfe_sram_256x128`` keeps its ports and its behaviour. The derivative's
body, ``rtl/ram64/sfe_sram_256x128.sv``, which only ``design_ram64.json``
lists, holds ``u_ram_low`` for data bits 63 to 0 and ``u_ram_high`` for bits
127 to 64 behind one clock gate, with address, chip enable and write enable
shared, so both halves read and write together. No bank has a write mask.
The grade's body is unchanged, so the L's and the rectangle's netlists do
not move. Each part's description names its macro set: for each role (bank,
line) the wrapper, its instances in the top, the kit master, its model, the
macro instances inside the wrapper, their size and clock pins. Synthesis,
the flow's stages, the views, the GDS merge, the pictures and every check
that names a macro read it from there.

Floorplan
~~~~~~~~~

The outline, pins, notch keep-out and notch clearance bands are the L's. A
4.05 um strip of rows along the west edge holds each west input's first
buffer, and in the L that width is not free: release 2.0's bank row leaves
9.0 um for the chain column below the notch, and the floorplan stage stops
at less than 8 um. The strip's width comes out of the three bank channels,
which narrow from 14.0 to 12.6 um, so the chain column is 9.148 um wide.

Two arrangements were placed and globally routed (``runs/place-ram64.rst``).
In the first (``stacked``), each bank's halves stand in the column of its
256x128, the low half south. In the second (``rows``), which was chosen, the
six high halves stand in a 42 um row along the north edge of the west leg
from the strip on, above the line buffers, and the six low halves in a row
along the south edge east of the line buffers, turned (R180 and MX) so that
their read data pins face the lane array between the rows. Every macro pin
lies within 42 um of the lanes, the 640-bit read reaches them from both
sides, and the chain's column stays free from south to north. The pairs keep
their order, (bank0, bank1), (bank2, bank3) and (bank4, backptr), with both
pin edges of a pair facing its channel in each row.

Clock
~~~~~

All 18 SRAM clock pins hang on the register tree ahead of the registers, as
in release 2.0. A bank's two halves share the gate of their wrapper, which
stands midway between their clock pins, so that the address and data
registers see one clock arrival at both. The ECO stage trims the tree to
release 2.0's register mean and SRAM table, each half taking its 256x128's
arrival (``flow/sram_reference.py``), and, since it only adds delay, leaves a
pin that arrives later as it is.

Verification
~~~~~~~~~~~~

The locked testbench runs on the derivative's RTL and netlists through
sign-off. The bench makefile is locked and reads the grade's description, so
the project's own bench runs are called on the derivative's sources and
models with make's command-line settings, and each build is first checked to
hold both halves of every bank. The derivative's wrapper is proved equal to
the grade's with both macro models in, and its placed netlist equal to its
own sources.


The 1 GHz grade
---------------

Release 5.0 is the grade closed at a 1.000 ns period, for a chip that runs
the pixel clock at 1 GHz. It keeps release 2.0's function, registers at the
pins, SRAMs, L outline and pins, port budgets, layers and power budget, and
only the functional clock is faster. It is a part of its own, so that the
L, the rectangle and the memory derivative stay buildable on main at their
releases' filled DEF digests.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - the L grade (release 2.0)
     - the 1 GHz grade (release 5.0)
   * - part, build folder
     - ``ningaui_sfe``, ``build/ningaui_sfe``
     - ``ningaui_sfe_1000``, ``build/ningaui_sfe_1000``
   * - design description, configuration
     - ``design_900.json``, ``signoff/ningaui_sfe_900.toml``
     - ``design_1000.json``, ``signoff/ningaui_sfe_1000.toml``
   * - ``clk`` in ``func``, in ``shift``
     - 1.111 ns, 10 ns
     - 1.000 ns, 10 ns
   * - port budgets left inside the block
     - ``pix_`` 571, ``cfg_`` 631, ``seam_`` 446, ``req_`` 391 ps
     - ``pix_`` 460, ``cfg_`` 520, ``seam_`` 335, ``req_`` 280 ps
   * - input pin capacitance at SS
     - up to 7.6 fF (``seam_tready``)
     - at most 2 fF, ``clk`` and ``scan_en`` listed
   * - power at SS on the workload
     - 39.91 mW
     - at most 44.0 mW
   * - sign-off steps
     - ``make signoff``
     - ``make g1000-signoff``

Settings by part
~~~~~~~~~~~~~~~~

Synthesis and the flow take the period from the first clock of the part's
design description and the threshold-voltage flavours from the ``vt`` list
of its part description, so no setting of the grade enters another part's
synthesis stamp or build folder. The grade names its own design
description, so it is synthesized in its own build folder; the rectangle
shares the L's synthesis because both name ``design_900.json``. All four
parts list LVT, RVT and SLVT, and the flow's repair is barred from any
flavour that a part leaves out.

The grade is synthesized at 1.000 ns. Release 2.0's netlist, synthesized at
1.111 ns, reads -56.9 ps of setup at SS when its routed layout is timed
unchanged at 1.000 ns (``runs/retime-1000.rst``). Synthesized at the
grade's period, the lane's comparisons and adder come out as shallower
logic with more SLVT on the loop, and the grade's placement clears every
unit's gate below without a change of RTL (``runs/place-1000.rst``). The
add-compare-select form of the row update, which would need 128 to 256 more
16-bit adders, is therefore not used.

Floorplan
~~~~~~~~~

The outline, pins, notch keep-out, clearance bands and bank columns are
release 2.0's, with the pins read from its abstract. A 4.05 um strip of
rows along the west edge holds each west input's first buffer, as in the
memory derivative, and its width comes out of the three bank channels
(14.0 to 12.6 um), so the chain column is 9.148 um wide.

Detailed routing starts only when each unit's placed setup slack at SS,
with the planned clock leads in, is at least that unit's largest loss from
placement to sign-off recorded so far: 48 ps for the lane array (the
rectangle's loop), 57 ps for the pixel ingress (release 4.0), 28 ps for the
backtrack and 22 ps for the pyramid. A layout routed below that gate is
recorded as a probe. No register stage goes on a ready or valid input, and
none between the pixel ingress and the cost unit, because the configuration
copy is counted three cycles after a frame's first beat.

Clock
~~~~~

Insertion stays at or below 350 ps at SS at every register, gated branch
and the 12 SRAM clock pins, and the port registers stay on the balanced
tree beside their pins, since port budgets count from the mean arrival.
The ECO stage trims the tree to release 2.0's register mean and SRAM
table, as for the memory derivative. Hold at FF keeps the block's margin
(Repair and ECO).

Floorplan
---------

The outline is a rectangle with its north-east corner removed: the notch is
30% of the width and 35% of the height, and the bounding box is 1.6 times as
wide as it is tall. The notch holds each channel's camera-receive controller
at the top level, so it is a hard blockage of the block for cells, rows, pins
and every metal layer, and the LEF abstract describes the L shape.

The size follows from the scan-inserted netlist. Utilization is standard-cell
and macro area over the L-shaped core at the start of placement, 54%. With
``a`` the cell and macro area, ``m`` the 1.08 um core margin and ``h`` the
height, the L core is ``(1.6h - 2m)(h - 2m) - 0.3 * 0.35 * 1.6 h^2 = a /
0.54``, which is solved for ``h`` and rounded up to whole rows (0.27 um). The
width is ``1.6h`` on the 0.054 um site grid.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - plan estimate
     - frozen outline
   * - standard cells (scan-inserted netlist)
     - 6,300 um2
     - 7,610 um2
   * - macros (six 256x128, three 64x64)
     - 9,129 um2
     - 9,129 um2
   * - L core at 54%
     - 28,600 um2
     - 31,082 um2
   * - bounding box
     - 226 x 141 um
     - 238.896 x 149.310 um
   * - die area of the bounding box
     - 31,900 um2
     - 35,670 um2
   * - notch (width x height)
     - 68 x 49 um
     - 71.658 x 52.380 um, from (167.238, 96.930)
   * - die area of the L
     - 28,600 um2
     - 31,916 um2
   * - west leg width, south leg height
     - 158 um, 92 um
     - 167.238 um, 96.930 um

The scan-inserted cells take 7,610 um2, 0.148 um2 a cell on average, against
the 6,300 um2 (0.126 um2 a cell) of the first estimate (R13), so the outline is
about 13 by 8 um larger than first planned. The
outline was fixed at RTL freeze from the scan-inserted netlist of the frozen
RTL, and the floorplan stage now takes these numbers as they stand.

Release 1.1 replaces hold multiplexers with clock gates, so the cell area
falls while the outline stays the frozen one, and the utilization at the start
of placement drops below the 54% that sized it. The floorplan and utilization
checks therefore hold every layout to the frozen outline instead of a
utilization window. The die box, the core margin and the notch must match the
frozen values to the database unit (1 nm), and the L core must be 31,082.256
um2 within 0.001 um2. Utilization is reported at the start and end of
placement, and a check fails on it only when it cannot be computed or is
above 100%.

From release 1.1 the top sees the same abstract. The floorplan places every
pin where release 1.0 placed it, reading the pins' layers and shapes from
that release's abstract (``views/release-1.0``); left to the pin placer, the
gated netlist moved 209 of the 286 pins. Cells keep 1.62 um (six rows) from
the notch instead of the 1.08 um core margin, so that the abstract's implant
obstructions, which follow the threshold flavour of the cells by the notch,
come no nearer the notch than in release 1.0 (LVT cells had come 0.4 um
nearer). ``make compare-abstract`` holds the size, notch, pins and
obstructions to that release's.

The three line buffers (8.36 by 28 um) stand in one column against the west
edge, by the pixel pins, with their pins facing east into open core. The six
256x128 macros (16.72 by 84 um) stand upright along the north edge of the west
leg as three facing pairs, (``u_bank0``, ``u_bank1``), (``u_bank2``,
``u_bank3``) and (``u_bank4``, ``u_backptr``), starting 5.4 um east of the
column, so that the top line buffer faces the back of ``u_bank0`` across a gap
that opens south. The west macro of each pair is mirrored, so both pin edges
face a 14 um channel, which opens south onto the logic and holds the pair's
read, write and address registers. The lane array lies below the bank
channels, so the 640-bit bus runs straight down. The chain's south and north
pins lie at equal x in the 9 um strip between ``u_backptr`` and the notch, so
copies connect by abutment.

The line buffers first stood side by side along the south edge, each with a
14 um channel of its own. The placer filled the channels with the buffers'
multiplexers, and the select and data nets that those cells share could
cross the macros only on M6, because the macros block M1 to M4 and M5 and M7
run north to south; 28 gcell edges there overflowed at global routing
(route-03). Line buffers turned so that their pins face north were tried as
well, and left 2,342 router violations, because the pins then lie 0.096 um
apart along an edge that the M4 end-of-line rules of their vias cannot
reach. The pixel pins now lie behind the column and cross it on M6. Every other pin is on the west edge (pixel and request streams,
clock, resets, scan) or the east edge below the notch (seam output), because
the rest of the south edge faces the copy below.

Power grid
----------

M1 and M2 rails follow the rows. Straps run on M5 and M6 at 5.4 um, M7 at
10.8 um, and M8 and M9 at 10.8 um, 1.6 um wide. The block's supply pins are
the M9 straps over the L. The SRAMs' supply pins run along M4 and meet macro
grids of their own. Over the six 256x128 macros, M5 straps cross them every
1.8 um. The three line buffers stand in one column at the west edge, only
8.4 um wide, and draw their power through the few core straps there, so their
grid has M5 straps every 0.9 um and M7 straps of its own every 2.7 um
(route-03). The static drop is held to 3% per rail with 4 mW for each
256x128 and 1.5 mW for each 64x64 macro, fed from the M9 pins. These macro
powers are estimates, since the SRAM views carry no power.

Clock tree
----------

``clk`` enters on the west edge and drives one tree of ``BUFx12f``, ``BUFx8``
and ``BUFx4`` cells, built with a 25 ps skew bound, sinks clustered by 32 and
clock wires estimated on M5, and beside it a spine of its own for the SRAM
gates (below). The insertion delay must stay within 350 ps at SS, gated branches and
SRAM clock pins included, so that the top can balance four copies. Release
1.1 adds clock gates (below) and keeps the top's view of the clock: at each
corner the mean insertion delay at the register clock pins, and ``clk``'s
minimum and maximum clock-tree-path values in the Liberty views, stay within
10 ps of release 1.0's (SS: registers 196 to 273 ps; views 129 to 149 ps and
240 to 259 ps).
The 900 MHz grade keeps release 1.3's view in the same way: the ECO stage
trims its tree to release 1.3's register mean and SRAM pin arrivals
(``views/release-1.3``), ``make check-insertion`` holds the mean and every
SRAM clock pin within 10 ps of them at each corner, and ``make
compare-liberty`` holds the views' clock tree paths within 10 ps.

Every clock gate is the kit's integrated gate: ``ICGx2`` in the RTL and in
synthesis, sized by the layout, except that the SRAM gates are fixed at
``ICGx5`` (below). Its latch takes the enable while ``clk`` is low, and
its test pin is driven by ``scan_en``, so that in mode ``shift`` every gate is
open and every flip-flop shifts on every edge. In mode ``func`` ``scan_en`` is
held at 0 and the enable alone opens the gate. The enable must settle before
the gate's clock pin rises. For a register gate that pin comes one gate delay
(40 to 65 ps at SS, more for a gate with a wide fan-out) ahead of its
registers; for an SRAM gate it comes the gate's delay into the macro pin
(about 70 ps for an ``ICGx5`` at SS) ahead of that pin, which itself leads the
registers by about 60 ps. So an SRAM gate's enable has up to 130 ps less than
the macro's own enable pin, and the ideal clocks of synthesis and placement
do not show it. Sign-off times every gate's setup and hold on the built tree,
at every corner and in both modes.

The gates were chosen from the release-1.0 power report (power-01). The
nine SRAMs' views took 27.06 mW, 25.8 mW of it on their twelve clock pins
(1.345 pJ on each rising and falling edge, 2.15 mW a pin at 800 MHz), while
the ports are accessed in 4 to 37% of the workload's cycles; with the gates
the pins keep about 3.7 mW, a saving of about 22 mW that rests on the views'
flat energy and is an estimate. The 5,700 registers outside the lane array
took every edge while most of their enables are high in under 12% of the
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - gate
     - enable
     - tap in the tree
     - place
   * - ``u_lane_clock_gate`` (one, from release 1.0), lane array registers
     - from the flush to the end of level 0, and during reset
     - a sink of the tree; the tree builder balances the branch behind it
       against the free registers
     - among the lane array's registers, by the placer
   * - one for each SRAM clock pin, twelve, ``ICGx5`` kept at that size:
       ``u_clock_gate`` in each
       ``sfe_sram_256x128`` (``u_bank0`` to ``u_bank4``, ``u_backptr``),
       ``u_read_clock_gate`` and ``u_write_clock_gate`` in each
       ``sfe_sram_64x64_2p`` (``u_line0`` to ``u_line2``)
     - the port's access in this cycle: ``ce`` for a 256x128 (read or
       write), ``rd_en`` for a line buffer's read clock, ``wr_en`` for its
       write clock
     - off the register tree: a root buffer of its own beside the tree's
       root, and from it one ``BUFx8`` by the banks and one by the line
       buffers, each driving its six gates; the ECO stage then puts delay
       buffers in front of each macro's gates, so that its pin arrives when
       release 1.0's did (line buffers 12 ps later, below); both gates of a
       line buffer share one net and its delays, so that its read and write
       clocks keep in step, and the gate drives its pin with no buffer
       between
     - moved beside the macro's clock pin by the clock-tree stage, before the
       tree is built
   * - register gates inferred by synthesis, one for each enable that at
       least 8 register bits share: in ``u_bank_store``, ``u_pyramid``,
       ``u_backtrack`` (with its ``sfe_start_gen`` and ``sfe_stream_out``),
       ``u_chain`` and, behind the lane gate, ``u_lane_array``
     - the registers' own load condition in the RTL, their synchronous reset
       included, so the gate is open in every cycle in which one of its
       registers may change; the register then loads on every edge that it
       gets and loses its hold multiplexer
     - a sink of the tree; the tree builder balances each branch behind a
       gate against the free registers, the lane array's gates behind the
       lane gate too
     - among its registers, by the placer

Synthesis ties the test pin of the gates that it infers low; the placement
stage puts every gate's test pin on ``scan_en``, and the ECO stage stops if a
gate's test pin is on any other net. The lane registers sit behind two gates
in series, the lane gate and their own. The tree builder balances these
branches too, and ``make check-insertion`` reports the mean insertion at the
registers behind no, one and two gates, at every corner and in both modes,
and fails if the mean over all registers moves more than 10 ps from release
1.0's (``views/release-1.0/insertion.tsv``).

Not gated: ``u_pixel_in`` and ``u_cost``, whose enables are high in 93% of the
workload's cycles (the pixel stream's beats), ``u_frame_ctrl`` and the top (33
and 2 bits), and sets of under 8 bits, which would not pay for a gate. An
enable that synthesis finds late keeps its multiplexer.

The SRAM inputs need 50 ps of hold, 55 ps with the 10% derate of their
typical-only views, against about 35 ps of clock-to-output from a channel
register at FF. Each SRAM clock pin therefore arrives ahead of the
registers as in release 1.0 (55 to 62 ps for the 256x128 macros and 87 ps
for the line buffers at SS, ``views/release-1.0/sram_clock.tsv``), and its
gate's clock pin one gate delay earlier still. That
covers most of the hold with few delay cells, and setup into the SRAMs has
the rest of the cycle. An ``ICGx2`` would take 76 to 118 ps into the macro's
25 fF clock pin at SS, with a slew near the macro's 227 ps limit, and a
resize by repair would move the lead by tens of picoseconds; so the SRAM
gates are fixed at ``ICGx5`` (about 70 ps) and kept from repair, and the lead
is chosen for that size. The lead is taken against the mean of all registers;
the hold into each SRAM input is checked at every corner by sign-off, and the
clock-tree stage reports the delay cells in front of each macro
(``cts_sram.rpt``). The SRAM pins set the minimum clock-tree path of the
timing views, so a change of the gate's delay against the tree's across the
corners shows there; ``make compare-liberty`` checks it against release 1.0
at each corner.

The SRAM gates were first tapped up the register tree, as release 1.0's
SRAM buffers were, but the long wires from the gates at the macros to nodes
high in the tree slowed the trunk, and the registers' mean moved 11 to 15 ps
either way with the taps chosen. With the spine, the register tree is built
for registers and register gates alone. Its latency on extracted wires
still differs from the placement estimates by up to 20 ps, so the ECO
stage trims the routed clock to release 1.0's figures (``flow/latency.tcl``):
delay buffers between the clock port and the tree's root for the register
mean, and in front of each macro's SRAM gates for its pins, chosen on
estimates, routed in place, and then given the threshold flavour that
brings each figure nearest its target on the extraction. Two offsets are
set. This tree is tighter than release 1.0's, so at the same mean its latest
register comes 10 ps earlier; the mean is set 5.5 ps above the release's, so
that the mean and the views' longest tree path both stay within 10 ps. A line
buffer's path, mostly its ``ICGx5``, scales from SS to FF by 0.57 of its SS
delay against 0.64 for release 1.0's buffered tree path, so at the release's
SS arrival its pins come 13 ps early at FF; they are set 12 ps later at SS,
which keeps the views' shortest rising path within 10 ps at every corner.
The shortest falling path at FF, through the same gates, stays about 14 ps
earlier than release 1.0's (route-04).

Boundary gates
--------------

Synthesis builds many two-level AND-OR gates from a larger cell with two
inputs joined, because an ``AO32x1`` with A2 and A3 on one net is smaller in
this library than an ``AO22x1``, and it builds every register enable as an
AND-OR of the enable and its complement, since the library has no
multiplexer. On a port's path both inputs of such a gate then switch
together. The gate's Liberty arcs, which the sign-off timer and the block's
timing views use, describe one input switching alone, while a timer that
models inputs switching together read 36 pixel and chain input arcs 5 to
18 ps slower at SS (signoff-04). The views would then be right only for a top
that times like sign-off.

The placement, clock-tree and routing stages therefore rebuild every gate on
a path between a port and its first or last register that takes a signal of
the path twice (``flow/boundary_gates.tcl``). A net on two inputs of one
term is taken once, by a smaller cell; a net shared by two terms is factored
out into a second cell; and a signal that reaches two inputs through buffers
or an inverter is split into two levels of NAND (or NOR) gates, so that each
gate takes it once. The ECO stage stops if its repair leaves such a gate.
Equivalence of the placed netlist with the RTL covers the rebuild.

Repair and ECO
--------------

Placement, the clock tree and routing each repair timing on their own
estimates, and routing ends with global routes without overflow and a
detailed route. The ECO stage first trims the clock latency to the reference
release's (release 1.3's for the grade, Clock tree) and routes its delay buffers in place, and then repairs the last
setup, hold, slew and capacitance violations on extracted parasitics, routes the changed nets in
place, and saves a checkpoint of its own, from which fill, the GDS and the
views are written. A later metal-only or functional ECO starts from that
checkpoint. The stage reads the constraints on extracted wires, because the
port budgets take their reference register from the clock arrivals at the
time they are read; read before extraction, an input hold path read 24.1 ps
in the flow and 9.4 ps at sign-off.

The block keeps a hold margin of 6 ps at FF at sign-off, in both modes, for
flat timing at the chip. The top times the block's netlist with its own
parasitics and its own clock edge at ``clk``. Its timer can read hold inside the
block differently from sign-off by as much as the flow's timer does, and the
slower edge adds its share. Both were measured on two layouts with
``scripts/hold_correlation.tcl`` (``make hold-correlation``) against the
fast-corner parasitics of a sign-off run of each:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - commit 598f3d1
     - commit 6993671 (signoff-05)
   * - the flow's timer against sign-off at FF, on endpoints within 20 ps
     - 2.65 ps better
     - 3.12 ps better
   * - the clock pin driven by an ``HB1xp67`` (a 42 to 44 ps edge) in place of
       the constraints' ``BUFx2`` (17 ps)
     - 2.18 ps worse
     - 0.75 ps worse

The larger figures add up to 5.30 ps, which is rounded up to 6 ps. Clock
reconvergence pessimism removal takes the top's clock path out of every path
inside the block, so the top's tree moves the block's hold only through the
edge rate at its clock pin. ``make check-hold-margin`` holds each part's
sign-off run to the 6 ps. The ECO stage repairs hold on extracted wires in its
own timer to 10 ps, the 6 ps and the 3.12 ps by which that timer can read
better than sign-off, rounded up. The clock tree and routing stages repair
hold to 10 ps on their own estimates.

Spare cells
~~~~~~~~~~~

The block holds groups of spare cells across the whole L core, so that a
later change can be made in metal alone. The placement stage places them with
``place_spare_groups`` (``flow/spares.tcl``) after detailed placement, on
sites that are still free, and their tie nets and test pins are routed with
every other net. Every group holds the cells below, at the design's usual
drive strengths and RVT, 3.03 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - connection
   * - ``SDFHx1``
     - 4
     - scan flops on no chain, with clock, D, SI and SE tied low
   * - ``ICGx2``
     - 1
     - the design's clock gate, with clock and enable tied low and the test
       pin on the net of the nearest ``scan_en`` sink, beside which it stands
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``
     - 2 each
     - inputs tied low
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - inputs tied low
   * - ``AO22x1`` and ``INVx1``
     - 1 each
     - a multiplexer, which the library lacks, with inputs tied low (in use,
       the select drives the inverter and B1, the inverter drives A1, and
       the data go to A2 for a low select and to B2)
   * - ``TIELOx1``
     - 2
     - ``low0`` for the flops and the gate, ``low1`` for the logic

Outputs are left open. Cells are named ``spare_g<N>_<role>``
(``spare_g12_flop0``, ``spare_g12_mux_inv``) and tie nets
``spare_g<N>_low0`` and ``spare_g<N>_low1``, so that the frozen comparison of
an ECO's sign-off can name them by one pattern (``spare*``). The cells and the
tie nets are dont-touch, and the cells are fixed once legal. Because the
gate's test pin is on ``scan_en``, the ECO stage's test-pin check and the
scan-shift check pass every spare gate, and the scan-shift check counts the
spare flops apart from the chains.

Every row site must lie within 25 um of a spare cell, measured from the
centre of the site to the centre of the nearest spare cell. Groups stand by
each pair of SRAM clock gates (at the top of the three bank channels and
beside each line buffer's gates), by the chain's south and north pins in the
strip between ``u_backptr`` and the notch, and on a grid of 8 by 5 points
over the core, 29.59 by 29.43 um apart, whose cell diagonal is twice 22 um.
A grid point that a macro or the notch covers moves to the nearest row, and
one within a third of the pitch of a group already set is dropped. Where a
site would still lie more than 22 um from a group, a group is added at the
farthest such site. The 3 um between the 22 um planned and the 25 um checked
cover a group's own size and its moves in legalization, in which only the new
cells move and every other cell is locked.

A cell may stand only where no other net's M2 runs within two pitches of its
own M2 on the same track or ends that near it on the next track (the flops
and the gate have M2 in their pins and obstructions), and where each of its
pins is crossed by an M2 track that no other net uses within two pitches of
the pin. A cell that fails is tried again at places up to 9.72 um along the
row and 18 rows away, nearest first, and the stage stops if a cell finds
none. The rule was written for release 1.2, whose ECO placed the groups into
release 1.1's routed layout. At the placement stage it meets only the wiring
of the power grid. The gate stands beside the nearest sink of the ``scan_en``
tree and takes its net, so that the route draws its test pin as a short
branch of that net.

``scripts/check_spares.tcl`` reports every group and the farthest row site of
a DEF, and fails on a site beyond 25 um, an incomplete group, an input that
is not on its group's tie cell or a gate whose test pin is off the
``scan_en`` tree. In release 1.2 it ran as ``make check-spares`` on the ECO's
filled DEF, and its fault run ``make check-spares-test`` took out the groups
in the south-west corner, moved one gate's test pin onto its tie net and left
one NAND input open. Both targets stood in ``eco/mask_cost.mk`` (ECO stages),
and the grade's make has no target for the check yet.

Placed on release 1.1's ECO checkpoint for release 1.2 (``make
spares-trial``, ``scripts/spares_trial.tcl``), the groups gave:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - groups
     - 44: 36 on the grid, 6 by SRAM clock gates, 2 by the chain pins
   * - cells and area
     - 880 cells, 133.44 um2, 1.81% of the 7,376 um2 of the other cells
   * - farthest row site
     - 19.60 um, at (60.29, 62.77) under the south edge of ``u_bank1``
   * - leakage at SS
     - 1.38 uW (31 nW a group), against 1.602 mW for the block
   * - a spare clock pin (0.448 fF) on a register clock leaf, at SS
     - 0.19 to 1.07 ps later at the leaf's sinks, 0.60 ps median over 707 leaves

A change in metal uses a spare as follows. A logic input is cut from its tie
net and wired to its signal, and an input that the change does not need stays
tied. A flop's clock is cut from ``low0`` and joined to the nearest clock
leaf (the output of a tree buffer or of a register clock gate), or to its
group's gate, whose clock then joins a leaf and whose enable takes the new
enable. A flop that must shift is cut into the nearest chain: the link from
one flop's QN to the next flop's SI is opened, the spare takes the first on
SI and drives the second from QN, and its SE moves from ``low0`` to the
nearest ``scan_en`` net. The chain is then one flop longer and
its inversion flips, so the chain report that the scan-shift check reads
must be written again.

Tied inputs never switch, so the groups cost only their leakage, and the
gate's test pin adds one load to a ``scan_en`` net, which switches only in
shift. A flop joined to a clock leaf adds its clock pin to that leaf, which
moves the leaf's sinks by the figure above, from the Liberty tables of the
leaf drivers with the pin at the driver. The wire to the spare adds 0.15 to
0.19 fF a micron (M2 to M7 in the kit's RC figures), so a few microns of it
weigh more than the pin. A flop behind a spare gate comes one gate delay (40 to
65 ps at SS) later than its neighbours, so its setup and hold must be timed at
sign-off, while the register mean that ``make check-insertion`` holds moves
by well under 0.1 ps for a few such flops.

RTL freeze
----------

The RTL was frozen once the first whole sign-off run (signoff-01) had passed
every check of the RTL itself (bench, coverage, mutants, equivalence, the
RTL comparison, structure and timing) and called for no RTL change. The
outline was fixed with it, from the scan-inserted netlist at 54%: a bounding
box of 238.896 by 149.310 um (35,670 um2), with the notch from x = 167.238 um
and y = 96.930 um to the north-east corner (71.658 by 52.380 um), which leaves
an L of 31,916 um2. The layout checks hold every build to this outline
(Floorplan). After the freeze a change to the RTL needs a reason from a
report, a review or a failing test, written in its commit. Release 1.1 changed the RTL
once, for the SRAM clock gates in the wrappers and the ``scan_en`` ports of
the units that hold SRAMs, for the reason of power-01 and after the review
rows C1 to C11.

ECO stages
----------

A change after hand-off is made as an ECO on the final checkpoint of the ECO
stage (Repair and ECO), in one of two ways. A functional ECO copies new logic
into the routed database, and a metal-only ECO rewires spare cells. In both,
the sources and scripts that build the start database stay as they are, so
that make still rebuilds its filled DEF byte for byte, and the RTL, model and
testbench changes are patches that make applies to a copy of ``rtl/``,
``tb/``, ``tests/`` and ``model/``. Each ECO has a sign-off configuration of
its own with the block's limits, a ``[frozen]`` table against the start DEF
and goals for the cells and nets that it changes. Release 1.2 was a functional
ECO on release 1.1's database (commit 1c2c8d6, run release-1.2), and release
1.3 a metal-only ECO on release 1.2's (commit cc63c32, run release-1.3).

The ECO scripts and the ECOs' own checks that this section names are kept at
those release commits, with their make targets, and not in the current
sources, which keep only the flow's own ECO stage (Repair and ECO). At commit
1c2c8d6, ``make mask-cost-signoff`` runs release 1.2's functional ECO and its
sign-off, and at commit cc63c32, ``make ignored-write-signoff`` runs release
1.3's metal-only ECO and its sign-off. ``make release-rebuild RELEASE=1.2``
and ``RELEASE=1.3`` rebuild each release from its commit (Releases in the
README). A later ECO on the grade's database starts from these scripts.

Functional ECO
~~~~~~~~~~~~~~

The changed RTL is synthesized with the release's own script and settings.
Synthesis keeps register names, so the registers whose next state the change
alters are named in the make include, and new registers are found by name.
``flow/eco_cones.py`` walks the fan-in cone of each back in the new netlist to
registers, macros and ports. A gate whose output has the same structure over
the same registers and ports as a gate of the start database's own netlist,
drives and flavours aside, is reused in place of a copy, and the rest is
copied. The cones are matched against the database's netlist and not the
start's synthesis netlist, because repair and the ECO stage rebuild some gates
under their old names. The layout tool's own netlist update is no substitute:
on release 1.2 it changed the pins of 18,118 nets and took 8,456 scan flops
back to the synthesized flops.

``flow/eco_mask_cost.tcl`` copies the cones, sweeps the old gates that then
drive nothing, and legalizes the new cells into free sites while every old
cell stays locked. A copied gate starts at the mean of the cells that it
connects to, and a new register or gate at the mean of its own unit's cells,
so that it stays by its unit's clock. New flops are scan flops of the
design's drive. Each joins, behind the nearest old flop, one of the chains
that have taken the fewest, so that the chains stay within one flop of one
another. A new flop takes the nearest clock leaf of old registers that
synthesis clocked alike, at most two new sinks a leaf, and a new clock gate
takes the nearest leaf of the inferred gates, one gate a leaf. No new sink
goes on a leaf that clocks a port register or on the SRAM spine, because the
top sees their arrivals in the views.

Each route (``flow/eco_route.tcl``) is a scratch session from the DEF in
which every net but the changed ones, and the signal nets with a pin within
5 um of a new cell, is made special with its wiring as special wires. The
clock tree, the SRAM spine, the port nets and the nets of every port's path
to its register are always held, and new wires keep off the tracks beside
clock and port wires. A clock or ``scan_en`` net that only gained sinks keeps
its wiring, and its new sinks join the nearest old sink on a branch net of
its own. ``flow/eco_splice.py`` puts the routed wiring back into the DEF, and
``flow/eco_route_check.tcl`` checks the whole route. Between the first and
second route, ``flow/eco_mask_cost_repair.tcl`` resizes or buffers only the
new cells and the nets whose pins changed, to 5 ps of hold in its own timer. Nets that
a check leaves open or in violation are routed again with room around them,
up to four more rounds. ``flow/eco_finish.tcl`` checks the spliced route,
times it on extracted wires and counts the cells added, removed, resized and
moved, and the release's own fill, GDS and view stages follow.

The ``[frozen]`` table keeps the pins, pin order, outline, placement and clock
tree. Its exceptions (the removed cells, the added registers, clock gates and
clock buffers, and the spare groups that release 1.2 placed) are written from
the start and final DEF by ``scripts/eco_frozen_except.py``, which checks them
again before each sign-off run.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO maps the change onto spare cells (Spare cells) and adds,
removes, moves or resizes no cell, so the base layers and every wire above the
change's top layer stay as they were. The top layer is M3. M1 and M2 carry the
pin access and the short wires within a group, M3 the runs between groups, and
a clock branch joins its leaf at a sink's pin, below the tree's own M4 to M7
wiring. ``flow/eco_taps.py`` finds the nets of the start netlist that carry
the functions that the change needs, from 4,096 random states a net, and
sign-off's equivalence check proves what is used. A mapping file names the net
on each pin of each spare cell that the change uses.

``flow/eco_ignored_write.tcl`` rewires the spares as the mapping says, with
the shared walks of ``flow/eco_common.tcl`` (pins, the ``scan_en`` tree,
chains and port paths). A spare flop joins a clock leaf and is cut into a
chain as Spare cells describes. The script stops if the leaf clocks a port
register, directly or through buffers and clock gates, if the flop ahead of a
spare drives a port path, or if the chains end more than one flop apart.
``flow/eco_prune.py`` takes the wiring to the pins that a net lost off piece
by piece until every end lies on a kept pin, and never takes off wiring above
M3. An end that is left open there is an anchor, which the net's branch must
reach. A spare that its tie net reaches through wiring above M3 would leave
that wiring with an open end, so another spare of its group takes its place.

``flow/eco_openings.py`` lists where the start release's abstract leaves M1 to
M3 open around the new pins. Each route round (``flow/eco_metal_route.tcl``)
is a scratch session that holds every other net as special wires, blocks those
openings and keeps room around port and clock wires. It routes the new nets
whole and, for each net that gained pins, a branch to the nearest kept pin or
to the net's anchor. ``flow/eco_splice.py`` puts the branches into their nets,
``flow/eco_join.py`` joins each branch that ends at an anchor to the anchor's
vertex, and ``flow/eco_route_check.tcl`` checks the whole. A kept pin that the
router cannot reach, or whose way breaks a rule, is avoided in the next round.
``flow/eco_metal_finish.tcl`` checks, times and counts the result and saves it
as the release's filled database.

The ``[frozen]`` table keeps the base layers, pins, pin order, outline,
placement and clock tree, and every shape on V3 and above, with the spare
flops that join a clock leaf as its only exceptions. Every new shape lies
inside the start abstract's obstructions, so a top routed against that
abstract stays clear of the block. The view writer's obstructions follow the
routed shapes, so a change that takes wiring off cannot keep the LEF byte for
byte.

Checks
~~~~~~

Each ECO's views are held to the start release's by ``make
compare-abstract``, ``make compare-liberty`` (every arc within 2 ps, no pin
capacitance changed) and ``make check-insertion`` (the register mean and
every SRAM clock pin within 2 ps at each corner), with the release's views as
reference. The ECOs' own checks are:

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - script
     - fails when
     - ECO
   * - ``scripts/check_held_wires.py``
     - a clock, SRAM spine or port net lost or moved start wiring, or gained
       wiring without gaining a sink. With ``--changed``, every net off the
       list is held as well, and a tie net may only lose branches.
     - both
   * - ``scripts/check_new_shapes.py``
     - a new shape lies above the top layer or outside the start abstract's
       obstructions. It reports each changed net's nearest port-path wire.
     - metal-only
   * - ``scripts/compare_obstructions.py``
     - an obstruction of the new abstract lies outside the start abstract's
     - metal-only
   * - ``scripts/compare_gds_layers.py``
     - a GDS layer differs from the start release's and is not among the
       allowed masks
     - metal-only
   * - ``scripts/eco_frozen_except.py``
     - the ``[frozen]`` exceptions differ from those of the start and final
       DEF
     - functional
   * - ``scripts/eco_mutants.py``
     - a mutant of the sign-off draws in the RTL patch's lines survived, or a
       draw could not be read
     - both

``scripts/eco_design.py`` writes the design description of the patched copy,
with every path inside it, for the bench and sign-off.

Results
~~~~~~~

From the release runs (runs/release-1.2.rst and runs/release-1.3.rst), each
against its start release:

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - figure
     - release 1.2, functional
     - release 1.3, metal-only
   * - the change
     - 80 changed registers (``u_cost.cb_cost``, bits 7:0 of both
       ``u_chain.queue_data`` entries), 25 new registers and 2 new clock
       gates, with 592 cells copied, 250 gates reused, 440 swept and 104
       repair cells
     - 15 gates and 2 flops of spare groups 34 and 35
   * - ``cells_added`` (goal)
     - 1,603 (1,700), the 44 spare groups' 880 cells among them
     - 0 (0)
   * - ``cells_removed`` (goal)
     - 440 (500)
     - 0 (0)
   * - ``cells_resized``, ``cells_moved`` (goal)
     - 0, 0 (0)
     - 0, 0 (0)
   * - ``nets_rerouted`` (goal)
     - 1,829 (3,000)
     - 37 (45)
   * - route
     - two routes with the repair between, closed in the second check round
     - closed in three rounds
   * - masks renewed
     - base layers and metal (not compared layer by layer)
     - V1, M2, V2 and M3
   * - setup at SS, hold at FF (``func``)
     - +36.5 ps, +7.1 ps (release 1.1: +38.7 ps, +9.2 ps)
     - +36.5 ps, +7.1 ps
   * - power at SS on the workload
     - 38.86 mW (release 1.1: 38.78 mW)
     - 38.86 mW (+0.01%)
   * - scan chains
     - the 25 new flops three or four to a chain, 1,059 to 1,060 flops a
       chain
     - chains 5 and 6 from 1,059 to 1,060 flops
   * - abstract and views against the start
     - ``scan_in[1]`` setup and hold arcs moved by up to +4.31 and -4.15 ps
       at SS, and 53 pin capacitances by up to 0.0038 fF (both bars missed)
     - no arc moved by more than 2 ps and no pin capacitance changed. Eight
       lines of M3 obstruction differ, all inside release 1.2's.
   * - ECO run time at eight threads
     - about 2 minutes to the checkpoint
     - about 80 s to the filled database
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed

Release 1.2's two missed bars stood in ``signoff/pending`` as the row
``mask-cost-compare``. They come from the coupling of the new wires with the
held port paths, and the layouts tried with more room around the port wires
did not remove them (runs/release-1.2.rst).

Make targets
~~~~~~~~~~~~

The make targets and fault runs of these stages were the make includes below,
at the release commits, with the patch sets in ``eco/mask_cost/`` and
``eco/ignored_write/`` (``mapping.tsv`` for the spare mapping, ``taps.py``
for the tapped functions) and the configurations
``signoff/ningaui_sfe_mask_cost.toml`` and
``signoff/ningaui_sfe_ignored_write.toml``. ``make release-rebuild
RELEASE=1.2`` and ``RELEASE=1.3`` run them in a clone of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - make include
     - targets
     - fault runs
   * - ``eco/mask_cost.mk`` (1c2c8d6)
     - ``mask-cost-source``, ``-synth``, ``-place``, ``-eco``, ``-gds``,
       ``-views``, ``-compare``, ``-except-check``, ``-signoff``,
       ``-mutants``, ``check-frozen-build``, ``check-held-wires``,
       ``check-spares``, ``spares-trial``
     - ``mask-cost-checks-test``: a DEF with one cell moved, a clock wire
       moved by one M2 track, spare groups taken out, a test pin on its tie
       net and an open input
   * - ``eco/mask_cost_bench.mk`` (1c2c8d6)
     - ``mask-cost-bench``, 31 of 31
     - ``mask-cost-bench-test``: release 1.1's RTL, six RTL faults, a
       changed case file, a plan step that the seams do not show and the
       model's copy rule one edge early
   * - ``eco/ignored_write.mk`` (cc63c32)
     - ``ignored-write-source``, ``-synth``, ``-wire``, ``-route``, ``-eco``,
       ``-gds``, ``-views``, ``-compare``, ``-new-shapes``, ``-spares``,
       ``-masks``, ``-signoff``, ``-mutants``
     - ``ignored-write-checks-test``: with the next row's, a wire in an
       opening of the abstract, a wire raised to M4 (which also fails
       sign-off's frozen check) and an open input of an unused spare
   * - ``eco/ignored_write_checks.mk`` (cc63c32)
     - ``ignored-write-held-wires``, ``check-frozen-build-1.2``,
       ``release-1.2-reference``
     - ``check-frozen-build-1.2-test`` (a cell moved by one site) and
       ``ignored-write-held-wires-test`` (a neighbour's M3 wire moved by one
       track, a new tie-net wire)
   * - ``eco/ignored_write_bench.mk`` (cc63c32)
     - ``ignored-write-bench``, 32 of 32
     - ``ignored-write-bench-test``: release 1.2's RTL, 13 RTL faults,
       damaged case files, a plan step and a padding case that the results do
       not show and the model's clear winning over a set (19 of 19)

The taps search (``make ignored-write-taps``) was added after release 1.3, in
commit 648e698. Commit 1f04118, the last that holds ``eco/``, keeps these
files with small clean-ups that rebuild the same filled DEFs. The 900 MHz
grade has no ECO yet, so a later ECO on its database writes its make include,
patches and configuration from these files. Several scripts still name their
release's files (``flow/eco_finish.tcl`` reads ``mask_cost_route2.def``, for
example), and ``flow/eco_mask_cost.tcl``, ``flow/eco_mask_cost_repair.tcl``
and ``flow/spares.tcl`` keep copies of their own of the walks in
``flow/eco_common.tcl``.
