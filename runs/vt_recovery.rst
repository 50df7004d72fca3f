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

Fourth layout: floors on both extractions
=========================================

Release 1.5's recovery of the 1.125 GHz grade lost 0.21 ps of setup slack
at SS by sign-off's own extraction (closed layout +21.573 ps, recovered
+21.360 ps), so ``make vt-check`` failed on the two sign-off reports and
``make release`` ended with exit 2. The stage judged every swap on the
router's extraction, on which it lost nothing. The two extractions order
the near-critical endpoints differently: the worst endpoint by sign-off's,
``xi_sn_lo[23]`` of lane 2, lay 15.4 ps above the router's worst and, on
sign-off's, 21.5 ps, under sign-off's floor but never timed against one.

The stage now reads the OpenRCX extraction that the views stage writes
(``build/flow/views/rcx.spef``, equal to sign-off's ``parasitics/SS.spef``
but for its date line) as a second scene for each mode and corner, with
floors, baselines and the undo of swaps on both, and the final check on
all twelve scenes. Judged on the 1.125 GHz line alone first: ``make vt``
kept 3,747 swaps (release 1.5: 3,937) and undid 30,168, in 93 s at 8
threads. ``signoff run signoff/rdr_vt.toml --only timing`` (``SIGNOFF
PARTIAL``, 8 checks passed) then gave setup +22.277 ps and hold +4.993 ps,
and the census check against the closed layout's release 1.5 sign-off
report passed at zero tolerance::

    slack (ps)                      before     after    change
    hold_slack_func_FF_ns              3.0       5.0      +2.0
    setup_slack_func_SS_ns            21.6      22.3      +0.7
    setup_slack_func_TT_ns           195.9     195.9      +0.0
    setup_slack_shift_SS_ns         7558.3    7558.3      +0.0

Setup slack at SS (ps) of the endpoints under 30 ps by either extraction,
from ``make endpoint-slack`` on the closed layout, release 1.5's recovered
layout and the new one (the recovered layouts keep the closed layout's
wires, so sign-off's extraction of the closed layout serves all three):

.. list-table::
   :header-rows: 1

   * - Endpoint (``D`` pin)
     - Closed, router / sign-off
     - Release 1.5 recovery
     - New recovery
   * - lane 2 ``xi_sn_lo[23]``
     - 15.40 / 21.52
     - 15.42 / 21.24
     - 16.10 / 22.23
   * - lane 0 ``xq_sn_lo[18]``
     - 16.04 / 23.13
     - 17.02 / 24.11
     - 17.02 / 24.11
   * - lane 0 ``xq_sn_lo[19]``
     - 17.89 / 24.91
     - 18.87 / 25.90
     - 18.87 / 25.90
   * - lane 2 ``xi_sn_lo[19]``
     - 19.81 / 25.87
     - 19.83 / 25.59
     - 20.51 / 26.58
   * - lane 2 ``xi_sn_lo[22]``
     - 20.22 / 26.85
     - 20.24 / 26.56
     - 20.92 / 27.55
   * - CFAR ``ring_part[1][0][25]``
     - 18.75 / 26.37
     - 18.99 / 26.62
     - 18.98 / 26.61
   * - CLEAN ``qq_lo[28]``
     - 18.14 / 28.67
     - 18.24 / 28.76
     - 18.14 / 28.66
   * - CLEAN ``qq_lo[27]``
     - 19.10 / 29.76
     - 19.20 / 29.85
     - 19.10 / 29.75

Release 1.5's recovery gained on every one of them by the router's
extraction and lost 0.28 to 0.29 ps on three lane-2 endpoints by sign-off's.
The new one loses nothing on the lanes or CFAR. The two CLEAN endpoints lose
0.01 ps by sign-off's extraction and none by the router's. They are among
the endpoints that the stage's ``lost_slack.txt`` lists as below their floor
with no swapped cell within two nets of their paths (34 in the 1.125 GHz
grade, 40 in the speed grade, 19 in the derivative), and none is a worst
path of its mode and corner.

The rule is the same in all three lines. By the stage's own timing on
sign-off's extraction, no mode's or corner's worst setup or hold slack fell
in any line. The RVT counts against release 1.5's recovery:

.. list-table::
   :header-rows: 1

   * - Line
     - Swaps kept, release 1.5 / new
     - RVT cells, release 1.5 / new
     - RVT share of cells, new
   * - 1.125 GHz
     - 3,937 / 3,747
     - 30,574 / 30,384
     - 61.2%
   * - 1.25 GHz
     - 2,946 / 3,010
     - 30,090 / 30,154
     - 59.6%
   * - Derivative
     - 3,458 / 3,493
     - 31,970 / 32,005
     - 64.1%

The 1.125 GHz grade gives up 190 RVT cells (0.4 points of share) to the new
floors, and the other two gain a few, since their passes undo other swaps.

What was not checked
====================

- The first two layouts were timed in ``func`` mode only; the third is
  timed in both modes at every corner.
- Up to the third layout the stage's floors rested on the flow's extraction
  alone (start slack at SS +12.2 ps where sign-off's was +20.9 ps). From the
  fourth they rest on sign-off's extraction as well. Sign-off's own timer
  still reads the worst setup slack at SS 0.05 ps above the stage's on the
  same extraction in the 1.125 GHz grade, so the stage's figures are not
  sign-off's to the last hundredth.
- In the third layout 13 endpoints under the SS floor lost 0.01 to 0.07 ps
  in the stage's timing with no swapped cell within two nets of their paths
  (the stage's ``lost_slack.txt`` report); none is a worst path.
- With all three corners loaded, the timer passes by the A-to-Y arcs of the
  RVT XOR2 and XNOR2 cells at FF (STA-1122), as it does in the finish stage.
  19 of the third layout's swaps are such cells; sign-off times each corner
  alone.
- Leakage is at TT on the memories' typical-only view; the ten memories
  give 1.289 mW of the total, which the swaps do not touch.
