=======================================
Clock trunk to the core centre (failed)
=======================================

The clock pin lies on the south edge, so the tree builder's root buffer and
first branches sit near it, and the tree is balanced by delay rather than by
shape. This run tried a trunk from the pin to the core centre, with the tree
built below it.

A root buffer was put at the pin and a second buffer at the core centre, and
the tree builder was given the trunk's net, ``cfg_clk`` and the outputs of
the 17 clock gates as the nets to build on. It ran on the placement with
``LANES`` = 4 (52,363 cells), with the same tree settings as the flow.

Result
======

Each listed net got a tree of its own, and the trees were not balanced
against each other. Their latencies at SS ranged from 88 ps (the pass-through
stages) to 199 ps (a lane), and the timer put the registers of ``clk`` 265 ps
apart::

   [INFO CTS-0901]  Latency 156.1 - 163.1 ps, skew 7.0 ps   (trunk)
   [INFO CTS-0901]  Latency 197.5 - 199.3 ps, skew 1.8 ps   (a lane's gate)
   [INFO CTS-0901]  Latency 87.6 - 88.4 ps, skew 0.8 ps     (a pass-through gate)
   [WARNING CTS-0928] By the timer the registers of clk lie 265.0 ps apart

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS at SS (ps)
     - Hold cells
     - Cells after the tree
   * - built from the pin (flow)
     - +29.8
     - 2,239
     - 55,887
   * - trunk to the centre
     - -21.2
     - 5,792
     - 59,251

Both are on placement parasitics after the tree's own repair.

Decision
========

The tree is built from the pin as the tree builder lays it out. It balances
the gated branches against the free ones, and on the routed layout sign-off
reads 16 to 26 ps of skew, and port registers within 18 ps of the mean
arrival. A centred trunk would need the gated branches balanced by hand.
