Lean staging and formatter, CI trial
====================================

The staging buffer and the formatter held 20,400 of the 38,600 registers, and every flop is two
cells on ASAP7. This run removed the two bus stages, cut the east buffer to the 4 beats of the credit
round trip, cut the result queue to 10 entries and packed the formatter into one register. The
run below is a clean clone of commit ``683fb17`` running ``.ci/run``: all eight steps passed in 11
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - before (10:20 run)
     - after (CI trial)
   * - synthesized cells
     - 114,358
     - 94,149
   * - registers
     - 38,591
     - 28,251
   * - instances after the clock-tree trial
     - 130,215 cells and taps
     - 110,912 (106,681 cells, 4,209 taps, 22 macros)
   * - die
     - 249.3 × 347.8 um
     - 237.2 × 330.5 um
   * - clk_core setup WNS at SS
     - -199.1 ps
     - -383.1 ps
   * - hold WNS
     - -75.9 ps
     - -60.3 ps
   * - SLVT share
     - 17.5%
     - 23.7%

Clock report after the tree::

    clk_core   25913 registers  insertion  298.5 to  342.3 ps  limit 380  PASS
    clk_core  skew   43.9 ps  limit 60  PASS
    clk_h       1456 registers  insertion  304.7 to  325.6 ps  limit 450  PASS
    clk_q        882 registers  insertion  298.8 to  316.9 ps  limit 450  PASS
    clk_core -> clk_h      1401 endpoints  skew   24.8 ps  limit 60  PASS

Setup got worse while the size fell. The new short paths from the east buffer into the
formatter and the demotion logic at admission were not timed before this run, and the failing
paths of this run have not been read yet. Hold is not repaired. Routing was not started.
