SLVT cap at placement
=====================

Synthesis chose 4 to 6% SLVT cells, but timing-driven placement and its
repair spent SLVT wherever paths missed, and the floorplan check failed:

.. code-block:: text

   FAIL slvt_share                 45.40% of 204660 cells, limit 35%

Before the RTL was complete, two other ways were tried on a development netlist
with the top's ports and macros. Barring SLVT from layout repair made repair
move the SLVT cells of synthesis to LVT and RVT too (the share fell to 7%),
and keeping each cell's threshold during repair (``-keep_sizing_vt``) left
new buffers free to be SLVT. Both placements had worse slack than the free
choice, so neither was kept.

The fix lets placement and repair choose freely and then caps the share at
34% of cells, a point under the limit for the SLVT clock tree. The SLVT cells
beyond the cap that have an LVT twin (same pins and footprint) go back to
LVT, those with the most setup slack first; further repairs keep thresholds.

.. code-block:: text

   SLVT 97547 of 210483 cells, 25983 over the limit
   PASS slvt_share                 34.00% of 210483 cells, limit 35%

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - SLVT share
     - 45.4%
     - 34.0%
   * - WNS at placement
     - -681.7 ps
     - -654.8 ps
   * - TNS at placement
     - -6,432 ns
     - -7,032 ns

The two runs are on different snapshots of the RTL, which changed between
them, so the slacks do not isolate the cost of the cap. The clock-tree trial
adds its SLVT buffers on top (34.6% after the tree).
