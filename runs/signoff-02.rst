signoff-02: whole sign-off run, SIGNOFF PASS
============================================

The bench's monitors were mended after signoff-01 (commits 55281fe and
55f0deb: the chain and seam monitors judge no word before the reset has
cleared the block), and the floorplan stage was given the frozen outline. The
layout did not change: the floorplan stage wrote the same DEF, so no later
stage ran again, and the GDS is the one of signoff-01. The whole run, with
``--record``, was made at commit 55f0deb:
``signoff run signoff/ningaui_sfe.toml -j 8 --record --out build/signoff/full-02``.

::

    PASS  gatesim      20 of 20 items passed, 657 s
    PASS  drc          3 of 3 items passed, 885 s
            note: 52985 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_seam_cycles=2830 synth_cells=51349 die_area_um2=35670 core_area_um2=34836
             cell_area_um2=8109.2 wire_length_um=4.4059e+05 power_mw=64.77 period_ns=1.25
             setup_slack_ns=0.043311 hold_slack_ns=0.014381 timed_endpoints=44818
    SIGNOFF PASS ningaui_sfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-01
     - signoff-02
   * - gatesim
     - 0 of 20 (bench monitor before reset)
     - 20 of 20
   * - record
     - no figures recorded
     - figures written to ``runs/signoff.csv``
   * - every other check
     - pass
     - pass, same figures

All other figures are those of signoff-01. The project's own scripts are not
part of this run; ``make signoff`` runs them, and the model agreement of the
Liberty views was still over 5 ps at SS on this layout (see the README).

.. image:: route-02.png
