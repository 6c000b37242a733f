First whole sign-off run
========================

The whole ``signoff run signoff/rbt.toml`` ran in both modes on the second routed database
(RTL of 683fb17, flow of 21e4629). It took 64 minutes with the default job count and about
13 GB for the command itself. The verdict:

::

   SIGNOFF FAIL rbt (not signed off): 22 passed; failed: rtl, structure, drc, slack,
   electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench (16 items), coverage (99.3% lines, 98.4% branches), gatesim (24
items, synthesized and final netlists from three random starts and all ones), size, equiv,
crossings, placement, macros, grid, routing, power (207.5 mW, 157.6 of it the macros' views),
ir (1.79% on VSS, 1.55% on VDD), lvs (metal traced to pins, the kit has no deck), corners,
parasitics, clocks (skew 52.9 ps, port skew 36.8 ps), sdc, constrained, exceptions, goals.

Failures and their causes
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - rtl
     - ``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``
     - Fifteen arrays that are written entry by entry under per-entry gated clocks
       (``u_queue.need_q``, ``ppn_q``, ``piece_q`` in each bank, ``u_miss.vpn_q``,
       ``pasid_q``, ``ppn_q``) become memories with one write clock per entry, which the
       memory mapper leaves alone. Declared as packed arrays they are plain registers. The
       same cell stopped the mutants check from trying survivors for equivalence.
   * - structure
     - 53 constant outputs, 48 unread inputs
     - ``ats_req_data[127:79]`` and the AXI4-Lite response codes are 0 by the interface note,
       and ``ats_rsp_data[127:84]`` and the two low AXI address bits are ignored by it. Listed
       bit by bit under ``[[allow]]`` with the reason.
   * - drc
     - ``M6.W.2``: 274 markers, ``V7.M7.EN.1``: 66
     - The M5-to-M8 via stacks leave M6 pads as tall as the 1.6 um M8 strap (at most 0.64 um
       is allowed), and M7 pads too small to enclose the V7 array. Run 12 tries two grids.
   * - slack
     - setup func SS -92.7 ps (1,126 of 59,994 endpoints, -27.4 ns); hold func SS -1.7 ps,
       shift FF -4.5 ps (3 endpoints)
     - Setup as in run 10: logic depth in the cache fill, walk-to-miss, staging and formatter
       paths. Setup at TT (+55.9 ps) and FF (+114.8 ps) is met.
   * - electrical
     - 44 slew violations in both modes, worst ``u_fill_gate.u_icg/SE`` 0.377 ns (0.32)
     - Leaves of the scan_en tree drive 32 SE pins each.
   * - record
     - ``runs/signoff.csv has no row for rbt``
     - The first recorded run comes with the release run.
   * - mutants
     - 22 of 30 (needs 26), control 16 of 20
     - On the pending list. Survivors need sharper bench checks.

Not judged by this run: the DRC deck ran on 164 of the 816 windows, as sign-off draws them,
and 87,583 markers of 12 rules that stock blocks also break were not judged. Power and IR rest
on the macros' typical-only views and are estimates.
