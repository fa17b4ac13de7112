T4: top placed against a timed view of the depth-8 partition
============================================================

T1 to T3 left every path into and out of the partitions untimed, because the top had only a stand-in LEF. T4
placed the top against the depth-8 partition's own abstract and a slow-corner Liberty view, both written
from the partition's placement (P3) by ``scripts/placed_partition_view.tcl``. The die follows from that
abstract and the 56 um strip: 378.432 x 153.9 um, 2.46 to 1.

The first attempt read the boundary paths 1.1 ns short::

    -1337.20 -196.20   macro clock tree delay
     -58.31 -254.52   library setup time
            -530.29   slack (VIOLATED)

The view had been written from the partition's full constraints, so the BUFx2 driving cell on its clock port
drove the unbuilt clock net of 5,018 flops, and ``write_timing_model`` recorded 1.3 to 2.3 ns of clock tree
path. The view is now written from the constraints without drivers or derates and with ideal clocks; its
minimum clock tree path is 0 and its maximum 419 ps (the wire of the unbuffered clock net). The run was then
repeated from synthesis.

::

    detailed place report_tns      tns max -2104.08
    detailed place report_wns      wns max -48.35
    Startpoint: u_config.register_write_valid   Endpoint: u_pipe.w1_payload_q[14]

The worst path starts at the configuration block's address-register write request and ends in the W-slot
payload register: a configuration write removes post-increment and writing register ops before the A0
picks, and that cancel feeds the payload select. It is within the 5% the trial netlist allows (-59 ps).
The top synthesized to 34,065 cells. The project's floorplan check passes on the placed database: four
partitions R0 along the north edge, channels of 6.05 um, 4 x 487 core pins on the north edge in order, the
L2 port and control pins centred on the south edge, every macro fixed with its row keep-out, 8,649 scan flops
and no plain flop, M7 blockage bands over 33.4% of the width. Its clock-pin tolerance was widened from 2 to
5 um for the top, where clk and scan_clk flank the middle (clk is 3.9 um off it).

Global routing of T4 had not converged when these figures were recorded (beyond 15 extra iterations, where
T3 finished after 10), so its overflow is not known. The partition view has placement parasitics only and
no clock tree; all figures here are estimates for the trial netlist, not sign-off.
