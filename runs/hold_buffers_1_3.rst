Hold buffers by class, release 1.2 and the chains by clock leaf
===============================================================

Release 1.2 stitched its scan chains by location after the first global
placement, before any clock tree existed, so neighbours in a chain often hang
on different leaf buffers. Every such hop is a hold path across the skew
between two branches, and hold repair buffers it. This record gives release
1.2's hold buffers by class as the baseline, then the same tables on layouts
whose chains are stitched again by clock leaf once the tree is built
(``flow/scan_restitch.tcl``, see the Scan section of the physical design
document).

Baseline
--------

The baseline was made by the skew tables (scripts of commit 9d5a5a8) on
release 1.2's final netlists and sign-off parasitics, with ``REL12`` standing
for a copy of release 1.2's build folder::

  make skew-tables SKEW_DIR=build/skew-rel12 \
    SKEW_LANE_NETLIST=$REL12/lane/umnak_lane.v SKEW_TOP_NETLIST=$REL12/top/umnak_mod.v \
    SKEW_LANE_SPEF=$REL12/parasitics/umnak_lane.spef SKEW_TOP_SPEF=$REL12/parasitics/umnak_mod.spef

Its two SS session reports are committed in ``runs/hold_baseline_1_2`` and are
the default baseline of ``make hold-classes``.

It gives 2,153 hold buffers in the lane (4.02% of its 4,421.6 um2 of cells)
and 5,930 at the top (7.68% of 5,967.5 um2), the figures of the release's
cell mix check. More than half of the top's, 3,159 buffers or 3.95% of its
cell area, stand on scan inputs. The class table that the plan quoted (3,152
of 5,699) was release 1.0's.

Leaf order
----------

The first restitch kept each chain's first and last flop and walked the
clock tree below them, nearest child first. On the rebuilt layouts the
changes of leaf along the chains fell from 2,607 to 162 in the lane and from
2,020 to 280 at the top. The lane's scan input class fell to 16 buffers, but
the top still had 1,727 (2.17% of its cell area, against a goal of at most
1.98%).

Of the top's 7,751 hops between two flops, 7,471 now joined flops of one leaf,
and 1,571 of those still carried a hold buffer. Skew was not the cause, since
the capture and launch clocks of such a hop differed by 0.002 ps on average. The top keeps
20 ps of hold margin on extracted routes, and what decided a hop was the
launching flop's clock-to-output delay. Timed behind the top's tree at
placement (flop clock to ``QN`` at SS, hold slack at ``SI`` with the
estimated wires)::

  decile 0  clock to output  47.9-91.0 ps  median hold slack 19.6 ps  583 hops under 22 ps
  decile 1  clock to output  91.0-94.1 ps  median hold slack 22.0 ps  380 hops under 22 ps
  decile 2  clock to output  94.1-96.5 ps  median hold slack 23.0 ps   75 hops under 22 ps
  decile 5  clock to output 102.4-104.5 ps median hold slack 26.3 ps    4 hops under 22 ps

The short hold slacks came mostly from LVT and SLVT flops and from flops that
drive one gate besides the chain. Within a leaf, hops of 4 to 8 um had a median slack 3 ps
above hops under 1 um.

Fix
---

The restitch now times every flop it moves, and the quarter with the
shortest clock-to-output delay at SS hops to the flop of its leaf nearest
6 um away instead of the nearest one. The sum of hop lengths of a core chain
at the top rose from 1,600 to 2,700 um to 2,900 to 3,800 um, which is still
short of the location stitch's 2,100 to 10,200 um. Both levels were
rebuilt at commit 63edbeb with ``make final-lane LANE_THREADS=3`` and
``make final-top LANE_THREADS=3 TOP_THREADS=3``, then::

  make skew-tables SKEW_DIR=build/skew
  make hold-classes SKEW_DIR=build/skew
  PASS hold_classes lane: hold buffers 2.21% of cell area, below 4.02%
  PASS hold_classes top: hold buffers 4.76% of cell area, below 7.68%
  PASS hold_classes top scan: scan input class 1.50% of cell area, limit 1.98% (0.5 of 3.95%)

Hold buffers by class, with the share of each level's cell area (lanes and
memories apart):

=====  ==============  =================  =================  =================
Level  Class           Release 1.2        Leaf order         Leaf order,
                                                             long hops
=====  ==============  =================  =================  =================
Lane   Flop data pins  552 (1.15%)        517 (1.12%)        557 (1.20%)
Lane   Scan inputs     1,117 (1.94%)      16 (0.03%)         14 (0.03%)
Lane   Memory inputs   186 (0.34%)        201 (0.36%)        185 (0.33%)
Lane   Others          298 (0.59%)        325 (0.66%)        322 (0.66%)
Lane   All             2,153 (4.02%)      1,059 (2.17%)      1,078 (2.21%)
Top    Flop data pins  2,001 (2.67%)      1,755 (2.43%)      1,841 (2.50%)
Top    Scan inputs     3,159 (3.95%)      1,727 (2.17%)      1,199 (1.50%)
Top    Memory inputs   306 (0.41%)        156 (0.20%)        202 (0.26%)
Top    Others          464 (0.65%)        373 (0.53%)        347 (0.50%)
Top    All             5,930 (7.68%)      4,011 (5.32%)      3,589 (4.76%)
=====  ==============  =================  =================  =================

No hold buffer stood on a lane input or an output port in any build. The
cells against which the shares are taken were 4,421.6 and 5,967.5 um2 in
release 1.2 and 4,352.9 and 5,902.1 um2 in the last build.

The new layouts are not release 1.2's alone with new chains: the top's RTL
now holds the beam mute, and the lane was laid out again. To separate the
chains from the rest, the top was built a second time in a folder of its own
(``BUILD=build/control``) from the same floorplan, placement and tree, with
the restitch's source line taken out of the matching stage for that build
only. Its skew tables give the chains' own share on the same RTL:

=====  ==============  =================  =================
Level  Class           Location stitch    Leaf order,
                                          long hops
=====  ==============  =================  =================
Top    Flop data pins  1,903 (2.52%)      1,841 (2.50%)
Top    Scan inputs     2,927 (3.60%)      1,199 (1.50%)
Top    Memory inputs   199 (0.25%)        202 (0.26%)
Top    Others          303 (0.42%)        347 (0.50%)
Top    All             5,332 (6.78%)      3,589 (4.76%)
=====  ==============  =================  =================

The new chains thus remove 1,728 of the top's scan input buffers and about a
third of all its hold buffers. The control's cells came to 6,081.3 um2
against 5,902.1, the difference being mostly those buffers and their sizing.

Timing
------

The sign-off's slack and electrical groups passed at both levels on the last
build. Release 1.2's columns are that release's sign-off figures, which give
one hold figure for both modes. The runs were ``signoff run -j 3 signoff/umnak_lane.toml --only slack,electrical
--out build/partial/leaf-lane`` and the same for ``umnak_mod`` into
``build/partial/leaf-top``, and the figures are in ps:

=====  =====  ================  ============  ================  ============
Level  Mode   Setup SS, 1.2     Setup SS      Hold FF, 1.2      Hold FF
=====  =====  ================  ============  ================  ============
Lane   func   +19.4             +21.7         +7.0              +8.4
Lane   shift  +1,747.5          +1,746.1      +7.0              +8.4
Top    func   +53.1             +19.4         +21.7             +19.5
Top    shift  +251.5            +220.1        +21.7             +19.5
=====  =====  ================  ============  ================  ============

The top's worst setup path runs from an ingress track counter
(``u_ingress.g_beam[4].u_track.word_count[6]``) to the skid buffer's word
registers. It is not a chain's doing:
the top built without the restitch ended its ECO stage at +13.8 ps of setup
in the layout tool's timing, against +21.5 ps with it, and release 1.2's at
+64.5 ps. The electrical group found no pin over its slew or capacitance
limit at either level.

The scan flush passed through every chain of the final netlists
(``make check-scan-lane``, ``make check-scan-top``): the lane's four chains of
1,346 and 1,347 flops, and at the top the lanes' 32, the core chains 32 to 38
of 1,009 and 1,010 flops, chain 39 of 186 and the converter chains of 64.
``make check-cell-mix-lane check-cell-mix-top`` passed with 2.21% and 4.76%
hold buffers and 10.19% and 10.56% SLVT cells.

Not run
-------

No whole sign-off ran on these layouts. The own checks that read a whole
run's report (the IR drop and parasitics agreement checks) and flat timing
were not run, and power was not measured. The layouts carry none of the other
release 1.3 changes (the lane's 29th clock gate, the top's clock gating,
spare cells, the trunk's width), and the top's gated branches will add leaves
that the restitch must again follow.
