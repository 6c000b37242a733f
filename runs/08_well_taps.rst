Well taps at the widest legal pitch
===================================

The platform's tap script placed a tap every 25 um in a checkerboard and a
tap at both ends of every row piece. On the 10:20 floorplan that gave 12,771
taps, of which 9,960 were end taps: the macros cut the 1,288 rows into 4,980
pieces, most of them short pieces in the macro channels.

The sign-off rule is that every cell lies within 30 um of a tap along both
of its wells. A well is shared by the two rows that meet at its edge, so a
tap serves both wells of its own row and one well of each neighbour row, as
far as the rows on either side of that edge run on unbroken. The flow now cuts the
rows around the macros and places the taps by its own script (``flow/taps.tcl``).
Rows are taken from the bottom up. Each row piece gets the fewest taps that
bring every point of its lower well within 29 um of a tap, counting the taps
of the row below. The row above then covers the edge between them. A last
pass adds a tap wherever a well is still short, such as under a macro where
the row above stops. Long rows so get taps 58 um apart in every second row,
and a stack of short rows in a channel gets one tap in every second row.

The first version placed the taps before the power grid, and the grid then
removed 960 slivers of rows that no strap reaches, with 600 taps on them.
The taps now follow the grid, so none is lost.

.. list-table::
   :header-rows: 1

   * - figure
     - stock taps (10:20 run)
     - own taps
   * - taps
     - 12,771
     - 4,209
   * - rows with a point of a well over 30 um from a tap
     - 0
     - 0 of 4,832
   * - sign-off placement check (early run)
     - not run
     - 2 of 2 items passed, 103,919 of 103,919 cells on a row judged

The measure in ``scripts/check_floorplan.tcl`` (rule ``tap_reach``) walks
every row piece and both of its wells, and fails on any point more than
30 um from a tap on that well. It was seen to fail on a bad input, the
placed database with every second tap removed::

    FAIL tap_reach  2370 of 4832 rows with a point of a well over 30.0 um from a tap

With the platform's checkerboard at a pitch of 60 um and no end taps, the
same measure found 1,286 short row edges in 645 rows, the worst 60.0 um from
a tap at the row ends.

The measure takes the tap's centre and every point of the row, so a cell
that straddles a midpoint between two taps counts against its nearer tap.
Placing at 29 um leaves one micron for the cell's half width.
