Kilwinning-RBT constraints
==========================

The block is timed in two modes, each with its own SDC: the functional mode in
``constraints/func.sdc`` and the scan shift mode in ``constraints/shift.sdc``. The flow reads the
functional file, and sign-off times both files at every corner (``[[mode]]`` in
``signoff/rbt.toml``). Times are in ps and loads in fF. The limits that the files must meet
(periods, uncertainty, port budgets, drivers, loads and the reset bound) are the specification's
and stand in ``signoff/rbt.limits.toml``.

Functional mode
---------------

``clk_core`` is the only clock that enters, at 666.7 ps. ``clk_h`` and ``clk_q`` are generated
clocks on the outputs of the ÷2 and ÷4 clock gates in ``rbt_clock_gen``, with edges ``{1 2 5}``
and ``{1 2 9}`` of ``clk_core``. Each divided clock therefore rises with a core edge and stays high
for half a core period. The forwarded clocks ``clk_h_out`` and ``clk_q_out`` are generated on
their output ports with the same edges, because their gates open on the same enables outside a
core reset. Setup uncertainty is 3% of each period (20, 40 and 80 ps) and hold uncertainty is
8 ps. Clocks are ideal until the tree is built and propagated after it.

The test inputs are held at 0 by case analysis, so the root mux selects ``clk_core``, the gates'
test enables are off and every scan flop takes its functional input.

Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival`` of the
sign-off helper). The reset pins are asynchronous and are bounded to their synchronizers, as
listed below. The scan outputs carry functional register values in this mode and get the receive
budget against ``clk_core``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
     - min
     - driver, load
   * - ``rx_*`` (west)
     - clk_core
     - 300
     - 0
     - BUFx4, 4 fF on ``rx_ready``
   * - ``host_*`` (east)
     - clk_h
     - 600
     - 0
     - BUFx4, 8 fF
   * - ``axil_*`` (north)
     - clk_h
     - 650
     - 0
     - BUFx4, 8 fF
   * - ``ats_*`` (north)
     - clk_q
     - 1,450
     - 0
     - BUFx4, 10 fF
   * - ``scan_out*`` (south)
     - clk_core
     - 300 (output)
     - 0
     - 10 fF

Every crossing between ``clk_core``, ``clk_h`` and ``clk_q`` is a synchronous single-cycle path.
Because every divided edge is a core edge, the timer pairs each launch with the nearest capture
edge, which is one core period away wherever a divided edge and a core edge coincide. A core to
clk_h path thus gets 666.7 ps, not the 1,333.4 ps of a clk_h period, and the RTL is built for
that (``h_tick`` and ``q_tick`` tell core logic that the next core edge is also a divided edge).
The clock report on the routed database holds launch and capture of every crossing within the
60 ps skew limit.

Both modes derate cells and nets by 5% early and late, and the SRAM macros by 10%, because they
have a typical view only.

Shift mode
----------

``scan_mode`` is 1, so the root mux selects ``scan_clk`` (10,000 ps) and the test enable holds
every clock gate open. ``scan_clk`` is then the only clock and reaches the core, h and q registers
alike. ``clk_h_out`` and ``clk_q_out`` are combinational generated clocks of ``scan_clk`` on their
ports. Setup uncertainty is 300 ps and hold 8 ps.

``scan_en`` is left free, so shift paths and capture paths are both timed in this mode. The scan
ports and every functional port are driven and strobed by the tester on ``scan_clk`` with a 2,000 ps
budget. The reset pins keep the functional bound.

Timing exceptions
-----------------

The files hold four timing exceptions, two in each mode. They are the same pair in both: the
reset pins bounded to the first stage of their synchronizers (``u_sync_core``, ``u_sync_h`` and
``u_sync_q`` in ``rbt_clock_gen``, three endpoints each).

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - file, line
     - command
     - reason
     - proof or bench check
   * - ``func.sdc`` 103
     - ``set_max_delay 666.7 -ignore_clock_latency`` from ``rst_core_n``, ``rst_h_n``,
       ``rst_q_n`` to the ``first`` flop D pins of the three reset synchronizers
     - The pins are asynchronous and have no clock to be timed against. One core period bounds
       the wire from each pin to its first stage, so that an edge is seen within a cycle. The
       specification's ``max_delay_ns`` is 0.6667.
     - Sign-off's crossings check finds the two-flop structure that the ``[[crossing]]`` entry of
       scheme ``reset`` (func) names. ``+test=reset_min`` applies each reset at its minimum length,
       alone and together, at 4 offsets in a clk_q period and at 8 cycles of a host beat and of a
       completion, with every valid held high. ``make reset-sim`` finds every control output
       known after minimum-length resets, and ``make clock-sim`` checks the forwarded clocks
       through each reset.
   * - ``func.sdc`` 104
     - ``set_false_path -hold`` on the same pins and endpoints
     - The first stage may take a pin edge at either of two clock edges, and the second stage
       resolves it, so a hold check against the pin has no meaning.
     - The same crossings check. The bench moves the reset pins only at falling core edges, so
       no simulation puts a pin edge inside the first stage's setup and hold window. The
       one-cycle uncertainty is covered only by the offsets of ``+test=reset_min``.
   * - ``shift.sdc`` 75
     - ``set_max_delay 666.7 -ignore_clock_latency``, as in ``func.sdc`` 103
     - As above. In shift mode the synchronizers are part of the chains, and the tester holds the
       pins during a shift.
     - Sign-off's crossings check with the ``[[crossing]]`` entry of scheme ``other`` (shift).
       ``make scan-sim`` shifts through the 16 chains with the reset pins held high. No test changes
       a reset pin in shift mode.
   * - ``shift.sdc`` 76
     - ``set_false_path -hold``, as in ``func.sdc`` 104
     - As above.
     - As for ``shift.sdc`` 75.

Sign-off's ``exceptions`` figure (8 in the release run, ``runs/signoff.csv``) counts these four commands
and the four case-analysis commands below. Its ``excepted_endpoints`` figure (12) counts the three
endpoints of each of the four commands above. An early run on the placed design
(``signoff run signoff/rbt.toml --early``) gave the same 8 and 12 and listed them by file and
line.

The design has no multicycle path, no ``set_min_delay`` and no clock groups. No multicycle path is
needed, because every crossing between the three functional clocks meets one core period, the
interval that the timer gives wherever a divided edge and a core edge coincide. The sign-off
setup slack of the release run (+13.6 ps at SS) covers these paths with all others, and no
crossing path is among the thirty worst setup paths of ``make worst-paths`` (runs/15).

A multicycle path added later must name the enable behind it (``h_tick``, ``q_tick`` or a flop of
its own), give its written reason in a comment above the command, and get a row in the table
above with the assertion or test that shows the enable. Its hold must be moved back with it.

Case analysis and clocks on inner pins
--------------------------------------

These are not timing exceptions, but they fix what the timer sees. Sign-off's exceptions check
counts the case analysis with the exceptions, and asks a written reason for each of these lines.

.. list-table::
   :header-rows: 1
   :widths: 12 26 32 30

   * - file, line
     - command
     - what it holds
     - shown by
   * - ``func.sdc`` 35
     - ``set_case_analysis 0`` on ``scan_mode``
     - the root mux on ``clk_core``, the gates' test enables off
     - The interface note requires 0 in functional mode. Every bench run holds it at 0
       outside the scan-mode check of ``+test=reset_core``, and ``[[inserted]]`` holds it at 0
       on the netlists.
   * - ``func.sdc`` 37
     - ``set_case_analysis 0`` on ``scan_en``
     - every scan flop on its functional input
     - As for ``scan_mode``. The enable is swapped in with the scan flops after the floorplan.
   * - ``func.sdc`` 39
     - ``set_case_analysis 0`` on ``scan_in*``
     - the chain inputs
     - Held at 0 by every bench run. They drive only the scan inputs of the first flops, which
       ``scan_en`` at 0 deselects.
   * - ``shift.sdc`` 22
     - ``set_case_analysis 1`` on ``scan_mode``
     - the root mux on ``scan_clk``, every clock gate open
     - ``make scan-sim`` shifts through every chain with ``scan_mode`` at 1. ``+test=reset_core``
       checks one forwarded clock edge for each ``scan_clk`` edge.
   * - ``func.sdc`` 12, 13
     - ``create_generated_clock`` of ``clk_h`` and ``clk_q`` on the ``GCLK`` pins of the
       clock gates
     - the divided clocks, with edges on core edges
     - ``make clock-sim`` on the RTL and the routed netlist, and the bench's monitor in every run:
       each ``clk_h_out`` and ``clk_q_out`` rising edge is a ``clk_core`` rising edge.
