Lane to routing, 12 taps, first-cut outline
===========================================

The netlist at ``TAPS`` = 12 has 25,022 cells, 5,386 of them flops, and
3,694 um2 of cell area, about 2,200 cells more than at 8 taps. It was taken
through the whole flow in the first-cut outline of 112.968 x 145.800 um, with
``make place-lane``, then ``make route-lane`` and ``make final-lane``, on 8
threads.

Placement
---------

Placement still meets setup with ideal clocks, and the second
multiply-accumulate unit did not move the worst paths out of the rotator::

  == 3_place func
  worst slack max 21.8
  worst slack min -10.3
  tns min -2043.3
  scan chain 0: 1346 flops

The floorplan check passed (57,237 checks). Nothing in the placement had to
change for the larger netlist.

Clock tree and repair
---------------------

The tree has about 140 SLVT buffers, and the memories hang on their own
buffers as in the trial. Setup and hold were repaired at SS and FF behind the
tree, in the functional mode first and then with ``scan_en`` and
``scan_mode`` held high for the shift paths. In the second try below, the
clock stage ended at +23.6 ps of setup and +7.9 ps of hold in both modes.

First route
-----------

The first route left three violations at one place, and fill then stopped
because it had no cell for the SLVT rows. The router's report::

  violation type: Metal Spacing
      srcs: net:_05739_ inst:u_interpolator.u_coef.u_macro
      bbox = (95.6640, 61.2480) - (95.7370, 61.2960) on Layer M4
  violation type: Short
      srcs: net:_05739_ inst:u_buffers.u_buf2.u_macro
      bbox = (95.6640, 61.2960) - (95.7370, 61.3200) on Layer M4

At global routing this try had +15.8 ps of setup and +8.4 ps of hold, and
the rows stood at 57.8%. The coefficient table was abutted under the east
symbol buffer, and the wire into its top pin on M4 ran into the buffer's
edge. The table now stands 1 um lower (``stack_gap``). The fill list had
only RVT cells, while SLVT cells need SLVT fill beside them, so fill now
names the cells of all three Vts.

Second route
------------

Global routing ended without overflow (4 tracks after the first routes, none
after one more round), with the busiest area at 85% of what detailed routing
can fill. Detailed routing closed with no violation, and the ECO stage found
nothing to repair on the extracted routes::

  == routed
  worst slack max 18.6
  worst slack min 8.1
  shift hold
  worst slack min 8.1
  limit violations 0

===============================  ==========  ==========  ==========
Figure                           Placed      Clock tree  Routed
===============================  ==========  ==========  ==========
Setup WNS at SS, func            +21.8 ps    +23.6 ps    +18.6 ps
Hold WNS, func / shift           -10.3 ps    +7.9 ps     +8.1 ps
Router violations                n/a         n/a         0
Cell area                        n/a         n/a         4,312 um2
Hold buffers                     0           n/a         1,052
Utilization                      n/a         n/a         57.5%
===============================  ==========  ==========  ==========

Setup at SS, hold at the worse corner. Cell area leaves out taps, fill and
the memories. The routed lane reads 57.5%, over the 52% target, which gave
the outline of ``runs/lane_route_2.rst``.

Sign-off
--------

A whole ``signoff run`` of this layout was stopped after nine minutes, because
a make call rebuilt ``build/lane`` at the new outline under it. Up to then
lock, design, size, equiv, crossings, placement, lvs and bench passed, and
structure failed on ``scan_mode``, which the lane never reads. The lane
configuration now lists that input. Timing, routing, drc, power and ir were
not reached on this layout.
