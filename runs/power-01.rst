power-01: where release 1.0's power goes
========================================

Release 1.0 (commit 3d56aa1) from its release run (release-1.0): the sign-off power report at SS
(``power/instances.tsv``), the activity of the workload run on the final netlist (``activity/``) and the final
netlist (``layout/final.v``). The tables below were written by ``scripts/power_split.py`` from that run's
folder; they are generated, and their sums equal sign-off's figures.

The workload
------------

The bench's workload run plays six frames of the workload scenario back to back: 66,234 cycles at 1.25 ns
(82.8 us), 1,536 seam words out, 17 chain words in and 5 out. ``pix_tvalid`` is high in 92.8% of the time,
since the source streams each frame's pixels and the corridor rows that the search requests with few gaps.
The lane array's gate, open from the flush to the end of level 0 and in reset, is open 25.6% of the time: a
frame spends about a quarter of its cycles in the level-0 search and three quarters in ingest and the
coarser levels. The banks are written only during ingest and read only in the level-1 and level-0
searches, so each is accessed in 4.1% of the cycles.

Enable figures are the share of time that a pin is high, which for the registered enables here equals the
share of cycles. A register's enable is read from the hold term of the AND-OR gate in front of its D pin.

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - power_mw (sign-off figure)
     - 64.63
   * - nine SRAMs, total (macro_power_mw)
     - 55.56
   * - SRAMs: as stated in the requirements
     - 28.50
   * - SRAMs: from the views' pin energy, mostly clock pins (estimate)
     - 27.06
   * - sequential (sequential_power_mw)
     - 5.10
   * - clock tree (clock_power_mw)
     - 2.44
   * - sequential + clock tree
     - 7.54
   * - combinational (combinational_power_mw)
     - 1.53
   * - leakage, all cells (leakage_power_mw)
     - 1.48
   * - flip-flops, summed from instances
     - 5.10
   * - clock network cells, summed from instances
     - 2.44
   * - other cells, summed from instances
     - 1.53

SRAMs and their ports
---------------------

.. list-table::
   :header-rows: 1

   * - instance
     - stated mW
     - view mW
     - port
     - enable high
   * - u_backtrack.u_backptr.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 8.1%
   * - u_bank_store.u_bank0.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 4.1%
   * - u_bank_store.u_bank1.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 4.1%
   * - u_bank_store.u_bank2.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 4.1%
   * - u_bank_store.u_bank3.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 4.1%
   * - u_bank_store.u_bank4.u_ram
     - 4.0
     - 2.28
     - ce_in (read or write)
     - 4.1%
   * - u_pyramid.u_line0.u_ram
     - 1.5
     - 4.46
     - ren_in (read)
     - 37.4%
   * - 
     - 
     - 
     - wen_in (write)
     - 19.7%
   * - u_pyramid.u_line1.u_ram
     - 1.5
     - 4.46
     - ren_in (read)
     - 37.0%
   * - 
     - 
     - 
     - wen_in (write)
     - 19.7%
   * - u_pyramid.u_line2.u_ram
     - 1.5
     - 4.45
     - ren_in (read)
     - 18.7%
   * - 
     - 
     - 
     - wen_in (write)
     - 9.9%

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - sinks behind them
     - enable high (mean)
     - gate mW
   * - u_lane_clock_gate.u_icg
     - 1
     - 2715
     - 25.6%
     - 0.003

Register groups
---------------

Flip-flop power by unit, then the 30 largest registers of the RTL (bits of one register together; ``-`` in
the enable column: the bits load on every edge, or their D gate is not a plain hold loop).

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - flip-flop mW
   * - u_bank_store
     - 2360
     - 1.706
   * - u_pyramid
     - 1587
     - 1.281
   * - u_backtrack
     - 984
     - 0.730
   * - u_lane_array
     - 2715
     - 0.604
   * - u_pixel_in
     - 487
     - 0.497
   * - u_chain
     - 199
     - 0.152
   * - u_cost
     - 82
     - 0.095
   * - u_frame_ctrl
     - 33
     - 0.029
   * - top
     - 2
     - 0.002

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - flip-flop mW
     - bits with an enable
     - enable high
     - enable nets
     - gates ahead
   * - u_bank_store.raw_words
     - 640
     - 0.458
     - 640
     - 1.7%
     - 28
     - -
   * - u_bank_store.row_window
     - 632
     - 0.452
     - 632
     - 1.7%
     - 26
     - -
   * - u_bank_store.rc_cost
     - 512
     - 0.366
     - 511
     - 1.7%
     - 24
     - -
   * - u_lane_array.u_lane.acc
     - 1024
     - 0.259
     - 947
     - 4.1%
     - 52
     - 1
   * - u_backtrack.first_value
     - 256
     - 0.190
     - 0
     - -
     - 0
     - -
   * - u_pixel_in.pb_pairs
     - 128
     - 0.163
     - 128
     - 92.8%
     - 5
     - -
   * - u_pixel_in.head_data
     - 136
     - 0.161
     - 75
     - 92.8%
     - 6
     - -
   * - u_lane_array.u_lane.row_cost
     - 704
     - 0.146
     - 520
     - 4.1%
     - 28
     - 1
   * - u_pixel_in.skid_data
     - 136
     - 0.104
     - 0
     - -
     - 0
     - -
   * - u_lane_array.row_cost
     - 512
     - 0.101
     - 512
     - 1.7%
     - 20
     - 1
   * - u_pyramid.window0
     - 80
     - 0.100
     - 70
     - 74.2%
     - 5
     - -
   * - u_bank_store.bank_wr_data
     - 128
     - 0.099
     - 128
     - 11.6%
     - 5
     - -
   * - u_bank_store.first_data
     - 128
     - 0.096
     - 128
     - 9.3%
     - 6
     - -
   * - u_pyramid.l1_data
     - 128
     - 0.096
     - 128
     - 9.3%
     - 5
     - -
   * - u_pyramid.l2_data
     - 128
     - 0.092
     - 128
     - 2.3%
     - 6
     - -
   * - u_bank_store.queue_data
     - 128
     - 0.092
     - 128
     - 2.3%
     - 6
     - -
   * - u_cost.cb_cost
     - 64
     - 0.080
     - 44
     - 92.8%
     - 4
     - -
   * - u_backtrack.first_index
     - 96
     - 0.073
     - 0
     - -
     - 0
     - -
   * - u_pyramid.window1
     - 80
     - 0.067
     - 65
     - 18.6%
     - 5
     - -
   * - u_pyramid.h1_live
     - 64
     - 0.060
     - 64
     - 37.1%
     - 4
     - -
   * - u_pyramid.v1_below1
     - 64
     - 0.053
     - 8
     - 18.6%
     - 2
     - -
   * - u_pyramid.v1_above1
     - 64
     - 0.053
     - 8
     - 18.6%
     - 4
     - -
   * - u_pyramid.p1_pixels
     - 64
     - 0.052
     - 62
     - 18.6%
     - 4
     - -
   * - u_pyramid.v1_centre
     - 64
     - 0.052
     - 64
     - 18.6%
     - 3
     - -
   * - u_pyramid.v1_above2
     - 64
     - 0.051
     - 63
     - 18.6%
     - 5
     - -
   * - u_backtrack.line_mask
     - 64
     - 0.049
     - 64
     - 4.1%
     - 3
     - -
   * - u_backtrack.second_value
     - 64
     - 0.049
     - 0
     - -
     - 0
     - -
   * - u_chain.queue_data
     - 64
     - 0.049
     - 62
     - 0.0%
     - 5
     - -
   * - u_pyramid.h2_live
     - 64
     - 0.048
     - 64
     - 9.3%
     - 3
     - -
   * - u_pyramid.p1_low_pixels
     - 64
     - 0.048
     - 64
     - 9.3%
     - 3
     - -
   * - 248 smaller groups
     - 2105
     - 1.339
     - 1404
     - -
     - -
     - -


What to gate
------------

- The nine SRAMs' view energy, 27.06 mW, is paid at every clock edge, but the ports are accessed in 4.1%
  (banks), 8.1% (``u_backptr``) and 10 to 37% (line buffers) of the cycles. A gate on each of the twelve
  clock pins removes about 2.15 mW times the idle share of each pin, some 22 mW, all of it on the views'
  flat 1.345 pJ an edge, which is an estimate, since the views carry no measured power. The 28.50 mW
  stated in the requirements does not change.
- The flip-flops outside the lane array take 4.5 of the 5.10 mW of sequential power. In ``u_bank_store``
  (1.71 mW) the large registers load in 1.7 to 12% of the cycles, in ``u_pyramid`` (1.28 mW) in 2 to 37%
  (74% for ``window0``), in ``u_backtrack`` (0.73 mW) and ``u_chain`` (0.15 mW) in under 5%. Inside the
  lane array, whose one gate is open 25.6% of the time, the accumulators and row costs load in 1.7 to 4.1%.
  These groups get gates on their enables. Gating them also takes their hold multiplexers away.
- ``u_pixel_in`` and ``u_cost`` (0.59 mW) load on 92.8% of the cycles, every pixel beat, so a gate would
  save little and cost its own clock power: not gated. ``u_frame_ctrl`` (33 bits) and the top (2 bits) are
  too small to pay for a gate.

The plan's Clock tree and Memories sections give each gate.
