B4 hold ECO: stopped in detailed routing
========================================

B4 signed off with +2.3 ps of hold at FF on a scan link, where flat timing is known to read hold inside a
block 4 to 6 ps worse. We tried to raise every endpoint to 12 ps with a scripted ECO on the routed database
(``make -C flow DESIGN=lompoc_partition eco``, flow/common/eco_hold.tcl): the block's own SPEF read for both
corners, ``repair_timing -hold``, only the new cells placed, the touched nets' wires destroyed, and an
incremental global route followed by detailed routing.

The repair itself was small. A first try at a 15 ps margin added 148 buffers and still stalled at 14.2 ps on
``u_load_data_queue.return_data[40]/SI``; at 12 ps it needed three::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        final |       0 |       3 |            0 |    +0.0% |  12.191 |   0.000 | u_load_data_queue.u_data_low.u_macro/wdata_in[39]

Detailed routing then did not behave as an ECO. Its first pass found 523 violations across the whole block,
mostly M1 and M2 spacing away from the three new cells, and each pass took 15 to 20 minutes. The third
stopped after 45 minutes::

    [INFO DRT-0199]   Number of violations = 523.
    [INFO DRT-0199]   Number of violations = 476.
    [ERROR DRT-1231] Pin u_store_forward.arrival_data\[54\]$_DFF_P_/SI does not have access point

The pin belongs to a net the ECO did not touch. The partition therefore goes to the top and to sign-off as
B4. The ECO target stays in the flow's Makefile, outside the hand-off, for a later try that also destroys the
wires of any net that the router reports without an access point. The thin hold margin stays open and is
listed with the flat-timing results.
