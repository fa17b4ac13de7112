Lompoc-DAE integration notes
============================

Every cluster places one Lompoc-DAE between its four cores and its L2. The
block is a 378.432 x 162.54 um rectangle, placed R0 with the cores to the
north and the L2 to the south. Inside it, four hardened partitions (one per
core) sit along the north edge, and the access unit that serves all four,
with the L2 port, sits in a strip along the south edge. The exact outline is
the one in the LEF that is handed over.

The outline and the floorplan below have held since the strip was raised to
64 um (T12), and the signed-off block has them. Coordinates are in um from the
block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Region
     - Place
   * - Partition ``N`` (0 to 3, west to east), all R0
     - x from ``3.024 + 94.608N`` to ``91.584 + 94.608N``, y from 66.96 to
       158.22
   * - Channels between partitions
     - 6.048 um wide, no cells
   * - Port buffers of the core pins
     - a band from y 158.22 to the north edge
   * - Access unit, its five register-file macros and the clock mux
     - the strip from y 0.54 to 65.88
   * - Clock mux
     - at (189.216, 33.21), the middle of the strip

Pins
----

All signal pins are on M5, on the die's north and south edges, at a pitch of
0.144 um (three M5 tracks). Each pin is 0.024 um wide and reaches 0.3 um into
the die from its edge. Buses run west to east from bit 0.

The 487 pins of core ``N`` sit directly above partition ``N``, each at the x
of the partition pin that it feeds, from ``12.348 + 94.608N`` to
``82.332 + 94.608N``. Their order, west to east, is the order of the core
table in the interface specification:

``coreN_op_valid``, ``coreN_op_data``, ``coreN_op_ready``,
``coreN_issue_valid``, ``coreN_issue_op``, ``coreN_issue_operand``,
``coreN_issue_ready``, ``coreN_branch_valid``, ``coreN_branch_hart``,
``coreN_branch_taken``, ``coreN_store_valid``, ``coreN_store_hart``,
``coreN_store_data``, ``coreN_store_ready``, ``coreN_value_valid``,
``coreN_value_hart``, ``coreN_value_data``.

The other 379 pins form one row centred on the south edge, from 162.012 to
216.444, in this order west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Pins
   * - L2 request
     - ``l2_req_data``, ``l2_req_mask``, ``l2_req_addr``, ``l2_req_tag``,
       ``l2_req_kind``, ``l2_req_valid``, ``l2_req_ready``
   * - Control
     - ``scan_in[0]`` to ``scan_in[19]``, ``scan_en``, ``scan_mode``,
       ``rst_n``, ``clk`` (at x 193.116), ``scan_clk``, ``scan_out[0]`` to
       ``scan_out[19]``
   * - L2 response
     - ``l2_resp_ready``, ``l2_resp_valid``, ``l2_resp_kind``,
       ``l2_resp_tag``, ``l2_resp_data``

Port budgets
------------

The block's timing at its pins is given by its Liberty views. The budgets it
was closed to are the time left outside the block, counted from the mean
clock arrival at the block's registers. Every input is driven by a
``BUFx2_ASAP7_75t_L``, every output drives 5 fF, and the minimum external
delay is 0 at every pin. The block specification (Port budgets) gives the
part that the block keeps inside.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Pins
     - Direction
     - ``func``, against ``clk``
     - ``shift``, against ``scan_clk``
   * - ``coreN_op_valid``, ``coreN_op_data``, ``coreN_issue_ready``,
       ``coreN_value_*``
     - in
     - 470 ps
     - 3,000 ps
   * - ``coreN_store_valid``, ``coreN_store_hart``, ``coreN_store_data``
     - in
     - 530 ps
     - 3,000 ps
   * - ``coreN_op_ready``, ``coreN_issue_valid``, ``coreN_issue_op``,
       ``coreN_issue_operand``, ``coreN_branch_*``, ``coreN_store_ready``
     - out
     - 470 ps
     - 3,000 ps
   * - ``l2_req_*`` other than ``l2_req_ready``, and ``l2_resp_ready``
     - out
     - 640 ps
     - 3,000 ps
   * - ``l2_resp_*`` other than ``l2_resp_ready``, and ``l2_req_ready``
     - in
     - 640 ps
     - 3,000 ps
   * - ``rst_n``, ``scan_in``
     - in
     - 640 ps
     - 3,000 ps
   * - ``scan_out``
     - out
     - 640 ps
     - 3,000 ps
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 0
     - held at 1

Every data, valid and ready pin is registered just inside the block, except
``coreN_issue_ready`` and ``l2_req_ready``, which drive skid-buffer enables.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) and ``scan_clk`` at up to 100 MHz. Each of
``clk``, ``scan_clk`` and ``scan_mode`` goes from its pin through a buffer to
the clock mux in the middle of the strip, which ``scan_mode`` switches and
which drives the block's whole tree from one of the two clocks. The kit has
no clock mux cell, so the mux is an ``INVx2`` and an ``AO22x2`` with no
glitch protection, and ``scan_mode`` must change only while both clocks are
stopped low.

From the mux, an H trunk with equal buffers and wire reaches the four
partitions' clock pins, which lie on their south edges at x
``47.34 + 94.608N``. The top's own registers and macros hang on a tree that
is delayed to match the trunk plus a partition's insertion delay, so the
registers at both ends of every bus between the levels see the clock within
30 ps of each other (block specification, Clock tree).

The port budgets assume that the cluster's registers at the other end of
each port are clocked at the block's mean register arrival. The cluster's
tree must therefore reach the ``clk`` pin earlier than its own registers by
the block's insertion delay, which the Liberty views carry. On T28 (the top
built from 43df31a with partition B14), sign-off measured it as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk``, mode ``func``
     - 450.0 ps
     - 330.9 ps
     - 262.0 ps
   * - ``scan_clk``, mode ``shift``
     - 467.7 ps
     - 343.4 ps
     - 271.1 ps

The same run reads 23.8 ps of skew between the registers at the ports at SS
(21.7 ps at TT, 21.1 ps at FF, over 341 port registers, against sign-off's
58.8 ps), and the target check a global skew of the top's registers of 59.8 ps
at SS. The top's registers arrive 6.3 to 14.0 ps before the partitions'
boundary registers at SS (10.3 to 18.4 ps at FF), within the specification's
30 ps.

Reset
-----

``rst_n`` is active low and must arrive synchronized to ``clk``. The block
registers it twice, so it acts two edges after the pin, and it must stay low
for at least three cycles. ``l2_resp_ready`` is driven by the registered reset
itself rather than by a register that it resets, so it falls and rises one
edge before the block's other ready and valid pins. While the block is in
reset every valid and ready output is 0, and every data output is unknown
until its first item after reset. The cluster must reset the cores' execute
side and the L2's side of the port in the same cycle as it lowers ``rst_n``,
and the L2 must send no response for a request that it accepted before the
reset. After scan shifting the block's state is arbitrary, so it is reset
before functional use. The interface specification (Reset) gives the exact
timing, edge by edge.

Scan
----

The block has 20 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 run four through each partition (chains ``4N`` to ``4N+3``
through partition ``N``), and chains 16 to 19 through the top logic. To
shift, set ``scan_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up
to 100 MHz. ``scan_en`` is the shift enable of every scan flop and the test
enable of every clock gate. The chains use ``SDFHx1`` flops, which have only
an inverted output, so a chain with an odd number of flops returns its data
inverted, and the chain list handed over gives each chain's cells in order.
In the functional mode ``scan_out`` carries the last flop of each chain and
has no meaning.

.. list-table:: Chain lengths of B14 and T28 (scan stitch and trace of the run from 43df31a)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Output
   * - ``4N`` and ``4N+2``
     - 1,254
     - true
   * - ``4N+1`` and ``4N+3``
     - 1,255
     - inverted
   * - 16
     - 2,164
     - true
   * - 17, 18 and 19
     - 2,165
     - inverted

The 28,731 flops load in 2,165 shifts, about 21.7 us at 100 MHz.

Power
-----

VDD and VSS are brought out on the block's M9 straps, which run north to
south over the full height. They are 1.6 um wide, and each rail has a strap
every 5.2 um, VSS centred at ``1.54 + 5.2i`` and VDD at ``4.14 + 5.2i`` (73
VSS and 72 VDD straps). Below them the M8 straps run east to west at the same
width and pitch, VSS at ``1.54 + 5.2j`` and VDD at ``4.14 + 5.2j``. The block's
grid runs from M9 down through M8, M7, M6 and M5 to the cell rails, and the
cluster's supply meets it on the M9 straps.

The static drop was analysed with the cluster's bumps as feed points: a
16 um pad of each rail every 50 um in both directions, with VDD pads centred
at ``(25 + 50i, 25 + 50j)`` and VSS pads at ``(50 + 50i, 50 + 50j)``. That is
24 VDD and 21 VSS pads over the block. Each pad feeds every strap of its
rail under it (three in most places) at five points 3.2 um apart, since one
point a pad overstates the drop of a thin M9. Any bump map that puts a pad of each rail
at least every 50 um over the block serves.

The specification allows 3% of static drop on each rail over the whole
block, and the drops of the two levels add. The partitions get 1.0%,
measured from their M6 pins, and the top 2.0%, from the feed points to the
partitions' pins and the strip's cells. The figures stop at the feed points,
so any drop in the cluster's grid and bumps above them comes on top.

.. list-table:: Static drop at 0.7 V, sign-off of B14 and T28 (43df31a, bench of 2984627)
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Level
     - Run
     - VDD
     - VSS
     - Share
   * - partition
     - B14
     - 0.75% (5.2 mV)
     - 0.78% (5.5 mV)
     - 1.0%
   * - top
     - T28
     - 1.37% (9.6 mV)
     - 1.86% (13.0 mV)
     - 2.0%

The analysis draws the power of the workload bench run, 111.8 mW for the
whole block on T28 (17.2 mW in each partition), with each
``fakeregfile_128x64`` at 2.0 mW and each ``fakeregfile_32x46`` at 1.0 mW on
top of their Liberty power.

Reserved M7 bands
-----------------

The block leaves eight vertical bands of M7 free over its full height for
the cluster's core-to-L2 wiring, 1,972 of the 5,913 M7 tracks (33.4%). Band
``k`` (0 to 7) is laid out from ``15.768 + 47.304k`` to ``31.536 + 47.304k``
and snapped inward to whole M7 tracks, which gives these edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - West edge
     - East edge
   * - 0
     - 15.792
     - 31.536
   * - 1
     - 63.088
     - 78.832
   * - 2
     - 110.384
     - 126.128
   * - 3
     - 157.680
     - 173.424
   * - 4
     - 204.976
     - 220.784
   * - 5
     - 252.272
     - 268.080
   * - 6
     - 299.568
     - 315.376
   * - 7
     - 346.864
     - 362.672

Inside a band the cluster may route its own wires on M7 from the north edge
to the south edge. The block has no shape of its own on M7 there, and its
abstract shows no obstruction there. M6 and the layers below belong to the
block, and its M8 and M9 mesh runs over the bands, so the cluster's wires stay
on M7 while they cross the block. Outside the bands, M7 carries the block's
own signals and power straps.

Views
-----

The repository's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Full layout of the block with both levels merged
   * - LEF
     - Abstract with pins, obstructions outside the M7 bands, and the VDD
       and VSS pins on M9
   * - Liberty
     - Slow, typical and fast views, each written in a run of its own with
       only its corner loaded and without a driving cell at the clock port
   * - Netlist
     - Verilog gate netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the block for each corner
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes
   * - Chain list
     - Each chain's cells in shift order

Netlist simulation needs the repository's own behavioural models of the two
register-file macros (``sim/fakeregfile_128x64.v`` and
``sim/fakeregfile_32x46.v``), because the kit's models do not match the
macros' pins.

Each view was read back once as the cluster would (``make views``, checks
under ``scripts/views``): the GDS places the four partitions and matches the
netlist, the LEF's pins match the netlist and leave the eight M7 bands open,
the LEF and Liberty views link the top netlist, every net of each SPEF
annotates at every corner, and each SDC reads without a warning. The Liberty
view's setup and hold at each port group were compared with flat timing of
the routed block (both netlists and SPEFs) under the same ``func`` budgets.
On T28 (43df31a) the worst slack per group, in ps, read:

.. list-table:: Liberty view against flat timing, worst slack in ps (flat / view), T28
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - core store inputs
     - 293.8 / 290.3
     - 89.3 / 95.0
     - 442.5 / 442.3
     - 29.1 / 30.2
   * - core inputs
     - 317.0 / 316.6
     - 92.4 / 94.5
     - 486.6 / 487.5
     - 29.0 / 30.2
   * - core outputs
     - 419.0 / 415.5
     - 117.7 / 140.4
     - 524.2 / 522.1
     - 63.3 / 77.0
   * - L2 inputs
     - 122.7 / 120.0
     - 82.4 / 85.9
     - 294.7 / 295.0
     - 37.8 / 38.6
   * - L2 outputs
     - 274.7 / 269.0
     - 83.5 / 113.8
     - 386.1 / 381.6
     - 39.0 / 55.9
   * - reset and scan inputs
     - 100.2 / 111.5
     - 114.7 / 119.6
     - 273.7 / 280.9
     - 60.1 / 61.0
   * - scan outputs
     - 99.5 / 98.5
     - 94.6 / 124.4
     - 282.3 / 282.9
     - 43.6 / 59.7

Port by port, inputs agree within 10 ps, except the scan inputs, whose setup
reads up to 15.3 ps optimistic at SS (10.0 ps at FF) and whose hold reads up
to 12.9 ps pessimistic at SS. Output setup agrees within 10 ps, except
``scan_out[18]``, which reads 10.6 ps pessimistic at SS. Output hold reads
optimistic at every output port group: by 19.7 to 26.4 ps on the core outputs,
26.2 to 33.2 ps on the L2 outputs and 13.9 to 36.3 ps on the scan outputs at
SS, and by 11.7 to 15.4 ps, 14.7 to 18.3 ps and 9.0 to 21.0 ps at FF, because
write_timing_model keeps one clock-to-output table, from the latest arrival.
The cluster should time hold at the block's outputs with 36.3 ps of margin at
SS and 21.0 ps at FF, and setup at ``scan_in`` with 15.3 ps, or time those
ports from the netlists and SPEFs. The view check's report
(``build/views/lompoc_dae/port_timing.rpt``) gives the spread of each group.

Known limits
------------

The register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_32x46``, which have only a typical timing view and an abstract
layout. Timing derates them by 10%, and any figure that rests on them
is an estimate.

Three of the project's own targets are open on T28 (``signoff/pending``),
and none changes the signed-off timing, which is read on extracted wires. The
flow's layer RC table misses its 90% target (63.6% of nets on B14, 47.9% on
T28); on T28 4 of the 500 worst endpoints differ by more than 25 ps between
global route and sign-off (34.3 ps at worst); and the top's Liberty views read
output hold more optimistic than flat timing, by up to 36.3 ps at SS and
21.0 ps at FF, and the scan inputs' setup by up to 15.3 ps at SS, so the
cluster should time those ports with that margin or from the SPEF and
netlists (Views). Hold at the top is met with little in hand, +4.6 ps at FF in
``func`` and ``shift`` (T28).
