Ningaui-SFE design review
=========================

The plan was reviewed against the specification before design work began, in
three themes: ordinary operation; limits, errors and mode changes; and the
budgets. A second reading of the plan later added S1 and S2, and the test plan S3. Every fix below
is in the plan (``doc/plan.rst``) and the interface document. The last column
names the testbench run (``+test=NAME`` in ``design.json``), the test under
``tests/`` or the layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next frame was admitted once the last corridor row had returned.
       Its vertical pass then took both read ports of the level-1 line
       buffers, and its level-2 rows wrote the backpointers while a stalled
       seam output still traced the current frame.
     - serious
     - The next frame request is sent only after the last seam word is
       accepted.
     - ``+test=moving``: moving seams against the model, and
       ``seam_tready`` low for 10,000 cycles while the source offers the
       next frame; the line-buffer assertion in ``sfe_pyramid``
   * - R2
     - A source that offered frame N+1 right after frame N held its first
       beat valid, so the corridor returns queued behind it and the block
       deadlocked or missed 4,000 cycles.
     - serious
     - The block sends a frame request on ``req_``, and the source presents
       a frame only after it.
     - ``+test=early``: ten frames from a source that offers each frame as
       early as it may
   * - R3
     - With ingest packing, a level-0 corridor start that was not a multiple
       of 8 was misaligned (start 37 gave lane 0 column 32).
     - moderate
     - A corridor request carries the exact start, and the DMA returns
       exactly ``LANES`` pairs packed from the first beat.
     - ``+test=edges`` and the moving-seam cases: starts at every value
       modulo 8
   * - R4
     - With one reset, a copy in reset held ``cfg_in_ready`` low and stopped
       the configuration of the other three.
     - serious
     - A separate chain reset; the chain forwards while the engine is in
       reset.
     - ``tests/chain4``: each copy's engine and chain in reset in turn,
       destinations 0, 2, 3 and 15
   * - R5
     - A reset between a header and its payload made the payload a header,
       and the offset persisted.
     - serious
     - A start-of-packet flag on every word; a flagged word abandons a
       partial packet; after a chain reset words are discarded until a
       flagged one.
     - ``+test=chain`` and ``tests/chain4``: a chain reset at each word of
       two- and three-word packets, only whole packets change registers
   * - R6
     - Beats were framed by count only, so corridor returns that arrived
       after an engine reset were taken as frame rows.
     - serious
     - ``pix_tuser`` marks frame starts and corridor beats, ``pix_tlast``
       ends rows, unexpected beats are dropped and counted, and after reset
       the ingress waits for a frame start.
     - ``+test=restart``: reset at level-0 row 100 with returns in flight,
       then two frames; ``+test=framing``: corridor rows of 7 and 9 beats
       and a frame of 8,191 beats
   * - R7
     - Registered ready inputs advanced an output register one cycle late,
       so a word was sent twice or lost.
     - serious
     - Each ready input drives only its output register's load enable,
       through one gate level.
     - ``+test=handshake``: random and alternating ready on every output,
       scoreboards that count each word once
   * - R8
     - A weight change at level-2 row 31 split the rows of one search between
       two weights.
     - moderate
     - The search reads a copy taken at each frame's first beat; a write
       takes effect from the next frame.
     - ``+test=config``: weight writes and history clears in every phase,
       and a weight write at each offset from -2 to 2 cycles of the copy
       (``collide_weight``); ``tests/collisions`` sees the write at offset 0
       land in the copy cycle inside the block
   * - R9
     - Packets for absent copies and broadcasts left the north end of the
       column, and a top that held that ready low stalled the chain.
     - moderate
     - The integration notes require the top to hold the north
       ``cfg_out_ready`` high or return the words to the host.
     - ``tests/chain4``: destinations 0, 3, 4 and 15 with the north end held
       ready
   * - R10
     - ``scan_en`` was held constant in both modes, so neither mode timed it.
     - serious
     - ``func`` holds ``scan_en`` at 0; ``shift`` leaves it free with its
       input delay.
     - ``make early`` (``signoff run --early`` on the placed design) in CI;
       hold in ``shift`` at FF, +14.4 ps in signoff-02
   * - R11
     - Hold at the SRAM inputs (50 ps, 55 ps with the typical-only derate,
       against about 35 ps from a channel register at FF) would have needed
       about 6,000 delay cells on 1,254 inputs.
     - moderate
     - The SRAM clock pins are tapped about 60 ps ahead of the register
       tree, and the bank channels are 14 um wide.
     - route-02 and ``make check-insertion``: SRAM clock pins 53 to 70 ps
       ahead of the registers, about 0.7 buffers per bank input, channels
       21 to 28% full
   * - R12
     - Scan pins on the south edge faced the copy below and could not be
       reached.
     - moderate
     - Every pin but the chain's is on the west or east edge.
     - ``make check-floorplan`` (every pin's edge, and a north partner at
       the same x for every south chain pin, so four abutted copies meet) and
       ``make check-abstract`` on the LEF
   * - R13
     - 5,000 um2 for 50,000 cells assumed 0.069 um2 a cell, close to the
       smallest cells.
     - moderate
     - 0.09 um2 a cell on average, about 6,300 um2, and the outline fixed
       from the scan-inserted netlist.
     - place-01: 7,610 um2 of scan-inserted cells against the estimate of
       6,300 um2; the outline was sized from it (doc/plan.rst, Floorplan)
   * - S1
     - An engine reset after the source had accepted a frame request, and
       before that frame's first beat, made the block send a second request.
       The source then owed two frames, the second was dropped while the
       block searched, and the first frame's corridor returns waited behind
       its 8,192 beats (about 10,500 cycles to the seam).
     - serious
     - The first frame request after an engine reset carries a restart flag.
       The source then discards every older request and marks the frame's
       first beat with ``pix_tuser`` 3, and the ingress drops every beat
       until that beat.
     - ``+test=restart``, with a source that is not reset with the block
   * - S2
     - The seam rule (no penalty until a level-2 seam exists since the
       clear) and the copy rule (a write takes effect from the next frame)
       put a history clear into different frames, and the plan did not say
       whether the clear was a level or a command.
     - moderate
     - ``history_clear`` is a command that stays pending in the register
       file until the next frame's first beat, which consumes it and
       invalidates the stored level-2 seam before that frame's search.
     - ``+test=config``: clears in every phase against the model, and a
       second clear at each offset from -2 to 2 cycles of the consume
       (``collide_clear``), which from offset 0 on stays pending for the
       next frame; ``tests/collisions`` as for R8
   * - S3
     - No frame reaches the 16-bit saturation of the accumulators: with 8-bit
       costs the largest level-2 sum, with the penalty at weight 15, is
       46,560, so a bench at the ports cannot show saturation or the tie
       rules at large values.
     - minor
     - None in the design, which saturates as the requirements state; the
       rules are tested at the unit.
     - at the unit only: ``tests/units/sfe_lane_array_tb.sv`` against the
       model's rows, with every tie pattern of the three neighbours at low
       values and within 256 of 65,535, and sums of 65,534 to 65,537

Release 1.1: clock gates
------------------------

The task that defines release 1.1 was read against the requirements, the
plan and the released block before work began, and five faults, G1 to G5,
were found; the task's text carries their fixes. The plan's revised Clock
tree, Memories and Power grid sections were then read against the
requirements alone, in two themes (the SRAM gates and memories; the register
gates and the clock tree), which found C1 to C7, and the plan was fixed before
any RTL change. C8 to C11 are the cases that every gate must meet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The utilization and floorplan checks held 54% within 0.5%; removing
       about 930 of the 10,441 hold multiplexers already failed them, and the
       utilization check's fault run (larger scan flops) would pass an
       outline check.
     - serious
     - Both scripts hold the outline to the frozen one and report the
       utilization; their fault runs damage the outline.
     - ``make check-utilization`` and ``check-floorplan`` with their fault
       runs, on the 1.1 layout (release-1.1)
   * - G2
     - Identical obstructions in the abstract cannot be met, since they are
       written from the routed shapes.
     - serious
     - The same size, notch and pins; obstructions on the same layers,
       inside the L, and on each layer no nearer the notch than in 1.0.
     - ``make compare-abstract`` against ``views/release-1.0``, with its
       fault run
   * - G3
     - An ``ICGx2`` adds 40 to 65 ps at SS; a tree that balances the free
       branches to the gated ones moves every port arc with the mean, and
       the top must rebalance four copies.
     - serious
     - The insertion moves by at most 10 ps from 1.0's at each corner, at
       the register pins and in the views' clock-tree-path values; the ECO
       stage trims the routed clock to release 1.0's latency.
     - ``make check-insertion`` (register mean against
       ``views/release-1.0/insertion.tsv``) and ``make compare-liberty``
   * - G4
     - The clocking changes would skip the plan and its review.
     - serious
     - The plan's Clock tree and Memories sections give each gate's
       enable, tap and place, and were reviewed before the RTL changed.
     - this table (C1 to C7)
   * - G5
     - The power bar could pass on the SRAM views' estimate alone (about
       20 mW of clock-pin energy) with no register gated.
     - serious
     - The SRAM clock-pin part is reported on its own as an estimate, and
       sequential plus clock-tree power must also fall by 20%.
     - the power table of release-1.1 against power-01
   * - C1
     - With the 60 ps rule and 5% OCV, hold into the SRAM inputs at FF has
       about 3 ps left; a tap 20 ps short, or a channel register 20 ps early,
       makes it negative on every input.
     - moderate
     - The lead is kept and the hold into each SRAM input is repaired and
       checked at every corner; the delay cells in front of each macro are
       reported.
     - sign-off hold at FF and SS in both modes; ``cts_sram.rpt`` and
       ``make check-insertion`` (buffers in front of each macro)
   * - C2
     - An ``ICGx2`` into the macro's 25 fF clock pin takes 76 to 118 ps at
       SS with a slew near the macro's 227 ps limit, so the SRAM gate's
       enable is due up to 130 ps before the macro's own enable pin, unseen
       before the tree; a resize by repair would move the lead.
     - moderate
     - SRAM gates fixed at ``ICGx5`` and kept from repair, the tap chosen
       for that size; the plan states the enable's deadline.
     - sign-off setup and hold, which time every gate's enable, and
       ``make check-gating`` at every corner; clock slew in sign-off's
       clocks check
   * - C3
     - A line buffer's read and write clocks come from two gates, with no
       arc between them in the views; a word of ``u_line2`` is overwritten
       soon after its last read.
     - moderate
     - Both gates of one line buffer share one clock net and its delay
       buffers; no port reads and writes one address in one cycle, which an
       assertion checks.
     - the line-buffer assertion in ``sfe_pyramid`` in every RTL run;
       ``cts_clock.rpt`` and ``make check-insertion`` (read and write pins
       within 1 ps)
   * - C4
     - The SRAM pins set the views' minimum clock-tree path, and a gate
       scales differently from the tree's buffers across the corners, so the
       fast view's minimum moves first.
     - moderate
     - The views' clock-tree-path values are compared with 1.0's at each
       corner; the ECO stage trims each SRAM pin to release 1.0's arrival,
       the line buffers 12 ps later at SS, so that the rising paths stay
       within 10 ps at every corner.
     - ``make compare-liberty``; the shortest falling path at FF stays
       about 14 ps early, an open item (route-04)
   * - C5
     - The lane registers sit behind two gates in series; unless the tree
       compensates, 31% of the registers gain one gate delay, 13 to 20 ps
       on the mean.
     - serious
     - The tree builder balances branches behind gates; the insertion check
       reports the registers behind no, one and two gates and fails on a
       mean move over 10 ps.
     - ``make check-insertion`` at SS, TT and FF, both modes
   * - C6
     - Synthesis ties the test pin of the gates that it infers low; with
       the chain idle, a gated register never shifts.
     - moderate
     - The placement stage puts every gate's test pin on ``scan_en``; the
       ECO stage stops on a gate whose test pin is on another net.
     - ``make scan-shift`` through all eight chains with the resets
       inactive and the enables idle, with the flops behind gates counted;
       the ECO stage's check, seen to fail (flow-faults)
   * - C7
     - The SRAM power figure of the plan did not follow from the views
       (25.8 mW of pin energy, not 27.1), and the saving was not marked as
       an estimate.
     - minor
     - The plan gives the pin energy and the saving (about 22 mW) as an
       estimate.
     - power-01; the power table of release-1.1
   * - C8
     - A gate's enable must reach its latch before the gate's clock rises,
       which comes a gate delay (and for SRAM gates a further lead) ahead of
       the registers.
     - moderate
     - Synthesis leaves a late enable as a hold multiplexer; every gate is
       timed on the built tree.
     - sign-off setup and hold, every corner and mode, and ``make
       check-gating`` (every enable, each corner, mode ``func``)
   * - C9
     - An SRAM read or write in the cycle after an idle one needs the edge
       that the gate opens in that cycle's low phase.
     - serious
     - The gate's latch takes the enable while ``clk`` is low.
     - ``make test-gates``: every SRAM clock pin pulses in exactly its
       port's access cycles, with the accesses after an idle cycle counted;
       its fault run with a wrong enable
   * - C10
     - A gate that stayed closed in mode ``shift`` would stop its registers
       shifting.
     - serious
     - ``scan_en`` on every gate's test pin.
     - ``make scan-shift`` (as C6)
   * - C11
     - A gate closed during reset would leave its registers unreset, and
       one that stayed open after it would only waste power.
     - serious
     - Each inferred gate's enable includes its registers' synchronous
       reset; the SRAM gates follow the ports' enables, which reset clears.
     - gate-level simulation from random starts and from all ones
       (sign-off gatesim, release-1.1); ``make test-gates`` across resets;
       the four-state runs

Release 1.2: masked-cost ECO
----------------------------

The task that defines release 1.2, a configured cost for masked pixels as an
ECO on release 1.1's routed database with spare cells, was read against the
requirements, the released block and the sign-off command's rules before
work began. Six faults, E1 to E6, were found, and the task's text carries
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A cost copy taken beside the weight's, on ``cb_first`` (E3), still
       holds the previous frame's value when beats 0 and 1 are costed (E2),
       so masked pixels of row 0 cost 255 after a write of 0.
     - serious
     - The cost unit's copy loads with the first beat's ``pb_*`` registers
       (E0 + 1); the interface document gives the last register change that
       applies (E0) and rows for writes at E0 and E0 + 1.
     - the patched bench's writes at E0 - 2 to E0 + 2 against the model
       (``make mask-cost-bench``)
   * - E2
     - Tied spare gates and the new inferred gates would have their test
       pins on a tie-low net, which fails the scan-shift check and gives the
       new registers no clock in shift.
     - serious
     - The ECO stage puts every new and spare gate's test pin on the
       ``scan_en`` tree, and the checks run after the spares are placed.
     - ``make scan-shift`` on the ECO's netlist (release-1.2)
   * - E3
     - An incremental route moves neighbours and clock trunks, and one
       flavour change of the trim moved the register mean 6.5 ps in
       route-04.
     - serious
     - The held nets are special wires in a scratch session from the DEF,
       only the changed nets are routed and spliced back, branches of held
       nets are drawn as nets of their own, and new wires keep off the tracks
       beside clock and port wires.
     - ``make check-held-wires`` with its fault run, and the 2 ps
       comparisons with release 1.1 (``make mask-cost-compare``)
   * - E4
     - No listed test writes 0x03 and then resets the engine alone, and the
       only write reaching 0x03 is a last word of 0xFF, the reset value; a
       register cleared by the engine reset, or one that drops a staged word,
       passes.
     - moderate
     - A write followed by an engine reset alone, and 0x03 as the first word
       of two- and three-word packets and as a middle word, each followed by
       a read and a masked frame.
     - those cases in the patched bench, and its fault runs on those RTL
       faults (``make mask-cost-bench-test``)
   * - E5
     - The spare groups named a multiplexer, which ASAP7 lacks.
     - minor
     - Each group has an ``AO22`` with an inverter in its place.
     - ``make check-spares``, which holds every group to its list of cells
   * - E6
     - The draw follows each expression's text, so about 0.6 of the 50
       mutants fall in some ten new statements.
     - moderate
     - Further draws with ``--seed`` until at least ten mutants fall in the
       changed lines, every one caught.
     - the ECO's mutant record (release-1.2)

The task that defines release 1.3, an ``ERRORS`` flag at 0x04 as a
metal-only change on release 1.2's spare cells, was read against the
requirements, the released block and its ECO scripts before work began.
Five serious faults and three lesser ones, M1 to M8, were found, and the
task's text carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The abstract's obstructions leave a quarter to a half of M3 to M5
       open. A new wire in an opening changes the LEF, and a top routed
       against release 1.2's could short to it.
     - serious
     - The route blocks the openings of release 1.2's abstract on M1 to M3
       around the new pins, so every new shape lies inside its obstructions.
     - ``make ignored-write-new-shapes`` with its fault run (a wire in an
       opening), ``make compare-abstract`` against release 1.2's and the
       comparison of the two LEFs (``make ignored-write-lef-cmp``)
   * - M2
     - Release 1.2's route frees neighbours within about 5 um on M2 to M7,
       so a freed net with an M5 segment, or a tie net rerouted after losing
       branches, moves a wire on a layer that [frozen] keeps.
     - serious
     - The route's top layer is M3, no net is freed, and the nets that lose
       pins only give up the wiring to them, never above M3.
     - sign-off's ``frozen`` on V3 to M9, and a copy with one new wire raised
       to M4 that fails it (``make ignored-write-frozen-test``)
   * - M3
     - Spare flops by the chain pins would join the leaf of the ``cfg_out``
       registers and move the clock-to-output arcs, and one stitched behind a
       ``cfg_out`` register reroutes a port-path net.
     - serious
     - No spare joins a leaf with a port register behind it, directly or
       through clock gates, and a spare follows only a flop off every port
       path; the ECO script stops otherwise.
     - strict ``make compare-liberty`` and ``make check-insertion`` against
       release 1.2's views at each corner (``make ignored-write-compare``)
   * - M4
     - A packet past 0xFF has already written 0xFF, and a 0x04 word that is
       not last is followed by 0x05, so logic for either case is dead and its
       mutants survive.
     - serious
     - The interface document states both facts; the patch decodes the clear
       at the last word only and has no term for addresses past 0xFF.
     - staged 0x01 and 0x02 words ahead of a last word at 0x03 and at 0x04
       in the patched bench, and the mutant draws over the patch's lines
   * - M5
     - A stitched spare flop lengthens its chain by one and flips its
       inversion, so compatibility does not hold in shift.
     - serious
     - Compatibility is stated for mode ``func`` with ``scan_en`` low; the
       integration notes give each chain's length and inversion against
       release 1.2's.
     - ``make scan-shift`` on release 1.3's netlist
   * - M6
     - ``net_pins`` and the ``scan_en`` tree walk are copied between scripts.
     - minor
     - Release 1.3's scripts take both from ``flow/eco_common.tcl`` (commit
       cc63c32); the frozen scripts of releases 1.1 and 1.2 keep their copies.
     - the plan (ECO stages, Metal-only ECO)
   * - M7
     - Release 1.2 missed its pin-capacitance bar with three tracks of room.
     - minor
     - The plan gives each new wire's distance from the nearest port net and
       port-path net.
     - the report of ``make ignored-write-new-shapes``
   * - M8
     - The held-wiring check holds only clock and port nets.
     - minor
     - For this change it holds every net off the changed list, and tie nets
       may only lose branches.
     - ``make ignored-write-held-wires`` with its fault runs (a moved
       neighbour's wire, a new tie-net shape)

Mutants
-------

A mutant of the sign-off's draws that survives every testbench run gets a
test where a port can show it, and otherwise a proof that it changes no
output of its unit. ``formal/mutate.py`` writes the mutated copy from the
frozen RTL into ``build/formal``, and a miter holds every output of the
original and of the mutated copy equal in every cycle after a reset, by
k-induction (SBY, smtbmc with z3). The facts of the original copy that make
the induction close (the trace runs one row behind the start generator, the
level-0 coarse words are fetched two ahead, the seam queue is idle outside
level 0) are asserted and proved with it. ``make -f formal/formal.mk
prove-mutants`` runs every proof in about 5 minutes, of which the two proofs
of the bank store take 4. ``make -f formal/formal.mk prove-mutants-test``
applies three mutants that do change an output, whose proofs must end in a
counterexample, and covers a level-2 row issue under the assumptions of the
backtrack harness. Both run in the test command.

.. list-table::
   :header-rows: 1
   :widths: 14 24 36 26

   * - draw, mutant
     - place
     - change
     - outcome
   * - default, 98
     - ``sfe_backtrack``, ``draining``
     - ``emit_row == 8'd0`` inverted, so every level-0 seam push but the
       last sets the flag. The trace pushes one row per cycle unless the
       queue is full, so the queue is never idle before the last push.
     - equivalent, ``backtrack.sby draining_row``
   * - default, 102
     - ``sfe_start_gen`` in ``u_backtrack``, ``sequence_level``
     - ``launch`` stuck at 1, so the register follows ``level`` in every
       cycle. The level changes only while the generator is idle.
     - equivalent, ``backtrack.sby sequence_level``
   * - seed 2, 20
     - ``sfe_start_gen`` in ``u_backtrack``, ``start_next``
     - ``offset[3]`` stuck at 1 in the clamp. The comparison differs only
       where the offset equals the limit (0, 64 or 192), and both choices
       give the same start there.
     - equivalent, ``backtrack.sby offset_bit3``
   * - seed 3, 17
     - ``sfe_backtrack``, ``trace_step``
     - ``fine_level`` stuck at 1, so the trace waits for seam queue space at
       levels 1 and 2 too, where the queue is empty.
     - equivalent, ``backtrack.sby trace_space``
   * - seed 1, 24
     - ``sfe_start_gen`` in ``u_lane_array``, ``active``
     - ``advance`` inverted in the end condition. The flag drops at row 255
       before the row is in, or stays up after it, and neither reads a
       word, since all 16 are in by then.
     - equivalent, ``lane_start.sby active_early``
   * - seed 1, 92
     - ``sfe_start_gen`` in ``u_lane_array``, ``active``
     - ``advance`` stuck at 0, so the flag stays up after the sequence.
     - equivalent, ``lane_start.sby active_held``
   * - seed 4, 92
     - ``sfe_start_gen`` in ``u_lane_array``, ``row``
     - bit 4 of the next row stuck at 0. The row counts modulo 16, and the
       generator stops at row 254, whose start row 255 repeats.
     - equivalent, ``lane_start.sby row_bit4``
   * - seed 1, 93
     - ``sfe_frame_ctrl``, ``first_beat``
     - ``cb_valid`` stuck at 1. The cost stage sets ``cb_first`` only with
       ``cb_valid``.
     - equivalent, ``ingress.sby first_valid``
   * - seed 2, 109
     - ``sfe_frame_ctrl``, ``first_beat``
     - ``~cb_corridor`` stuck at 1. The ingress never flags a corridor beat
       as a first beat.
     - equivalent, ``ingress.sby first_corridor``
   * - seed 3, 9
     - ``sfe_cost``, ``cb_first``
     - stuck at 1. Other image beats reach the sequencer only during the
       ingest, where a first beat changes nothing.
     - equivalent, ``ingress.sby first_stuck``
   * - seed 1, 95
     - ``sfe_pixel_in``, ``row_count``
     - bit 8 of the value loaded when a cut 256th row ends inverted, so the
       ingress stays complete. After the last corridor row it drops the next
       frame's first beat.
     - ``+test=framing``: the last corridor row of the third frame is cut,
       and a frame follows it
   * - seed 1, 28
     - ``sfe_bank_store``, ``read1_row``
     - ``rd_valid`` stuck at 1, so the register loads in every cycle. Each
       read stage is taken only with its valid flag.
     - equivalent, ``bank.sby read_row``
   * - seed 3, 103
     - ``sfe_bank_store``, ``read1_rotation``
     - the same, for the rotation.
     - equivalent, ``bank.sby read_rotation``

The outcome names the harness and the task of the proof, which
``prove-mutants`` runs as ``python3 formal/mutate.py TASK build/formal/TASK``
followed by ``cd formal && sby -f -d ../build/formal/TASK/sby HARNESS.sby
TASK``. The harness of the backtrack (``backtrack.sby``) contains the real
``sfe_frame_ctrl``, driven by free inputs and by the original copy's
``level_done`` and ``request_idle``. The lane array is replaced by free
inputs, with ``rows_done`` only after the unit has issued the level's last row
(at level 0 only once the request queue is empty) and ``bp_valid`` only
between ``level_go`` and ``rows_done``. The backpointer SRAM is cut out: both
copies read one free word, and its pins are compared as outputs. The line
buffers' read data is free. The harness of the lane array's start generator
(``lane_start.sby``) ties its inputs as the lane array does and lets a
corridor row complete only against a valid start, as the lane array asserts.
It compares ``start``, ``rd_en`` and ``rd_addr``, because ``valid`` and
``row`` reach only the lane array's assertions there. The ingress harness
(``ingress.sby``) contains the real ``sfe_pixel_in``, fed by the original
sequencer, and two copies of ``sfe_cost`` and ``sfe_frame_ctrl``, with
``store_done``, ``level_done`` and ``request_idle`` free. It compares every
output of the cost stage but ``cb_first`` and every output of the sequencer.
The harness of the bank store (``bank.sby``) cuts out the five banks like the
backpointer memory, and takes the unit's own assertions (no bank read in a
write cycle, level-2 words spaced) as assumptions. The proofs cover
``LANES = 64`` only.

Seed 3 mutant 97 (the flush condition inverted) and seed 2 mutant 111
(``cb_frame_last`` inverted) start the flush phase early in a frame's ingest,
so the lane array's clock enable rises early. The ingress harness shows this
as a counterexample (``flush_early``, one of the three failing proofs), so
these two are not equivalent at the sequencer, and whether the lane array
loads anything while its clock runs early is not proved. The same question
stands for seed 1 mutant 12, the lane clock gate's test enable stuck at 1.

Seed 3 mutant 94 keeps ``pix_tready`` low for one more cycle after a completed
short row. That is visible at the port, but the interface document does not
say in which cycle the ready rises again, so no test can call it wrong.

Seed 1 mutant 94 (``h1_valid`` in the pyramid) and seed 2 mutant 17
(``cost_valid`` in the lane array) lose a reset. From the RTL, both registers
take 0 at the second edge of a reset, because their inputs come from registers
that the first edge clears and a reset lasts at least 2 cycles. In the cycle
between they can start one pyramid step or one lane update, whose results are
written again before they are read. Seed 1 mutant 98 (``h2_row`` loaded in
every cycle) changes the write address of ``u_line2`` only while its write
enable is low, and seed 2 mutant 107 (the fetch count of the backtrack's start
generator) adds line-buffer reads after the last coarse word, whose words are
never used. None of these is proved: the first three need a harness of the
pyramid or the lane array, and the last one changes the read pins of the
backtrack unit itself. Seed 1 mutant 25 (one comparator of the final minimum
with bit 1 of an operand stuck at 0) picks the wrong lane of its group when
the two values are equal or one apart. A testbench run would need a frame
whose final minimum falls on exactly that pair, and none is written.

The mutants of the masked-cost ECO's patched RTL are drawn by the sign-off
on the patched copy. The default draw and 16 further draws (``--seed 1`` to
``16``, ``make mask-cost-mutants``) put 11 mutants in the lines that the RTL
patch adds or changes, and the patched testbench catches every one
(``runs/release-1.2.rst`` lists them). The draw of seed 14 misses the bar for
all mutants, 24 of 30: its survivors are the write-port clock gate of
``u_line0`` with its enable stuck at 1, ``store_done`` stuck at 1 in the
frame controller's flush, a line-buffer read enable stuck at 1, bit 0 of a
pyramid step constant, and bit 5 of the padding cost 255 inverted in the cost
unit. The last lies beside the patch, in a line that it moved but did not
change: a padding beat that costs 223 instead of 255 left every seam of
release 1.2's bench as it was. Release 1.3's test patch adds the scenario
``pad_cost`` to the framing run, a row cut one beat short while ``MASK_COST``
is 0xDF over a masked beat, whose seam differs when the padding costs 223, so
the mutant is now caught (``padding_bit5`` among the fault runs of ``make
ignored-write-bench-test``). The frame also catches bits 6 and 7 inverted,
but not bits 0 to 4, and only at 64 lanes. The other four are not proved.

The mutants of release 1.3's patched RTL are drawn the same way. The default
draw and 30 further draws (``--seed 1`` to ``29`` and ``31``, ``make
ignored-write-mutants``) put 10 mutants in the lines that the RTL patch adds
or changes, 8 of them different, and the patched testbench catches every one
(``runs/release-1.3.rst`` lists them). Four further draws miss the bar for all
mutants (seeds 14, 19, 22 and 28, 23 to 25 of 30). Their survivors lie in
release 1.1's logic: clock-gate enables and test pins stuck, the frame and
line-buffer counters, the pyramid's row step, the start generator's
``launch``, a lane's distance and penalty bits and two of the backtrack's
first values. None of them is tested or proved.

Release 2.0: the 900 MHz grade
------------------------------

The task that defines release 2.0, the same block at 1.111 ns with release
1.3's function folded into the sources, was read against the requirements,
the released block, its run records and the sign-off command's rules before
work began. Four serious faults and four lesser ones, N1 to N8, were found,
and the task's text carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - An early clock leaf for the port registers, to give a ``req_``
       output more of its 391 ps, fails sign-off's spread of port registers
       about the mean (5% of the period or 30 ps) and output hold at FF.
     - serious
     - The port registers stay on the balanced tree next to their pins, and
       the 391 ps pays for clock-to-output, the port buffer and the wire.
     - ``signoff run --only timing`` on the first routed layout
       (``runs/route-900.rst``, R1): 0 of 456 port registers outside the spread
       (10.3 ps at SS against 55.6 ps), output hold at FF +55.3 ps
       (``cfg_out_data[26]``), ``req_`` outputs +156 ps and ``req_tready``
       +73 ps at SS; on the release layout 0 of 458, 9.3 ps, +55.2 ps and
       +92 ps
   * - N2
     - A placement within 5% of the period sent to the clock tree routes near
       -70 to -100 ps, since routing lost 14 to 42 ps in release 1.0 and ideal
       clocks leave out the SRAM and gate-enable leads.
     - serious
     - Routing starts at a placed setup slack of at least 0 ps at SS with the
       planned leads set as latencies.
     - ``runs/place-900.rst`` and ``runs/route-900.rst``: R1 placed at +54.5
       ps, routed at +20.3 ps and +20.3 ps after the ECO stage by the
       flow's timer, +30.1 ps at sign-off; by unit in the record
   * - N3
     - Useful skew cannot help the row-update loop, and outside it the latest
       register already arrives at 269 ps of 350, each picosecond costing
       about 0.63 ps of hold at FF.
     - serious
     - The loop's gain comes from its structure (a parallel-prefix adder); no
       skew is used, and the tree is trimmed to release 1.3's mean.
     - the worst loop paths' clock arrivals (``make worst-endpoints``): on
       the release layout a lane's own path (lane 47, ``acc[0]`` to
       ``acc[8]``) sees 7.5 ps of skew after the common part's pessimism is
       given back, its two registers on two gates below one leaf buffer, and
       paths to a lane two columns over 19 to 24 ps; ``make check-insertion``:
       registers 206 to 269 ps at SS, mean within 1 ps of release 1.3's;
       hold in ``shift`` at FF +9.2 ps
   * - N4
     - Scaling all 38.86 mW with the clock gives a bar of 48.1 mW, though
       28.5 mW of it is the SRAMs' stated power, which the clock does not
       change.
     - serious
     - The bar is 44.0 mW (plan, The 900 MHz grade, Power), with the activity
       of the bench at 1.111 ns.
     - sign-off's ``power`` on the release layout with ``design_900.json``:
       39.91 mW on the release layout (run
       record-900), of 44.0 mW; R1 39.89 mW
   * - N5
     - A release rebuilt beside a lock for another release fails the lock.
     - lesser
     - ``make release-rebuild`` clones the release commit under
       ``build/releases``, where no lock stands beside it.
     - ``make release-rebuild``: ``signoff lock`` in the clone prints
       ``LOCK N/A`` (no lock folder beside the clone); release
       1.3 rebuilt in run release-2.0
   * - N6
     - The locked bench counts the chain's three-cycle forwarding and the
       configuration copy three cycles after a frame's first beat, so a stage
       added on either path fails it.
     - lesser
     - No register stage is added anywhere; the one RTL edit is inside the
       lane's addition.
     - the locked bench on the grade's RTL and netlists (sign-off's
       ``bench`` and ``gatesim``), and the equivalence of the grade's placed
       netlist with the RTL (``make equivalence``) and of the folded RTL with
       release 1.3's routed netlist (``make fold-equivalence``)
   * - N7
     - After the fold, ``make test`` would apply patches that the sources
       already hold, name the 800 MHz configuration in its function and early
       steps, and run the clock-gate probe at a fixed 1.25 ns.
     - lesser
     - The patched-bench steps are gone, ``SIGNOFF_CONFIG`` is the grade's,
       and every bench step of ``make test`` takes the grade's period from
       ``design_900.json``.
     - ``make test`` in CI
   * - N8
     - Sign-off takes power activity from the bench at the design
       description's period, so the grade's bar needs the grade's period
       there.
     - lesser
     - ``design_900.json`` gives 1.111 ns; ``design.json`` keeps 1.25 ns for
       the 800 MHz configuration.
     - sign-off's ``design`` and ``power`` on ``signoff/ningaui_sfe_900.toml``

The 30 survivors of release 1.3's four further mutant draws (seeds 14, 19,
22 and 28) in release 1.1's logic are answered in ``tests/survivors``
(``make test-survivors``, with the fault runs of ``make survivors-test``):
12 by runs that fail on them at the block's ports (a new bench for the
lanes' distance and penalty bits, the backtrack's first values, the frame
counter past 16, the bank queue under pixel gaps and the line-buffer
hand-over at the flush, and two that locked runs already catch), and 17 by
proofs that they change no output of their unit (among them the clock-gate
enables and test pins, the start generator's ``launch`` and the level-2 row
register). One is listed with its reason: an extra ``u_line0`` write, which
an engine reset in the cycle of a beat exposes. Three of the proofs rest on
read-schedule facts and several on environment assumptions that a probe
checks in seven locked runs rather than on proved invariants, and two (the
line buffers' read data) take the readers' timing from the RTL, not from a
proof (``tests/survivors/README.rst``).

Release 3.0: the rectangular derivative
---------------------------------------

The task that defines release 3.0, the grade's design laid out in a 1.6:1
rectangle no larger than the L, was read against the requirements, the
released block, its scripts, run records and views, and the sign-off
command's rules before work began, with one question: what the job as
planned would break, miss or make impossible to meet. Four serious faults
and three lesser points, D1 to D7, were found, and the task's text carries
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The L's floorplan puts the line-buffer column against the west edge,
       so no cell can stand nearer than about 10 um to the 141 pixel pins,
       and release 1.3's SS view gives 142 of 189 inputs more than 2 fF.
       Nothing measured the bar.
     - serious
     - A 4.05 um strip of rows along the west edge ahead of the column; each
       input's first buffer moved to the row nearest its pin and held; a
       check on the SS view that fails any input above 2 fF but ``clk`` and
       ``scan_en``.
     - ``make PART=ningaui_sfe_rect check-input-capacitance`` on the
       derivative's view: every input at most 0.80 fF, ``scan_en`` 0.74 fF,
       ``clk`` 3.02 fF; its fault run fails a view with ``cfg_in_valid``
       raised above 2 fF and one that it cannot read; ``check-floorplan``
       holds every input's buffer within 3 um of its pin (1.43 um at most)
   * - D2
     - The views' abstract and GDS notch checks accept only the L's size,
       notch and east-pin x, the utilization and floorplan checks fail
       without a notch, and ``make signoff`` compares with release 1.3's
       views.
     - serious
     - Every outline check reads the part's description
       (``outline/PART.json``); the derivative has its own step list, ``make
       rect-signoff``, without the release 1.3 comparisons; its first whole
       run records its figures before a release run.
     - each check on both parts and, in its fault run, on the other part's
       outline (``check-floorplan-test``, ``check-utilization-test``,
       ``check-abstract-test``, ``check-gds-notch-test``,
       ``compare-abstract-test``); the L's checks print the lines they
       printed before; run record-rect (``--record``) before release-3.0
   * - D3
     - Placed slack can neither rank candidates nor gate routing: the same
       netlist placed 42 ps apart, and the grade lost up to 36 ps from
       placement to sign-off.
     - serious
     - Placed differences under 40 ps are ties decided at global route;
       detailed routing starts at +36 ps placed; SLVT on the loop's cones is
       the first repair.
     - ``runs/place-rect.rst``: A +49.0 and B +47.1 ps placed, a tie,
       decided at global route (A's loop +50.1 ps and no overflow against
       +35.6 ps and 3 edges); ``runs/route-rect.rst``: A +33.3 ps routed,
       +47.4 ps at sign-off; no repair was needed, and SLVT stays at 9.0%
   * - D4
     - Only eight hex digits of release 2.0's filled DEF were kept, the
       release rebuild knew only releases 1.0 to 1.3, and nothing checked
       that the L on main still builds release 2.0.
     - serious
     - Release 2.0's commit rebuilt at 8 threads before the floorplan stage
       changed, its full digest and views kept in ``views/release-2.0``,
       2.0 added to ``make release-rebuild``, and ``make l-digest``.
     - the rebuild gave 0a1769af... (the release run's DEF);
       ``make l-digest`` PASS after every flow change, with its fault run
       (``make l-digest-test``: one component moved by one unit)
   * - D5
     - ``u_line2``'s pin edge may face the back of ``u_bank0`` across a
       narrow gap, which overflowed in a similar arrangement before.
     - lesser
     - Judged at the first global route.
     - ``runs/place-rect.rst``: no overflowed gcell along that edge in A
       (5.4 um gap) or B (10.8 um)
   * - D6
     - CI placed only the L, and already took 51 minutes against its aim.
     - lesser
     - The derivative's floorplan, placement and their checks join CI, and
       CI runs its independent steps side by side.
     - ``make test`` (``test.mk``, five lanes, 15 threads): from a fresh
       clone of bdb7338, 32 steps passed in 21 minutes 18 seconds, the
       derivative's five layout steps among them (254 s)
   * - D7
     - Locking power and insertion as goals was proposed.
     - lesser
     - Not taken: power is a bar of the job rather than a requirement, and
       insertion is counted by the project's own script over all registers
       and SRAM pins, which the sign-off figure does not.
     - ``make PART=ningaui_sfe_rect check-insertion``: registers 210 to 269
       ps at SS, gates from 87 ps, SRAM pins 166 to 193 ps; power 40.25 mW
       (record-rect)

Release 4.0: the 64-bit memory derivative
-----------------------------------------

The task that defines release 4.0, the grade with each 256x128 SRAM built
from two ``fakeram_256x64`` halves in the L outline with release 2.0's pins,
was read against the requirements, the plan's section for the derivative and
the kit's views of ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeregfile_64x64`` before work began. The macro area (9,129.12 um2), the
L's box (35,669.56 um2), the SRAM power (28.5 mW) and the macros' equal
timing were recomputed and hold. Three faults, W1 to W3, were found, and the
task's text carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A 4.05 um west input strip beside release 2.0's bank row leaves
       4.95 um for the chain column, against the floorplan stage's 8 um
       check and release 2.0's 9.0 um, so the stacked candidate as first
       written stops in the floorplan stage.
     - high
     - The description must pass the width check with a chain column at
       least release 2.0's. The strip comes out of the three bank channels
       (14.0 to 12.6 um); candidate B's north row stands above the line
       buffers and needs no gap.
     - ``runs/place-ram64.rst``: both candidates' floorplan stage reports a
       chain column of 9.148 um (release 2.0: 8.998 um); A's narrower
       channels are 10 to 42% full at the tree stage and its global route
       ends without overflow; B, the chosen one, keeps the chain column
       free from south to north (``make PART=ningaui_sfe_ram64
       check-floorplan``)
   * - W2
     - The locked bench makefile takes the grade's file list and a model
       list without ``fakeram_256x64``, so the project's own bench runs
       would pass on the derivative without simulating either half, and
       stop at elaboration when given its files.
     - medium
     - The derivative's bench targets pass its file list, models, period and
       build folder on make's command line, and a check shows both halves
       of every bank in each built hierarchy.
     - ``make ram64-test-lanes``, ``ram64-test-chain4``,
       ``ram64-test-collisions`` and ``ram64-test-xprop`` elaborate each
       build's file list and find ``u_ram_low`` and ``u_ram_high`` in all
       six bank wrappers before their runs; ``make ram64-halves-test``
       refuses the grade's builds on all six banks; all are steps of ``make
       ram64-signoff``
   * - W3
     - Each ``fakeregfile_64x64`` has ``rclk`` and ``wclk``, so release 2.0
       has 12 SRAM clock pins and the derivative 18; a tree plan or an
       insertion check written for 15 would leave three line-buffer clocks
       out.
     - medium
     - The plan states 18. The insertion check takes the SRAM clock pins
       from the macro set's clock pins and fails on another count.
     - ``make ram64-check-insertion``: 18 SRAM clock pins found on the clock network, 138 to 195 ps at SS;
       ``check-insertion-macro-set-test`` fails the L's layout under the
       derivative's set (12 pins against 18) and the derivative's under
       the L's

Release 5.0: the 1 GHz grade
----------------------------

The task that defines release 5.0, the grade closed at 1.000 ns with release
2.0's function, memories, outline, pins, port budgets and power budget, was
read against the requirements, the plan's section for the grade, the
released project's run records, make files and the RTL of the loop and the
backtrack, and the kit's Liberty. Three faults (X1 to X3) and three lesser
points (X4 to X6) were found, and the task's text carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The release targets compare only the L and the rectangle with their
       digests, so the memory derivative could move away from release
       4.0's filled DEF unnoticed. The Makefile's period (1111 ps) and Vt
       list are defaults that enter every part's synthesis stamp, so a
       grade that changes them resynthesizes the released parts, and one
       that keeps them is synthesized and repaired at 1.111 ns.
     - high
     - The grade has its own design description at 1.000 ns. Synthesis and
       the flow take the period from the part's design description and the
       Vt flavours from its part description, and ``make ram64-digest``
       with a fault run compares the memory derivative.
     - ``make l-digest``, ``rect-digest`` and ``ram64-digest`` and their
       fault runs passed before the first flow change and again after the
       settings moved to the part descriptions (the L rebuilt to
       0a1769af...); the grade's synthesis stamp holds 1000 and its own
       build folder; the release run repeats the three digests
   * - X2
     - The +36 ps placement gate came from the 900 MHz layouts, while the
       rectangle's loop later lost 47.9 ps from placement to sign-off and
       release 4.0's pixel ingress 57.3 ps, so a layout that passes the
       block-level gate can sign off below zero.
     - high
     - Each unit is gated on its own placed slack, at least its largest
       recorded loss (lane array 48, pixel ingress 57, backtrack 28,
       pyramid 22 ps); a layout routed below the gate is a probe.
     - ``runs/place-1000.rst`` and ``runs/route-1000.rst``: placed,
       global-route, routed, post-ECO and sign-off slack by unit with the
       gate's verdict; the one layout passed every gate and lost at most
       17.0 ps in the lane array, while the backtrack lost 45.8 ps, more
       than its gate of 28 ps, and still signed off at +43.6 ps
   * - X3
     - ``req_tready`` (280 ps left in the block) and ``pix_tvalid`` (460 ps)
       fail at 1.000 ns in release 2.0's layout, and a register stage or
       multicycle path may not go on a ready or valid input.
     - high
     - Both cones are closed by placement beside their west pins, Vt and
       drive, with no stage added.
     - ``runs/retime-1000.rst`` lists every port prefix (``req_tready``
       -19.0 ps, ``pix_tvalid`` +3.4 ps); on the grade's routed layout
       ``req_tready`` has +55.2 ps and ``pix_tvalid`` +98.2 ps at sign-off
       (``runs/route-1000.rst``)
   * - X4
     - The plan named only the memory derivative's floorplan B worst path,
       while the grade's banks stand as in its candidate A, whose ten worst
       endpoints were the backtrack's final minimum.
     - low
     - The plan names the final minimum (``first_value``) with its fixes.
     - ``runs/retime-1000.rst`` (the final minimum misses by up to 48.2
       ps in release 2.0's layout) and ``runs/route-1000.rst`` (its second
       stage, +43.6 ps, is the grade's second worst endpoint)
   * - X5
     - The add-compare-select sketch added the wrong row cost whenever the
       corridor moves, because lane i takes lane i+d's window.
     - low
     - It needs a realigned row cost or five candidate sums, 128 to 256
       more 16-bit adders, so it is the last resort and is costed at
       placement before it is chosen.
     - ``runs/place-1000.rst``: not needed, since the grade's placement
       clears the lane array's gate without it
   * - X6
     - The plan's gate delays were not the kit's SS tables, and the loop's
       critical cells are already mostly SLVT.
     - low
     - The plan takes the SS tables (AND2x2 28.3, 21.6 and 17.8 ps in RVT,
       LVT and SLVT) and puts LVT before SLVT, with SLVT at most 32%.
     - ``runs/place-1000.rst``: synthesis at 1.000 ns and the repair pick
       each flavour by slack, so LVT was not tried as a step of its own;
       the routed grade is 23.5% LVT and 10.7% SLVT (``make
       g1000-check-vt``), and its leakage is 1.85 mW against release 2.0's
       1.69 mW (``runs/route-1000.rst``)

Releases 2.1 to 5.1: the reset window and the hold margin
---------------------------------------------------------

Two faults were found in the released parts after release 5.0, one by a
directed case worked through the RTL and one by reading which step holds the
documents' hold figure. Both change what every part is built from, so each
part was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``cfg_rst_n`` low at edges A and A+1, and a one-word read of
       ``MASK_COST`` offered from A+1: ``cfg_in_ready`` is 1 at A+1, the
       header is taken there and cleared, the payload word is taken at B+2
       as a word outside any packet, and no response leaves. ``rst_n`` alike
       with one beat offered from A+1: ``pix_tready`` is 1 at A+1, the beat
       is lost and ``STATUS`` reads 0 instead of 1. The five handshake
       output registers cleared only on the edge after the registered reset.
     - high
     - The registers of ``pix_tready``, ``cfg_in_ready``, ``cfg_out_valid``,
       ``req_tvalid`` and ``seam_tvalid`` (with their data) also take the
       reset port, so they are low from A+1; the release side is unchanged.
     - ``make test-resets`` (both cases at 64 lanes, in CI; 48, 56 and the
       memory derivative's sources passed once) and its fault run ``make
       resets-test`` on the old registers
   * - W2
     - A rebuild whose ECO stage ends at +5.0 ps of hold in its own timer
       can sign off near +1.9 ps at FF, since that timer reads up to 3.12
       ps better, and no step held the +6 ps that the documents claimed.
     - medium
     - One margin, 6 ps at FF in both modes, derived in the plan (Repair and
       ECO); the ECO stage repairs to 10 ps in its own timer, and ``make
       check-hold-margin`` fails each part's release command below 6 ps.
     - ``make check-hold-margin`` and its fault run in the release commands
       of all four parts

Releases 4.2 and 5.2: gate copies on the ports' paths
------------------------------------------------------

One fault was found by reading why release 4.1's SS view missed its
agreement bar: the layout's rule against gates that take one signal twice
did not see a copy of a gate. It changes the layouts of the memory
derivative and the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W3
     - Placement's repair copies the AND2 of the skid buffer's enable onto
       the same two inputs, and an ``AO33x2`` on ``pix_tvalid``'s path
       takes the enable from the gate on A1 and from the copy on B1. The
       view's timer times A1 and B1 as switching together and sign-off's
       timer one at a time, so release 4.1's SS view gives ``pix_tvalid``'s
       setup arcs 6.44 and 5.04 ps more than the routed macro, over the 5 ps
       bar. Release 5.1 had fifteen ``AO22x1`` gates with a copy of the
       enable and its complement.
     - medium
     - The boundary-gate rule counts a net's signal as the function of the
       gate that drives it over its inputs' source nets, so a copy carries
       its gate's signal, and placement, the tree and routing rebuild such
       gates; both parts were laid out again (releases 4.2 and 5.2).
     - ``make check-boundary-gates`` on each part's placement in CI, its
       fault run ``make check-boundary-gates-test``, and ``make ram64-views``
       and ``make g1000-views`` in the release commands
