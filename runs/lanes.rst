=====================
Cells for each LANES
=====================

The RTL was synthesized with ``LANES`` set to 2, 3 and 4 on the command line
(``make lanes``), with flip-flops and clock gates in LVT and RVT and SLVT
free. The SLVT share stays far under the 28% allowed at every value.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - LVT
     - RVT
     - SLVT
     - SLVT share
     - Synthesis time
   * - 2
     - 39,720
     - 8,563
     - 13,579
     - 22,830
     - 3,311
     - 8.3%
     - 6.3 s
   * - 3
     - 44,439
     - 9,219
     - 15,356
     - 25,600
     - 3,483
     - 7.8%
     - 5.8 s
   * - 4
     - 49,687
     - 9,875
     - 17,310
     - 27,819
     - 4,558
     - 9.2%
     - 5.7 s

The counts hold the ten memories apart. There are 13 clock gates besides
one for each lane. Each lane adds about 5,000 cells, of which 656 are
flip-flops.

Each value was also taken through placement, at the same 53% starting
utilization, before the repair aimed at a setup margin.

.. list-table::
   :header-rows: 1

   * - LANES
     - Die (um)
     - Placed cells
     - WNS (ps)
     - Overflow
   * - 2
     - 134.784 x 200.880
     - 41,903
     - +25.2
     - 6
   * - 3
     - 138.240 x 205.200
     - 46,936
     - +27.0
     - 8
   * - 4
     - 141.696 x 211.680
     - 52,329
     - +25.1
     - 19

Every value meets the clock at placement. By the specification's cycle
table, two lanes finish a detection in at most 23,248 cycles against the
target of 23,500, three in about 18,000 and four in about 13,000. The RTL's
default was then set to 4, whose placed cell count comes nearest the
planned 51,000.
