Whole sign-off of the release 1.1 work
======================================

``make signoff`` ran on the build of commit ``f1cf3fa``, whose layout is that of ``1f1190e``
(final DEF md5 ``19c6455a``, ECO setup margin 10 ps). The own checks passed (route counts,
floorplan rules placed and routed, clocks at SS, TT and FF, equivalence, scan shift, reset and
clock simulations), and sign-off's whole run with ``--record`` took 7,093 s at four jobs, with
up to 33.4 GB in use on the machine. It ended SIGNOFF OPEN: 28 checks passed, and the one item
that failed was the listed setup goal of release 1.1.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  crossings    6 of 6 items passed, 650 s
   PASS  placement    4 of 4 items passed, 833 s
   PASS  bench        16 of 16 items passed, 887 s
   PASS  coverage     3 of 3 items passed, 912 s
   PASS  rtl          6 of 6 items passed, 1188 s
   PASS  power        4 of 4 items passed, 1955 s
   PASS  electrical   13 of 13 items passed, 2394 s
   PASS  parasitics   3 of 3 items passed, 2396 s
   PASS  slack        36 of 36 items passed, 2401 s
   PASS  corners      11 of 11 items passed, 2401 s
   PASS  grid         7 of 7 items passed, 2531 s
   PASS  gatesim      24 of 24 items passed, 3574 s
   PASS  drc          3 of 3 items passed, 5096 s
   PASS  mutants      2 of 2 items passed, 5440 s
   PASS  exceptions   3 of 3 items passed, 5988 s
   PASS  clocks       16 of 16 items passed, 5988 s
   PASS  constrained  19 of 19 items passed, 5988 s
   PASS  sdc          23 of 23 items passed, 5990 s
   PASS  macros       15 of 15 items passed, 6281 s
   PASS  ir           2 of 2 items passed, 6292 s
   PASS  routing      6 of 6 items passed, 6396 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        16 of 17 items passed, 0 s
   PASS  faults       13 of 13 items passed, 674 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rbt (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (``runs/17``)
     - this run
   * - ``power_mw`` (``macro_power_mw``)
     - 203.49 (157.59)
     - 105.16 (74.66)
   * - cells, cell area
     - 136,129, 20,805.5 um²
     - 117,480, 19,621.9 um²
   * - setup at SS, func; hold, worst
     - +13.6 ps; +9.2 ps
     - +1.6 ps; +7.0 ps
   * - clock skew, latency, port skew, slew
     - 44.1, 435.9, 25.7 ps, 45.1 ps
     - 51.5, 375.4, 27.5 ps, 45.3 ps
   * - IR drop, worst rail
     - 1.64%
     - 1.41%
   * - DRC on the drawn windows
     - 0 (81,585 stock markers)
     - 0 (87,006 stock markers)
   * - lines, branches
     - 99.3%, 98.6%
     - 99.3%, 98.4%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - faults
     - not applicable
     - 13 of 13

The setup goal (+8.6 ps) was missed on the lookup take into the cache macros' chip enables,
which the flow's extraction read 9 ps better than sign-off. The ECO's margin of 20 ps
(``8436a68``) brought that path to +11.5 ps in sign-off's slack check (``runs/24``, step d),
and the pending row was then removed. This whole run was not repeated on that build. The new
mutant survivor (96, the formatter's entry-page register) is listed in ``tb/README.rst``.
``runs/signoff.csv`` holds this run's figures.
