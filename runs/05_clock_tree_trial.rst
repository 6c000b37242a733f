Clock-tree trial
================

The trial builds the tree with the tree builder on the placed BANKS 4 design:
SLVT buffers from BUFx4 to BUFx24 (BUFx24 at the root), ``-max_skew 40``,
``-max_slew 60``, clock wires estimated on M5 and routed on M5 to M7, and
the SRAM clock pins hung on the register tree as described in the macro
clock record. Slacks come after the tree, with the constraints read again
and clocks propagated; hold is not repaired.

On a development netlist of similar size, BUFx12 to BUFx4 alone gave 14
levels and up to 434 ps of insertion; adding BUFx16f and BUFx24 and the
60 ps slew aim brought that down to 388 ps. At BANKS 8 the trial missed the
core insertion cap (354.8 to 388.9 ps, and up to 404 ps in another run).
With the macros 15 ps ahead of their neighbours, the spread of the core
domain with its macros missed the limit:

.. code-block:: text

   clk_core      22 macros     arrival    290.0 to  331.6 ps  skew with registers   62.5 ps  limit 60  FAIL

The lead is now 5 ps. The report of the last trial:

.. code-block:: text

   clk_core   36253 registers  insertion  303.1 to  341.9 ps  limit 380  PASS
   clk_core  skew   38.7 ps  limit 60  PASS
   clk_core      22 macros     arrival    307.2 to  338.2 ps  skew with registers   38.7 ps  limit 60  PASS
   clk_h       1456 registers  insertion  303.1 to  330.6 ps  limit 450  PASS
   clk_h     skew   27.4 ps  limit 60  PASS
   clk_q        882 registers  insertion  311.8 to  327.7 ps  limit 450  PASS
   clk_q     skew   15.9 ps  limit 60  PASS
   clk_core -> clk_h      1401 endpoints  skew   21.0 ps  limit 60  PASS
   clk_core -> clk_q       195 endpoints  skew   13.8 ps  limit 60  PASS
   clk_h    -> clk_core   1127 endpoints  skew   21.0 ps  limit 60  PASS
   clk_q    -> clk_core    145 endpoints  skew   15.8 ps  limit 60  PASS
   PASS clock targets

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree
   * - cells
     - 128,235
     - 130,215 (1,958 tree buffers)
   * - SLVT share
     - 16.1%
     - 17.5%
   * - utilization
     - 63.56%
     - 63.99%
   * - WNS, TNS clk_core
     - -176.2 ps, -176.5 ns
     - -199.1 ps, -247.2 ns
   * - WNS, TNS clk_h
     - -102.0 ps, -1.9 ns
     - -128.2 ps, -5.4 ns
   * - WNS clk_q
     - +222.5 ps
     - +188.7 ps
   * - hold WNS, TNS
     - -6.6 ps, -1.6 ns
     - -75.9 ps, -43.5 ns

The figures are at SS only and on estimated wires. At BANKS 4 the core skew
moved between 39 and 60 ps from one trial to the next on the same settings
as the RTL changed, so the margin on the 60 ps limit is thin. The H-tree of the plan is
not built yet. Not checked: the fast corner, and the latency of the
forwarded clocks.
