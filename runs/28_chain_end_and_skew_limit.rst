Own checks: chain-end rule and clock report skew limit
=======================================================

Two of the project's own checks were weaker than they claimed. Neither change moves the layout.
Both were run on the final database of the layout of ``36a3398`` (the routed design of
``8d7201c``, final DEF md5 ``f59bd22a``), read-only, in a scratch folder, with the Makefile's
recipes run by hand.

Chain-end rule
--------------

The floorplan and scan check (``scripts/check_floorplan.tcl``, rule ``chain_ends``) flagged a
chain only when its last flop lay in a synchronizer and its name matched ``*meta*``. The
synchronizer's first stage is named ``first``, so the rule could never fail, and
``runs/21_chain_order_and_hold.rst`` lists it among the rules that passed while it was inert. The
flow's ordering already kept the first stages off the chain ends, so no built layout was wrong.

The rule now takes the first stages from ``synchronizer_first_stages`` (``flow/scan_rules.tcl``),
the structural search that the scan stitching and ordering use: a flop of a listed synchronizer
whose D input does not come from another flop of it. It also fails when the last flop of a chain
is not in the design, or when no first stage is found.

.. list-table::
   :header-rows: 1

   * - chain record
     - rule before
     - rule now
   * - the flow's own (routed database)
     - pass
     - pass, 3 first stages found
   * - chain 3 planted to end on ``u_clock_gen.u_sync_core.first``
     - pass
     - fail
   * - the same on the placed database, chain 8
     - pass
     - fail
   * - no synchronizer listed
     - pass
     - fail

.. code-block:: text

   PASS chain_ends   no chain ends on one of 3 synchronizer first stages
   FAIL chain_ends   no chain ends on one of 3 synchronizer first stages {3 u_clock_gen.u_sync_core.first$_DFF_P_}
   FAIL chain_ends   no chain ends on one of 0 synchronizer first stages

Skew limit of the clock report
------------------------------

``scripts/clock_report.tcl`` took ``CLOCK_SKEW_LIMIT`` in place of the specification's 60 ps, so
the variable could raise the limit, while ``CLOCK_INSERTION_LIMIT`` could only lower its own. The
skew limit is now the smaller of 60 ps and the variable.

.. list-table::
   :header-rows: 1

   * - ``CLOCK_SKEW_LIMIT``
     - limit printed before
     - limit printed now
     - verdict now
   * - unset
     - 60
     - 60
     - pass at SS, TT and FF
   * - 100
     - 100
     - 60
     - pass, report equal to the unset one
   * - 50
     - 50
     - 50
     - fail at SS

.. code-block:: text

   clk_core  registers  27660    321.2   378.7    380     57.5     60  PASS
   clk_core  registers  27660    321.2   378.7    380     57.5     50  FAIL
   FAIL clock targets at SS

Not changed
-----------

The reports of both scripts were read for these two rules only. Weaknesses seen but left alone:
the routed check's ``signal_wire_layers`` passes as "not routed" on a database without wires,
``chain_ends`` sees only flops inside the listed synchronizer modules, the clock report prints
the macro gates' enable slack without judging it, and the clock-tree trial's report
(``make cts``) records a failing verdict without failing make.
