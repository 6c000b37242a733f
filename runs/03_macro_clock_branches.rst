Macro clock branches
====================

The trial takes the SRAM clock pins off their nets before the tree is built
and hangs each one, through a buffer of its own, on a nearby branch of the
register tree that reaches it a little before the registers around it. The
first version picked branches of any tree that carried clk_core. Several
macros landed on branches behind the functional clock gates of staging:

.. code-block:: text

   u_stage.g_group\[0\].g_data\[0\].u_data.u_macro   369.4 ps ... from clknet_2_0__f__054787_
   u_xlate.g_bank\[7\].u_bank.u_tag_ram.u_macro      373.9 ps ... from clknet_1_1__f__054805_

That changes which edges reach the macro, so the layout no longer matches
the RTL. Timing alone does not show it.

Fixes:

- A branch must belong to the tree built on the macro's own net: the net
  itself, or a net behind tree buffers whose chain goes back to it.
- A net that clocks macros alone keeps them, and its tree is built with the
  rest.
- The search for a branch widens from 40 to 80 and 160 um only where no
  branch comes within 10 ps of the target, and each macro keeps the branch of
  its best pass (three passes learn the delay of buffer and wire).

After the fix every macro hangs on the tree of the root net. On the BANKS 8
layout the east staging columns found only late branches nearby:

.. code-block:: text

   clk_core      30 macros     arrival    357.1 to  430.6 ps  skew with registers   75.9 ps  limit 60  FAIL
   clk_core   46578 registers  insertion  354.8 to  388.9 ps  limit 380  FAIL

Left unchecked: whether hanging the macros costs hold at the fast corner,
which the trial does not load.
