MAC stage balance at placement
==============================

The specification asks for the worst setup slacks of the four MAC stages to lie within 10% of the period (88.9 ps) of one another. ``scripts/stage_balance.tcl`` on the placed database of commit 0e02417 measured a spread of 104.9 ps:

.. code-block:: text

   S1  worst slack 436.0 ps  from u_state_store.broadcast_a[5]  to g_lane[2].u_lane_a.s1_two_q[3]
   S2  worst slack 331.1 ps  from g_lane[2].u_lane_b.s1_one_q[0] to g_lane[2].u_lane_b.s2_row_q[0][4]
   S3  worst slack 405.0 ps
   S4  worst slack 360.7 ps
   FIGURE mac_stage_spread_ps 104.9

S2 was the outlier. Its worst path starts at a Booth digit select, whose scan flip-flop has only an inverted output, so one ``INVx1`` drove all 19 bits of a partial-product row (112 ps of slew, 78 ps of delay) before the selection and two compressor levels. S1 is set by the broadcast and the Booth encoding, since the SRAM read leaves more slack.

Each lane now holds its digit selects twice, one copy for the low ten bits of each row and one for the high nine, as it already did for the coefficient. That costs 36 flip-flops for each lane. On the next placement (commit 5c87c0b) the spread was 67.8 ps:

.. code-block:: text

   S1  410.7   S2  343.0   S3  404.6   S4  374.4   spread 67.8 ps   PASS

Both figures are at placement with ideal clocks, so the check runs again on every placement in CI and on the final database.
