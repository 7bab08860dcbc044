First final top and its timing at sign-off
==========================================

The first final top (``make final-top``, 4 threads, under 5 minutes from the
netlist to the views and the GDS) was timed three ways: by the flow's own
extraction, by sign-off's slack and electrical checks, and by the flat timing
of the own checks with the lanes as netlists.

Cause
-----

The three disagreed on the long channel nets. The broadcast from the slot
controller to column 3 read +108 ps in the flow, +65 ps at sign-off and
-15.6 ps in flat timing. The flow handed its extraction straight to the timer,
while flat timing reads the written SPEF, which counts the coupling to
neighbouring wires as load::

  net17216  wire capacitance 5.250 fF   extraction in the session
  net17216  wire capacitance 6.954 fF   the same routes through the SPEF

Sign-off also found two ports without a buffer and one hold miss at FF, on
the first flop of the axi_clk chain::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: dac_rst_n6, s_axis_tlast
  fail hold/func/FF: -0.002011 ns, scan_in[39] to u_axil.access_wstrb[0]$_DFFE_PP_/SI

The port buffers had been taken out again by the first setup repair at
placement, which removes buffers that do not pay.

Fix
---

The ECO stage now times the routes through a SPEF that it writes and reads
back, so it repairs against the most pessimistic of the three, and it also
repairs when hold keeps less than 8 ps in hand. The margins before routing
went from 10 to 15 ps of hold. The port buffers go in after the first setup
repair, and every later repair keeps its buffers. The M8 and M9 mesh went
from a 20 um to a 12.5 um pitch, so that every bump of the 50 um grid sits on
a VDD and VSS pair of straps.

Results
-------

=================================  ==========  ==========  ==========
Figure                             First       Second      Third
=================================  ==========  ==========  ==========
Flat setup WNS, func SS            -15.6 ps    +22.2 ps    +22.2 ps
Flat hold WNS, FF                  -0.3 ps     -3.6 ps     +3.7 ps
Flat hold TNS, FF                  -0.3 ps     -30.3 ps    0
Flat insertion delay, SS           550.5 ps    557.2 ps    557.2 ps
Flat skew, SS                      73.8 ps     80.9 ps     80.9 ps
Flat skew, FF                      42.5 ps     58.9 ps     59.0 ps
=================================  ==========  ==========  ==========

The second layout has the fixes above and takes 0.1 of the channel layers'
tracks off in global routing (1 track of overflow, 0 router violations). It
is built on the lane's views of its second sign-off. Its flat hold missed on
the input ports at FF::

  s_axis_tdest[1] -> u_ingress.u_skid.skid_data[129]    -3.6 ps
  scan_in[33] -> g_column[0].g_row[1].u_feed.feed_data[98]/SI   -3.5 ps

Flat timing takes the mean clock arrival of the input ports from another
register than the ECO's own view does, and read these paths 14 ps worse. The
third layout keeps 20 ps of hold in the ECO, which put in the hold buffers
and routed them with 0 violations. It is the layout of the whole sign-off in
``runs/top_signoff_1.rst``.
