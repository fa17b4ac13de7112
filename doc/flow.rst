Lompoc-DAE implementation flow
==============================

Both levels of Lompoc-DAE, the hardened partition and the top, are built with
OpenROAD-flow-scripts on the ASAP7 PDK. The flow's own stages run as they
come, and everything that belongs to our design enters through the flow's
hooks (``POST_FLOORPLAN_TCL``, ``PDN_TCL``, ``PRE_CTS_TCL`` and the others) and
through settings. The files are split so that the next block can take the
shared part as it is.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Folder
     - Content
   * - ``flow/common``
     - Settings shared by both levels (``settings.mk``), the generated cell
       lists, the layer RC table, and the hooks that every level can use
   * - ``flow/lompoc_partition``
     - The partition's settings (``config.mk``), floorplan and power grid
   * - ``flow/top``
     - The top's settings, floorplan geometry, pins, clock mux, power grid,
       clock trunk, hold chains, routing capacities and ECO targets
   * - ``scripts/techsetup``
     - The generator of the cell lists and the threshold-voltage check
   * - ``scripts/timing``
     - The layer RC fit and its check, slack correlation and flat timing

The rule for reuse is that a hook under ``flow/common`` names no instance, net
or port of this block. It finds macros, clock gates, scan flops and clock
pins by their masters and connections, and takes anything else as a setting.
What is this block's own, such as an instance name, a port order or a die
size, stays in its level's folder.

``make -C flow DESIGN=lompoc_partition views`` builds the partition to GDS and
writes its views, and ``make -C flow/top eco`` then builds the top against
them and runs its timing ECO. The README lists the other targets.

Technology set-up
-----------------

The cell lists are generated from the installed kit and never copied from
it. ``scripts/techsetup/asap7_cells.tcl`` reads the platform's SS Liberty
files, its LVT LEF and the platform's own ``DONT_USE_CELLS``, and writes
``flow/common/asap7_cells.mk``, which both levels include. The generator
starts from the platform's choices and can only remove cells or narrow a
choice. It stops when one of its patterns matches no cell of the kit, so a
changed kit gives an error rather than a shorter list.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - List
     - Content
     - Reason
   * - Don't-use cells (``DONT_USE_CELLS``)
     - The platform's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``), then
       ``DFFHQx4``, ``DFFL*``, ``DFFASR*`` and the RVT and SLVT copies of
       every flop and latch family
     - ``DFFHQx4`` has no scan twin. The design uses rising-edge flops
       without asynchronous set or reset, and sequential cells stay LVT
   * - Threshold voltages (``ASAP7_USE_VT``)
     - LVT, then SLVT
     - LVT comes first, so flops, ties and clock buffers are LVT
   * - SLVT cap (``SLVT_MAX_PERCENT``)
     - 35% of the cells
     - The specification's limit
   * - Clock-tree buffers (``CTS_BUF_LIST``)
     - The twelve LVT ``BUFx`` cells that are not barred
     - Each level narrows the list in its ``config.mk``
   * - Hold buffers (``HOLD_BUFFER_CELLS``, ``HOLD_BUF_CELL``)
     - ``BUFx2``, ``BUFx3`` and ``BUFx4`` in LVT, ``BUFx2`` first
     - Must be allowed clock buffers, which the generator checks
   * - Filler and tap cells (``FILL_CELLS``, ``TAP_CELL_NAME``)
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``, and
       ``TAPCELL_ASAP7_75t_L``
     - Must be in the LVT LEF, which the generator checks

Synthesis never picks a scan flop or a clock gate. The RTL instantiates its
clock gates through the ``clock_gate`` wrapper, and the floorplan step swaps
every flop for its ``SDFH`` twin (see Floorplan below).

To rerun the set-up, ``make -C flow techsetup`` writes the file again, and
``make -C flow techsetup-check`` writes a fresh copy under ``build/flow`` and
compares it with the committed one. A difference means that the installed kit
has changed. At 97fa362 the generator gives exactly the committed file.

Note that the platform's ``config.mk`` overwrites ``DONT_USE_CELLS``, so both
makefiles pass the list on the flow's command line, and every script that we
run through the flow's ``run`` target calls ``set_dont_use`` itself. Without
that, the resizer picks from every cell of the kit.

The flow offers SLVT cells freely and does not hold the cap while it
repairs, so the cap is checked afterwards. ``make -C flow check-vt`` runs
``scripts/techsetup/check_vt.tcl`` on the placed partition, which also fails
on any flop, clock gate or clock-net driver that is not LVT, and
``scripts/targets/check_targets.sh`` counts the final netlists. SLVT cells
are 2.58% of the partition's logic cells on B11 and 5.01% of the top's on
T24 (release 1.0, 650a6ca).

Layer RC
--------

The flow estimates wire parasitics from a table of resistance and capacitance
per layer. ``flow/common/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) loads the
platform's ``setRC.tcl`` and then ``flow/common/layer_rc/asap7_layer_rc.tcl``,
a generated table of M2 to M7. The generator is
``scripts/timing/fit_layer_rc.py``. It reads a level's global-routed database
(``5_1_grt.odb``) and the OpenRCX extraction of the same level after routing
(``6_final.spef``), takes the nets longer than 20 um whose pins did not
change after global routing, and fits each layer's resistance and
capacitance to them. A layer that carries too little of that wire keeps the
platform's value. The committed table was fitted on the partition's nets
(B4), so M7, which the partition does not use, keeps the platform's value.
The partition uses this table. The top does not: at the top it reads worse
than the platform's own (T23: 37.1% of the nets over 20 um within 10% of
extraction, against 46.7% with the platform's table), and a level does not
use a table that makes it worse than the platform's. ``flow/top/config.mk``
therefore sets ``LAYER_PARASITICS_FILE`` to ``flow/top/wire_rc.tcl``, which
loads the platform's ``setRC.tcl`` alone (from 419e97d; T23 and earlier tops
ran on the partition's table). ``check-rc-top`` and ``correlate-top`` judge
the top on the table its flow uses. A table fitted to the top itself reads
57.4% on T23, but on T19 it took the slack correlation from 19 to 300
endpoints outside 25 ps (runs/layer_rc.rst), so it is not used.

A routing-density term per layer, taken from each gcell's usage in the
global route, brings B14 to 72.5% and T28 to 64.5% when applied offline
(runs/rc_coupling.rst). The flow does not use it, since OpenROAD's estimator
takes one value per layer and has no input for a single net.

``make -f scripts/timing/Makefile fit`` writes the table and a report
(``LEVELS="partition top"`` fits both levels at once), ``check-rc-partition``
and ``check-rc-top`` measure it against extraction, and
``selftest-layer-rc`` is its self-test. The target is 90% of the nets longer
than 20 um within 10% of extraction at both levels.

.. list-table:: Nets over 20 um whose global-route wire capacitance is within 10% of extraction
   :header-rows: 1
   :widths: 16 22 12 16 16 18

   * - Level
     - Run
     - Nets
     - Platform table
     - Partition's fitted table
     - Target
   * - partition
     - B11 (650a6ca), flow on the fitted table
     - 2,690
     - 56.3%
     - 63.6%
     - 90%
   * - top
     - T23 (dee4038), flow on the fitted table
     - 7,447
     - 46.7%
     - 37.1%
     - 90%
   * - top
     - T24 (650a6ca), flow on the platform's table
     - 7,439
     - 47.7%
     - not measured
     - 90%
   * - partition
     - B13 (1575fb7, clean checkout), flow on the fitted table
     - 2,690
     - 56.3%
     - 63.6%
     - 90%
   * - top
     - T27 (1575fb7, clean checkout), flow on the platform's table
     - 7,464
     - 46.9%
     - not measured
     - 90%
   * - partition
     - B14 (43df31a, clean checkout), flow on the fitted table
     - 2,690
     - 56.3%
     - 63.6%
     - 90%
   * - top
     - T28 (43df31a, clean checkout), flow on the platform's table
     - 7,262
     - 47.9%
     - not measured
     - 90%

The clock tree is the exception at the top. The shared hook
``flow/common/pre_cts.tcl`` sizes the tree's wires with M5 of the loaded
table, and the platform's M5 capacitance (0.172 fF/um) is 65% above the
fitted value (0.104 fF/um). On T24 the top's register-tree latency loop
(``flow/top/post_cts.tcl``) then read the top's registers 29.3 ps later than
they routed and stopped one delay buffer short, so they arrived 30.1 ps
before u_partition0's boundary registers, 0.1 ps over the specification's
30 ps. From a8cba1a the top's own hook ``flow/top/pre_cts.tcl`` runs the
shared one and then sets the clock wires to M5's fitted values, read from
the fitted table.

Stage margins
-------------

Every setup repair in the flow works to a margin of at most 4% of the
1,176 ps period, which is 47.0 ps, and sign-off works to none. The margin
shrinks as the wires become known. Synthesis and the floorplan's repair work
to the period itself, because placement and the repair after the tree
recover what they leave. The tree's 35 ps leaves room for what routing will
add to the placement estimate, and the 23 ps after global routing is about
the 25 ps by which the specification lets global-route slack differ from
sign-off. After detailed routing the wires are final, so no margin is
planned there. The margins are set by stage in ``flow/common/settings.mk``,
and the ECO's in ``flow/top/Makefile``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Stage
     - Setting
     - Margin
     - Of the period
   * - Floorplan repair
     - ``SETUP_SLACK_MARGIN``
     - 0
     - 0
   * - Repair after the clock tree
     - ``SETUP_MARGIN_CTS``
     - 35 ps
     - 3.0%
   * - Repair after global routing
     - ``SETUP_MARGIN_GRT``
     - 23 ps
     - 2.0%
   * - Detailed routing
     - none
     - 0
     - 0
   * - Timing ECO, both steps
     - ``ECO_SETUP_MARGIN``
     - 10 ps
     - 0.9%
   * - Sign-off
     - none
     - 0
     - 0

The flow's own repair after global routing reads ``SETUP_SLACK_MARGIN``, so
``pre_global_route.tcl`` sets it from ``SETUP_MARGIN_GRT`` just before that
stage, and ``post_cts.tcl`` does the same with ``SETUP_MARGIN_CTS``.

``scripts/check_stage_margins.py LOG_DIR RESULTS_DIR [ECO_LOG_DIR]`` keeps
the record. It takes the period from the run's ``clock_period.txt`` and
reads every ``repair_timing`` command in the logs of the floorplan, clock
tree, global route and detailed route stages and of the ECO. It fails on a
missing log, on a setup margin over 4% of the period, and on any setup
margin after global routing other than the timing ECO's. Its self-test is
``scripts/check_stage_margins_selftest.sh``. The check sees only commands
that reach the log, so a hook that runs ``repair_timing`` itself must run it
through ``log_cmd``, as ``post_global_route.tcl`` and both ECO steps do.

.. list-table:: Setup margins planned by the release run, B11 and T24 (650a6ca)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - B11
     - T24
   * - Floorplan repair
     - 0
     - 0
   * - Repair after the clock tree
     - 35 ps
     - 35 ps
   * - Repair after global routing
     - 23 ps
     - 23 ps
   * - Detailed routing
     - 0
     - 0
   * - Timing ECO, full and flavour-swap steps
     - no ECO
     - 10 ps and 10 ps
   * - Result
     - pass
     - pass

Hooks
-----

Each hook below says what it does, what it finds in the design by query, and
what a next block sets for it. The settings are collected in a table at the
end of this section.

Floorplan
~~~~~~~~~

``flow/common/scan_swap.tcl`` replaces every ``DFFHQNx1`` to ``DFFHQNx3``
flop with its ``SDFHx1`` to ``SDFHx3`` twin, ties each scan input to the
flop's own output until the chains are stitched, and connects every scan
enable to the net of the ``scan_en`` port. It fails when a flop of another
kind is left, so the don't-use list and this swap must agree. Both levels
call it first in their floorplan scripts.

The partition's ``floorplan.tcl`` (``POST_FLOORPLAN_TCL``) finds its two
load-data macros by master, checks their count, and places them at
mid-height against the west and east edges, the west one mirrored. Its die
and core come from ``CORE_WIDTH``, ``CORE_HEIGHT`` and ``CORE_MARGIN`` in its
``config.mk``.

The top's ``floorplan.tcl`` derives all its sizes in ``geometry.tcl`` from the
partition's abstract, and ``die_area.tcl`` gives the flow ``DIE_AREA`` and
``CORE_AREA`` the same way. The script finds the four partitions and the five
strip macros by master, tells the three store-data macros apart by the low,
middle and high parts of their names, and finds each partition's south pin
row from its pin shapes. It removes the rows beside the partitions so that
the channels stay plain, places the store-data macros beside the south pins
and the register-file copies clear of the pin rows and the M7 bands, and
blocks M7 over each band. ``clock_mux.tcl``
(``POST_TAPCELL_TCL``) fixes the cells inside the ``clock_mux`` wrapper at
the middle of the strip and puts a port buffer beside them on ``clk``,
``scan_clk`` and ``scan_mode``.

Power grid
~~~~~~~~~~

Each level has its own grid script (``PDN_TCL``), because the grid is drawn
from the level's own geometry. The partition has M1 and M2 rails, M5 and M6
straps every 5.4 um and its pins on M6. The top repeats those in the strip,
adds M7 straps outside the cluster's bands, an M8 and M9 mesh with its pins
on M9, a grid that joins the partitions' M6 pins to the M7 straps, and a
denser M5 grid over the register files. Macro grids select their macros by
master, and the top reads the band period from ``geometry.tcl``.

``flow/common/connect_supplies.tcl`` runs ``global_connect`` after global
placement, resizing and detailed placement, and every hook that adds cells
sources it, because new cells have no supply connection until it runs.

Pins
~~~~

``flow/common/place_pins.tcl`` holds two procedures that the partition's
floorplan uses. ``port_bits`` returns the bits of the named ports in the
order given, bit 0 first, where a pattern with ``*`` takes every matching
port that no earlier name took, and it fails on a pattern that matches
nothing. ``place_pin_row`` places a list of pins on every n-th track of a
vertical layer along the north or south edge. The partition's script gives
the orders and fails unless every port is placed.

The top's ``pins.tcl`` (``IO_CONSTRAINTS``) follows each core port's net to the
partition pin that it reaches and places the port directly above it, on the
same layer and x. The south ports go in a listed order at
``SOUTH_PIN_PITCH``, centred on the edge, and the script fails on any port
that has no place.

Scan chains
~~~~~~~~~~~

``flow/common/post_global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``) stitches
the chains after global placement. It finds the scan flops by master, sorts
them from west to east into one strip per chain, and walks each strip in
vertical lanes whose width keeps the chain's wire short, so that both ends
of a chain lie at the south edge. Each chain starts and ends at a buffer of
``SCAN_PORT_BUFFER`` beside its ports, and ``SCAN_CHAIN_BITS`` names the
chains of the level (0 to 3 in the partition, 16 to 19 at the top). The
report ``3_scan_chains.rpt`` lists every chain in shift order.

Clock tree
~~~~~~~~~~

``flow/common/pre_cts.tcl`` (``PRE_CTS_TCL``) models clock wires on M5, since
they route on M4 and above, and takes every macro clock pin off its net so
that the builder makes no separate tree for them. It finds those pins as the
clocked pins of every instance whose master is a block.
The top's ``flow/top/pre_cts.tcl`` runs it and then sets the clock wires to
M5's values in the fitted table (``flow/common/layer_rc/asap7_layer_rc.tcl``),
since the top's signal table is the platform's; a next block whose signal
table is its own fitted one needs only the shared hook.

``flow/common/post_cts.tcl`` (``POST_CTS_TCL`` at the partition) hangs each
macro on the register tree. It walks down from the clock root through tree
buffers only, so no macro lands behind a clock gate, keeps the leaves whose
input arrival is within 25 ps of the median, and gives each macro a buffer
of its own, fed from the tree one level above the nearest such leaf. It then
reads the constraints again against the built tree, because the port budgets
count from the registers' mean clock arrival. Drivers of slow clock edges are
upsized, clock gates up to ``ICGx5``, or split by 15 um square, for up to six
rounds, until every register sees ``CLOCK_SLEW_TARGET``. Last comes timing
repair at both corners. The figures go to ``4_clock_tree.rpt``.

The top's ``post_cts.tcl`` builds an H trunk from the clock mux to the four
partition clock pins, puts delay buffers ahead of the register tree until
its mean arrival meets the trunk plus the partition's own insertion delay
(read from ``PARTITION_CLOCK_TREE_RPT``), then runs the common steps and the
hold chains. ``flow/common/clock_insertion.tcl`` writes the partition's
insertion delay from its routed database, with no driving cell on the clock
port, since at the top the trunk's last buffer drives that pin.

Clock gates
~~~~~~~~~~~

A clock gate whose registers lie far apart drives one long gated net, and the
tree builder then clocks those registers well after the ungated ones. ``flow/common/clone_clock_gates.tcl`` runs
from ``pre_cts.tcl`` when ``CLOCK_GATE_REGION`` is set. It finds the gates by
their ``ICG`` masters, groups each gate's registers by square of that size,
gives every further square a copy of the gate that shares its enable, and
moves the gate itself to the centre of the registers it keeps. Global
placement ignores the clock net and puts a gate beside its enable logic, which
on T19 left one gate 63.6 um from its only register. The slow-edge repair in
``post_cts.tcl`` also upsizes gates.

Repair
~~~~~~

Repair after the clock tree runs in ``post_cts.tcl`` with
``SKIP_CTS_REPAIR_TIMING`` set, so that it sees the macros on the tree and the
constraints read again. Hold is repaired to ``HOLD_SLACK_MARGIN``, with at most
``HOLD_BUFFER_PERCENT`` new cells. When repair stops at that cap (RSZ-0060)
the step goes on and says so in the log, because an endpoint that repair
cannot mend would otherwise draw buffers up to any cap.

The hold margin follows what each class of path needs. Inside the partition,
launch and capture share the block's own tree and lose nothing in flat timing
at the top, so 8 ps covers the gap between repair's wires and extraction
(2.8 ps on B6). The partition's inputs lose up to 16.2 ps at the top, the
latency difference between the top's registers and the copy's, so the
constraints' flow mode lets them change 16 ps before the mean arrival
(``runs/hold_buffers.rst``). At the top, ``post_resize.tcl``
(``POST_RESIZE_TCL``) and ``post_global_route.tcl`` buffer data wires longer
than ``MAX_WIRE_LENGTH``, since the global route's estimate of a long net
misses most (``runs/top_correlation.rst``).

Before global routing ``flow/common/pre_global_route.tcl``
(``PRE_GLOBAL_ROUTE_TCL``) applies ``FASTROUTE_TCL`` again and sets the
stage's setup margin. The floorplan step stores the layer capacities in the
database, so a later change to them takes effect only when they are applied
again here. The partition then uses the flow's own repair. The top
sets ``SKIP_INCREMENTAL_REPAIR`` and runs ``post_global_route.tcl``
(``POST_GLOBAL_ROUTE_TCL``) instead, which repairs slew, capacitance and setup,
then adds delay chains with ``hold_chains.tcl`` and a capped hold repair. The
kit's hold buffers (``HOLD_DELAY_CELLS``) are allowed only during hold repair
and the chains.

Routing
~~~~~~~

The top's ``post_cts.tcl`` sets the clock nets' routing rule once, for both
routes: the tree builder's double-spacing rule stays on its upper nets and
comes off every net behind a clock gate, since those sit among the registers
in the strip's densest rows. Global and detailed route then draw the same
clock wires, which the correlation target compares. The estimate of a global
route has no input for a net's spacing, though: OpenROAD's estimator scales a
rule's resistance by its width and prices every net's capacitance from the
layer table. On T25 it read the double-spaced upper clock nets at 0.17 to 0.19
fF/um, where extraction finds 0.12 to 0.15, so global route sees the top's
register tree 15 to 23 ps late at both ends of a path (runs/top_t25.rst).

Signals route from M2 to
``MAX_ROUTING_LAYER`` (M6 in the partition, M7 at the top) and clocks from
M4. The top's ``fastroute.tcl`` (``FASTROUTE_TCL``) sets the global router's
capacity of each layer, and the partition keeps the platform's. At the top the
detailed router stops after pass 20 (``DETAILED_ROUTE_END_ITERATION``), so
that the stage always ends with a database that sign-off can count.

ECO
~~~

The timing ECO runs on a copy of the routed database in a flow variant of its
own (``make -C flow/top eco``). ``ECO_MODE`` lists its steps and ``ECO_FROM``
names the variant that the first one reads.

``flow/common/eco_timing.tcl`` (step ``full``) times the design with its own
extraction at every corner. It repairs slew
and capacitance with ``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN`` percent in
hand. The resizer's repair has no wires on a routed database (it does not
read the extracted SPEF, EST-0027), so a long net with an already strong
driver escapes it: every input pin that is over its slew limit at any corner in
the extraction is then moved onto a new ``ECO_SLEW_BUFFER`` placed at the centre
of its net's over-limit loads (``slew_split``). The step then repairs setup and
hold, and legalizes only the new and resized cells. It
finds the changed cells by comparing every cell's master and location with
those before the repair, reroutes the nets on them and on every cell that
abuts one, and writes the globally routed database. ``flow/common/eco_route.tcl``
then routes it in detail in a session of its own. Where the router reports a
pin without an access point (DRT-1231), which the router's log names and its
error does not, the wires of every net on that pin's cell are destroyed and a
new session routes again, up to ``ECO_ROUTE_TRIES`` tries; a new session
leaves no state of the stopped router behind. ``ECO_ROUTE_PROBE`` (a line of
router log) runs only the parsing and clearing on a database, which checks that
part without a real stop. The ECO stops when a new or
resized cell has a barred master (``flow/common/barred_masters.tcl``).
``ECO_DRY_RUN=1`` stops it before rerouting.

``flow/common/eco_vt.tcl`` (step ``vt``) changes threshold voltages only, then
moves the drivers of pins over their slew limit to SL. The kit's flavours of a
cell share one layout, so no wire changes and the extraction stays valid. It
stops if a cell is added or a net on any pin changes, and it writes the swaps
onto a fresh copy of the input database, because while the repair runs the
global router removes the wires of every swapped cell's nets.

``flow/common/eco_hold.tcl`` is the partition's hold ECO (``make -C flow
eco``). It is not part of the hand-off.

Views
~~~~~

``flow/common/write_views.tcl`` writes the Liberty view of the one corner in
``CORNERS``, from a copy of the constraints without driving cells and
derates, so each corner gets an OpenROAD run of its own. With several
corners loaded at once every view would get the slow corner's
clock-to-output. The slow corner's run also writes the abstract LEF.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Setting
     - Stage
     - Shared default
     - Partition
     - Top
   * - ``DIE_AREA``, ``CORE_AREA``
     - floorplan
     -
     - from a core of 86.4 x 89.1 um inset 1.08 um
     - from the partition's abstract (``die_area.tcl``)
   * - ``CHANNEL_WIDTH``, ``STRIP_HEIGHT``, ``NORTH_BAND``
     - floorplan
     -
     -
     - 6.0, 64.0, 4.32 um
   * - ``M7_RESERVED_BANDS``, ``MACRO_LOGIC_COLUMN``
     - floorplan
     -
     -
     - 8, 12.0 um
   * - ``SOUTH_PIN_PITCH``
     - pins
     -
     -
     - 0.144 um
   * - ``PDN_TCL``, ``POST_FLOORPLAN_TCL``
     - floorplan
     -
     - own scripts
     - own scripts
   * - ``PLACE_DENSITY``
     - placement
     -
     - 0.62
     - 0.42
   * - ``SCAN_CHAIN_BITS``, ``SCAN_PORT_BUFFER``
     - placement
     -
     - 0 to 3, the platform's smallest buffer
     - 16 to 19, the platform's smallest buffer
   * - ``CTS_BUF_LIST``
     - clock tree
     - twelve LVT buffers
     - BUFx4, BUFx8, BUFx12
     - BUFx4, BUFx8, BUFx12
   * - ``CLOCK_SLEW_TARGET``
     - clock tree
     - 65 ps
     -
     -
   * - ``CLOCK_GATE_REGION``
     - clock tree
     - unset
     -
     - 20 um
   * - ``SETUP_MARGIN_CTS``, ``SETUP_MARGIN_GRT``
     - repair
     - 35, 23 ps
     -
     -
   * - ``HOLD_SLACK_MARGIN``
     - repair
     - 15 ps
     - 8 ps, inputs 24 ps through the constraints
     - 5 ps
   * - ``MAX_WIRE_LENGTH``
     - repair
     -
     -
     - 80 um
   * - ``HOLD_BUFFER_PERCENT``
     - repair
     - 50
     -
     - 8
   * - ``HOLD_DELAY_CELLS``, ``HOLD_CHAIN_*``, ``SETUP_GUARD``
     - repair
     -
     -
     - ``HB1xp67`` to ``HB4xp67``, 8 rounds, 100 ps
   * - ``MAX_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER``
     - routing
     -
     - M6, M4
     - M7, M4
   * - ``FASTROUTE_TCL``
     - routing
     - platform's
     -
     - own capacities
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - ECO
     -
     -
     - 10, 10 ps
   * - ``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``
     - ECO
     -
     -
     - 10%, 10%
   * - ``ECO_SLEW_BUFFER``
     - ECO
     -
     -
     - BUFx8 (LVT)

A next block
------------

A next block writes its own ``config.mk`` that includes
``flow/common/settings.mk``, its constraints, and its own floorplan and power
grid scripts, and it can take the hooks under ``flow/common`` as they are.
The hooks expect a few things of the design today. The scan hooks take the
ports from ``SCAN_ENABLE_PORT``, ``SCAN_IN_PORT`` and ``SCAN_OUT_PORT`` (here
``scan_en``, ``scan_in[i]`` and ``scan_out[i]``), and each scan output must be
tied low in the RTL or left undriven. The constraints
must read the mode from ``LOMPOC_MODE``, which the shared settings set to
``flow`` (``func`` with the scan enable left free, so that hold repair also
sees the shift paths). The stage margins are fixed in picoseconds for the
1,176 ps period and must be derived again for another clock.
