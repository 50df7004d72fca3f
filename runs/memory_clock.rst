======================
Memory clock placement
======================

The tree builder puts the ten memory clock pins on a macro tree of their own.
Its arrivals there bear no relation to the wrapper registers that drive the
memory inputs, which need 50 ps of hold. The pins are therefore cut before the
tree is built and joined to the register tree afterwards. These runs decided
where on that tree.

All three ran on the placement with ``LANES`` = 2 (40,890 cells), at the same
tree settings. Hold is read at FF on placement parasitics, after setup repair
and before hold repair, over the 740 memory input pins.

Cause
=====

Joined to the leaf net of the wrapper's enable register, the clock pin was
reached over about 40 um of leaf wire, because it sits at the far end of the
macro's pin edge. The memory was clocked about 60 ps after its wrapper
registers::

   146.81 ^ clkbuf_leaf_94_clk/Y (BUFx8_ASAP7_75t_L)    wrapper register
   170.20 ^ clkbuf_leaf_71_clk/Y (BUFx8_ASAP7_75t_L)
   208.49 ^ u_echo2.u_mem/clk (fakeram_256x64)
   -57.01   slack (VIOLATED)

Fix
===

Each memory now has a clock buffer of its own beside its clock pin. It is fed
from the tree two levels above the enable register's leaf buffer, so that the
memory is clocked a little before its wrapper registers. Delay cells
(``HB1xp67`` to ``HB4xp67``) were freed for hold repair in the same step, so
the last row changes two things. The read data are registered at once and
keep over 400 ps of setup slack at SS on the routed layout, so the earlier
clock costs nothing there.

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Memory pins under -20 ps
     - Most memory pins (ps)
     - Hold cells after the tree
   * - leaf net of the wrapper
     - 668
     - -60 to -20
     - 5,235 (buffers, 10 ps margin)
   * - own buffer, one level up
     - 664
     - -40 to -20
     - 4,151 (buffers, 5 ps margin)
   * - own buffer, two levels up
     - 0
     - -20 to 0
     - 1,823 (delay cells, 5 ps margin)

The remaining hold cells are mostly on the fronthaul and link inputs, whose
minimum input delay of 0 is taken against the register nearest the mean clock
arrival, and on short scan hops.

On the routed layout with ``LANES`` = 4, the memory inputs have 15 to 21 ps of
hold slack at FF.
