Lane with a gated coefficient table
===================================

Release 1.2 left the coefficient table (``u_interpolator.u_coef``) on the
free-running clock, where it drew 3.14 mW from its Liberty, charged on every
clock edge. Release 1.3 gives it the lane's 29th clock gate, ``u_cg_coef``.
The gate opens in the cycle before the table is accessed, either by an
interpolator fetch (``fetch_read``) or by a configuration read or write
(``config_read``, high for both). Both terms come from flops, and the gate is
forced on while ``rst`` is asserted, as every other gate of the lane is. At
12 taps the interpolator fetches a new word in 3 of the 9 cycles of a
sample, so the table is now clocked in about a quarter of all cycles.

The lane was laid out again from synthesis at release 1.0's outline and pins
with no change to the layout scripts. The clock stage already treats every
SRAM behind a gate alike: the gate is the kit's ICGx8DC, placed beside the
memory's clock pin and hung on an ungated net that keeps the memory inside its
early offset class. The coefficient table's ``memory_clock`` buffer of release
1.2 is gone, and its gate stands in that place.

Figures
-------

Release 1.2's figures are those of its signed-off lane, from the records
Release 1.2 and Shift-mode constraints through the clock gates. The new
figures come from this branch's build at commit e28247c (RTL) with the layout
of ``make final-lane LANE_THREADS=4``, judged by the sign-off's partial
runs::

  signoff run -j 4 signoff/umnak_lane.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/partial/lane-pr
  signoff run -j 4 signoff/umnak_lane.toml --only power,ir --out build/partial/lane-power
  make lane-power-table LANE_POWER_RUN=build/partial/lane-power
  make check-lane-lef check-cell-mix-lane check-utilization

=================================  ==============  ==============
Figure                             Release 1.2     Release 1.3
=================================  ==============  ==============
Power, TT workload                 26.50 mW        24.08 mW
Coefficient table (Liberty)        3.14 mW         0.88 mW
Setup WNS, SS, func                +19.4 ps        +21.3 ps
Setup WNS, SS, shift               +1748 ps        +1661 ps
Hold WNS, FF, both modes           +7.0 ps         +7.5 ps
Clock skew, SS (sign-off)          31.9 ps         32.6 ps
Register clock pins, SS            172.9-210.9     162.5-200.7
  (mean, layout extraction)        (185.2) ps      (176.2) ps
Hold buffers                       4.02%           2.51%
SLVT cells                         10.30%          9.81%
Utilization                        52.7%           52.3%
IR drop, VDD                       0.57%           0.52%
Abstract                           release 1.0's   outline and 321 pins equal
=================================  ==============  ==============

Every item of the partial runs passed (slack in both modes at every corner,
electrical, clocks with the gating checks, placement, macros, grid, routing
and power). The sign-off's power split::

  total 24.08 mW = rows 14.58 mW + fixed SRAM estimate 9.50 mW
  u_interpolator.u_coef.u_macro       fakeram7_128x64            0.88      1.00

The lane is 2.42 mW lower, of which 2.26 mW is the coefficient table's
Liberty power. That part rests on the abstract SRAM model, which charges the
clock pin on every edge it sees, and is an estimate. Without it the lane would
stand at about 26.3 mW, over the release's goal of 25.0 mW. The table now
draws 28% of its ungated figure, close to its 24.5% access share on the
workload (Lane power before clock gating, section Activity) plus its
leakage.

The registers' clock comes about 9 ps earlier than release 1.2's on the
layout's own extraction, and the spread of the register clock pins is the
same 38 ps. The bare tree was already 4 ps earlier (179.9 to 192.6 ps against
183.7 to 195.6 ps in the tree builder's log), and repair and routing added the
rest. The memories stand 0 to 11 ps early at SS (release 1.2: 5 to 14 ps),
inside their 60 ps class. The offset table reads::

  registers 5386, clock pins 162.5 to 200.7 ps, mean 176.2 ps
  offset u_interpolator.u_coef.u_macro    ss clock pin  166.0 ps,  10.2 ps early,   4 hold buffers at its inputs
  offset u_transform.u_twiddle.u_macro    ss clock pin  175.9 ps,   0.3 ps early,  88 hold buffers at its inputs

The hold buffers fell from 2,153 to 1,285. Of those at the memory inputs, the
symbol buffers now need 3 where they needed 161, and the twiddle table 88
where it needed 46. We did not trace the change further than the new
placement, since every figure stays within its limit.

Planted fault
-------------

``tests/faults/coef_gate_no_config.patch`` drops ``config_read`` from the
gate's enable, so configuration writes and reads of the table get no clock
edge. The lane's sign-off lists it with the ``loads`` run, as it lists the
twiddle table's fault. The faults check caught all 15 of the lane's faults
(``--only faults``, 30 minutes at ``-j 4``), this one as::

  coef_gate_no_config pass caught by bench:run/test=loads: BENCH FAIL, after: ERROR 60152.2 ns: lane 6: sample 1197 is 0x00000000, expected 0xffffffff

Under the fault every run of the bench fails, and ``registers`` reads a
coefficient back wrong. Without it ``make design-lane SIGNOFF_CORES=4`` passes
lock, design, the 15 bench runs and coverage (99.85% of lines and 98.47% of
branches), in 8 minutes. The lane's mutants (``--only mutants``, 14 minutes
at ``-j 4``) read as in release 1.2: 29 of 30 caught (96.67%) and 20 of 20 in
control logic. The survivor is the pointer mutant on ``pointer_drop`` in
``lane_pointer``, which the record Mutant proofs covers.

Top's clock tree
----------------

``make views`` rebuilt the top in the same build on the new lane's views,
with the top's RTL and scripts of this branch (the beam mute in the RTL, no
top gates yet), and the lane's views were committed from it. ``make
check-clock-tree`` on that top reads::

  PASS clock_tree insertion_delay SS: 563.9 ps at g_column[1].u_cfg_data.stage[0][15]$_DFF_P_/CLK against 595
  PASS clock_tree skew SS: 51.8 ps from u_lane1/u_interpolator.u_pointer.pend_target[20]$_DFF_P_/CLK to g_column[1].u_cfg_data.stage[0][15]$_DFF_P_/CLK against 100
  PASS clock_tree skew FF: 45.9 ps from u_lane0/u_rotator.g_stage[4].g_angle.g_next.remaining[4]$_DFF_P_/CLK to g_column[1].g_row[0].u_feed.feed_data[64]$_SDFF_PP0_/CLK against 100

Release 1.2 read 585.0 ps, at a lane register. The latest sink is now one of
the top's own, so the lane no longer sets the top's insertion delay. The top's
own changes of release 1.3 will move this figure again, and it was measured
here only to show that the new lane leaves room.

Not run
-------

The lane's whole sign-off run was not made, so the ``rebuilt``, ``levels``
and ``record`` items are unjudged here, and so are the own checks that read
that run's report. The top built for the views was not signed off, and its
views are not committed from this build.
