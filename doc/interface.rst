Ningaui-SFE interface
=====================

The block has one clock, ``clk``, and every port is sampled or driven on its
rising edge. Every input goes straight into a register or a skid buffer, and
every output comes from a flip-flop. Bit 0 is the least significant bit of
every field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - clock, 1.111 ns in mode ``func`` for the 900 MHz grade and 1.25 ns
       for the 800 MHz part, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - engine reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - chain reset, active low, synchronous
   * - ``pix_tdata``
     - in
     - 136
     - west
     - eight pixel pairs and eight mask bits
   * - ``pix_tvalid``
     - in
     - 1
     - west
     - pixel beat valid
   * - ``pix_tready``
     - out
     - 1
     - west
     - pixel beat ready
   * - ``pix_tlast``
     - in
     - 1
     - west
     - last beat of an image row or of a corridor row
   * - ``pix_tuser``
     - in
     - 2
     - west
     - beat kind (see below)
   * - ``req_tdata``
     - out
     - 32
     - west
     - frame or corridor request word
   * - ``req_tvalid``
     - out
     - 1
     - west
     - request valid
   * - ``req_tready``
     - in
     - 1
     - west
     - request ready
   * - ``seam_tdata``
     - out
     - 16
     - east
     - seam word, row in bits 15:8, column in bits 7:0
   * - ``seam_tvalid``
     - out
     - 1
     - east
     - seam word valid
   * - ``seam_tready``
     - in
     - 1
     - east
     - seam word ready
   * - ``seam_tlast``
     - out
     - 1
     - east
     - last seam word of a frame (row 0)
   * - ``cfg_in_data``
     - in
     - 32
     - south
     - configuration chain word from the copy below
   * - ``cfg_in_sop``
     - in
     - 1
     - south
     - start-of-packet flag of ``cfg_in_data``
   * - ``cfg_in_valid``
     - in
     - 1
     - south
     - chain word valid
   * - ``cfg_in_ready``
     - out
     - 1
     - south
     - chain word ready
   * - ``cfg_out_data``
     - out
     - 32
     - north
     - configuration chain word to the copy above
   * - ``cfg_out_sop``
     - out
     - 1
     - north
     - start-of-packet flag of ``cfg_out_data``
   * - ``cfg_out_valid``
     - out
     - 1
     - north
     - chain word valid
   * - ``cfg_out_ready``
     - in
     - 1
     - north
     - chain word ready
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, held at 0 in mode ``func``
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs, tied low in the RTL until scan insertion

The chain ports ``cfg_in_*`` and ``cfg_out_*`` lie at equal x on the south and
north edges, bit for bit, so that the copies of a column connect by abutment.

Handshake
---------

Every stream uses valid and ready. A word is transferred in a cycle in which
both are high at the rising edge. A sender never lowers valid or changes the
data of a word that it offers until the word is transferred, and the block
keeps to the same rule on its outputs.

Each ready input drives only the load enable of its interface's output
register, through at most one gate level. An output register that holds a
transferred word either loads the next word in the same edge or drops valid,
so a word is never sent twice and never lost. Each valid and data input goes
into a two-entry skid buffer, whose ready output is registered. While a valid
output is low, the data outputs of its interface (``req_tdata``,
``seam_tdata``, ``seam_tlast``, ``cfg_out_data``, ``cfg_out_sop``) are 0.

A reset port is sampled by a register, which clears the logic behind it at
the next edge (see the plan's Resets section). From that edge until the second
edge after the port is sampled high, ``pix_tready``, ``req_tvalid`` and
``seam_tvalid`` are low for ``rst_n``, and ``cfg_in_ready`` and
``cfg_out_valid`` for ``cfg_rst_n``, so no port accepts a transfer while the
logic behind it is in reset. A transfer at the edge that samples the reset is
completed and then lost with the rest of the state.

Pixel stream
------------

One beat carries eight pixel pairs of one row and their mask bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits of ``pix_tdata``
     - field
   * - ``16k+7 : 16k``
     - luma ``Ya`` of pixel ``k`` (``k`` = 0 to 7)
   * - ``16k+15 : 16k+8``
     - luma ``Yb`` of pixel ``k``
   * - ``128+k``
     - motion mask bit of pixel ``k``

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``pix_tuser``
     - beat kind
   * - 0
     - image beat of a frame, after its first
   * - 1
     - first beat of a frame
   * - 2
     - beat of a corridor return
   * - 3
     - first beat of the frame that answers a restart frame request

A frame is 256 image rows of 32 beats in raster order, 8,192 beats. Pixel
``k`` of beat ``b`` of a row is column ``8b + k``. The first beat has
``pix_tuser`` 1, or 3 after an engine reset, and ``pix_tlast`` marks the last
beat of every row.

A corridor return is one row of ``LANES / 8`` beats, every beat with
``pix_tuser`` 2, and ``pix_tlast`` on the last. Pixel ``k`` of beat ``b`` of
the return is corridor lane ``8b + k``, which is image column ``start + 8b +
k`` of the requested row. Returns come back in the order of their requests.

The ingress expects, in each phase:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - phase
     - beats taken
   * - waiting for a frame that the block has requested
     - a beat with ``pix_tuser`` 1, or 3 if the request was a restart request
   * - frame ingest
     - beats with ``pix_tuser`` 0
   * - level 0 search, until 256 corridor rows are in
     - beats with ``pix_tuser`` 2
   * - any other time
     - none

The cost of a pixel is ``|Ya - Yb|``. A pixel whose mask bit is set costs
``MASK_COST.cost`` instead (255 after a chain reset), in image beats and
corridor returns alike. The beats with which the block completes a short row
cost 255 whatever their mask bits.

A beat that the phase does not expect is accepted, dropped and counted in
``STATUS.dropped``, and ``pix_tready`` stays high for it.

Rows are delimited by ``pix_tlast``. An image row that ends with fewer than 32
beats is completed by the block with beats whose eight pixels have cost 255,
and a corridor row that ends with fewer than ``LANES / 8`` beats is completed
in the same way, so the lanes of the missing beats receive cost 255. Beats
beyond the 32nd of an image row, or beyond the ``LANES / 8``-th of a corridor
row, are dropped up to and including the beat with ``pix_tlast``. A row that
is completed or cut in this way adds one to ``STATUS.framing``. The
completion of an image row changes only the pyramid: the level-0 search takes
its costs from the corridor returns, which carry the source's own pixels. While the
block completes a short row, ``pix_tready`` is low. The frame ends with the
256th ``pix_tlast``, and level 0 takes exactly 256 corridor rows.

Request stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - request
     - bits of ``req_tdata``
     - field
   * - frame
     - 31:30
     - 2'b01
   * -
     - 29
     - restart: the first frame request after an engine reset
   * -
     - 28:0
     - zero
   * - corridor
     - 31:30
     - 2'b10
   * -
     - 29:16
     - zero
   * -
     - 15:8
     - level-0 row, 0 to 255
   * -
     - 7:0
     - start column, 0 to ``256 - LANES``

The block sends one frame request when it can take a frame: once after each
engine reset, with restart set, and once after the last seam word of each
frame is accepted. The source presents the beats of a frame only after a
frame request. A source that receives a restart request discards every
request that it received before it, frame or corridor, and answers with one
frame whose first beat has ``pix_tuser`` 3. After an engine reset the ingress
drops every beat until that beat.

During level 0 the block sends 256 corridor requests, rows 0 to 255 in order,
as fast as ``req_tready`` allows. The source answers each with exactly
``LANES`` pixel pairs from the start column, packed from the first beat.

Seam stream
-----------

A frame's seam is 256 words, one per level-0 row, sent from row 255 down to
row 0. Bits 15:8 hold the row and bits 7:0 the column, and ``seam_tlast`` is
set on the word of row 0.

Configuration chain
-------------------

The chain carries packets of one header word and 0 to 3 payload words. The
header is the word whose ``sop`` flag is set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - field
   * - 31:28
     - destination, 0 to 15
   * - 27:26
     - operation: 0 write, 1 read, 2 read response, 3 reserved
   * - 25:24
     - payload length in words, 0 to 3
   * - 23:16
     - register address of the first payload word
   * - 15:0
     - zero

Payload word ``k`` belongs to register ``address + k``. Addresses do not wrap:
a packet that runs past 0xFF reaches registers that read as 0 and ignore
writes. Each copy treats a
header with destination ``d`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - destination
     - action
   * - 0
     - taken and not forwarded. A read is answered in place (below).
   * - 1 to 14
     - forwarded with destination ``d - 1``
   * - 15
     - taken and forwarded unchanged (broadcast). A broadcast read is
       forwarded unchanged and not answered.

A read response (operation 2) and a packet with operation 3 are forwarded
unchanged whatever their destination, and never taken.

A read packet carries as many payload words as registers to read, with any
value. The copy that takes it forwards it north as a read response: the
header's operation becomes 2, its other fields stay, and each payload word is
replaced by the register that it names. A read packet thus returns to the host
from the north end of the column.

A write changes the registers only when its last payload word is taken, so
only whole packets change registers. A word with ``sop`` set that arrives
before the current packet is complete abandons that packet: nothing of it is
written, and the new word starts a packet. The words of the abandoned packet
that were already forwarded stay forwarded, and the next copy abandons them
in the same way. A word without ``sop`` that belongs to no packet is discarded
and not forwarded, and after a chain reset every word is discarded until one
with ``sop`` set. A forwarded word leaves on ``cfg_out_*`` three cycles after
its transfer on ``cfg_in_*`` while ``cfg_out_ready`` is held high. Words that
queued while ``cfg_out_ready`` was low add their own cycles until a gap in the
input lets the queue drain.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``CONTROL``
     - read, write
     - 3:0 ``weight``, the temporal penalty weight (reset 0). 8
       ``history_clear``, a command: writing 1 sets it pending, writing 0
       leaves it as it is and does not stop a consumption in the same cycle,
       and it reads as 1 while pending. Other bits read 0.
   * - 0x01
     - ``STATUS``
     - read
     - 15:0 ``dropped``, beats dropped by the ingress. 31:16 ``framing``,
       rows that were completed or cut. Both saturate at 65,535 and are
       cleared by the engine reset.
   * - 0x02
     - ``FRAMES``
     - read
     - 15:0 frames whose last seam word was accepted, wrapping, cleared by
       the engine reset
   * - 0x03
     - ``MASK_COST``
     - read, write
     - 7:0 ``cost``, the cost of a masked pixel (reset 0xFF). Other bits read
       0.
   * - 0x04
     - ``ERRORS``
     - read, write
     - 0 ``ignored_write``, set by a write that names a register which
       ignores writes (reset 0). Writing 1 clears it, writing 0 leaves it.
       Other bits read 0.
   * - other
     - none
     - read
     - read as 0. A write is ignored and sets ``ignored_write``.

A read returns each register as it stands after the edge on which its payload
word is transferred on ``cfg_in_*``, unless a forwarded word ahead of it is
queued in the chain then, that is, has not left on ``cfg_out_*`` by the third
edge after its own transfer. A queued word can make the read later.
``STATUS`` counts a beat or a row on the edge after the ingress handles the
beat that shows it (a dropped beat, the last beat of a short row, the 32nd or
``LANES / 8``-th beat of a long row), which is the edge after its transfer
unless the beat waits behind the completion of a short row. ``FRAMES`` counts
a frame on the second edge after the transfer of its last seam word.

``weight``, ``history_clear``, ``cost`` and ``ignored_write`` are reset by the
chain reset only, and the engine reset leaves them as they are.

``ignored_write`` is set when the copy takes a write packet, with destination
0 or 15, whose payload words name at least one register that ignores writes:
``STATUS``, ``FRAMES``, any address from 0x05 to 0xFF, or an address past
0xFF that the packet runs into. A payload word that names ``ERRORS`` with bit 0
set clears the flag. Both take effect with the last payload word, as for every
other register, and the flag ends set when one packet does both. A read, an
abandoned packet, a packet without payload words and a packet forwarded to
another copy leave the flag as it is.

Two cases follow from the packet format. A packet holds at most three payload
words and starts at an address of at most 0xFF, so a packet that runs past
0xFF has also written 0xFF and sets the flag for that reason. A payload word at
0x04 that is not the packet's last is followed by one at 0x05, so that packet
ends with the flag set. Writing 1 to ``ERRORS`` clears the flag only as a
packet's last payload word, with no ignored address before it in the packet.

In mode ``func`` the flag is seen only in bit 0 of a read of 0x04. No other
register and no other output depends on it.

The search reads ``weight`` through a copy that the block takes when it
accepts a frame's first beat, so a write takes effect from the next frame. In
the same cycle the block consumes a pending ``history_clear``: the stored
level-2 seam of the previous frame is invalidated, so that frame has no
temporal penalty, and the command is no longer pending.

The cost unit reads ``cost`` through a copy of its own, taken for each frame
one edge after the transfer of the frame's first beat on ``pix_*``, so every
beat of the frame, its corridor returns included, is costed with one value.
Counting that transfer as edge E0, ``MASK_COST`` changes on the edge after
the transfer of a write's last payload word on ``cfg_in_*`` (unless a
forwarded word ahead of it, one of the write's own included, is queued in the
chain then; a queued word can make the change later), and the write applies to
the frame if the register changes on E0 or before, that is, if the last payload
word is transferred on E0 - 1 or before. A register change on E0 + 1 applies
from the next frame. ``weight`` is copied two edges later, on E3, so a write
can reach a frame's ``weight`` and miss its ``cost``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a level-1 and a level-2 word are written to the same bank in one cycle
     - the level-1 word is written, the level-2 word waits in the write queue
       and is written in the next free cycle of that bank. Both are stored
       before level 2 is searched.
   * - a line buffer is read and written at the same address in one cycle
     - never happens: the pyramid and the search use the line buffers in
       different phases, and inside each phase the read and write addresses
       differ. An assertion in the RTL checks it.
   * - a frame request against corridor returns
     - the frame request is sent only after the last seam word is accepted,
       when all 256 corridor rows are in, so returns never follow it
   * - a chain write to ``weight`` in the cycle in which the block copies it
     - the copy takes the value from before the write; the new value applies
       from the next frame
   * - a chain write whose last payload word changes ``MASK_COST`` on E0,
       the edge of a frame's first beat transfer on ``pix_*``
     - the copy, taken on E0 + 1, holds the new value, which applies to that
       frame and its corridor returns
   * - a chain write that changes ``MASK_COST`` on E0 + 1, the edge on which
       the block copies it
     - the copy takes the value from before the write; the new value applies
       from the next frame
   * - a chain write of 1 to ``history_clear`` in the cycle in which a
       pending clear is consumed
     - the write wins: the clear stays pending and is consumed at the next
       frame's first beat, so both frames start without a penalty
   * - a flagged chain word in mid-packet
     - the partial packet is abandoned, and the flagged word starts a new one
   * - one write packet names an ignoring register and clears ``ERRORS``
     - the flag ends set
   * - a read of ``ERRORS`` just behind a write that sets or clears it
     - the copy takes one word a cycle in chain order, so the read returns
       the value after the write
   * - a read response and a write are in the chain at once
     - the chain keeps their order, words are never reordered

Revisions
---------

``MASK_COST`` is present from release 1.2 and ``ERRORS`` from release 1.3. In
a release without one of them, its address reads 0 and ignores writes, and a
release without ``MASK_COST`` costs a masked pixel 255.
