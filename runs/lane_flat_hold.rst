Flat hold inside the lanes
==========================

The lane closes hold at FF with +7.0 ps in its own sign-off, and flat timing
of the whole die read +6.9 ps. Flat timing has been seen to lose 4 to 6 ps of hold
inside a block against the block alone, so we timed the same endpoints both
ways and compared the lane's FF view with the flat netlist at the lane's
boundary. The current final layouts of both levels were used (lane and top
netlists, their FF SPEF from the flow, the lane's FF view), at FF in func and
shift mode::

  make lane-hold FLAT_TOP_NETLIST=.../top/umnak_mod.v FLAT_LANE_NETLIST=.../lane/umnak_lane.v \
    FLAT_TOP_SPEF=.../top/umnak_mod_%CORNER%.spef FLAT_LANE_SPEF=.../lane/umnak_lane_%CORNER%.spef \
    LANE_HOLD_VIEW=.../lane/umnak_lane_%CORNER%.lib

Each mode runs three sessions on 3 threads, and both modes took a minute.
The flat one reads both netlists with the lane's SPEF once for each lane, as
flat timing does. The lane session reads the lane's netlist and SPEF with the lane's own
constraints of the mode. The third times the top over the lane's FF view, as
the top's sign-off does. The flat timing sessions of the own checks were also
run on the same files and gave the same worst path::

  PASS flat_timing hold func ff: worst slack +6.9 ps, total 0.0 ps
  PASS flat_timing hold shift ff: worst slack +6.9 ps, total 0.0 ps

Endpoints
---------

The 20 worst hold endpoints inside the lanes are all scan paths between two
flops of one lane, and each reads within 0.1 ps in all eight lanes. The last
ten rows are the worst endpoints that a path from the top reaches, all in
``u_lane4``. Slack is in ps at FF, func mode. Shift mode gave the same table
to the last digit. "Alone" is the lane timed by itself, and "Sign-off" the
lane's own sign-off run, which reads its own extraction.

===================================================  =====================================================  =====  =====  ========  ======  =======================
Endpoint                                             Startpoint                                             Flat   Alone  Sign-off  Path    Reason
===================================================  =====================================================  =====  =====  ========  ======  =======================
u_transform.access_wdata[8]$_DFFE_PP_/SI             u_config.tw_wdata[0]$_DFFE_PP_                         6.95   6.95   6.99      inside  clock tree in common
u_interpolator.tag_data[10]$_SDFF_PP0_/SI            u_transform.captured[26]$_DFF_P_                       7.59   7.59   7.40      inside  clock tree in common
u_rotator.direction[4][1]$_DFF_P_/SI                 u_rotator.direction[3][1]$_DFF_P_                      7.85   7.85   7.41      inside  clock tree in common
u_transform.operand_wc[4]$_DFF_P_/SI                 u_transform.operand_wc[2]$_DFF_P_                      8.19   8.19   8.17      inside  clock tree in common
u_config.xform_max[10]$_SDFFE_PP0P_/SI               u_config.xform_last[11]$_SDFFE_PP0P_                   8.55   8.55   8.53      inside  clock tree in common
u_interpolator.u_pointer.step_sum[12]$_DFFE_PP_/SI   u_interpolator.u_pointer.pend_rate[8]$_DFF_P_          8.64   8.64   8.65      inside  clock tree in common
u_interpolator.u_pointer.pend_delay[1]$_DFF_P_/SI    u_interpolator.u_pointer.pend_target[24]$_DFF_P_       8.89   8.89   8.57      inside  clock tree in common
u_transform.read_b[113]$_DFFE_PP_/SI                 u_transform.captured[81]$_DFF_P_                       8.96   8.96   8.78      inside  clock tree in common
u_transform.captured[8]$_DFF_P_/SI                   u_transform.captured[72]$_DFF_P_                       9.00   9.00   8.95      inside  clock tree in common
u_interpolator.u_pointer.change[13]$_SDFFE_PP0P_/SI  u_buffers.entry_data[33]$_DFFE_PP_                     9.09   9.09   8.97      inside  clock tree in common
u_config.coef_wdata[49]$_DFFE_PP_/SI                 u_config.coef_wdata[52]$_DFFE_PP_                      9.23   9.23   9.57      inside  clock tree in common
u_interpolator.operand_sample_a[12]$_SDFF_PP0_/SI    u_transform.captured[97]$_DFF_P_                       9.30   9.30   9.24      inside  clock tree in common
u_transform.u_butterfly.sum_top_i[14]$_DFF_P_/SI     u_transform.u_butterfly.top_delay[1][1]$_DFF_P_        9.32   9.32   9.11      inside  clock tree in common
u_transform.captured[40]$_DFF_P_/SI                  u_transform.captured[22]$_DFF_P_                       9.33   9.33   8.94      inside  clock tree in common
u_interpolator.u_pointer.diff_low[11]$_DFFE_PP_/SI   u_interpolator.u_pointer.pend_target[22]$_DFF_P_       9.35   9.35   9.25      inside  clock tree in common
u_interpolator.word_q[14]$_DFFE_PP_/SI               u_interpolator.word_q[11]$_DFFE_PP_                    9.40   9.40   9.29      inside  clock tree in common
u_config.coef_wdata[2]$_DFFE_PP_/SI                  u_config.coef_staging[2]$_DFFE_PP_                     9.43   9.43   9.38      inside  clock tree in common
u_interpolator.u_mac_a.part_i[2][20]$_DFF_P_/SI      u_config.coef_wdata[58]$_DFFE_PP_                      9.47   9.47   9.54      inside  clock tree in common
prm_data_q[2]$_DFF_P_/SI                             u_buffers.entry_data[11]$_DFFE_PP_                     9.49   9.49   9.29      inside  clock tree in common
u_interpolator.u_pointer.rate_sum[11]$_DFFE_PP_/SI   u_interpolator.u_pointer.pend_rate[9]$_DFF_P_          9.54   9.54   9.30      inside  clock tree in common
feed_data_q[23]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[23]$_SDFF_PP0_   65.82  13.55  13.67     across  lane budget of 0 ps
feed_data_q[28]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[28]$_SDFF_PP0_   66.94  12.01  13.01     across  lane budget of 0 ps
feed_data_q[111]$_DFF_P_/D                           g_column[0].g_row[1].u_feed.feed_data[111]$_SDFF_PP0_  67.88  13.91  14.42     across  lane budget of 0 ps
feed_data_q[55]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[55]$_SDFF_PP0_   68.14  13.20  13.38     across  lane budget of 0 ps
feed_data_q[13]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[13]$_SDFF_PP0_   68.25  14.66  14.85     across  lane budget of 0 ps
feed_data_q[105]$_DFF_P_/D                           g_column[0].g_row[1].u_feed.feed_data[105]$_SDFF_PP0_  68.32  13.39  13.16     across  lane budget of 0 ps
feed_data_q[115]$_DFF_P_/D                           g_column[0].g_row[1].u_feed.feed_data[115]$_SDFF_PP0_  68.39  16.19  16.38     across  lane budget of 0 ps
feed_data_q[102]$_DFF_P_/D                           g_column[0].g_row[1].u_feed.feed_data[102]$_SDFF_PP0_  68.48  12.58  12.48     across  lane budget of 0 ps
feed_data_q[74]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[74]$_SDFF_PP0_   68.49  14.84  15.27     across  lane budget of 0 ps
feed_data_q[87]$_DFF_P_/D                            g_column[0].g_row[1].u_feed.feed_data[87]$_SDFF_PP0_   68.64  13.38  13.43     across  lane budget of 0 ps
===================================================  =====================================================  =====  =====  ========  ======  =======================

Inside a lane, flat and alone agree to 0.01 ps on every term. The whole top
tree (222 ps early and 252 ps late up to lane 4's root buffer) is common to
launch and capture, and reconvergence pessimism takes all of that spread
back (33.2 ps on the first path flat, 5.3 ps alone, where the lane's own tree
is all that is common). The lane's clock port sees a BUFx4 driving cell alone
and the top's tap buffer flat, and its root buffer is 0.4 ps slower flat, but
that delay lies in the common part too. Both SDCs derate by the same 5%, so
nothing is left to differ.

The paths from the top are 52 to 56 ps better flat. Alone, the lane's
constraints give each input a minimum delay of 0 ps from a register near the
lane's mean clock arrival. In the die the launch is a top register whose
clock to output and wire add 47 to 52 ps, and the capture clock trails the
launch by 3 to 6 ps less than the lane's constraints assume. So the lane's
port budget is pessimistic, as it should be.

The 0.1 ps between the sign-off's +7.0 and flat timing's +6.9 is extraction.
With the sign-off's own SPEF for both levels, the first path reads +6.98 ps
flat and alone, and the sign-off's figure is +6.994 ps. On the endpoints
further down the two extractions differ by up to 0.45 ps either way.

The lane's views
----------------

The views are written one corner a session, from constraints without the
board's driving cell (the ``TIMING_VIEWS`` setting), and the top's sign-off
reads the FF one from the lane's build folder. We wrote the FF view again from
the existing lane database three ways:

====================================  ==========================================
View                                  Against the view in the build
====================================  ==========================================
As the flow writes it                 identical
With the driving cell on every input  identical
With SS and FF loaded                 only the minimum period differs (889 ps)
====================================  ==========================================

The model keeps the lane's clock insertion as a table on the clock pin's
transition, so the driving cell in the constraints does not reach it with the
present layout tool, and the hazard of a fast view taking the slow clock to
output does not show either. Nothing in the views had to change.

At the boundary, the top over the view reads the paths out of the lanes up to
2.0 ps better than flat, and the paths into them up to 2.3 ps worse. The
table gives the worst pins by the view, first with the flow's SPEF and then
with the sign-off's. With the sign-off's, the view session equals the top's
sign-off to 0.04 ps (``u_lane0/out_data[25]`` at +26.10 ps against
+26.099 ps).

=========================  =========  ==========  =====  =====
Lane pin                   Direction  Parasitics  View   Flat
=========================  =========  ==========  =====  =====
``u_lane3/cfg_rdata[16]``  output     flow        35.21  34.48
``u_lane4/feed_data[23]``  input      flow        65.05  65.82
``u_lane0/out_data[25]``   output     sign-off    26.10  24.60
``u_lane6/out_data[7]``    output     sign-off    28.69  26.99
``u_lane4/feed_data[28]``  input      sign-off    70.21  72.52
=========================  =========  ==========  =====  =====

The view's output arcs are a table fit to the lane's own wires, and the
residue of up to 2 ps against flat is what we expect of such a model. The
worst boundary path flat is +24.6 ps, so the top keeps 22 ps after those
2 ps.

On the sign-off parasitics
--------------------------

The tables above were made with the flow's SPEF. Since the hand-off and the
own checks moved to the sign-off's parasitics (runs/extraction_agreement.rst),
``make lane-hold`` reads those and the lane's FF view made from them, with
no other setting. Rerun on release 1.0's layouts (tree of commit a78ca37):

- Inside the lanes the 20 worst endpoints read the same flat, alone and in the
  lane's sign-off to 0.02 ps, the first at +6.98 ps against +6.99 ps.
- At the boundary the top over the view reads the paths out of the lanes 0.61
  to 0.87 ps better than flat, and the paths into them 0.78 to 0.80 ps worse,
  where the flow's parasitics gave up to 2.0 and 2.3 ps. The worst pin is
  ``u_lane4/out_data[5]``, +13.24 ps over the view and +12.58 ps flat, which is
  the path that sets the top's hold at FF in its sign-off (+13.28 ps).

Result
------

Flat timing loses nothing inside the lane here, because every path that sets
the lane's hold starts and ends on the lane's own tree. The lane needs no
margin beyond its sign-off for flat timing, and the +7.0 ps stands as the
lane's real figure. The top should allow 2 ps at the lane's outputs for the
view.

One thing turned up on the way. The flow's SPEF of the top reads the M6 and
M7 clock trunk faster than the sign-off's extraction (``region_3`` reached
at 231.4 ps late against 248.7 ps), and the trunk carries the capture clock
of the paths out of the lanes further than their launch clock. The worst
path out of a lane reads +34.5 ps flat on the flow's SPEF, +24.6 ps flat on
the sign-off's and +26.1 ps at the top's sign-off. Flat timing on the flow's
SPEF is therefore not the stricter reading at the top's side of the
boundary, and the top's sign-off is. The lane's worst paths are inside it and
do not see this.

What was not checked
--------------------

Only FF was run. The SS and TT views were not compared with flat timing, and
setup across the boundary was not looked at. The paths into the lanes were
taken as the worst through any lane input, so the ten in the endpoint table
all sit in ``u_lane4``, and the boundary's in ``u_lane4`` and ``u_lane0``. The flat sessions read the flow's SPEF, as the own checks
do, and the sign-off's extraction was used for the comparison alone.
