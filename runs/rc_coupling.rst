Layer RC: a routing-density term per layer, measured offline on B13 and T27
============================================================================

The specification asks that the global-route wire capacitance of at least 90% of the nets longer than
20 um lies within 10% of OpenRCX extraction, at both levels. The per-layer table reaches about 64% at the
partition and 47% at the top, and the record of the three earlier attempts found the cause in the
capacitance per micron, which follows each net's coupling to its neighbours. This fourth attempt gives
each layer a second coefficient for how full the routing around the net is, taken from the global
route alone. The estimator in the flow has no per-net input, so the model is applied offline only, and
the flow is unchanged.

B13 is the partition and T27 the top of a clean rebuild at 1575fb7. We read the base variants'
5_1_grt.odb and 6_final.spef, and sign-off's SS func slack table of each level. Every figure below
comes from scripts/timing/rc_coupling.py and rc_coupling_slack.sh at cb73f32, run on those databases.

The model
---------

rc_coupling.tcl writes the global route's segments (``grt::write_segments``), the gcell grid and the
track grid. We cut every segment at the gcell edges, so that each layer's usage in a gcell is the number
of nets that cross it, counted in gcell lengths. The density of a gcell is that usage less the net's
own share, over the layer's tracks in the gcell. A net's density on a layer is its length-weighted
mean along its own route. The capacitance of a net is then

.. math::

   C = C_\mathrm{stubs} + \sum_L l_L \, (a_L + b_L \, d_L)

where :math:`l_L` is the routed length on layer L, :math:`d_L` the density, and
:math:`C_\mathrm{stubs}` what the estimator adds for the pin stubs at the table's values (its estimate
less the routed length at the table). The coefficients are fitted as in fit_layer_rc.py, on the error
relative to extraction, plain and reweighted by Tukey's biweight, keeping the better one. Layers with
less than 50 nets or 1% of the length keep the table's value.

Fitted on B13 (reweighted), in fF/um:

=====  ========  ========  ============
Layer  a         b         Table value
=====  ========  ========  ============
M2     0.1015    0.2236    0.1581
M3     0.1000    0.1609    0.1670
M4     0.1397    0.1745    0.1817
M5     0.0920    0.2117    0.1036
M6     0.1456    0.2359    0.1521
=====  ========  ========  ============

M7 keeps the table's value, since the partition routes nothing on it. At the partition's mean
densities the model gives 0.160, 0.163 and 0.178 fF/um on M2 to M4, close to the table, but 0.129 and
0.182 fF/um on M5 and M6. Each tenth of density adds 0.016 to 0.024 fF/um. The top's own fit gives
b between 0.139 and 0.222 fF/um on M2 to M6.

Wire capacitance
----------------

Share of the nets longer than 20 um within 10% of extraction (B13 2,690 nets, T27 7,464):

=====================================================  ======  ======
Estimate                                               B13     T27
=====================================================  ======  ======
the flow's table (partition: fitted; top: platform)    63.6%   46.9%
level's own table, a alone                             63.8%   58.0%
partition's fit, a + b density                         72.5%   65.6%
level's own fit, a + b density                         72.5%   70.5%
own fit, held out (fitted on half the nets)            72.3%   70.0%
own fit, with the density above and below as well      73.5%   72.7%
own fit, density from the router's usage               70.2%   70.5%
=====================================================  ======  ======

The flow table's figures agree with check_layer_rc.py on the same SPEFs (1,712 of 2,690 at B13). The
density term gains 8.9 points at the partition and 18.7 points at the top with the partition's fit,
and the held-out figures show that the gain is not the fit learning the nets. A refit of the table
alone gains nothing at the partition. The correlation of each net's log error with its coupling share
drops from -0.48 to -0.36 at B13 and from -0.76 to -0.20 at T27 (partition's fit), so the density
carries much of the coupling, though not all of it. The router's own usage and capacity, stored in
5_1_grt.odb, do no better than the track count, and a third coefficient for the layers above and
below adds one to two points. Nothing reaches 90%.

Slack
-----

Since the gain is material at both levels, we applied the model to the timing. rc_coupling_slack.sh
writes the table's estimate as SPEF, scales every capacitance of each long net by its model/table
ratio, and times the global route with that SPEF in endpoint_slack.tcl. The estimator's SPEF writer
leaves out the grounded capacitance of the pin nodes (half of each pin stub, 2,588 fF at B13), while
each net's total keeps it. Read back as written (a session we ran by hand on B13), the partition's
500 worst endpoints moved by up to 12.2 ps (mean +2.7 ps). The script puts that capacitance back on
the pins in proportion to their stub length. The restored SPEF then differs from the estimator's own
session by up to 6.0 ps at B13, largest at the scan outputs, and by 0.05 ps at most among T27's
500 worst. We therefore judge the model against the restored, unscaled SPEF as well as against the
estimator itself.

Global route less sign-off's extracted slack, 500 worst endpoints, SS, func:

=========================================  ===========  ========  ========  ===========
Session                                    Level        Outside   Max (ps)  Mean signed
                                                        25 ps               (ps)
=========================================  ===========  ========  ========  ===========
estimator, the flow's table                B13          0         21.1      +1.1
table SPEF, restored                       B13          0         21.1      +0.4
model SPEF                                 B13          0         21.4      +1.1
estimator, the flow's table                T27          10        34.3      -6.3
table SPEF, restored                       T27          10        34.3      -6.3
model SPEF, partition's fit                T27          1         27.0      -2.3
model SPEF, top's own fit                  T27          1         25.6      +1.1
=========================================  ===========  ========  ========  ===========

The mean difference at T27 falls from 9.7 ps to 6.3 ps with the partition's fit (7.6 ps with the
top's own), and at B13 it rises from 3.6 ps to 3.8 ps against the restored SPEF. With the table,
T27 reads exactly as T25 did, to the endpoint. With the model, nine of those ten misses come
inside, among them the three w1_payload paths (long M4 nets, which were optimistic) and the
wait-match paths (pessimistic). The one left is the one that short nets and the clock dominate::

    model SPEF, partition's fit   -27.0 ps  u_store_buffer.head_q[18]$_SDFFCE_PN1P_/D
    model SPEF, top's own fit     -25.6 ps  u_store_buffer.head_q[18]$_SDFFCE_PN1P_/D

We do not adopt the model in the correlation check. The check is meant to judge the slack that the
flow's repairs worked from, and the flow cannot estimate with the model. A check that read the scaled
SPEF would pass a figure that no stage of the flow saw. The B13 fit is also in sample at the partition,
where it was fitted on the same extraction. The model stays an offline measurement of how much of the
remaining error the routing density explains, and the correlation target stays missed at the top by
the flow's own estimate.

What was not run
----------------

- The model in the flow. The estimator (``estimate_parasitics -global_routing``) takes one value per
  layer and cannot carry a per-net term, so repair and timing in B13 and T27 ran under the table as
  before, and the figures here are an offline estimate of what the check would read.
- Short nets. Only nets longer than 20 um are scaled, and every other net keeps the table's value.
- Clock nets under the tree's non-default rule get no term of their own, although their wider spacing
  lowers their coupling.
- The hold corner and the shift mode were not timed with the model.
