Lane at the RTL-freeze outline, and its sign-off
================================================

The first full pass (``runs/lane_route_1.rst``) routed at 57.5%, over the 52%
target. Its routed area of 9,304 um2 over 0.52, on a core 33 um taller than
wide, gave the outline of **119.340 x 152.280 um** (core 118.260 x
151.200 um), derived in ``doc/physical.rst``. The macros keep their places
against the core edges, so the logic column grew from 37.7 to 44.1 um. The
top takes the new size from the lane's LEF: its height becomes 340.56 um and
its bank columns 33.44 um wide.

Routing at the new outline
--------------------------

The netlist and every setting but the outline were those of the first pass.
Global routing ended without overflow, detailed routing with no violation,
and the ECO stage found nothing to repair. The lane reads 52.1%.

First sign-off
--------------

A whole ``signoff run`` on 8 threads took 37 minutes and ended in
SIGNOFF FAIL, with timing, routing, drc, lvs, ir and power passed::

  FAIL  electrical   12 of 13 items passed, 1150 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_req, feed_valid, sym_start
  FAIL  gatesim      0 of 22 items passed, 1675 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sram_256x128.sv:22:
          Assertion failed in umnak_tb.dut.u_grid3: sram_256x128: read and write in one cycle
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for umnak_lane: run once with --record, and commit it

Most lane inputs go straight to a flop next to the pin, but these three fan
out to logic. Placement now gives every input port a buffer of its own after
slew repair, so that the ``scan_en`` tree hangs below its port buffer.

The gate simulations stop at time 0 in the top's RTL, on a grid bank at the
top level, and both the synthesized and the final lane netlists fail alike.
The wrapper's one-request assertion is not held off in reset, and a random or
all-ones start of the top's registers sets a bank's read and write enables
together. That is outside the lane's layout and stands in
``signoff/pending``.

Port buffers
------------

With the 244 port buffers the placement came out differently. The flow's
worst path, still inside the rotator, read 13 ps less than before, while
sign-off later read +26.5 ps at SS, and hold repair needed fewer buffers::

  == routed
  worst slack max 11.9
  worst slack min 7.5
  shift hold
  worst slack min 7.5
  limit violations 0

==============================  ==============  ==============
Figure                          First sign-off  Port buffers
==============================  ==============  ==============
Setup WNS at SS, func (flow)    +25.0 ps        +11.9 ps
Hold WNS, func / shift (flow)   +8.5 ps         +7.5 ps
Global route overflow           0               0
Router violations               0               0
Cell area                       4,315 um2       4,317 um2
Hold buffers                    1,039 (2.1%)    888 (1.8%)
SLVT cells                      8.5%            9.9%
Utilization                     52.1%           52.1%
==============================  ==============  ==============

Second sign-off
---------------

The whole run on the layout with port buffers took 38 minutes. Every check
of the layout, timing and logic passed, and only the gate simulations failed,
as before::

  PASS  electrical   13 of 13 items passed, 603 s
  PASS  slack        36 of 36 items passed, 605 s
  PASS  routing      6 of 6 items passed, 603 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  ir           2 of 2 items passed, 2248 s
  SIGNOFF FAIL umnak_lane (not signed off): 27 passed; failed: gatesim

The figures were recorded in ``runs/signoff.csv``.

Third sign-off
--------------

A third whole run on the same layout waited for the lock and took 100
minutes. In the meantime the testbench had been changed to hold the design's
assertions until the resets have acted, and every gate simulation passed.
The only item left failing was the pending row for them, which is now
removed::

  FAIL  gatesim      22 of 23 items passed, 1836 s
          fail pending/*: nothing fails under the pending row umnak_lane:gatesim:*: remove the row
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL umnak_lane (not signed off): 28 passed; failed: gatesim

Every other check passed with the figures of the second run. No whole run has
been made since the row was removed, so the PASS it should now give is not
yet seen.

==============================  ==============  ==============
Sign-off figure                 First sign-off  Second
==============================  ==============  ==============
Setup WNS, func SS / TT / FF    +28.6 ps        +26.5 / +115.9 / +150.2 ps
Setup WNS, shift SS             n/a             +2,497 ps
Hold WNS, func FF               +6.6 ps         +7.0 ps
Hold WNS, shift FF / SS         +6.6 / +23.9    +7.0 / +23.6 ps
Clock latency (mean, SS)        n/a             140.9 ps
Clock skew / clock slew         n/a             14.7 / 27.2 ps
Port skew                       n/a             8.1 ps
Router violations, DRC          0, 0            0, 0
IR drop                         n/a             0.63% (4.4 mV)
Power                           39.4 mW         39.3 mW
Wire length                     164,850 um      165,582 um
Utilization                     52.1%           52.1%
==============================  ==============  ==============

Left unchecked: the memories have no layout in the kit, so drc and lvs take
them as black boxes at their LEF pins, and their timing rests on typical
views. The three SPEF files of the lane hold the same extraction, since the
kit has one set of RC rules.
