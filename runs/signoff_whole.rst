====================
Whole sign-off runs
====================

Two whole runs of the sign-off command were taken on routed layouts from
``make gds``. The first ran on the four-lane layout with the power grid's
via stacks going straight from M5 to M8, the second on the three-lane layout
with M6 and M7 straps, at commit b557303. Excerpts of both outputs are in
``runs/signoff/``.

First run
=========

Every check passed but two::

    FAIL  drc          3 of 4 items passed, 992 s
            fail rule/M6.W.2: 231 of 'Max. vertical width of M6 : 640nm' at (115.86, 48.06) in rdr, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rdr: run once with --record, and commit it

The M6.W.2 markers sat at every crossing of an M5 strap with an M8 strap.
The grid joined M5 to M8 by one via stack, whose cuts followed the full
1.6 um height of the M8 strap, so their M6 landings merged into a bar
0.054 um wide and 1.536 um tall, against the 0.64 um that M6 allows. Limiting
the stack to three rows of cuts (``-max_rows 3``) shrank each via's landing
but left the bar, and the DRC check still found it. The grid now carries
straps on M6 (0.288 um) and M7 (0.544 um), both under the limit, and each
layer joins the next where their straps cross. The ``record`` error was the
missing figures file, which the second run wrote.

Second run
==========

``SIGNOFF PASS rdr: 28 passed``, with frozen, antenna (no rules in the
kit), rebuilt, levels, faults and record (written by ``--record``) not
applicable. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (LANES = 4)
     - Second run (LANES = 3)
   * - Setup slack, func, SS
     - +19.9 ps
     - +20.9 ps
   * - Hold slack, func and shift, FF
     - +3.1 ps
     - +4.8 ps
   * - Setup slack, shift, SS
     - +7.44 ns
     - +7.54 ns
   * - Clock latency and skew at SS
     - 254 ps, 23.5 ps
     - 232 ps, 29.0 ps
   * - Port registers from the mean arrival
     - 14.6 ps
     - 16.9 ps
   * - Placed cells
     - 56,130
     - 50,200
   * - Utilization (cells, taps, macros)
     - 55.0%
     - 55.1%
   * - Power (workload, TT)
     - 68.2 mW
     - 65.7 mW
   * - Static IR drop
     - 1.02%
     - 1.01%
   * - DRC markers outside the stock rules
     - 231
     - 0
   * - Cycles per detection
     - 12,576
     - 17,690

Rebuild from a clean checkout
=============================

``make signoff`` on a fresh clone of commit 3eeb344, with an empty build
folder and no lock folder beside it, rebuilt the layout from the RTL and
ran the whole sign-off and the project's own checks in 14 minutes. The
verdict was ``SIGNOFF PASS rdr: 28 passed``, with the lock not applicable
(no lock folder beside the clone) and the ``record`` check passing, so the
rebuilt figures lie within 2% of ``runs/signoff.csv``. The own checks
passed: SLVT 4.9% and RVT 56.0% of 50,200 cells, the floorplan check with
no fault, no unknown control output on the final netlist, and all 16 chains
shifting, each with its bad input caught.

What was not checked
====================

- DRC ran on a sample of the die's 10 um windows (66 of 330, then 59 of
  294), as the command does on a die of this size; the rest of the die was
  not checked by the deck.
- The kit has no antenna rules and no LVS deck; LVS traced the GDS's metal
  and vias to the cells' pins without device extraction.
- Power and IR drop rest on the memory's typical-only view and 1.5 mW for
  each memory, so they are estimates. Timing through the memories also
  rests on its typical-only view, derated by 10%.
- The RTL check proved 27,551 of 28,818 compare points; the other 1,267
  (among them CFAR's split products) rest on 20,000 random cycles.
