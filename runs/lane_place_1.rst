Lane placement, first synthesized netlist
=========================================

The first netlist of the lane from synthesis had 22,790 cells, 4,967 of them
flops, and 3,336 um2 of cell area. It was placed in the first-cut outline of
112.968 x 145.800 um with ``make place-lane`` on 4 threads, in 32 s from the
netlist to the checked placement.

Every flop was swapped for its scan twin and the four chains were stitched by
location after the first global placement::

  scan flops: 4967 swapped
  scan chain 0: 1241 flops
  scan chain 1: 1242 flops
  scan chain 2: 1242 flops
  scan chain 3: 1242 flops

Setup is met in both modes with ideal clocks. The worst paths are in the
rotator's CORDIC stages, which are full of adder carries rather than wire::

  u_rotator.stage[2][3]$_DFF_P_  -> u_rotator.stage[3][36]$_DFF_P_   +19.4 ps
  u_rotator.stage[7][35]$_DFF_P_ -> u_rotator.stage[8][38]$_DFF_P_   +21.4 ps
  u_rotator.stage[1][22]$_DFF_P_ -> u_rotator.stage[2][38]$_DFF_P_   +23.8 ps

Hold is unrepaired at this stage (-9.9 ps, TNS -2,020 ps at FF), as expected
before the clock tree.

==========================  ==================
Figure                      Value
==========================  ==================
Setup WNS func / shift      +19.4 / +2,523 ps
Hold WNS                    -9.9 ps
Movable cell area           3,770 um2 (+13%)
Utilization                 54.3%
Floorplan check             52,543 items, 0 failed
Early sign-off              lock and taps pass
==========================  ==================

Scan and the repairs took the cell area from 3,336 to 3,770 um2. The 52% target
is measured on the routed lane, which this outline will not reach, so the
outline is re-derived at RTL freeze as ``doc/physical.rst`` shows. Routing,
hold repair and IR drop are not checked yet.
