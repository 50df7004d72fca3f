==============
Tape-out spin
==============

Release 1.5 lays out the three lines again (``rdr``, ``rdr_1250``,
``rdr_compact``) with the spare-cell sets of the floorplan chapter (Spare
cells) and with every port buffer within 10 um of its pin. RTL, constraints,
floorplans, grids and pins are release 1.4's. All layout stages ran on 8
threads. Figures of the flow stages are on the router's extraction, those of
sign-off on its own.

First layouts
=============

The placements below are those of the released layouts: the later changes
of the flow all come after placement. The first spin layouts were built in
scratch folders from commit 22d7a57 with the same placements and judged at
placement and global route before the rest of the flow ran.
Placement timing is at SS with the scan flip-flops, clock gates, 5% derates
and the setup uncertainty in, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Line
     - Spare sets
     - Setup WNS at placement (ps)
     - Cells placed
     - Placed utilization
     - Global route: gcell edges over
     - Congestion map, top 1% / top 5%
   * - ``rdr``
     - 82
     - +56.3 (release 1.4: +62.6)
     - 48,487 (46,545)
     - 54.8% (54.1%)
     - 2 (M6, by one track)
     - 94.4% / 91.4%
   * - ``rdr_1250``
     - 82
     - +53.5 (+52.1)
     - 49,634 (48,262)
     - 55.2% (54.6%)
     - 1 (M6)
     - 94.4% / 91.4%
   * - ``rdr_compact``
     - 70
     - +53.5 (+54.9)
     - 49,061 (47,783)
     - 72.3% (71.7%)
     - 10 (M6, by one track; release 1.4: 3)
     - 97.1% / 94.3%

The sets add 1,558 cells (1,330 in the derivative) and 0.6 points of
utilization. The tightest global-route areas lay at 92%, 90% and 93% of what
detailed routing can fill (release 1.4's derivative: 103%). The ten
over-full edges of the derivative sit on M6 over the echo field, one track
each, as the three of release 1.4 did, and no area is above 100%, so all
three lines went on to the clock tree and routing.

.. image:: spin_compact_congestion.png
   :width: 400

The derivative's congestion map after placement, memories in outline.

Port buffers
============

The clock tree stage of the first layouts moved 56, 20 and 107 port buffers
to their pins (54, 18 and 105 in the released layouts). The floorplan check, which now measures every data port's
buffer after the tree, found three faults in them, and the flow was changed
three times before the sign-off runs.

- ``fh_out_data[54]``'s buffer ended 19.96 um from its pin. The stage set
  the buffer on the pin and left it to the legalizer, which pushed it away
  again on the dense east edge. The stage now puts each moved buffer on the
  free site nearest its pin and locks it there.
- One buffer was moved to the middle of the die: the supply ports went
  through the same loop, and a buffer's supply pin made it the "driver" of
  ``VDD``. Supply ports are now skipped. Release 1.4's derivative was not
  hit (its farthest port buffer lies 7.2 um from its pin).
- Sixteen buffers that the stage inserts at the pins for ports on logic
  were legalized up to 19.4 um away after the move. The stage now
  legalizes them first and moves afterwards.

With these, the floorplan check finds every data port's buffer within
9.5 um of its pin on all three clock tree layouts. The first sign-off runs
of the speed grade and the derivative then failed the electrical check::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n

The setup repair held the port buffers only where setup missed its margin,
and only those that the clock tree stage had made. In these two lines
setup met the margin of 0, and the repair still rebuilt the reset paths
(against wires taken a little worse) and removed their buffers. The repair
now holds every port's buffer, whichever stage made it, every time.

Saturation-status ECO on the first spin database
================================================

Before the rest was built on it, the saturation-status ECO was run on the
first spin database of the release grade (scratch copy, with the ECO taught
about spares). It added 86 cells, removed and moved none, rerouted 269
nets, and left all 82 sets unchanged: 1,558 cells, their places,
orientations and status, and all 3,116 pin connections compared equal
between the start and the ECO layout. The same ECO on release 1.4's layout
gave byte-equal outputs to release 1.4's.

Sign-off of the spin layouts
============================

The first whole sign-off runs, three at a time at 8 jobs, found two faults
and ran out of memory once:

- The 1.125 GHz ECO layout missed hold at FF by 4.4 ps (and at TT by
  1.4 ps) on one scan joint::

     fail hold/func/FF: -0.004438 ns (at least 0), u_core.u_clean.ii_lo[33]$_DFF_P_/QN to u_core.u_zoom.sat_chirp$_DFF_P_/SI

  A new flip-flop of the ECO takes the scan input of the flip-flop it is
  joined before, with the chain's hold cells sized for that flip-flop. The
  new one sits on a later leaf, so the hold cells fell short. The ECO now
  puts a delay cell in front of each new flip-flop's scan input as well as
  behind its output: 89 cells added and 265 nets rerouted in the release
  grade (goals 120 and 310), 96 and 261 in the speed grade (130 and 330).
- The ECO's own slack check failed on one endpoint that lost 0.65 ps of
  165 ps with no part of the change on it: a clock gate's enable
  (``u_passthru.u_mid_gate.u_icg/ENA``), whose capture clock pin lies
  beside the new wires. The check now counts an endpoint whose cell's clock
  pin the change reaches.
- The Vt recovery of the release grade lost under 0.05 ps at TT, which its
  loss tolerance of 0.01 ps per endpoint allowed and the census check (no
  slack lost) did not. Every line now undoes swaps on any loss.
- A sign-off run was killed by the kernel with three whole runs and two
  layout builds side by side (48 GB). ``make release`` now runs the three
  lines side by side at 5 jobs each.

With these changes the record figures were renewed by sign-off itself
(``--record``, on size, placement, routing, slack, power, exceptions,
constrained and sdc) on the five layouts that have rows:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power, TT (mW)
     - Cells
     - Release 1.4 setup / hold (ps)
   * - ``rdr`` closed
     - +21.6
     - +3.0
     - 66.56
     - 51,205
     - +18.7 / +5.8
   * - ``rdr-sat``
     - +21.4
     - +4.9
     - 66.50
     - 51,294
     - +17.8 / +5.9
   * - ``rdr_1250`` closed
     - +22.8
     - +3.8
     - 73.65
     - 52,126
     - +18.6 / +3.9
   * - ``rdr_1250-sat``
     - +22.8
     - +3.1
     - 73.60
     - 52,222
     - +18.0 / +3.8
   * - ``rdr_compact`` closed
     - +25.0
     - +5.9
     - 66.83
     - 51,257
     - +26.5 / +8.0

Setup gained 3 to 5 ps in both grades and the derivative lost 1.5 ps; the
paths were not compared one by one with release 1.4's. Hold at FF in the
release grade's closed layout fell from +5.8 ps to +3.0 ps, on the input
``scan_in[15]`` to the head of the ``cfg_clk`` chain
(``u_cfg_port.acc_addr[2]``); the released ECO layout keeps +4.9 ps. These runs are partial;
the whole runs are those of the release record (Release 1.5).
