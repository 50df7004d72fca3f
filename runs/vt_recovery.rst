===============
Vt recovery ECO
===============

The ECO stage (``make vt``) swapped LVT and SLVT logic cells to their RVT
twins on the routed layout of the second whole sign-off, with floors of
+30 ps (setup) and +10 ps (hold) over each corner's start worst slack in
``func`` mode. Two layouts were made and each went through the whole sign-off
(``signoff run signoff/rdr_vt.toml -j 8 --out build/signoff/rdr_vt``).

First layout
============

The stage kept 3,503 swaps. Sign-off passed every check (``SIGNOFF PASS rdr:
30 passed``), but the census check (``make vt-check`` on both sign-off
reports) failed on the ``shift`` mode::

    FAIL setup_slack_shift_FF_ns: 7634.1 ps before, 7630.7 ps after
    FAIL setup_slack_shift_SS_ns: 7539.1 ps before, 7528.4 ps after
    FAIL setup_slack_shift_TT_ns: 7599.1 ps before, 7593.5 ps after

The stage times ``func`` mode only. In ``shift`` mode the worst setup path
runs from ``u_cfg_port.reg_rdata[11]`` to the port ``reg_rdata[11]``
against 2.25 ns of output delay, and its port buffer ``port_buffer3892``
had gone from ``BUFx2_ASAP7_75t_L`` to ``_R``: 38.7 ps became 49.6 ps at
SS. In ``func`` mode the same path has far more slack than the floor, so
nothing stopped the swap.

Second layout
=============

The stage now leaves the fan-in of every output port and the cells on input
port nets (1,539 cells) in their flavour, which also keeps the ports' timing
in the views. It kept 3,086 swaps.

Sign-off passed every check (``SIGNOFF PASS rdr: 30 passed``, 893 s, 9.2 GB
peak); ``frozen`` found 3,086 cells resized and none added, removed or
moved, with no change on M1 to M9 or their vias. ``make vt-check`` on both
sign-off reports passed::

    census     cells     lvt     rvt    slvt   rvt %  slvt %
    before     50200   19655   28096    2449    56.0     4.9
    after      50200   16948   31182    2070    62.1     4.1

Before is the second whole sign-off, after the second layout's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First layout
     - Second layout
   * - Setup slack, func, SS / TT / FF (ps)
     - +20.9 / +195.6 / +239.4
     - +21.5 / +195.6 / +239.4
     - +21.5 / +195.6 / +239.4
   * - Setup slack, shift, SS / TT / FF (ns)
     - +7.539 / +7.599 / +7.634
     - +7.528 / +7.593 / +7.631
     - +7.539 / +7.599 / +7.634
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +24.6 / +13.9 / +4.8
     - +24.6 / +13.9 / +4.8
     - +24.6 / +13.9 / +4.8
   * - Leakage at TT, sign-off (mW)
     - 1.3474
     - 1.3419
     - 1.3423
   * - Leakage at TT, the stage's timer (mW)
     - 1.3416
     - 1.3369
     - 1.3372
   * - Power on the workload, TT (mW)
     - 65.68
     - 65.60
     - 65.61
   * - Swaps kept
     - n/a
     - 3,503
     - 3,086
   * - Swaps undone (each time, over 13 passes)
     - n/a
     - 19,212
     - 19,148

Of the 11,942 candidates of the second layout, 3,086 stayed RVT. The
memories give 1.289 mW of the leakage at TT in the stage's timer, so the
cells' own leakage fell from 52.6 to 48.2 uW (8%).

Third layout: both modes timed
==============================

The stage now times ``func`` and ``shift`` at SS, TT and FF in one session,
a scene for each mode and corner, and holds each scene to floors of its own
(+30 ps setup and +10 ps hold over the scene's start). The port cells are
candidates like any other logic cell. The start is the closed layout with
the scan chains reordered by clock leaf (run record "Release runs"), so the
cell count is 49,127.

Of the 1,539 port cells, 420 are LVT or SLVT logic cells with an RVT twin,
and 378 of those went to RVT; the floors held the other 42 (which scene
held each was not recorded). In all, 3,121 of 12,293 candidates stayed RVT
(stage report ``vt_recovery.txt``)::

    port_cells 1539 candidates 420 swapped 378
    census_after L 16836 R 30218 SL 2073
    shift_slow  max floor_ps 7570.4 wns_ps 7540.4
    func_slow   max floor_ps 41.9 wns_ps 12.3

Sign-off at the release bars (``make vt-signoff SIGNOFF_ARGS=--release``)
gave ``SIGNOFF PASS rdr: 31 passed``, with ``frozen`` passing on 3,121
resized cells and nothing added, removed or moved, and ``rebuilt`` holding
the committed LEF and Liberty views equal to the ones just built. ``make
vt-check`` on both sign-off reports passed::

    census     cells     lvt     rvt    slvt   rvt %  slvt %
    before     49127   19612   27097    2418    55.2     4.9
    after      49127   16836   30218    2073    61.5     4.2

.. list-table::
   :header-rows: 1

   * - Figure (sign-off at the release bars)
     - Before
     - After
   * - Setup slack, func, SS / TT / FF (ps)
     - +18.7 / +190.6 / +239.9
     - +19.0 / +190.6 / +239.9
   * - Setup slack, shift, SS / TT / FF (ns)
     - +7.544 / +7.602 / +7.636
     - +7.544 / +7.602 / +7.636
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +27.9 / +15.8 / +5.8
     - +27.9 / +15.8 / +5.8
   * - Leakage at TT, sign-off (mW)
     - 1.3469
     - 1.3421
   * - Leakage at TT, the stage's timer (mW)
     - 1.3411
     - 1.3369
   * - RVT share
     - 55.2%
     - 61.5%

The cells' own leakage in the stage's timer, the memories' 1.289 mW aside,
fell from 52.1 to 47.9 uW (8%).

What was not checked
====================

- The first two layouts were timed in ``func`` mode only; the third is
  timed in both modes at every corner.
- The stage's floors rest on the flow's extraction. Its start slack at SS
  was +12.2 ps where sign-off's was +20.9 ps; the 30 ps guard covers that
  gap on the paths seen, not by proof.
- In the third layout 13 endpoints under the SS floor lost 0.01 to 0.07 ps
  in the stage's timing with no swapped cell within two nets of their paths
  (the stage's ``lost_slack.txt`` report); none is a worst path.
- With all three corners loaded, the timer passes by the A-to-Y arcs of the
  RVT XOR2 and XNOR2 cells at FF (STA-1122), as it does in the finish stage.
  19 of the third layout's swaps are such cells; sign-off times each corner
  alone.
- Leakage is at TT on the memories' typical-only view; the ten memories
  give 1.289 mW of the total, which the swaps do not touch.
