Planted faults in the macro clock gates, and mutants on the gated RTL
====================================================================

Commit ``28c6e9a`` put a clock gate in front of every SRAM macro. Each gate's enable must be a
superset of its macro's chip enable, and each wrapper checks on the ungated clock that no cycle has
the chip enable at 1 with the gate's enable not at 1, in reset cycles too. Verilator evaluates the
check in every bench run on the RTL. Sign-off had no faults of its own to judge up to now (faults
not applicable in release 1.0.1).

We planted one fault for each kind of access, each as a patch that takes that access out of a
gate's enable and leaves the chip enable alone. Where an enable is the chip enable (region table,
staging), the patch narrows it by the access kind with signals already in the unit (``prog_write``,
``data_we``, ``list_we``, ``token.cancel``). Two more patches register the region's clear term
with a flop cleared by the core reset. In ``region_reset`` the gates are closed in the reset cycles
and in the first cycle after the reset, and in ``region_after_reset`` the reset itself holds the
gates open, so they are closed in that first cycle alone, in which the clear writes rows 0, 256,
512 and 768. The patches are written by ``tests/faults/make_patches.py`` and entered in
``signoff/rbt.toml`` with ``fails = "bench"``.

Faults
------

``signoff run signoff/rbt.toml --only faults -j 4 --out build/signoff/faults`` on ``f5d1265``
(the RTL of ``87892aa``) runs alone and ended::

   PASS  faults       13 of 13 items passed, 640 s
   SIGNOFF PARTIAL rbt (not signed off): 1 passed; ...

Each fault failed the bench on the wrapper check. The run named is the first one that sign-off
reports, and the line is the first error in its log.

.. list-table::
   :header-rows: 1

   * - patch
     - runs that fail
     - first failing run, log line
   * - ``region_clear``
     - 12
     - ``workload``, ``[3000] %Error: ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``region_reset``
     - 12
     - ``workload``, ``[3000] ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``region_after_reset``
     - 12
     - ``workload``, ``[13000] ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``region_row_read``
     - 1
     - ``csr``, ``[3646000] ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``region_row_write``
     - 12
     - ``workload``, ``[220000] ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``region_lookup``
     - 12
     - ``workload``, ``[265000] ... u_region.g_macro[0].u_table: access with the clock gate closed``
   * - ``cache_lookup``
     - 12
     - ``workload``, ``[266000] ... g_bank[0].u_bank.u_data_ram: access with the clock gate closed``
   * - ``cache_fill_read``
     - 12
     - ``workload``, ``[298000] ... g_bank[0].u_bank.u_data_ram: access with the clock gate closed``
   * - ``cache_fill_write``
     - 12
     - ``workload``, ``[299000] ... g_bank[0].u_bank.u_data_ram: access with the clock gate closed``
   * - ``cache_walk``
     - 12
     - ``workload``, ``[22000] ... g_bank[0].u_bank.u_tag_ram: access with the clock gate closed``
   * - ``stage_park``
     - 12
     - ``workload``, ``[270000] ... u_stage.g_group[0].g_data[0].u_data: access with the clock gate closed``
   * - ``stage_replay``
     - 12
     - ``workload``, ``[300000] ... u_stage.g_group[0].g_data[0].u_data: access with the clock gate closed``
   * - ``stage_cancel``
     - 4
     - ``invalidate``, ``[812000] ... u_stage.g_group[1].u_list: access with the clock gate closed``

The row read is made by ``+test=csr`` alone, and the cancel read by ``invalidate``, ``faults``,
``reset_q`` and ``random``. Every kind of access is made by some run, so no fault is a miss. The
clean copy that sign-off runs beside the faults passed all twelve runs.

The faults check took 640 s (10 min 42 s) at four jobs, 1,661 s of CPU, with about 120 s for each
fault's bench and 124 s for the clean copy, on a machine shared with other runs. The first run of
twelve faults on ``4dba67d`` took 603 s. A whole sign-off run was not made here, so its added time
was not measured, but the check adds under 30 minutes even if it runs after every other check.
Sign-off copies the project with its build folder for every fault, and the third run noted that
the copies lacked 126 built files of over 1 MB, because the folder then held 3.5 GB of the probe
below. The probe now removes its copies.

At the ports alone
------------------

``tests/faults/unchecked.sh`` builds the testbench on a copy with a patch applied and the wrappers'
checks taken out, and runs the twelve runs. It stopped, as it should, on a patch that does not
apply and on a copy whose wrapper had no check. With the script of ``f5d1265`` on the RTL of
``87892aa`` the clean copy passed 12 of 12 and the patches gave the figures below. The script as
now committed, which removes its copy at the end, gave the same for ``region_after_reset``.

.. list-table::
   :header-rows: 1

   * - patch
     - runs that fail
     - example
   * - ``region_clear``
     - 2
     - ``reset_core``: ``REGION_FAULTS reads 0, expected 1``
   * - ``region_reset``, ``region_after_reset``
     - 0
     - every run ends ``BENCH PASS``
   * - ``region_row_read``
     - 1
     - ``csr``: ``row 0 reads back e3456014..., written c086ee19...``
   * - ``region_row_write``, ``region_lookup``
     - 12
     - ``write 0 (va 0000001234100040, 64 bytes) not delivered after 40000 cycles``
   * - ``cache_lookup``
     - 8
     - ``miss``: ``a filled page missed again``
   * - ``cache_fill_read``
     - 5
     - ``latency``: ``hit latency 84 cycles is above 16``
   * - ``cache_fill_write``
     - 7
     - ``workload``: ``HIT_PIECES during the workload reads 1386, expected 1632``
   * - ``cache_walk``
     - 4
     - ``invalidate``: ``page still cached after its invalidation (case 1, offset 4)``
   * - ``stage_park``, ``stage_replay``
     - 12
     - ``host write ... matches no piece in order``
   * - ``stage_cancel``
     - 4
     - ``faults``: ``traffic not quiet after 40000 cycles: ... 1 pieces pending``

The lost clear of rows 0, 256, 512 and 768 in the first cycle after the core reset is therefore
seen by the wrapper check alone. No run reads these rows or looks up a key in them after a core
reset. Sign-off's netlist runs have no wrapper check and its mutants check reads the RTL without
assertions, so neither would see such a fault. The miss and the step that would catch it are listed
in the testbench note, section Macro clock gates, because the testbench is locked.

Mutants and coverage
--------------------

``signoff run signoff/rbt.toml --only coverage,mutants -j 4 --out build/signoff/mutants`` on
``87892aa`` took 629 s and ended::

   PASS  coverage     3 of 3 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 628 s
           note: survivor 101 (control): rtl/rbt_miss.sv:141: 'cmd_fired_index_q == INDEX_W'(i)' inverted, in the logic of u_xlate.u_miss.cmd_recent

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ``87892aa``, gated macros
   * - lines
     - 99.3%
     - 99.3% (1,879 of 1,892)
   * - branches
     - 98.6%
     - 98.6% (787 of 798)
   * - mutants, all
     - 30 of 30, 2 proved equivalent
     - 30 of 30, 2 proved equivalent
   * - mutants, control
     - 19 of 20, survivor 101
     - 19 of 20, survivor 101

No new survivor. The draw of 52 mutants holds three on the SRAM wrappers' macro pins, all caught,
and none in a gate enable, so the mutants check says nothing about the enables here.

Not checked
-----------

- A whole sign-off run with the faults, and the netlist runs (gatesim) of the gated RTL.
- The faults on the RTL with the register clock gates. The register gates came in after these
  runs; ``make_patches.py`` wrote the patches again on that RTL with only their line offsets
  changed, and every patch applies, but the faults check was not run again until the whole
  sign-off of release 1.1.
