Scan enable tree
================

With the project's functional constraints, which hold ``scan_en`` at 0 by
case analysis, the floorplan check failed after placement:

.. code-block:: text

   FAIL scan_enable_buffered       scan_en port drives 38737 pins, limit 32

Repair leaves a net under case analysis alone, whatever fanout limit is set,
and ``repair_design -case_ports`` changed nothing here. The placement script
now builds the tree itself after the timing-driven placement: the loads are
cut by location into groups of at most 32, each behind a BUFx4 (RVT) at the
group's centre, level by level up to the port, and legalization follows.

.. code-block:: text

   scan_en_buffer: 3 levels
   PASS scan_enable_buffered       scan_en port drives 32 pins, limit 32

The tree is not timed in the functional mode. Its delay in shift mode is
left to the shift-mode timing and hold repair, which this flow does not run
yet.

The same run was the first at BANKS 4. The cache became one pair of macro
columns by four rows (each bank's tag and data facing across a channel),
which left 61 um of free width, and the outline came to 249.264 by
347.760 um. The four staging macros of a column then take 342.5 um of the
345.6 um core height.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 114,336 (19,162 um², 21,975 um² with scan flops)
   * - cells after placement
     - 128,235, SLVT 16.1%
   * - utilization
     - 62.13% sized, 63.56% placed
   * - chains
     - 14 on clk_core of 2,589 to 2,590 flops, 1 on clk_h of 1,456, 1 on clk_q of 882
   * - WNS, TNS at placement
     - -176.2 ps, -178.4 ns (clk_core); -102.0 ps, -1.9 ns (clk_h); +222.5 ps (clk_q)
   * - floorplan and scan check
     - 25 rules pass
