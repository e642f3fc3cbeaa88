route-04: clock gates for release 1.1, and the top's view of the clock kept
===========================================================================

Release 1.1 adds twelve SRAM clock-pin gates in the RTL and 627 register gates from synthesis (plan,
Clock tree). The figures of the kept layout below are from ``make signoff`` on commit fa1d02a in the
working build (run signoff-06: the whole sign-off run, ``make views`` and every project check); the
trials before it were built from uncommitted states of the flow between commits 94eef91 and 721fd43
and are named by their change.

.. image:: route-04.png
   :width: 480

The first trial
---------------

Gates on the RTL's SRAM wrappers and synthesis's gates on the enables of five units, SRAM gates tapped
up the register tree as release 1.0's SRAM buffers were, pins left to the pin placer. At sign-off's
power check it read 38.9 mW (64.6 in release 1.0) and 4.18 mW of sequential plus clock-tree power
(7.54), with setup and hold met and every sign-off check but ``record`` passed. The comparison with
release 1.0's views then failed on the boundary: the pin placer had moved 209 of the 286 pins, LVT and
SLVT cells by the notch brought their implant obstructions 0.1 to 0.4 um nearer the notch than any of
release 1.0's, and ``clk``'s clock-tree paths had moved by 17 to 29 ps.

- Pins: the floorplan now places every pin as release 1.0's abstract gives it (commit 9be595c), and
  ``make compare-abstract`` then found the same pins.
- Notch: cells keep 1.62 um (six rows) from the notch (88253a4), after which every layer's nearest
  obstruction lay no nearer the notch than in release 1.0.

The insertion delay
-------------------

The register mean is the mean latest rise at the 8,449 register clock pins on extracted wires
(``make check-insertion``); release 1.0 read 247.5 ps at SS, 187.4 at TT and 155.1 at FF. The
views' paths are ``clk``'s ``min_clock_tree_path`` and ``max_clock_tree_path`` against release 1.0's
(``make compare-liberty``), as the range over each table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - register mean SS / TT / FF
     - views' shortest path SS / TT / FF
     - views' longest path SS / TT / FF
   * - SRAM gates tapped up the tree, sinks clustered by 24
     - +11.5 / +8.0 / +7.6 ps
     - +1.8 to +2.7 (SS)
     - +3.0 to +7.1 (SS)
   * - the same, sinks clustered by 32
     - +0.3 / +2.3 / +5.0 ps
     - -14 to -16 / -12 to -14 / -10 to -13
     - -3 / +1 / +6
   * - the same, taps that may not come early
     - -14.6 / -10.3 / -6.8 ps
     - not written
     - not written
   * - SRAM gates on a spine of their own, the ECO stage trimming to release 1.0's arrivals
     - +1.9 / +2.2 / +3.2 ps
     - -6 to -8 / -12 to -16 / -15 to -21
     - -13 / -10 / -7
   * - the same, mean set 5.5 ps high and line buffers 12 ps late at SS (kept)
     - +7.9 / +6.8 / +7.1 ps
     - +5.0 to +7.7 / -3.5 to -6.9 / -9.3 to -14.8
     - -9.9 to +2.9 / -7.2 to +1.7 / -4.8 to +2.9

Tapping the SRAM gates high in the register tree hung long wires from the macros onto the trunk, and
the register mean moved 11 to 15 ps with the taps chosen, in either direction; the placement
estimates that chose the taps differed from the extraction by up to 20 ps. The spine (157e0d6) takes
the SRAM gates off the tree, and the ECO stage trims the routed clock on extracted wires with delay
buffers at the tree's root and in front of each SRAM gate (229b9fc). Matched to release 1.0 at SS,
the tree came out tighter than release 1.0's (latest register 10 ps earlier at the same mean), and the
line buffers' pins, driven through their ``ICGx5`` gates, which scale from SS to FF by 0.57 of their
SS delay against 0.64 for release 1.0's buffered path, came 13 ps early at FF. The kept layout sets
the mean 5.5 ps high and the line buffers 12 ps late at SS, which brings every figure within 10 ps but
the views' shortest falling path at FF:

::

    FAIL compare_liberty: FF: clk min_clock_tree_path cell_fall moves by -14.79 to -13.61 ps, more than 10 ps

That path is the fall at the line buffers' clock pins, 13.6 to 14.8 ps earlier than release 1.0's;
its rising path is 9.3 to 9.9 ps earlier. A later SS target for the line buffers would break the SS
shortest path (which is +5.0 to +7.7 ps) before it mended the FF fall, since the trim's delay buffers
scale like the gates. What would mend it is delay that does not scale with the corner (wire), or a
last stage at the pin that scales like release 1.0's, such as a small gate driving a ``BUFx6f`` at
the pin; neither was tried. The item is open in the README and the integration notes.

Kept layout (signoff-06)
------------------------

::

    latency: register mean                  261.9 ps routed, 255.4 ps with BUFx4_ASAP7_75t_SL, target 253.0 ps
    latency: u_pyramid.u_line1.u_ram        160.1 ps routed, 170.7 ps with BUFx4_ASAP7_75t_R, target 171.2 ps
    latency: u_bank_store.u_bank0.u_ram     195.6 ps routed, 195.6 ps with BUFx4_ASAP7_75t_R, target 192.4 ps
    repaired setup    24.6 ps, total negative     0.0 ps, hold    9.4 ps, slew 0, capacitance 0, cells 53696

    register    8449     207.3     268.3      (SS, ps, earliest and latest)
    sram          12     147.5     195.4
    registers behind 0 clock gates:  1220, mean 257.0 ps
    registers behind 1 clock gates:  4631, mean 255.6 ps
    registers behind 2 clock gates:  2598, mean 254.4 ps
    register mean 255.4 ps against 247.5 ps in the reference, +7.9 ps

    PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch
    PASS check_utilization: outline as frozen, 51.52% at the start, 53.10% at the end

At sign-off: setup +38.7 ps (SS), hold +9.2 ps (FF), power 38.78 mW, sequential plus clock tree
3.96 mW, cell area 7,376 um2, 48,849 cells placed, static drop 0.55%, DRC and routing clean. The
delay cells in front of the SRAM inputs fell from 54 to 68 a bank (release 1.0) to 6. All 568 arcs
of each view moved by more than 2 ps, most at the corners of their tables; the integration notes list
them.
