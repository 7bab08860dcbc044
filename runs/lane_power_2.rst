Lane with clock gates: layout and power
=======================================

Release 1.2 lays the lane out again at release 1.0's outline and pins with the
28 clock gates of the plan's section Clock gating. The top and the beam mute
ECO are then rebuilt from their unchanged scripts on the new lane's views.
Lane figures below come from the build of commit 4df7de9 (lane layout
scripts of commit 3344077, no later change to a lane input), judged by the
sign-off's partial runs with ``--record`` (lane: slack, power, size, routing)
and by ``make check-cell-mix-lane check-utilization check-lane-lef
check-clock-tree``. The release run of ``runs/release_1_2.rst`` rebuilt the
same lane from a clean clone and read the same figures.

Power
-----

The sign-off's power check (TT, functional mode, workload activity of the
final netlist) gives 26.43 mW for the lane against release 1.1's 39.33 mW,
33% less, and under the goal of 33.0 mW. ``make lane-power-table`` splits it:

=======================  ===========  ===========  ========
Kind                     Release 1.1  Release 1.2  Change
=======================  ===========  ===========  ========
SRAMs (Liberty)          15.66        7.79         -7.87
Flops                    8.29         4.61         -3.68
Clock gates                           0.07         +0.07
Clock tree buffers       3.18         1.73         -1.45
Repair and hold buffers  0.42         0.47         +0.05
Other logic              2.28         2.26         -0.02
SRAM fixed estimate      9.50         9.50         0
Total                    39.33        26.43        -12.90
=======================  ===========  ===========  ========

==================  ===========  ===========
Unit (mW)           Release 1.1  Release 1.2
==================  ===========  ===========
u_transform         7.53         3.89
u_interpolator      7.42         6.58
u_rotator           0.76         0.16
u_config            0.29         0.05
u_buffers           17.01        10.86
ports and outputs   0.42         0.42
==================  ===========  ===========

Each symbol buffer draws 1.08 to 1.13 mW from its Liberty where it drew
3.1 mW, and the twiddle table 1.34 mW, which is close to their access shares
in ``runs/lane_power_1.rst`` (31 to 32% and 40%). The coefficient table is
ungated and still draws 3.14 mW. The SRAM part of the saving, 7.87 mW, rests
on the abstract model, which charges the clock pin on every edge it sees,
and is an estimate. Without it the lane would stand at 34.3 mW, over the goal.
The clock tree draws less because the buffers below a gate switch only with
it. The record predicted 27.7 mW for this set of gates; the measured figure
is lower, since the tree below the gates was not counted there.

Layout
------

================================  =============  =============
Figure                            Release 1.1    Release 1.2
================================  =============  =============
Setup WNS, SS, func (sign-off)    +26.5 ps       +38.1 ps
Hold WNS, FF (sign-off)           +7.0 ps        +7.1 ps
Register clock pins, SS, alone    148.7-163.3    174.0-204.0
  (mean)                          (154.3) ps     (186.3) ps
Register clock pins, FF, alone    88.4-104.1     111.5-134.4
  (mean)                          (95.6) ps      (121.4) ps
SRAM clock pins early, SS         19.3-38.8 ps   6.8-17.5 ps
Hold buffers                      1.77%          2.96%
SLVT cells                        9.93%          9.80%
Cell area                         4,316.6 um2    4,395.7 um2
Utilization                       52.07%         52.5%
Synthesized cells                 25,022         25,254
Abstract                          release 1.0's  outline and 321 pins equal
================================  =============  =============

The lane's tree is two to three levels deeper than release 1.1's, and its
registers arrive 32 ps later on average, about one gate delay and one buffer.
Utilization rose rather than fell: the gates, their enables and the hold
buffers added 79 um2 of cells, and no register was removed, since the gated
registers keep their load enables. The sign-off's clock check passed (clock
slew, port registers near their mean arrival, gating checks in every mode and
corner).

What the runs showed
--------------------

The clock stage was run six times before the lane was routed with its final
tree. Each run decided one thing:

1. The memory gates as synthesized (ICGx2) drove the SRAMs' 25 fF clock pins
   with 160 ps of slew and 70 ps of delay at SS. They are now the kit's
   ICGx8DC (24 ps, 46 ps of slew), placed beside the SRAM's clock pin.
2. The memory branch two levels above the nearest leaf buffer, release 1.1's
   rule, put ``u_buf0``'s gate below a gated net, 217 ps at SS, later than
   every register. Branches are now picked on ungated nets only.
3. With the branch picked by arrival and no limit on distance, the lane was
   routed with registers at 164.7 to 193.1 ps and the SRAMs 19 to 59 ps early,
   and the top built on it gave 574.8 ps of insertion and 89.5 and 75.0 ps of
   skew. Its abstract failed the pin comparison, though: the pin placer had
   moved 317 of 321 pins once the gated netlist changed the lane's
   connectivity. Every pin is now placed from release 1.0's abstract
   (``flow/lane_pins.tcl``, generated by ``scripts/lef_pin_places.py``).
4. With release 1.0's pins the placement changed, the registers spread to
   177.1 to 225.8 ps and one symbol buffer came 62.3 ps early, past its
   offset class, on a net 158 um away. The memory and gate branches are now
   hung in a session of their own (``flow/lane_branches.tcl``), on nets
   within a set reach.
5. A reach of 40 um found no early net near the symbol buffers, which came
   34 and 40 ps late. A reach of 100 um at 0.25 ps per um of wire gave the
   final tree: SRAMs 6.8 to 17.5 ps early at SS, registers 174.0 to 204.0 ps.

The tree builder's gate cloning (``-clone_clock_gates``) was tried once and
changed nothing. The step that moves a gate up the tree when its registers
come more than 10 ps after the ungated mean found no such gate in the final
tree, but stays, since the tree builder hung small gates at leaf level in
run 4.

At the top, with the final lane, ``make check-clock-tree`` in the release
run of commit 4df7de9 read 597.4 ps of insertion delay at SS, 2.4 ps over the
limit of 595 (release 1.1: 568.1), with 66.2 and 54.0 ps of skew at SS and FF.
The latest sinks were the top's own registers in the east strip: the lanes'
registers stood at 532 to 578 ps and the top's at 561 to 598 ps. The top's
clock script matches its region roots to the latest lane clock pin plus the
lane's tree from its timing view, and took for that the mean of the view's
latest-path table (201 ps with derate). With the gated lane's wider tree that
put the top's registers 31 ps after the lanes' mean. ``flow/top_skew.tcl`` now
takes the midpoint of the earliest and latest tables (181 ps with derate).
Rebuilt with that change (commit 72576ec), the top read 577.0 ps of insertion
delay and 49.0 and 47.6 ps of skew, flat setup +25.0 ps at SS and hold
+8.5 ps at FF (own checks on fresh sign-off parasitics). A check of the first
gated top had read 578.5 ps, but on the sign-off parasitics of an earlier
layout, which ``make check-clock-tree`` alone does not renew.

Block with its lanes
--------------------

The top's and the ECO's whole runs on the main build of commit d495d0f
(the top rebuilt with the clock matching of 72576ec, on the lane with its
``scan_en`` port buffer of ``runs/shift_constraints.rst``) counted the lanes
from the lane's passing whole run in the same build. Their power checks read,
at TT on the workload:

===========================  ================  ================  ===============
Kind                         Top, 1.2 (mW)     ECO, 1.2 (mW)     Release 1.1
===========================  ================  ================  ===============
Lanes and SRAMs              265.07            265.07            367.7
Clock tree                   6.03              6.04
Registers                    9.95              9.97
Other logic                  6.05              6.06
Total                        287.09            287.13            389.61 (ECO 389.65)
===========================  ================  ================  ===============

The lanes are counted at their own run's 26.50 mW each (212.0 mW), so the
top's SRAMs take the remaining 53.1 mW. The total is 26% under release
1.1's and under the goal of 340 mW, and both rows of ``runs/signoff.csv``
were recorded by these runs. Release 1.1's split is only known as lanes and
SRAMs against the rest (``runs/top_signoff_2.rst``).

Not checked here
----------------

The SRAM power rests on the abstract model. The coefficient table is read in
about a quarter of the cycles and stays ungated, which leaves about 2 mW
unrecovered. Glitch power is not counted, since the activity comes from a run
without cell delays.
