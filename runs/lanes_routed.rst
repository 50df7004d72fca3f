==================================
Lane count at the routed layout
==================================

The lane count was first set to 4 by the cell count at placement (52,363
cells against the planned 51,000). The plan counts the SRAM hold cells in the
placed cell count, and the clock tree, hold repair and port buffers add 3,000
to 4,000 cells after placement, so the count was taken again on the routed
layout. Cells are counted in the final DEF, without fill, taps and memories.

.. list-table::
   :header-rows: 1

   * - LANES
     - Placed cells, after placement
     - Placed cells, routed
     - Hold cells
     - Setup SS, routed (ps)
     - Hold FF, routed (ps)
     - Cycles per detection
   * - 2
     - 41,903
     - about 45,800
     - not counted
     - +14.6 (sign-off)
     - +3.0 (sign-off)
     - 22,808
   * - 3
     - 46,901
     - 50,524
     - 2,505
     - +34.2 (flow)
     - +6.3 (flow)
     - 17,690
   * - 4
     - 52,363
     - 56,355
     - 3,124
     - +11.1 (flow)
     - +6.1 (flow)
     - 12,576

Three lanes come nearest 51,000 once the layout is complete, and meet the
throughput target of 23,500 cycles with a quarter to spare. The default was
changed to 3. The routed figures for three and four lanes come from the
flow's own timing report after fill (``make final``, with the builds in
``build/flow3`` and ``build/flow``); the two-lane row is from the earlier
sign-off runs in the record "Routed layout at sign-off". The cycle counts are
the bench's workload run.

Not checked here: sign-off of the three-lane layout, which the next full run
gives.
