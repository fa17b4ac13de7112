Lompoc-DAE integration notes
============================

Every cluster places one Lompoc-DAE between its four cores and its L2. The
block is a 378.432 x 162.54 um rectangle, placed R0 with the cores to the
north and the L2 to the south. Inside it, four hardened partitions (one per
core) sit along the north edge, and the access unit that serves all four,
with the L2 port, sits in a strip along the south edge. The exact outline is
the one in the LEF that is handed over.

Pins
----

All signal pins are on M5, on the die's north and south edges, at a pitch of
0.144 um (three M5 tracks). Buses run west to east from bit 0.

The 487 pins of core ``N`` sit directly above partition ``N``, each at the x
of the partition pin that it feeds, from about ``12.3 + 94.61N`` to
``82.3 + 94.61N`` um. Their order, west to east, is the order of the core
table in the interface specification:

``coreN_op_valid``, ``coreN_op_data``, ``coreN_op_ready``,
``coreN_issue_valid``, ``coreN_issue_op``, ``coreN_issue_operand``,
``coreN_issue_ready``, ``coreN_branch_valid``, ``coreN_branch_hart``,
``coreN_branch_taken``, ``coreN_store_valid``, ``coreN_store_hart``,
``coreN_store_data``, ``coreN_store_ready``, ``coreN_value_valid``,
``coreN_value_hart``, ``coreN_value_data``.

The other 379 pins form one row centred on the south edge, from about 162.0
to 216.4 um, in this order west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Pins
   * - L2 request
     - ``l2_req_data``, ``l2_req_mask``, ``l2_req_addr``, ``l2_req_tag``,
       ``l2_req_kind``, ``l2_req_valid``, ``l2_req_ready``
   * - Control
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``,
       ``scan_clk``, ``scan_out``
   * - L2 response
     - ``l2_resp_ready``, ``l2_resp_valid``, ``l2_resp_kind``,
       ``l2_resp_tag``, ``l2_resp_data``

The block's timing at these pins is given by its Liberty views. The budgets
it was closed to are 470 ps outside the block at the core pins (530 ps at the
store-data inputs) and 640 ps at the L2, reset and scan-data pins, counted
from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load at every pin. In the shift mode
every pin has 3,000 ps against ``scan_clk``. Every data, valid and ready pin
is registered just inside the block, except ``coreN_issue_ready`` and
``l2_req_ready``, which drive skid-buffer enables.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) and ``scan_clk`` at up to 100 MHz. A mux
at the centre of the south strip, selected by ``scan_mode``, drives the
block's whole tree from one of them. The kit has no clock mux cell, so the
mux is an ``INVx2`` and an ``AO22x2`` with no glitch protection, and
``scan_mode`` must change only while both clocks are stopped low. The clock
insertion delay from ``clk`` to the block's registers is in the Liberty
views, and the cluster balances its own tree against it.

Reset
-----

``rst_n`` is active low and must arrive synchronized to ``clk``. The block
registers it twice, so it acts two edges after the pin, and it must stay low
for at least three cycles. ``l2_resp_ready`` is driven by the registered reset
itself rather than by a register that it resets, so it falls and rises one
edge before the block's other ready and valid pins. The cluster must reset the
cores' execute side and the L2's side of the port in the same cycle as it
lowers ``rst_n``, and the L2 must send no response for a request that it
accepted before the reset. After scan shifting the block's state is arbitrary,
so it is reset before functional use. The interface specification gives the
exact reset timing.

Scan
----

The block has 20 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 run four through each partition (chains ``4N`` to ``4N+3``
through partition ``N``), and chains 16 to 19 through the top logic. To
shift, set ``scan_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up
to 100 MHz. The chains use ``SDFHx1`` flops, which have only an inverted
output, and the chain list handed over gives each chain's cells in order. In
the functional mode ``scan_out`` carries the last flop of each chain and has
no meaning.

Power
-----

VDD and VSS are brought out on the block's M9 straps, which are 1.6 um wide
with a strap of each rail at least every 12 um. The block's grid runs from
M9 down through M8, M7, M6 and M5 to the cell rails. The static drop was
analysed with the bumps as feed points: a 16 um pad of each rail at least
every 50 um in both directions, fed along the M9 straps under the pad. The
analysis used VDD pads centred at (25 + 50i, 25 + 50j) um and VSS pads at
(50 + 50i, 50 + 50j) um from the block's south-west corner. Any bump map that
puts a pad of each rail at least every 50 um over the block serves. The
block's own static drop stays within 3% of the supply on each rail (1.0% in
the partitions and 2.0% in the top level).

Reserved M7 bands
-----------------

The block leaves eight vertical bands of M7 free over its full height for
the cluster's core-to-L2 wiring, one third of the M7 tracks in all. The
block has no shape of its own on M7 inside a band, and its abstract shows no
obstruction there. Band ``k`` (0 to 7) runs from ``15.768 + 47.304k`` to
``31.536 + 47.304k`` um from the west edge, snapped inward to whole M7 tracks
(about 246 tracks a band). Outside the bands, M7 carries the block's own signals
and power straps, and M8 and M9 carry its power mesh.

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
     - Slow, typical and fast views, each written in a session with only its
       own corner loaded and without a driving cell at the clock port
   * - Netlist
     - Verilog gate netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the block for each corner
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes
   * - Chain list
     - Each chain's cells in shift order

The register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_32x46``, which have only a typical timing view and an abstract
layout. We derate them by 10% in timing, and any figure that rests on them
is an estimate. Netlist simulation needs the repository's own behavioural
models of the two macros (``sim/fakeregfile_128x64.v`` and
``sim/fakeregfile_32x46.v``), because the kit's models do not match the
macros' pins.
