Top routing on the routed lane
==============================

From here the top is built on the views of the routed lane at its frozen
outline of 119.340 x 152.280 um. The die follows the lane's LEF and comes out
at 681.072 x 340.536 um, with bank columns of 33.428 um.

Cause
-----

The router left 6 violations, one beside each grid bank that stands against a
lane::

  Metal Spacing  inst:u_grid5.u_macro inst:u_lane4
    (202.764, 12.000) - (202.800, 96.000) on M4

Both abstracts block M4 to their edges, and the bank stood 0.036 um east of
the lane, since the lane's width is not a multiple of the 0.048 um macro
grid.

On extracted parasitics, the top's core scan outputs missed setup at SS by up
to 13.1 ps. Chains 36 to 38 take the east strip, and their ports stand at the
south-west corner, so the last flop of each drove a 650 um wire to its port
with a fifth of the period left outside::

  g_out[7].u_fifo.memory[1][2] -> scan_out[38]     -13.1 ps
  g_out[6].u_fifo.u_read_ptr_sync.q[3] -> scan_out[37]   -6.1 ps

Fix
---

A bank now keeps 0.2 um from the lane to its west, which still leaves 14.5 um
of rows beside it. Each chain now ends on the flop of its clock nearest its
scan_out port that may end a chain. The way back from the stripe then runs
between two flops, which have the whole period, and the ECO stage repaired the
4.0 ps that this path still missed once routed.

Results
-------

==============================  ==========  ==========  ===========
Figure                          Before      After       After ECO
==============================  ==========  ==========  ===========
Setup WNS func, SS              -13.1 ps    -4.0 ps     +48.2 ps
Setup TNS func, SS              -19.2 ps    -4.0 ps     0
Setup WNS shift, SS             +111.8 ps   +88.2 ps    +165.4 ps
Hold WNS, FF                    +9.3 ps     +10.7 ps    +10.7 ps
Router violations               6           0           0
==============================  ==========  ==========  ===========

Slack here is from the flow's own extraction. The flat timing of the own
checks, which reads the written SPEF, found -15.6 ps on the broadcast from
the slot controller to column 3 on this layout (``runs/top_final_1.rst``).
