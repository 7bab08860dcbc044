Top placement, first synthesized netlist
========================================

The top's first netlist had 21,965 cells, 7,726 of them registers. It was
placed around the abstract of the placed lane (LEF with supply pins on M6, and
timing views of each corner written from the lane's clock trial). The top's
own flops are not scanned yet.

Cause
-----

The first placement missed setup by 276 ps at SS. Two kinds of path failed::

  u_core_reset.rst -> g_out[7].u_fifo.overflow_set                    -276.0 ps
  u_lane7 (scan_out) -> scan_out[30]                                  -258.7 ps
  u_ingress.grid_data[38] -> g_column[3].u_grid_data.stage[0][38]     -165.9 ps

The long nets crossed the die on chains of BUFx2 and BUFx3 that slew repair
had left, at about 0.9 ps per um. The lane chains' scan ports stood on the
west edge, some 550 um from the east lanes.

Fix
---

Placement now runs one setup repair after slew repair, which rebuilt those
nets with strong buffers (209 cells resized, 321 buffers in 241 nets). Each
lane's scan ports moved to the outer edge beside that lane, and each converter
chain's ports beside its converter's ports.

Results
-------

==========================  ===========  ===========  ===========
Figure                      First run    Scan ports   Setup repair
==========================  ===========  ===========  ===========
Setup WNS func              -276.0 ps    -165.9 ps    +76.3 ps
Setup TNS func              -2,222 ps    -368 ps      0
Setup WNS shift             +4.9 ps      -58.4 ps     +110.8 ps
Hold WNS                    -13.8 ps     -11.3 ps     -10.6 ps
Floorplan check             0 failed     0 failed     0 failed
==========================  ===========  ===========  ===========

Utilization is 69.6% of the core with the lanes counted as macros. The shift
mode's worst path in the middle run was ``core_rst_n`` to ``s_axis_tready``,
which keeps its functional bound of one core period in every mode.

After repair the ingress broadcast to the east-most column still arrives at
722 ps of the 878 ps it has (+116 ps), most of it wire. If the top grows at RTL
freeze, that column's channel stage should be fed from the column to its west
rather than from the ingress. Routing and the top's
scan chains are not done.
