T1 to T3: first top-level placements
====================================

The top level went through synthesis, floorplan, power grid and placement three times on the real RTL,
each against a stand-in abstract of the partition (83.16 x 90.18 um, written from the depth-6 placement
with ``write_abstract_lef``) and with no partition Liberty, so paths into and out of the partitions were
untimed in these runs. Clocks are ideal; timing is at the slow corner with placement parasitics.

=============================  ==================  ==================  =====================
Figure                         T1 (strip 50 um)    T2 (strip 50 um)    T3 (strip 56 um)
=============================  ==================  ==================  =====================
die (um)                       357.4 x 146.3       357.4 x 146.3       357.4 x 152.8
channels (um)                  6.12                6.12                6.12
strip utilization              35.3%               35.3%               31.1%
densest 10 um square           65%                 64%                 64%
placed WNS / TNS (ps)          -61.0 / -10,042     -14.8 / -40.7       -22.4 / -161.4
global-route overflow          407                 266 (M6 211)        0
=============================  ==================  ==================  =====================

T1 used the RTL before the access unit's last timing changes; its worst path ran from the wait
buffer's per-hart waiting bits into the M-slot immediate register and the receive queues' valid bits
(19 levels). T2 moved address-register copy B out from under the partitions' south pin rows and used the
current RTL.

At a 50 um strip, global routing overflowed where the outer partitions' buses and the return trunk cross
the 33.6 um tall copy B: only M6 and the rows above the macro were left to them (T2: 266 overflows, 211 of
them on M6). Raising the strip to 56 um (T3) cleared every overflow, and global routing converged in 4
minutes with M2 27%, M3 21%, M4 28%, M5 12%, M6 32% and M7 0.9% used. The M7 bands reserve 1,864 of 5,584
tracks (33.4%).

T3's worst path is copy B's read data (240 ps after the clock) through the 64-bit ALU into copy B's write
data, about 25 levels, 22 ps short. The top synthesizes to 34,065 cells (8,649 flops, 80 clock gates) and
places 35,739, twice the plan's estimate of 17,000 and within the size check's 1.5 times the locked 34,000.

Not run: clock tree, routing, the M6 to M9 vias against the DRC deck, and any timing of the unit buses.
