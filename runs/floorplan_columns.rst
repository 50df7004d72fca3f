==============================
Side columns under 14 um
==============================

The first floorplan of the complete RTL stopped in the floorplan arithmetic::

    side columns of 12.528 um are under the 14.0 um that taps need

The rule came from a note that rows under 14 um beside a macro get no taps.
At 53% utilization the outline is 133 um wide, and two pairs of echo banks
with their 12 um channels leave 37.6 um for the three columns of standard
cells.

The tap insertion used here places a tap cell as the endcap of every row
piece, so rows of 10 um in the pin channels and of 12.5 um in the columns
get taps at both ends. The limit was lowered to 10 um, and the floorplan
check now holds every cell to a tap within 30 um in its own row, which is
stricter than the kit's rule along both wells.

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - Least column width
     - 14.0 um
     - 10.0 um
   * - Columns (west, middle, east)
     - 12.528 um, refused
     - 12.96, 13.088, 13.088 um
   * - Cells beyond 30 um of a tap in their row
     - not placed
     - 0

Sign-off's early run judged the taps of the placed layout and passed them
("by the rows and by the 42116 of 42116 cells that lie on one").
