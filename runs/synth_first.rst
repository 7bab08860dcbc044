First synthesis of both levels
==============================

Both levels were synthesized at full size at ``TAPS`` = 8, as soon as the lane
assembly and the top-level RTL had landed, with ``make synth-lane synth-top``
on four threads. Each took under a minute. Cells are counted from the netlist
by ``scripts/cell_counts.py``. Logic cells leave out buffers and tie cells, and
cell area leaves out the SRAMs.

The first lane run missed the clock on the synthesis estimate by 11 ps, on the
lane's output ports::

  the clock of 904 ps is missed by 11 ps, by an estimate of the layout
  the latest path runs from cfg_rdata[15]$_SDFF_PP0_/QN to cfg_rdata[15]

Synthesis had charged the depth of an estimated clock tree (139 ps) to every
port path, while sign-off measures port budgets from the mean clock arrival
at the registers, so the tree cancels there. Synthesis now takes the clock as
ideal at the ports. The lane then met the estimate with 11 ps to spare, and
the latest path moved into the interpolator's multiply-accumulate, where it
belongs.

=========================  ===========  ===========  ===========
Figure                     Lane before  Lane after   Top
=========================  ===========  ===========  ===========
Cells                      23,141       22,790       21,758
Logic cells                23,136       22,785       21,739
Flops                      4,967        4,967        7,726
Cell area (um2)            3,358.9      3,335.5      3,534.4
Area with SRAMs (um2)      8,174.7      8,151.2      15,229.9
Estimated slack (ps)       -11          +11          +7
SLVT share                 12.1%        14.4%        0.7%
=========================  ===========  ===========  ===========

The top's figures leave out the eight lanes, which it holds as instances of
the hardened block, and its timing at the lane pins rests on the synthesis
tool's default guess until the lane's own timing view is read.

Lane size against the plan
--------------------------

The lane comes out 12% under the planned 26,000 cells. Trial builds at other
tap counts (not committed, ``TAPS`` stays at 8) give the range:

====  ======  =====  ==========================================
TAPS  Cells   Flops  Note
====  ======  =====  ==========================================
6     22,718  5,031  one multiply-accumulate unit, as at 8
8     22,790  4,967
12    25,022  5,386  a second unit, about 2,200 cells more
====  ======  =====  ==========================================

So every accepted ``TAPS`` stays within 15% of the plan: about 22,800 cells up
to 9 taps and about 25,000 from 10 to 12. The lane's default has since moved to 12
taps, the count nearest the plan, and its synthesis at the new default gives
the same 25,022 cells, with the clock met by 2 ps on the estimate.

Top size against the plan
-------------------------

The top is 45% over its planned 15,000 cells. The flops explain most of it:

=========================================  =====
Registers                                  Flops
=========================================  =====
Output FIFO words (8 x 8 x 32)             2,048
Feed words held for the lanes              1,024
Channel pipeline stages to the lanes       1,120
Lane output pipeline, converter registers    768
Parameter words of the feed engines          512
Ingress skid buffer and grid word            394
Everything else                            1,860
=========================================  =====

This is still inside the 30,000 cells that the specification's limits plan
for the top, and the lane budget is not affected.

Early checks
------------

``signoff run --early`` passed on both synthesized netlists (SIGNOFF
PARTIAL, with lock, sdc, constrained and exceptions passed). At the top it ran
without the lane's timing view, so paths into and out of the lanes were not
judged yet. Neither run judges slack, clock latency or the reference pins of
the port budgets, which only a whole run sees.
