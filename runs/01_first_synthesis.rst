First synthesis
===============

The first synthesis of the complete RTL (BANKS 8) at SS, with LVT, RVT and
SLVT and registers kept as written, gave:

.. code-block:: text

   cells 175504
   registers 48998
   area 69631.425
   worst slack -1021.5505
   total negative slack -12275274.6002

That is well over the plan's 85,000 instances and over the 110,000 cells
that sign-off fits on this machine. A second synthesis with the units kept
apart (for counting only, at low effort) splits the cells as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area um² (with its macros)
   * - ``rbt_miss``
     - 49,975
     - 6,691
   * - ``rbt_stage``
     - 42,360
     - 20,004
   * - ``rbt_rx``
     - 14,324
     - 3,287
   * - ``rbt_fmt``
     - 10,802
     - 2,055
   * - ``rbt_split``
     - 10,601
     - 1,624
   * - ``rbt_xlate`` (lanes, queues)
     - 8,792
     - 1,215
   * - ``rbt_cache_bank``, each of 8
     - 3,634 to 3,750
     - 3,501 to 3,508
   * - ``rbt_ats``
     - 4,092
     - 598
   * - ``rbt_region``
     - 2,815
     - 5,903
   * - ``rbt_csr``
     - 2,714
     - 394
   * - ``rbt_clock_gen``
     - 58
     - 9
   * - all
     - 176,100
     - 69,830

The miss entries and the staging unit hold most of the registers (16,479 of
the 48,998 flops are in staging). At placement the worst path ran from the
invalidation walk mask of ``rbt_xlate`` (``walk_mask_q``) into the miss
entries (``u_miss.ppn_q``), at -654.8 ps. The RTL then moved to
BANKS 4 and reworked the miss entries, and the next synthesis gave 114,358
cells, 38,591 registers and a worst slack of -166.5 ps by the estimate.
