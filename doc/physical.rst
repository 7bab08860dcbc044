Physical design
===============

Umnak-MOD is laid out in two levels. The lane, ``umnak_lane``, is hardened
once and placed eight times in the top, ``umnak_mod``, as a block with its own
LEF and timing views. The lane routes on M1 to M6 and brings its supplies up as
M6 pins. The top routes signals on M1 to M7 and keeps M8 and M9 for its power
mesh. ASAP7's M7 is vertical, so the top can cross a lane only from north to
south, and every east-west signal of the top runs in a channel.

The flow lives in ``flow/``, one script per stage, each saving a database and
a DEF under ``build/lane/`` or ``build/top/``. ``make place-lane`` and
``make place-top`` run floorplan, scan and placement and the floorplan check.
``make final-lane`` takes the lane on through the clock tree, routing and an
ECO stage to its final DEF and GDS, and writes the views that the top reads.
``make final-top`` takes the top from its floorplan through scan, placement,
the clock trees, repair, routing and an ECO stage to its final DEF, GDS and
views, on the lane's views as they stand, and ``make signoff-top`` runs its
whole sign-off. Each stage of either level reruns when the content of its
inputs changes. The tools that run each step are listed in
``tools/README.rst``.

The pictures on this page are drawn over exactly the die from a DEF by
``make doc-pictures`` (the placed lane and top), ``make doc-picture-lane-routed``
and ``make doc-picture-top-routed``. Each clock gate (an ICG cell) is marked by
a magenta square and each spare cluster by a white frame. The DEFs are make
variables (``LANE_PLACED_DEF``, ``LANE_ROUTED_DEF``, ``TOP_PLACED_DEF`` and
``TOP_ROUTED_DEF``, with ``PICTURE_LANE_LEF`` for the top), so a layout in
another build folder can be drawn where it lies. ``PICTURE_COMMIT`` names the
commit that the layout was built from, and each PNG carries the target and
that commit in a text chunk. Cells smaller than a pixel are not drawn at all,
so the top is drawn at 0.2 um per pixel and averaged down to 0.4 um, where
its cells show as grey. ``make picture-lane``, ``make picture-lane-routed``,
``make picture-top`` and ``make picture-routed-top`` draw larger pictures
into the build folder.

Lane floorplan
--------------

.. figure:: lane_routed.png
   :width: 60%

   The routed lane at 0.15 um per pixel, with clock gates in magenta and
   spare clusters in white frames. Drawn by ``make doc-picture-lane-routed`` at
   commit afb96a5.

The lane holds three symbol buffers (``fakeram_256x128``, 16.72 x 84 um), the
twiddle table (``fakeram7_256x32``, 8.36 x 42 um) and the coefficient table
(``fakeram7_128x64``, 16.72 x 21.6 um). All their pins are on one edge, on M4.

The buffers stand in the north band, flush with the lane's outer edge. Two of
them face a central logic column from either side, and that column holds the
read select and the MAC. The third cannot also face the column, so it stands
back to back with the west one, its pins facing a 24 um strip on the lane's
west edge where the feed writer sits beside the feed pins. Its read data
reaches the column over the neighbouring buffer on M5 and M6. The twiddle table
stands against the west edge of the south band with its pins toward the
butterfly, and the coefficient table under the east buffer with its pins
toward the MAC. The coefficient table stands 1 um below that buffer, because
with the two abutted the router could not reach the table's top pin on M4
without touching the buffer's edge.

Rows beside a macro are either absent or at least 14 um long, because
``tapcell`` puts no tap in a shorter piece and cells there would be untapped.
The column is 44.1 um wide and the west strip 24 um, which leave 40.1 and
22 um of rows inside the 2 um halos. The macros on the lane's east and west
edges stand flush with the core.

=========================  ======================  ==========  ===========
Instance                   Macro                   Orient      Pins face
=========================  ======================  ==========  ===========
``u_buffers.u_buf0``       fakeram_256x128         R0          west strip
``u_buffers.u_buf1``       fakeram_256x128         MY          column
``u_buffers.u_buf2``       fakeram_256x128         R0          column
``u_transform.u_twiddle``  fakeram7_256x32         MY          butterfly
``u_interpolator.u_coef``  fakeram7_128x64         R0          MAC
=========================  ======================  ==========  ===========

Lane outline
~~~~~~~~~~~~

The outline was frozen with the RTL, from the first full pass of the 12-tap
lane to a routed layout (``runs/lane_route_1.rst``). The lane's routed area is
its memories plus its cells and taps. The cells come from synthesis and grow
by what scan, the clock tree and repair add on the way to routing, which in
that pass was 16.7% (3,694 to 4,312 um2):

==============================================  ============
Item                                            Area (um2)
==============================================  ============
Memories                                        4,926
Cells from synthesis (``TAPS`` = 12)            3,694
Scan, clock tree and repair (+16.7%)            618
Taps                                            66
Projected routed area                           9,304
Core at 52%                                     17,893
==============================================  ============

The lane must stay about 33 um taller than wide, so that the top's bank
columns keep their width (see below). A core of width *w* and height
*w* + 33 um holding 17,893 um2 has *w* = 118.27 um. On the site and row
grid that is a core of 118.260 x 151.200 um (2,190 sites by 560 rows), and
with the 0.54 um margin a lane of **119.340 x 152.280 um**. These sizes are
set in ``flow/lane_settings.tcl`` (``die_width``, ``die_height``), and the
LEF abstract carries them to the top.

At that outline the routed lane reads 52.1% (``runs/lane_route_2.rst``).
The first cut of 112.968 x 145.800 um had routed at 57.5%.

For the top this means a height of 3 x 12 + 2 x 152.28 = 340.56 um and a
width of 681.12 um at 2:1. Each bank column then takes
(681.12 - 70) / 4 - 119.34 = 33.44 um, which leaves 14.7 um of tapped rows
beside a bank with 1 um halos.

Top floorplan
-------------

.. figure:: top_routed.png
   :width: 100%

   The routed top at 0.4 um per pixel, with clock gates in magenta, spare
   clusters in white frames and the fill cells in grey. Drawn by
   ``make doc-picture-top-routed`` at commit afb96a5.

The lanes stand in two rows of four, lanes 0 to 3 in the north row and 4 to 7
in the south row, west to east. The south lanes are mirrored (MX), so that
every lane's inner edge faces the 12 um center channel and its outer edge a
12 um channel along the die's north or south edge. The height is therefore
two lane heights and three channels, and the width twice that. The floorplan
script reads the lane's size from its LEF, so with the frozen lane of
119.340 x 152.280 um:

- height = 3 x 12 + 2 x 152.28 = 340.56 um (340.536 um on the placement grid),
- width = 2 x 340.536 = 681.072 um.

The width holds a 50 um west region, a 20 um east strip and four columns of a
bank column and a lane. Each bank column therefore takes
(681.072 - 70) / 4 - 119.34 = 33.428 um. It holds the two grid banks of its
lanes, ``u_gridN`` for the north lane and ``u_gridN+4`` for the south one, each
against the lane to its west (or the west region) with its pins facing east.
A bank keeps 0.2 um from that lane, since both abstracts block M4 up to their
edges and the lane's width is no multiple of the 0.048 um macro grid. That
leaves 33.428 - 16.72 - 0.2 - 2 x 1 = 14.508 um of tapped rows between a
bank's pins and its lane's feed pins, which is why the top's halos are 1 um.
The north banks are turned R180 and the south banks MY, so their clock and
address pins come toward the center channel.

The west region holds the ingress, the AXI4-Lite slave, the register file, the
sequencer, the clock and reset entry and the slot banks ``u_slot0`` and
``u_slot1``, which stand against the west edge on either side of the center
channel. The east strip holds the converter registers. The output FIFOs,
about 2,500 flops, do not fit there and spread west along the channels and
bank columns.

Pin plan
--------

=============================  ====================================================
Lane pins                      Edge
=============================  ====================================================
``feed_*``, ``prm_*``          West, along the buffers' band, on M4
``out_*``, ``stat_*``          North (outer), over the logic column, on M5
``cfg_*``, ``sym_start``,      South (inner), middle 60% of the edge, on M5
``rst_n``, ``scan_*``
``core_clk``                   South, at the middle of the edge, on M5
``VDD``, ``VSS``               M6 straps across the whole lane
=============================  ====================================================

=============================  ====================================================
Top ports                      Edge
=============================  ====================================================
``core_clk``, ``axi_clk``      South, 20 and 30 um from the south-west corner
``core_rst_n``, ``axi_rst_n``  South, within 45 um of the south-west corner
``s_axis_*``                   West, north of the slot banks
``s_axil_*``                   West, south of the slot banks
``dac_*N``, ``scan_*[40+N]``   East, in the eighth of the edge for lane N, from
                               lane 0 at the north end, ``dac_clkN`` in its middle
``scan_*[4N..4N+3]``           North edge over lane N (N < 4), south edge under
                               lane N (N >= 4)
Other ``scan_*``               West, within 55 um of the south-west corner
``VDD``, ``VSS``               M9 mesh
=============================  ====================================================

Power grid
----------

The lane has M1 and M2 rails along the rows, M5 straps (0.12 um every 5.4 um)
and M6 straps (0.288 um every 5.4 um). The M5 straps run on over the memories
and take their M4 supply pins, and the M6 straps are the lane's supply pins.

The top has the same rails and M5 and M6 straps where it has cells of its own,
M7 straps (0.544 um every 10.8 um) over the whole die, and an M8 and M9 mesh
of 1.92 um straps in VDD and VSS pairs, a pair every 6.25 um. The straps are
as wide as the kit allows (2 um at most on M8 and M9), so the mesh takes its
metal from the pitch. At 1.6 um every 12.5 um the top dropped 3.2% on VDD and
3.6% on VSS, almost all of it in the mesh. The M7 straps
cross the lanes' M6 pins and take them with vias. The default via arrays
between M6 and M7 and between M8 and M9 break the cut spacing, so those
connections use cut pitches of 0.078 and 0.114 um. The memories of the top
take the M5 straps on their M4 pins as in the lane.

The block is fed from flip-chip bumps on a 50 um grid, VDD and VSS alternating
in both directions (see ``doc/integration.rst``). The mesh pitch is an eighth
of the bump pitch, so every bump is centred on a strap pair and its 16 um pad
covers two or three straps of its own net. Sign-off takes three points along
each of them, under the pad, as the bump's source. ``flow/top_bumps.py`` writes these points from the final
DEF into ``signoff/umnak_mod.toml``, 98 bumps on this die. The lanes count in
the top's drop with the power of their own sign-off run.

Clocking
--------

``core_clk`` enters at the south-west corner. A trunk of BUFx12f SLVT buffers,
at most 150 um apart, runs north through the west region at x = 40 um to the
center channel and east along it, with a stop at each lane column and one at
the east strip. At each lane column a tap drives the clock pins of its two
lanes and nothing else. Every other core sink hangs on the tree of its region,
which the tree builder grows under a root buffer fed from the nearest stop:
the west region with the slot banks, each bank column with its grid banks and
its stretch of channel, and the east strip. ``axi_clk`` gets a tree of its own
from its port, and so does each ``dac_clkN`` from the east edge. The trunk
nets are routed on M6 and M7 at 0.16 um, the first width above double that
the kit allows there, and at twice the spacing, and are priced on those
layers. Clock buffers at both levels are SLVT (BUFx12f, BUFx8,
BUFx6f and BUFx4f in the tree builder's list), while the flops stay LVT. In
the lane the clock wires are priced on M5.

The lane taps are matched to the latest lane clock pin, and the region roots
and the ``axi_clk`` root to that pin plus the lane's own tree, so that the
top's registers stand with the lanes' and ``axi_clk`` with ``core_clk``. The
lane's own tree is read from its SS timing view, as the midpoint of its
earliest and latest clock-tree paths with the 5% derate. Until release 1.1 the
latest path alone was taken; with the gated lane's wider tree that put the
top's registers 31 ps after the lanes' mean and the insertion delay 2.4 ps
over its limit (``runs/lane_power_2.rst``). A
branch is matched with pads at its input, BUFx4f cells in a line 10 um apart,
so that part of their delay is wire and the branch scales between the corners
like the trunk. Matching reads the trees from the database in a session of its
own, since the session that builds the trees prices the new clock nets about
30 ps lower than every later one.

The limits are 595 ps of insertion delay at SS from the ``core_clk`` port to
every sink, with the 5% derate and the port's driving cell and counting the
lane's own tree, and 100 ps of skew over all sinks at SS and FF, the SRAMs
apart, which may come up to 60 ps early. The lane's own tree was budgeted
245 ps of the insertion delay. In the lane each memory clock pin is driven
by its clock gate, fed from an ungated tree net near the pin that keeps the
memory inside its early offset class (:doc:`skew_schedule`). Until release
1.3 the coefficient table had a buffer of its own in place of a gate.

From release 1.2 the lane's tree holds 28 clock gates, and from release 1.3
29 (plan, Clock gating).
The tree builder takes each gate's clock pin as a node of the tree, builds a
tree of its own below the gate and balances the gated branches against the
free-running ones, so the tree is two to three levels deeper than release
1.1's and its latency about one gate delay longer. The memory gates are the
kit's ICGx8DC, placed beside the memory's clock pin before the tree is built,
since at the synthesized ICGx2 a gate drove the memory's 25 fF clock pin with
160 ps of slew. Each gate's enable has a clock-gating setup check against the
gate's own clock pin and a hold check, both timed in every mode and corner
with the registers. Shift repair holds the scan enables of the flops high and
leaves the gates' test enables free, since the timer passes no edge through a
gate whose test enable is held high and would leave every gated flop untimed
in shift.

==========================================  =========  ==========  ==========
Figure                                      Limit      SS          FF
==========================================  =========  ==========  ==========
Lane, mean register latency, alone          245 ps     152.7 ps    95.1 ps
Lane, earliest memory clock pin, alone                 114.7 ps    68.8 ps
Lane, tree from its pin in place                       132 ps      85 ps
Top, latency to a lane clock pin                       370.7-      242.6-
                                                       389.7 ps    258.4 ps
Flat, insertion delay to every sink         595 ps     568.1 ps    383.4 ps
Flat, skew apart from the lane SRAMs        100 ps     71.3 ps     63.6 ps
==========================================  =========  ==========  ==========

The lane's figures alone come from its own layout with its constraints, which
drive the clock port with a ``BUFx4_ASAP7_75t_R``, and the in-place and top
figures from ``make skew-tables`` (see the Skew schedule) on release 1.0's
layouts. The flat figures come from ``make check-clock-tree`` on the same
routed top with the lanes as netlists. All of them read the sign-off's
parasitics (tree of commit a78ca37). Release 1.0's documents gave 539.6 ps of
insertion and 62.9 and 43.6 ps of skew, read on the layout tool's own
extraction, which prices the M6 and M7 trunk lighter
(runs/extraction_agreement.rst). The trunk nets carried a double-width rule
then, but the router drew every segment of theirs at the default width (TAPER
in the DEF, 0.032 um in the GDS), so the insertion delay was met without it.
With the rule at 0.16 um the trunk is drawn at it, and the top with the beam
mute in its RTL reads 579.7 ps, against 592.6 ps with the rule at double
width (runs/clock_trunk.rst). As history: the first trunk
trial took 400 ps to the lane clock pins, priced at the plain width on average
layers, and the clock trial of the lane gave 180.1 ps of largest latency at
SS.

Scan
----

After the floorplan every flop is swapped for its scan twin: DFFHQNx1, x2 and
x3 become SDFHx1, x2 and x3 of the same Vt. SDFH has only QN, like the flop it
replaces, so each chain inverts at every flop. Synthesis avoids DFFHQx4, which
has no twin. Every scan enable is tied to ``scan_en``.

After the first global placement the lane's flops are stitched into four
chains by location. The lane is cut into four vertical stripes with equal flop
counts, and each chain runs up the west half of its stripe and down the east
half, so that it starts and ends near the inner edge where the scan pins are.
A chain never ends on a synchronizer's first stage or on a flop that drives a
port. Every chain is clocked by ``core_clk`` alone. ``scan_en`` gets a buffer
tree from ``repair_design`` under a fanout limit of 16. Placement then runs
again incrementally.

The top stitches its own flops the same way, one clock to a chain: the
``core_clk`` flops into chains 32 to 38 over seven vertical stripes of equal
count, the ``axi_clk`` flops into chain 39 and each converter domain's flops
into chain 40 + N. Their ports stand at the south-west corner, except the
converter chains', which stand on the east edge beside their converter. Each
chain ends on the flop of its clock nearest its ``scan_out`` port, because the
port path has only four fifths of the period, and never on a synchronizer's
first stage or a flop that drives a port. The long way back from a stripe then
runs between two flops. ``scan_en`` and ``scan_mode`` are left free during the
top's repairs, with their own paths false, so that shift paths are repaired
for hold along with the functional ones, and repair buffers both nets.

Chains stitched by location join flops on different clock branches, and every
such hop is a hold path across the skew between them. So once the tree is
built, each level stitches its chains again by clock leaf
(``flow/scan_restitch.tcl``, at the end of the lane's tree stage and of the
top's matching stage), before hold is repaired. The first and last flop of
every chain stay where placement put them, and with them the ports and their
buffers. The flops in between are pooled by clock and taken in one walk down
that clock's tree, in which the nearest branch or flop comes next at every
node. A leaf buffer's flops then follow one another, and sibling leaves follow
each other. The walk is cut into the chains' lengths, at most one flop apart,
and each piece goes to the chain whose first and last flops lie nearest its
ends.

Between flops of one leaf the skew is a picosecond or two, and what is left
of a scan hop's hold slack is the launching flop's clock-to-output delay. At
the top, where hold keeps 20 ps in hand on extracted routes, the quarter of
flops with the shortest delay (up to about 96 ps at SS, mostly LVT flops and
flops with one load besides the chain) still needed a buffer on most of their
hops. These flops hop about 6 um within their leaf instead of to the nearest
flop, and the wire adds about 3 ps. In the first build with the new chains the
changes of leaf along the chains fell from 2,607 to 163 in the lane and from
2,485 to 378 at the top. The top's core chains, which the placement stitch
had left up to eight flops apart, came out at 1,009 and 1,010 flops. The
hold buffers on scan inputs fell from 1,117 to 14 in the lane and from 3,159
to 1,199 at the top (runs/hold_buffers_1_3.rst).

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. A cluster holds one NAND2x1, NOR2x1, AOI21x1, XOR2x1 and AO22x1,
two INVx1 and a DFFHQNx1, with a TIELO and a TIEHI beside them. The kit has no
two-input mux, so the AO22 with one of the inverters on its select stands in
for one. Every input is tied. The flop's clock and data, the NOR2, the XOR2
and the inverters go to the TIELO, and the NAND2, AOI21 and AO22 to the
TIEHI, so that neither tie drives more than nine inputs. The outputs are left
open.

``flow/spares.tcl`` inserts the clusters once the scan chains are stitched and
placed again, before repair and legalization, at the places that each level's
settings list (``spare_places``, the west end of each cluster in um). It stops
if a place lies outside the core or inside a macro's halo. Legalization then
moves each cell to a free site nearby.

=====  ========  ==================================================  ===========  ======
Level  Clusters  Places                                              Spare gates  Share
=====  ========  ==================================================  ===========  ======
Lane   21        west strip (4), logic column (6), south band (11)   168          0.58%
Top    34        west region (4), bank columns (16), channel ends    272          0.61%
                 (6), east strip beside the FIFOs (8)
=====  ========  ==================================================  ===========  ======

The share counts the spare gates, ties apart, against the level's placed cells
without fill, decap, taps and macros, and must be at least 0.5%.

The gates are dont_touch, so repair neither sizes nor removes them. The flop
is left free, because the tree builder stops at a dont_touch flop, and repair
may change its Vt. It is a plain DFFHQN, never a scan flop. The scan swap runs
before placement and the chain scripts take SDFH flops only, so the spare
flops stay out of the chains and out of the shift checks, which count every
scan flop's input. A fix that puts a spare flop to use leaves it outside the
chains, and its run record must say so. The floorplan check accepts plain
flops whose names begin with ``spare_``.

``make check-spares-lane`` and ``make check-spares-top`` write
``runs/spare_cells_lane.tsv`` and ``runs/spare_cells_top.tsv`` from the final
DEF, one row per spare cell with its kind, cell and place. They fail if a
spare input is open or on anything but its cluster's ties, if a spare output
drives a net, if a spare is a scan flop, or if the share is under 0.5%.

The placed pictures show the clusters where legalization left them, with the
clock gates as placed before the tree is built.

.. figure:: lane_placed.png
   :width: 60%

   The placed lane at 0.15 um per pixel, with clock gates in magenta and
   spare clusters in white frames. Drawn by ``make doc-pictures`` at commit
   afb96a5.

.. figure:: top_placed.png
   :width: 100%

   The placed top at 0.4 um per pixel, with clock gates in magenta and spare
   clusters in white frames. Drawn by ``make doc-pictures`` at commit afb96a5.

Top routing
-----------

The top routes signals on M2 to M7. Over a lane only M7 is free, and it runs
north to south, so every east-west net of the top takes one of the three
12 um channels. Global routing therefore takes only 0.1 of the tracks off the
channel layers for the router's own needs, rather than the usual 0.25, at
which it read the channels 2,500 tracks short while the router closed them
with no violation.

The top reads a copy of the lane's abstract whose obstructions stop at the
lane's outline (``flow/top_lane_lef.py``). The lane's own abstract blocks
every layer 42 nm past its inner edge, where its clock pin reaches out, and
there the router could reach none of the inner-edge pins without a violation
(``runs/top_route_1.rst``). Sign-off is given the same copy.

Repair runs at placement, behind the trees and on the global routes, at both
corners, for setup and hold. The ECO stage then times the extracted routes
through a SPEF that it writes and reads back, as flat timing does, since the
SPEF counts the coupling to neighbouring wires as load and reads the long
channel nets up to a third heavier than the extraction handed straight to the
timer. It repairs whatever misses there, or keeps under 20 ps of hold, and
routes the changes.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the LEF files and the
level's settings and fails on any departure from this chapter: outline ratio,
channel widths, bank gaps, halos, rows beside macros, macro orientation and
pin sides, routing layers, and for the lane the chain count and the one clock
per chain. It runs in ``make place-lane`` and ``make place-top``, and first on
the bad cases in ``tests/cases/check_floorplan``, each of which must fail on the
item it names.

Main figures
------------

=====================================  ======================  ===============================
Figure                                 Value                   Run
=====================================  ======================  ===============================
Lane outline                           119.340 x 152.280 um    RTL freeze
Lane utilization, routed               52.1%                   lane sign-off
Lane setup WNS at SS, func / shift     +26.5 / +2,497 ps       lane sign-off
Lane hold WNS at FF, func / shift      +7.0 / +7.0 ps          lane sign-off
Lane cells, routed                     27,463                  lane sign-off
Top outline                            681.072 x 340.536 um    RTL freeze, top sign-off
Bank column, rows beside a bank        33.428 um, 14.508 um    RTL freeze
Top setup WNS at SS, func / shift      +24.3 / +229.9 ps       top sign-off
Top hold WNS at FF                     +14.2 ps                top sign-off
Top cells, placed (lanes apart)        44,024                  top sign-off
Top utilization (lanes as macros)      71.0%                   top sign-off
Flat setup at SS / hold at FF          +22.2 / +6.9 ps         make checks
Top, netlist to GDS and views          about 3 minutes         make final-top, 4 threads
Lane, netlist to views on 8 threads    about 2 minutes         runs/lane_route_2
=====================================  ======================  ===============================

"Lane sign-off" is the lane's whole run and "top sign-off" the top's whole run
on the layout after the framing change (see the run records, top sign-off 3),
and "make checks" the own checks on the same layouts.
