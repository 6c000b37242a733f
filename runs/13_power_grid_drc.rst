Power grid against the layout deck
==================================

The first whole sign-off run (run 11) failed the DRC check on two rules that stock blocks do
not break:

::

   fail rule/M6.W.2: 274 of 'Max. vertical width of M6 : 640nm' at (99.48, 114.48) ...
   fail rule/V7.M7.EN.1: 66 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Both come from the via stacks that join the vertical M5 straps to the horizontal M8 mesh. The
stack leaves an M6 pad as tall as the M8 strap (1.6 um), where M6 may be at most 0.64 um wide,
and M7 pads too small to enclose the V7 array. Three grids were built on the same RTL and flow,
and sign-off ran its DRC and IR checks on each (``--only drc,ir``; the deck ran on 164 of the 816
windows, as sign-off draws them).

.. list-table::
   :header-rows: 1

   * - grid
     - DRC
     - IR drop VDD, VSS
   * - run 11: M8 and M9 1.6 um at 21.6 um, M5-to-M8 stacks
     - 340 markers in 2 rules
     - 1.55%, 1.79%
   * - M8 0.576 um at 21.6 um, stacks kept
     - clean
     - 2.22%, 2.20%
   * - M7 straps 0.544 um at 21.6 um, M6-M7-M8 connections instead of the stacks
     - clean
     - 3.41%, 2.55% (at the region macros in the north-west corner)
   * - M8 0.576 um at 10.8 um, stacks kept
     - clean
     - 1.28%, 1.91%

The last grid keeps the architecture's layers (M5 and M6 straps, M8 and M9 mesh) and passes.
Its VSS drop leaves little margin, so the committed grid also takes M9 to 10.8 um, which doubles
the block's supply pins. That grid is judged in the next whole run. The three grid builds ran on
flow scripts that were being changed for the ECO stages, so their cell counts (130,793 to
138,620) and slacks differ and are not compared here.
