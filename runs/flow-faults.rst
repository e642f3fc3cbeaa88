flow-faults: the flow's own stops, each seen to fail once
=========================================================

The flow through the floorplan and power grid must stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro placement and
an unconnected supply pin. Each fault was planted alone in a scratch clone of
commit 7773fa8 (then undone), and ``make floorplan pdn THREADS=4`` was run
after the unchanged design had passed the same stages.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - change
     - where the flow stopped
   * - none
     - the clean clone
     - passed
   * - unconstrained endpoint
     - the ``-max`` output delay of ``pix_tready`` removed from
       ``constraints/func.sdc``
     - ``floorplan.tcl``: the constraints leave endpoints untimed, clocks
       missing or loops uncut (``check_setup``)
   * - constraint that matches nothing
     - an output delay on ``[get_ports no_such_port]`` added
     - the log check after the floorplan stage:
       ``[WARNING STA-0366] port 'no_such_port' not found.``
   * - illegal macro placement
     - ``u_bank1`` placed 2 um east of ``u_bank0``, overlapping it
     - ``[ERROR MPL-0041] Couldn't place u_bank_store.u_bank1.u_ram. Found
       overlap with other macros: u_bank_store.u_bank0.u_ram.``
   * - unconnected supply pin
     - the VDD pin of ``u_line0`` disconnected after ``global_connect``
     - ``pdn.tcl``: ``unconnected supply pin u_pyramid.u_line0.u_ram/VDD``

The overlap was stopped by the macro placer itself, before the floorplan
stage's own test of macros outside the core, off the grid, unfixed or
overlapping, so that test was not seen to fail here. A first try at the
supply fault removed the VSS connection rule altogether, and the grid
generator stopped on the missing net (PDN-1004) before the stage's own check.
These runs are not repeated in CI.

Macros that the macro placer did not place
------------------------------------------

The macro placer refuses a macro outside the core (``MPL-0034``) and an
overlap, snaps to the grid, and fixes what it places, so the floorplan
stage's own macro check can only be reached by a macro that is changed after
it. Two such faults were planted in a scratch copy of ``flow/floorplan.tcl``
at commit 5e4cc54, just ahead of the check, and run with the synthesized
netlist of that commit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - fault
     - change
     - where the flow stopped
   * - unfixed macro
     - ``u_bank1`` set to PLACED after ``place_macro``
     - ``illegal macro placement: macro u_bank_store.u_bank1.u_ram is not
       fixed``
   * - overlap behind the placer's back
     - ``u_bank1`` moved by the database to x = 20 um, over ``u_bank0``, and
       set FIRM again
     - ``illegal macro placement: macro u_bank_store.u_bank0.u_ram overlaps
       u_bank_store.u_bank1.u_ram; ...``

A macro off the manufacturing grid cannot be planted, since the grid is one
database unit. A macro outside the core was tried first and was stopped by
the macro placer (``MPL-0034``), not by the check.

Boundary gates after the ECO repair
-----------------------------------

The ECO stage stops when a gate on a port's path takes one signal twice.
It was seen to fail on the first build of the rebuilt boundary gates, before
the clock-tree stage rebuilt them too: the clock-tree stage's setup repair
had remapped four gates on port paths into AND-OR gates fed by a signal and
its complement, and the ECO stage stopped with
``4 gates on port paths take one signal twice: remap7462 remap7369 remap7400
remap7360``. The clock-tree and routing stages now rebuild such gates after
their repairs, and the ECO repair rebuilds no logic.

Clock-gate test pins at the ECO stage
-------------------------------------

The ECO stage stops when a clock gate's test pin is on any net but
``scan_en`` and its tree of buffers and inverter pairs. In a scratch
worktree of commit fa1d02a the placement stage was changed to leave the test
pin of one inferred gate, ``u_chain.clockgate$_1``, on its tie-low net (then
undone), and ``make THREADS=4 eco`` stopped with
``1 clock gates have their test pin off scan_en: {u_chain.clockgate$_1}``.
On the first routed builds the same check had also stopped on gates that
were on ``scan_en`` through the repair's inverter pairs (597 gates) and clock
inverters (10 gates); the check follows both since commit 721fd43.
