Clock trunk at its width rule
=============================

The top's ``core_clk`` trunk runs from the port north to the center channel
and east along it, with a tap for each lane column. Its eleven trunk nets and
four tap nets carry the rule ``trunk_double`` on M6 and M7, which release 1.2
set at twice the layers' width and spacing. The router drew none of it at
that width. This record covers the cause, the fix and the figures of the
rebuilt top, with the lane as released.

Cause
-----

The rule survived every stage. The final DEF of release 1.2 lists it with
0.064 um on M6 and M7, and each of the 15 nets names it, but every M6 and
M7 segment of those nets is TAPER, so it is drawn at 0.032 um::

  - trunk_north1_clk ( trunk_north1 Y ) ( trunk_north2 A ) + USE CLOCK + NONDEFAULTRULE trunk_double
      NEW M7 TAPER ( 40080 85840 ) ( * 170384 )
      NEW M6 TAPER ( 40044 170384 ) ( 40080 * )

The layer and clock settings were not at fault. The trunk nets are routed on
M6 and M7 as ``set_routing_layers -clock`` asks, and the DEF of every stage
from the clock stage to the final one has the rule on all 15 nets, so neither
the database round trips nor placement and repair drop it. The kit is the cause: the
technology LEF gives M6 and M7 a table of legal widths (0.032, 0.16, 0.288,
0.416 and 0.544 um), and 0.064 um is not in it. The router keeps the layer's
own width wherever a rule's width is not legal, and tells so only in a warning
at the end of detailed routing (the tools' page, Routing of the clock trunk).

``make trunk-rule-case`` shows it on one net (``tests/cases/trunk_rule``), a
root buffer and a tap 105 um east and 40 um north, routed under the rule at
both widths::

  width 0.064 um: 3 M6/M7 wires as TAPER, 0 at the rule
  width 0.16 um: 0 M6/M7 wires as TAPER, 3 at the rule

Fix
---

The rule now takes 0.16 um on M6 and M7, the first legal width above double,
and keeps twice the layers' spacing (``flow/top_cts.tcl``). The kit's spacing
table asks 0.072 um beside any wire wider than 0.033 um, which is above the
rule's 0.064. A true double width cannot be drawn in this kit.

The top's route ended with no violation, and the final DEF now has every M6
and M7 wire of the trunk at the rule::

  - trunk_north1_clk ( trunk_north1 Y ) ( trunk_north2 A ) + USE CLOCK + NONDEFAULTRULE trunk_double
      NEW M7 ( 40080 85840 ) ( * 170256 )

Results
-------

Both layouts are of this tree (the top with the beam mute in its RTL, on
release 1.2's lane), built from the clock stage with ``make final-top
TOP_THREADS=2``, once with the rule at 0.064 um and once at 0.16 um. The
insertion delay and skew come from ``make check-clock-tree`` after ``make
parasitics``. The trunk's own delay is the SS rise arrival, on the sign-off
parasitics, at the input of each column's tap branch (its first pad, or the
tap where it has none), read in a session of the hand-off loader with the
functional constraints. Release 1.2 read 585.0 ps of insertion delay and
53.6 and 43.2 ps of skew.

==================================  ================  ================
Figure                              Rule at 0.064 um  Rule at 0.16 um
==================================  ================  ================
Trunk wire on M6 / M7 at the rule   0 / 0 um          868.6 / 229.8 um
Trunk wire on M6 / M7 as TAPER      968.2 / 236.0 um  0 / 0 um
Trunk, port to column 0 branch      138.8 ps          133.3 ps
Trunk, port to column 1 branch      213.9 ps          201.7 ps
Trunk, port to column 2 branch      283.3 ps          270.6 ps
Trunk, port to column 3 tap         346.8 ps          332.8 ps
Lane clock pins, SS                 367.8 to 387.8    353.6 to 374.9
Insertion delay, SS (limit 595)     592.6 ps          579.7 ps
Skew, SS / FF (limit 100)           57.5 / 47.3 ps    58.8 / 37.3 ps
Setup WNS func, SS                  +23.47 ps         +12.65 ps
Router violations                   0                 0
==================================  ================  ================

From the check, at 0.064 um and at 0.16 um::

  PASS clock_tree insertion_delay SS: 592.6 ps at u_lane5/u_rotator.g_stage[7].rotated[7]$_DFF_P_/CLK against 595
  PASS clock_tree insertion_delay SS: 579.7 ps at u_lane5/u_rotator.g_stage[7].rotated[7]$_DFF_P_/CLK against 595

The wide trunk takes 14.0 ps off the way to the farthest column and 12.9 ps
off the insertion delay, which leaves 15.3 ps against the limit instead of
2.4. The matching stage pads the nearer taps on placement estimates, and
those price the trunk at the plain width, so the tap branches of columns 0
and 1 keep ten and seven pads. At 0.16 um the lanes of columns 0 and 1 reach
their clock pins 20 to 21 ps after those of column 3, against 8 and 20 ps at
0.064 um. Matching the taps on the routed trunk would give back most of
that.

The functional setup at SS lost 10.8 ps. On both layouts the worst path runs
from the ingress ports into the skid buffer. At 0.16 um it starts at
``s_axis_tvalid``, its flop hangs on the west region's tree 71 ps ahead of
the reference register, and it passes five hold buffers (159 ps)::

  Startpoint: s_axis_tvalid (input port clocked by core_clk)
  Endpoint: u_ingress.u_skid.skid_data[98]$_DFFE_PP_
                              12.7   slack (MET)

We did not find out what moved the repair on this path. The setup is still
met, and the package and the sign-off agree on it
(``runs/handoff_constraints.rst``).

Sign-off and what was not checked
---------------------------------

A partial run of the top's sign-off on this layout (``signoff run -j 2
signoff/umnak_mod.toml --only placement,routing,antenna,drc,slack,clocks,electrical``)
passed every group that finished::

  PASS  placement    4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       64 of 64 items passed
  PASS  routing      6 of 6 items passed
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The kit has no antenna rules. The ``drc`` group splits the top into 483
windows, and at two jobs it would have run for about four hours, so it was
stopped after 30 windows, and the run wrote no report. Twenty of those 30
windows lie on the center channel and hold about 240 um of the trunk's east
run. They showed no width or spacing class of M6 or M7, and the via classes
on those layers (``V5.M6.AUX.2``, ``V6.M7.AUX.2``) come no more often in the
trunk's band than elsewhere. The DRC of the wide trunk is still unchecked by
the sign-off. A second partial run gave the slack that the agreement check
compares with (``--only slack``, setup +12.65 ps and hold +20.55 ps). The
power and IR groups and the faults were not run.
