Floorplan check on a spoiled layout
===================================

To see the floorplan and scan check fail, a copy of a placed database was
spoiled in three ways: one staging macro turned to R180, the pin of
``rx_data[0]`` moved to the east edge, and the SI pin of the eleventh flop of
chain 0 disconnected. The check then exits with 1:

.. code-block:: text

   FAIL macro_orientation          pins on a vertical edge, R0 or MY only {u_stage.g_group\[0\].g_data\[1\].u_data.u_macro R180}
   FAIL macro_pins_on_tracks       M4 pin centres on M4 tracks {u_stage.g_group\[0\].g_data\[1\].u_data.u_macro/rd_out[0]}
   FAIL macros_face_channels       14 channel spans {u_stage.g_group\[0\].g_data\[1\].u_data.u_macro}
   FAIL pin_sides                  rx west, host east, ats and axil north, clk rst scan south centre {rx_data[0]}
   FAIL chain_links                scan_in to SI, QN to SI, QN to scan_out {0 at u_rx.g_fifo\[13\].word\[35\]$_DFF_P_} {0 at scan_out}

The first version of the check stopped with a Tcl error at the open SI pin
instead of reporting it; that was a failure too, but it named nothing, so
the chain trace now treats a missing net as a broken link. On the unspoiled
database all 25 rules pass.
