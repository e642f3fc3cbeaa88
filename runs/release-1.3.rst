Release 1.3: the ignored-write flag in metal
============================================

Release 1.3 adds ``ERRORS`` (interface document, Register map) at 0x04, a
sticky flag that a write naming a register which ignores writes sets, as a
metal-only change on release 1.2's final database. Seventeen spare cells of
groups 34 and 35 are rewired, and no cell is added, removed, moved or
resized. The frozen sources still build releases 1.1 and 1.2 byte for byte,
and the patches in ``eco/ignored_write/`` apply after release 1.2's.

.. image:: release-1.3.png
   :width: 300

The picture (``make ignored-write-picture``) shows the change: the used spare
cells in red (group 35 by the output queue at the top, group 34 south of the
chain unit), the other spare cells in blue, the cells around in light grey,
the SRAMs in grey, and the new wires on M1 (green), M2 (blue) and M3 (orange).
The long M3 runs join the two groups, and the two runs to the south are the
scan links into chains 5 and 6. ``release-1.3-layout.png`` shows the same on
the whole block.

The change
----------

``flow/eco_taps.py`` found in release 1.2's netlist the nets that carry the
address decode, the payload and header takes, the chain reset and the read
data of bit 0, and the change maps onto 15 gates and 2 flops of the two
groups as the plan gives them (``eco/ignored_write/mapping.tsv``). The ECO
script (``flow/eco_ignored_write.tcl``) checked that the flops' leaf,
``clknet_leaf_79_clk``, has no port register behind it, and that neither flop
ahead of a spare drives a port path:

::

    clock: spare_g34_flop0 on leaf clknet_leaf_79_clk (33 registers behind it, none at a port), 11.4 um from its sink u_frame_ctrl.stat_frames\[15\]$_SDFFE_PP0P_/CLK
    scan: spare_g34_flop0 into chain 6 as flop 1007, behind u_lane_array.g_lane\[63\].u_lane.acc\[9\]$_DFFE_PP_ and ahead of u_lane_array.g_lane\[63\].u_lane.acc\[11\]$_DFFE_PP_, 30.7 um of scan wiring
    scan: spare_g34_flop2 into chain 5 as flop 954, behind u_lane_array.g_lane\[60\].u_lane.row_cost\[10\]$_DFFE_PP_ and ahead of u_lane_array.g_lane\[60\].u_lane.row_cost\[1\]$_DFFE_PP_, 57.2 um of scan wiring
    chains: release 1.2 1059/1059/1060/1059/1059/1059/1059/1060, now 1059/1059/1060/1059/1059/1060/1060/1060 flops

Flops 1 of group 34 was the first choice. Its tie net reaches it through an
M4 jumper, which would have been left with an open end, and M4 is frozen, so
flop 2 takes its place (``flow/eco_prune.py`` found no open end with flops 0
and 2).

The six nets that lost pins give up only that wiring: the three tie nets of
the two groups, the two scan links and ``u_chain.eco_0519_``, whose M4 to M6
run to the queue flops stays and whose pruned end, a V3 via, is the anchor of
its branch to the XOR. The route then closed in three rounds:

::

    round 1: no way into u_chain._0678_/B2 u_chain._0609_/B
    eco_metal_route: 53307 nets held, 34 nets routed (17 branches, 1 to anchors), 649 openings blocked, room kept around port and clock wires
    round 2: eco_route_check: 7 rule violations and 0 wiring faults on 3 nets, 0 of them held
    round 2: avoiding u_chain._0680_/A1
    round 3: eco_route_check: 0 rule violations and 0 wiring faults on 0 nets, 0 of them held
    routed  setup    22.6 ps, total negative     0.0 ps, hold    7.3 ps, slew 0, capacitance 0
    patch: 0 cells added, 0 removed, 0 resized, 0 moved; 0 rule violations, 0 wiring faults

Round 1 found two kept pins of ``_0286_`` and ``_0236_`` shut in, and round 2
left end-of-line spacing violations on M2 where ``_0286_``'s branch entered
its next pin, so round 3 took another. The whole ECO, from the rewiring to
the filled database, takes about 80 s at eight threads.

Sign-off
--------

The sign-off run of the change's own configuration
(``signoff/ningaui_sfe_ignored_write.toml``) on the layout of commit 1fa7ace
(run record-ignored-write, with ``--record``) passed every check but the gate
simulation, whose two failing runs read case files that a rebuild of the
patched copy, started by a mutant draw beside it, had just removed (commit
c364380 keeps that rebuild from starting). ``--only gatesim`` on the same
layout then passed, 24 of 24 items. The lines of the run:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       21 of 21 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: bench_seam_cycles=2830 synth_cells=43999 ... cell_area_um2=7536.5 ... power_mw=38.864 period_ns=1.25 setup_slack_ns=0.036469 hold_slack_ns=0.007107

The goals: 0 cells added, removed, resized and moved, and 37 nets rerouted
against the plan's budget of 45. The [frozen] table keeps the base layers,
pins, pin order, outline, placement and clock tree, and every wire, via and
fill of V3 to M9; its one exception is the two spare flops that join the
clock leaf. A copy with one new wire raised to M4 fails it (``make
ignored-write-frozen-test``):

::

    FAIL  frozen       20 of 21 items passed
            fail layer/M4: 1 changes: errors_forward_data (wire new at 161.037 133.155)

The release run
---------------

The release run started from a fresh clone of commit 103f450 with an empty
build folder and HOME, which the clone then
moved on to commit cc63c32 for release 1.3's steps:

* ``make signoff`` rebuilt release 1.1 (filled DEF ``c2a81e62...``, its
  digest) and passed 11 of its 12 steps; ``compare-liberty`` fails on release
  1.1's own open FF miss. Its sign-off run: SIGNOFF PASS, 29 passed.
* ``make mask-cost-signoff`` rebuilt release 1.2 (filled DEF
  ``4cc3edec...``, its digest) and passed 11 of 12; ``mask-cost-compare``
  fails on release 1.2's two open misses. Its sign-off run: SIGNOFF PASS, 30
  passed.
* ``make ignored-write-signoff`` on cc63c32 passed all 12 steps, and rebuilt
  the change's filled DEF byte for byte as in the record (``40d78bc1...``):

  .. list-table::
     :header-rows: 1

     * - step
       - result
     * - ``check-frozen-build-1.2``
       - pass
     * - ``ignored-write-bench``
       - 32 of 32 (314 s)
     * - ``ignored-write-gds``
       - the ECO rebuilt in three route rounds, 0 violations, 0 wiring faults
     * - ``ignored-write-signoff-run``
       - SIGNOFF PASS, 30 passed (1,286 s)
     * - ``ignored-write-views``
       - views written; abstract, notch and model agreement checks pass
     * - ``ignored-write-held-wires``
       - 53,107 nets held, 3 tie nets trimmed, 0 failures
     * - ``ignored-write-new-shapes``
       - pass
     * - ``ignored-write-compare``
       - pass (abstract against releases 1.0 and 1.2, LEF comparison,
         Liberty at three corners, insertion at three corners and two modes)
     * - ``ignored-write-spares``
       - pass
     * - ``ignored-write-project-checks``
       - pass (Vt share, utilization, abstract, notch, scan shift, gating)
     * - ``ignored-write-xprop``
       - pass

* ``signoff run --release``: SIGNOFF PASS on release 1.1's configuration (29
  passed), on release 1.2's (30 passed) and on release 1.3's (30 passed).
* ``make ignored-write-masks``: V1, M2, V2 and M3 differ from release 1.2's
  GDS, as in the lines above, and every other layer is the same.
* ``make ignored-write-checks-test``: every fault run failed as it must (a
  moved cell against release 1.2's digest, a moved neighbour's wire, a new
  tie-net shape, a wire in an opening of the abstract, a wire raised to M4,
  which also fails sign-off's ``frozen``, and an open input of an unused
  spare).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - cells placed, cell area
     - 50,012, 7,536.5 um2
     - the same cells in the same places
   * - setup slack SS, hold slack FF (``func``)
     - +36.5 ps, +7.1 ps
     - +36.5 ps, +7.1 ps
   * - power at SS on the workload
     - 38.86 mW
     - 38.86 mW (38.8642 against 38.8617, +0.01%)
   * - register clock mean at SS / TT / FF
     - 255.7 / 194.4 / 162.3 ps
     - the same within 0.1 ps
   * - arcs moving by more than 2 ps, pin capacitances changed (all corners)
     - reference
     - none, none
   * - chain lengths (5, 6) and their inversion
     - 1,059 and 1,059, inverting
     - 1,060 and 1,060, not inverting
   * - LEF
     - reference
     - the same size, notch and pins; 8 lines of M3 obstruction differ
   * - masks
     - reference
     - V1, M2, V2 and M3 renewed; every other layer the same
   * - nets rerouted
     - 1,829 (against release 1.1)
     - 37 (budget 45)

The comparisons (``make ignored-write-compare``):

::

    PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch
    ignored-write-lef-cmp: the LEF differs from release 1.2's in 8 lines
    compare_obstructions: M3: 3506 rectangles, now 3508; 0.000000 um2 obstructed that was open, 0.175608 um2 open that was obstructed
    PASS compare_obstructions: 1 layers differ, and every obstruction lies inside the earlier abstract's
      568 arcs, 568 in the release, 0 moved by more than 2 ps, 0 pins with another capacitance
    PASS compare_liberty: SS: the same arcs and pins as the release, every arc within 2 ps and every pin capacitance unchanged
    PASS compare_liberty: TT: ...
    PASS compare_liberty: FF: ...
      register mean 255.7 ps against 255.7 ps in the reference, +0.0 ps
      SRAM clock pins against views/release-1.2/sram_clock_corners.tsv: largest move -0.0 ps at u_pyramid.u_line1.u_ram/rclk
    PASS check_insertion: SS, mode func (and shift, and TT and FF in both modes)

The LEF differs because the abstract's obstructions follow the routed
shapes: where the pruning took off the wiring to the spare inputs and to the
queue flops' old data pins, 0.18 um2 of release 1.2's M3 obstruction opens.
Nothing new is obstructed, so a top routed against release 1.2's abstract
stays clear of release 1.3, and ``make ignored-write-new-shapes`` holds every
new shape inside release 1.2's obstructions:

::

    check_new_shapes: new metal shapes M1 71, M2 711, M3 600
    PASS check_new_shapes: every new shape lies on M1 to M3, inside the abstract's obstructions

The masks (``make ignored-write-masks``, the GDS of release 1.2 against
release 1.3's, layer by layer):

::

    compare_gds_layers: M2 (20/0) differs over 2.1373 um2 in 246 pieces
    compare_gds_layers: V1 (21/0) differs over 0.0292 um2 in 90 pieces
    compare_gds_layers: V2 (25/0) differs over 0.1341 um2 in 414 pieces
    compare_gds_layers: M3 (30/0) differs over 6.7557 um2 in 199 pieces
    PASS compare_gds_layers: 4 layers changed, M2, V1, V2, M3, all of them allowed

M1 is not among them: the change's M1 pieces lie on the cells' own pin
shapes.

Tests
-----

``make ignored-write-bench`` passes 32 of 32: the model's 13 tests, the
twelve runs in Verilator and in the simulator, the lane counts, the
four-copy chain and the unit tests, and the 74 ERRORS steps played whole.
``make ignored-write-bench-test`` fails release 1.2's RTL and each of 13 RTL
faults on the runs and steps named for it (19 of 19). The test patch changes
one expectation, in ``tb/sfe_chain_check.sv`` (line 99 of the patched copy):
a read of 0x04 now returns ``{31'h0, ignored_write}`` where it returned 0.
Nothing else is removed or loosened.

Mutants
-------

The default draw meets the bars (30 of 30 of all mutants, 18 of 20 in
control logic, with release 1.1's two proved survivors). The sign-off draws
mutants from each expression's own text, so few of them fall in a patch of
some ten statements: the default draw and 30 further draws (``make
ignored-write-mutants``, seeds 1 to 29 and 31) put 10 in the patch's lines,
8 of them different, and the patched testbench catches every one:

::

    seed4 mutant 22: rtl/sfe_chain.sv:290 'control_direct | mask_direct | errors_direct' inverted, in the logic of u_chain.address_ignored -> caught
    seed18 mutant 22: the same -> caught
    seed22 mutant 15: rtl/sfe_chain.sv:290 u_chain.address_ignored stuck at 1 -> caught
    seed22 mutant 19: rtl/sfe_chain.sv:290 'control_direct | mask_direct | errors_direct' stuck at 1 -> caught
    seed24 mutant 18: rtl/sfe_chain.sv:301 u_chain.head_pop stuck at 0 in 'head_pop & word_payload', in the logic of u_chain.errors_write -> caught
    seed25 mutant 18: rtl/sfe_chain.sv:290 u_chain.control_direct stuck at 1 in 'control_direct | mask_direct' -> caught
    seed25 mutant 23: rtl/sfe_chain.sv:302 u_chain.head_data[0] stuck at 0 in 'errors_direct & head_data[0]' -> caught
    seed28 mutant 8: the first one again -> caught
    seed29 mutant 0: rtl/sfe_chain.sv:308 '~errors_clear' stuck at 1 in 'ignored_write & ~errors_clear' -> caught
    seed31 mutant 8: rtl/sfe_chain.sv:304 u_chain.ignored_write stuck at 1 -> caught
    eco_mutants: 10 mutants in the patch's lines over 31 draws, 0 not caught

Seed 30 and the seeds from 32 on did not finish: thirty draws' build folders,
about 300 MB each, filled the disk, and the draws now keep only their logs
and tables. Seeds 14, 19, 22 and 28 miss the bar for all mutants (23 to 25 of
30) on survivors in release 1.1's logic, which the review table lists.

CI (``.ci/run``) on a fresh clone of commit 648e698, whose code is that of
the final commit, with an empty HOME: 23 steps passed and none failed in 28
minutes, beside the release run's sign-off runs; the new step
``ignored-write-bench`` took 355 s.

What failed or was not checked
------------------------------

* Seeds 10 and 11 of the first mutant draws failed to run, because a rebuild
  of the patched copy removed its files under them. The draws now take a
  copy of their own, and both seeds ran again.
* The view writer's own obstructions follow the routed shapes, so a
  metal-only change that takes wiring off cannot keep the LEF byte for byte.
* The route's branch anchors and the joins after the route are the project's
  own method; the router's and the tool's wiring checks passed on the
  result, and sign-off's routing, DRC and LVS checks judge it.
* The disk filled once during the release run, from the mutant draws' build
  folders, and the first attempt of ``make ignored-write-signoff`` in the
  clone failed on it; the run above is the second attempt, on the same
  commit.
* ``make ignored-write-bench-test`` (about 25 minutes) is not in CI, and the
  four-copy chain's checks are not in sign-off's bench.
