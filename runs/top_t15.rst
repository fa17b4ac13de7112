Top T15 to T18: the timing ECO that sizes, buffers and reroutes, on T14's routed top
===================================================================================

T14's routed top (runs/top_t13.rst) met setup in sign-off (+10.8 ps after its flavour-swap ECO) but
missed hold by 4.71 ps on 12 endpoints at FF and the slew limit on 173 pins at SS, most of them the
inverters that drive the return data bus to the four partitions (worst _37189_/Y, 0.4415 ns against
0.32 ns) and the enables of the clock gates in the receive and store buffers. Both need new or larger
cells, so the design needs the ECO that reroutes (``make -C flow/top eco ECO_MODE=full``,
flow/common/eco_timing.tcl). Each run below starts from T14's final database (base variant, same
wires) in a work folder of its own; T14's own results stay as they were.

T15: full ECO, flow of this commit's parent
-------------------------------------------

Settings: ECO_SETUP_MARGIN 10 ps, ECO_HOLD_MARGIN 10 ps, and new in this ECO, repair_design with
10% slew and capacitance margins (ECO_SLEW_MARGIN, ECO_CAP_MARGIN), since the wires of the nets that
the repair creates are not extracted and the resizer times them without wires (EST-0027). 10 threads.

ECO report (5_eco_timing.rpt), timed with T14's extraction::

    setup WNS before, slow             5.3 ps
    hold WNS before, fast              -4.7 ps
    repair_design                      166 slew and 3 capacitance violations found (at 90% of
                                       the limits); 139 cells resized, 31 buffers in 87 nets
    setup repair                       1 flavour swap, +10.8 ps
    hold repair (10 ps margin)         2,184 endpoints under the margin, 467 hold buffers, then
                                       RSZ-0060 (buffer cap); hold WNS after +5.8 ps
    cells added / resized / changed    498 / 140 / 638
    nets rerouted                      7,117 (the changed cells' and their 3,602 neighbours')

Detailed route of the ECO, one try (no DRT-1231): 13,900, 811, 374, 8 and 0 violations, 52 min 37 s,
peak 25.4 GB. As on the partition, the router's first pass works on every net, not on the 7,117 alone.

The flow's finish step on it (its own extraction): **setup -28.96 ps** at SS (7 endpoints, TNS
-118.1 ps), hold no violation at FF, 12 pins over the slew limit (worst place8341/A 408 ps) and none over
capacitance. The worst path ends on u_store_buffer.g_entry[13].u_gate.u_icg_region_1/ENA through two
HB1xp67 cells named wire12975 and wire12974, 184 ps between them; four of the 12 slew misses are
on such cells too.

Cause: those cells came from the ECO's own repair_design, which buffered the enables with HB1xp67, a
cell that the flow bars (DONT_USE_CELLS, ``*xp*``). Every stage script of the flow calls
set_dont_use itself; a script run through the flow's ``run`` target, as the ECOs are, does not get it.
So the ECO chose from every cell. The three ECO scripts now call set_dont_use with the flow's list
after loading the design, and eco_timing.tcl stops before rerouting if any new or resized cell has a
barred master (hold repair's delay cells, HOLD_DELAY_CELLS, apart). T15 is not signed off.

T16: the same ECO with the flow's barred cells
----------------------------------------------

Started from T14's final database with the corrected scripts, same settings. It was stopped during its
detailed route in favour of T17, which adds the clock-gate buffer below; it gave no figures.

T17: full ECO with a buffer on long clock-gate nets, flow of 089222e
------------------------------------------------------------------

T14's whole sign-off run failed ``clocks`` on one pin: u_store_buffer.g_receive[3].first_data_q[127]/CLK
at 79.155 ps of clock slew at TT against 60, driven alone by its clock gate from 63.6 um away. The
placement step's gate cloning (flow/common/clone_clock_gates.tcl) copies a gate into each 20 um region
of its registers but leaves the original where it stood, so a gate whose registers all moved away drives
one long wire. The full ECO now puts a clock buffer (ECO_CLOCK_BUFFER, BUFx4) half way along any
clock-gate output net that reaches more than ECO_CLOCK_REACH (30 um) from its gate. Same margins as T15
(setup and hold 10 ps, slew and capacitance 10%).

From T14's final database: one clock buffer (the net above), 499 cells added and 140 resized, 7,140 nets
rerouted; the detailed route went from 13,802 violations after its first pass to 371, 2 and 0. The
flow's finish step on it: setup +14.27 ps at SS, no setup or hold violation, no capacitance violation,
and 11 pins over the slew limit at SS (worst _37196_/Y at 350 ps against 320): the inverters (INVx3 and
INVx4) that drive the return data bus to the partitions, and two BUFx2 placement buffers
(place9354, place9356). The target checks: the same two clock-latency rows fail as on T14 (-37.2 and
-39.5 ps at SS for u_partition0 and u_partition1; T19 later showed these rows to be the check's own
error, runs/top_t19.rst). A whole sign-off run on it was stopped when the machine was shut down; before that its slack check had passed (36 of 36 items) and electrical had
failed on the same 11 slew pins.

A trial on T17's final database showed that moving those 11 drivers to their SL flavour, which shares
the layout, leaves no pin over its slew limit and setup at +14.27 ps. The flavour-swap ECO step
(flow/common/eco_vt.tcl) now does that after its setup rounds: the driver of every pin that
``report_check_types -max_slew -violators`` lists goes to SL unless that master is barred, for up to
two rounds, and the report gives the count before and after.

T18: the flavour-swap step on T17
---------------------------------

``make -C flow/top eco ECO_FROM=eco ECO_MODE=vt`` on a copy of T17's work folder. It was running when
the machine was replaced, and its work folder was lost with the machine's cache; it gave no figures.
The top's final stage is now the full ECO followed by the flavour-swap step (ECO_MODE "full vt", the
default), which T19 runs from RTL.

