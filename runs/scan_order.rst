=======================
Scan order by clock leaf
=======================

The signed-off layout held 2,757 hold delay cells, against the 740 to 1,500
that the timing plan allows for the memory inputs. They were counted by the
interface they serve on the final netlist with
``scripts/count_hold_cells.py``, which follows each cell through buffers back
to its driver and on to its loads.

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
   * - Fronthaul inputs
     - 414
     - 433
   * - Descriptor and patch link inputs
     - 148
     - 153
   * - Register port inputs
     - 45
     - 45
   * - Scan inputs
     - 18
     - 17
   * - Fronthaul outputs
     - 1
     - 1
   * - Memory inputs
     - 715
     - 706
   * - Scan chains
     - 1,284
     - 204
   * - Register to register
     - 132
     - 134
   * - Total
     - 2,757
     - 1,693

Cause
=====

The scan chains took almost half of the cells. They are stitched by location
after the first global placement, before the clock tree exists, and the tree
builder then clusters the flops into leaves of its own. Of the 9,136 hops
from one scan flop to the next that the count traced, 3,646 joined flops on
two leaves, and 1,232
of those took at least one delay cell. Of the 5,490 hops within one leaf,
one did. A hop is a bare wire from ``QN`` to ``SI``, so the skew between two
leaves at FF, with the 8 ps uncertainty, the 5% derates and the flow's hold
margin, exceeds the flop's clock-to-output delay.

The other groups follow from the port budgets and the memory's hold, as the
timing plan of the specification explains, and were left as they are.

Fix
===

The clock tree stage now reorders each chain once the tree stands. A chain
keeps its flops, its head and its tail, and visits the flops of one leaf in
a row, the leaves in the order in which the old chain first reached them.
The stage prints the hops between leaves::

    scan order: 16 chains, hops between leaves 3681 before, 858 after

The chain list, the floorplan check and the scan shift check are unchanged,
because heads, tails and lengths are kept.

Result
======

The whole sign-off at the release bars on the new layout
(``signoff run signoff/rdr.toml --release``) gave ``SIGNOFF PASS rdr: 29
passed`` in 982 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (second whole sign-off)
     - After (release bars)
   * - Hold cells
     - 2,757
     - 1,693
   * - Placed cells (own count)
     - 50,200
     - 49,127
   * - Cell area
     - 7,647.6 um2
     - 7,583.9 um2
   * - Wire length
     - 329,528 um
     - 335,600 um
   * - Setup slack, func, SS
     - +20.9 ps
     - +18.7 ps
   * - Hold slack, func and shift, FF
     - +4.8 ps
     - +5.8 ps
   * - Power on the workload, TT
     - 65.68 mW
     - 65.69 mW
   * - Global route, gcell edges over the adjusted capacity
     - 12
     - 12

The wire grew by about 6,000 um (1.8%). The worst setup path is the same
twiddle product of lane 0 (``u_twiddle.sn`` to ``xi_sn_lo``) before and
after, 2.2 ps worse. All figures stayed within 2% of the recorded ones (slack within 2% of
the period), so the record check passed. The figures that moved (cell
area, wire length, setup and hold slack, power) were then renewed in
``runs/signoff.csv`` by ``signoff run signoff/rdr.toml --only
placement,routing,slack,power --record`` on the same layout.

What was not checked
====================

- The reorder keeps each chain's flops, so the balance of the chains and
  their ends on the south edge stay as they were; no order that also moves
  flops between chains was tried.
- The hold margin of the port inputs was not changed, since it follows from
  the budgets.
