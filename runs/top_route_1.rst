First routing of the top
========================

The top was taken from its scanned placement through the clock trees, repair
at both corners, global routing with repair, and detailed routing, still on
the abstract of the first-cut lane (655.152 x 327.576 um die).

Cause
-----

Global routing closed with 192 tracks of overflow, all in the center channel
under lane 0. Detailed routing stopped at 2,292 violations, every one of them
on a lane's inner edge, where the ``cfg_*``, ``scan_*`` and ``sym_start`` pins
stand 0.096 um apart on M5::

  Violations left: 702 Lef58EolKeepOut on M6, 691 Short on M6, 390 Short on M5,
    197 Cut Spacing on V6, 152 Lef58SpacingEndOfLine on M6, 152 Metal Spacing on M6
  Short  net:net1057 inst:u_lane4  (106.032, 157.716) - (106.056, 157.803) on M5

The lane's abstract blocks M1 to M6 from y = -0.042 um, because its clock pin
reaches 42 nm past the inner edge. Every wire into an inner-edge pin then
crosses an obstruction, and the router tried to come down from M7 instead,
with vias too close together.

Fix
---

The top reads a copy of the lane's LEF whose obstructions are clipped to the
lane's outline (``flow/top_lane_lef.py``, into ``build/top/umnak_lane.lef``).
The lane has no metal outside its outline but the clock pin, which the copy
keeps as a pin. Sign-off is given the same copy. The lane's own abstract
should stop its obstructions at the outline, after which the copy is
unchanged.

Results
-------

The next routing, on the routed lane's views and with the clipped copy, left
6 violations, all between a grid bank and the lane to its west
(``runs/top_route_2.rst``).

===============================  ============  ============
Figure                           This run      Clipped copy
===============================  ============  ============
Die                              655 x 328 um  681 x 341 um
Overflow after global routing    192 tracks    1,066 tracks
Router violations left           2,292         6
===============================  ============  ============
