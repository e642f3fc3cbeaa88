tests-01: collisions at the first-beat copy, saturation and wrap, each seen to fail
==================================================================================

Four cases had no test that reached them: a chain write to ``weight`` in the
cycle of the first-beat copy, a ``history_clear`` write in the cycle that
consumes a pending clear, the saturation of ``STATUS`` and the wrap of
``FRAMES``, and the saturation and tie rules of the lane accumulators. The
tests below were run at commit 30d3dea.

Collision alignment
-------------------

A pixel beat that crosses ``pix_`` at edge P is in the skid buffer after P,
leaves the ingress at P+1 and the cost unit at P+2, and the frame control
copies ``weight`` and consumes a pending clear at edge P+3. A chain word that
crosses ``cfg_in_`` at edge T is at the head of the chain's skid buffer after
T, and the last payload word of a ``CONTROL`` write loads the register at
T+1. The write therefore lands in the copy cycle when its payload crosses
``cfg_in_`` two cycles after the frame's first beat (offset 0 below). The
probe top ``tests/collisions`` saw exactly this inside the block:

::

    collision collide_weight frame 5: first beat at cycle 143570, CONTROL 00000002 at cycle 143572, offset 0
    copy edge at cycle 143573: CONTROL write 002, clear pending 0
    collision collide_clear frame 4: first beat at cycle 243023, CONTROL 00000102 at cycle 243025, offset 0
    copy edge at cycle 243026: CONTROL write 102, clear pending 1
    CONTROL writes at the copy edge: 1 of weight, 1 of a clear while one is pending; 2 one edge ahead

The config run of the bench sweeps the offset from -2 to 2 for each case,
checks each offset at the ports, and checks every seam word against the
model under the interface document's rule:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - offsets -2 and -1
     - offsets 0, 1 and 2
   * - weight 0 to 2 before an f13 frame that follows f12
     - the frame takes weight 2 (level-2 seam on column 2)
     - the frame takes weight 0 (column 34), and ``CONTROL`` reads 2
   * - a second clear while one is pending, at an f12 frame
     - the clear is consumed, bit 8 reads 0, and the next f13 has its
       penalty (column 2)
     - the clear stays pending, bit 8 reads 1, and the next f13 has no
       penalty either (column 34)

The RTL agrees with the interface document at every offset. The bench's own
chain checker did not: it consumed a pending clear at edge P+1, so a clear
written at offset -1 still read back as pending. Built with the old checker,
the config run failed with

::

    ERROR chain at cycle 220933: cfg_out word 00000002 sop 0, expected 00000102 sop 0 (mask ffffffff)

The checker now consumes at edge P+2 of its own sampling, which matches the
block's edge.

Unit tests
----------

``tests/units/sfe_lane_array_tb.sv`` drives 1,245 bank rows of the case
generator into a 64-lane array, back to back where possible, and checks every
accumulator and backpointer three cycles after each row. The rows give all 13
weak orders of the three neighbours in each shift direction at low values and
within 256 of 65,535, the edge lanes, sums of 65,534 to 65,537, sums above
65,790 with the penalty at weight 15, and saturated accumulators held at a
cost of 0 (3,906 accumulators read as 65,535). ``tests/units/sfe_counters_tb.sv``
takes ``STATUS.dropped`` and ``STATUS.framing`` each to 65,534, 65,535 and past
it (short and long rows for ``framing``), clears them with the engine reset,
and runs 65,538 frames through the frame control, checking ``FRAMES`` after
every edge through its wrap to 0.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - command
     - result
     - time
   * - ``make -f tb/bench.mk bench``
     - 12 runs pass
     - 4.5 s of runs (config 1.17 s, 0.35 s before), 42 s build
   * - ``signoff run ... --only bench,coverage``
     - bench 15 of 15, coverage 3 of 3
     - 4.09 s of RTL simulation, 98.49% lines, 98.82% branches
   * - ``make test-units``
     - lane rows and counters pass
     - 11 s, 0.03 s and 0.77 s of runs
   * - ``make units-test``
     - all three fault builds fail as they must
     - 15 s
   * - ``make test-collisions``
     - passes, with the probe lines above
     - 44 s
   * - ``make collisions-test``
     - the early writes fail as they must
     - 46 s

Fault runs
----------

Each new check was seen to fail on a deliberately wrong input. The unit tests
were built against ties given to the left ahead of the centre, a wrapping
16-bit add, and counters that wrap where they saturate and saturate where
they wrap:

::

    ERROR lanes: row 1 lane 2: backpointer 1, expected 0
    ERROR lanes: row 510 lane 3: accumulator 65535, expected 19
    ERROR counters: after 65536 dropped beats: STATUS.dropped 65535, expected 0
    ERROR counters: after a short row at 65535: STATUS.framing 65535, expected 0
    ERROR counters: FRAMES 0 after 65536 frames, expected 65535

The left-first expectation changes no accumulator, and ``units-test``
checks that none is reported. The collision top was built with every planned
write sent one cycle early against the same plan:

::

    ERROR bench at cycle 143572: collide_weight frame 5: CONTROL write at offset -1 from the copy, planned 0
    ERROR bench at cycle 154592: collide_weight frame 5: 256 seam words differ from the model
    ERROR bench at cycle 243025: collide_clear frame 4: CONTROL write at offset -1 from the copy, planned 0
    ERROR bench at cycle 265092: collide_clear frame 5: 256 seam words differ from the model

Outside ``tests/``, three changes to a scratch copy of ``sfe_lane.sv`` were
also caught by the lane test: the saturation removed, and each of the
centre-left and left-right comparisons made strict. A fourth, the penalty
distance cut from 7 to 6 bits, passed, because no distance that the ports can
give (nor any in the lane rows) exceeds 63.

Not covered
-----------

Mutants and the netlist runs were not part of this record. The lane test uses
bank rows only, at 64 lanes, so the corridor-beat path into the lanes is left
to the bench. The frame after a late weight write (an f12) has the same seam
at weight 0 and 2, so that the new weight's use in the next frame is seen
only in the ``CONTROL`` read-back. A clear written at the copy with none
pending is not swept. At the ports ``STATUS`` still reaches only 3,000
dropped beats and 5 framing events.
