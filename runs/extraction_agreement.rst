Hand-off parasitics against the sign-off's extraction
=====================================================

Release 1.0 handed over SPEF and Liberty made from the layout tool's own
extraction, and flat timing, the skew tables and the lane hold tables read the
same SPEF. The sign-off extracts the routed design again, with the open
extractor, and on that extraction the top's setup at SS was +24.3 ps where the
package read +31.7 ps. A chip team timing the block with the package would
have seen margin that the block was never signed off with.

We compared the two extractions of release 1.0's final layouts (main build,
the tree of commit 9a780d3, whose layouts are release 1.0's byte for byte)
net by net::

    python3 scripts/extraction_compare.py build/top/final.def \
        build/top/umnak_mod_ss.spef build/signoff/umnak_mod/parasitics/SS.spef \
        --net trunk_north2_clk --net clknet_0_region_1_clk --net net8121

and the same for the lane. The script fits each net's total resistance to its
wire length per layer and its cut count per via layer, and its total
capacitance to its length per layer, over every routed net, and lists the
nets that differ most.

What differs
------------

Per layer, resistance agrees within 0.2%. Per via, the layout tool's values
are about 0.6 ohm (3%) lower. Capacitance differs by layer, and in opposite
directions (fF per um, layout tool against sign-off):

=====  ===============  ===============
Layer  Lane             Top
=====  ===============  ===============
M2     0.212 / 0.169    0.198 / 0.162
M3     0.149 / 0.135    0.139 / 0.126
M4     0.156 / 0.148    0.183 / 0.175
M5     0.138 / 0.127    0.188 / 0.180
M6     0.128 / 0.131    0.173 / 0.181
M7                      0.169 / 0.183
=====  ===============  ===============

The layout tool puts more of a net's capacitance to ground and much less into
coupling (lane 20.3 / 5.4 pF against 13.4 / 10.0 pF). Ordinary data nets,
which run mostly on M2 and M3, come out 10 to 25% heavier there, so the
lane's own setup read 3.7 ps worse on the layout tool's parasitics. The top's
clock trunk runs on M6 and M7, where the layout tool is lighter, and its root
nets lose most of their coupling::

    trunk_north2_clk       C 16.521 / 19.998 fF (coupling 2.894 / 3.662)  R 1864.6 / 1878.8  M6:117.9 M7:11.0
    clknet_0_region_1_clk  C 23.827 / 29.855 fF (coupling 3.312 / 7.670)  R 2545.0 / 2557.8  M7:177.3
    net8121                C 12.004 /  8.877 fF (coupling 8.515 / 7.500)  R 1583.6 / 1590.0  M2:45.4

A lighter trunk brings the late clock of the east lanes earlier, which
flatters setup at the top and, through the lanes' views, hold at FF.

Both extractors read the same routed shapes. The trunk nets name the
double-width rule in the DEF, but the router wrote every segment of theirs
with TAPER, so they are drawn at the layers' default width (0.032 um on M6 and
M7, checked in the GDS). Resistance, which follows the width, agrees on them
within 0.8%, so the width is not the cause. The rules file is the open
extractor's own pattern table, and the sign-off reads it with that extractor
and the platform's via resistances. We take the sign-off's values as the right
ones for the package, since they are what the block was signed off with. The
layout tool's options ``-cc_model 10 -context_depth 5`` changed no value, and
``-pairs`` only moved capacitance between ground and coupling, so its
extractor could not be brought to agree.

Fix
---

``scripts/extract.tcl`` extracts each final layout from its DEF with the open
extractor, the kit's rules and the platform's via resistances, and writes SPEF
equal to the sign-off's byte for byte apart from the date (checked for both
levels with ``grep -v '^\*DATE' | md5sum``). ``scripts/parasitics.mk`` makes
the SPEF and, from it, the timing views of each corner in a session of its own
(``scripts/timing_view.tcl``). The hand-off SPEF and Liberty, flat timing, the
skew tables and the lane hold tables read these, and the top's sign-off reads
the lane's view from them too. The layout stages keep the layout tool's
extraction, so release 1.0 still rebuilds byte for byte.

``make check-parasitics-agreement`` times the package's SPEF and Liberty with
the project's constraints at every level, mode and corner and holds each
worst setup and hold slack to the sign-off's figure within 1 ps. With equal
SPEF, the only room left is the timer and the order in which it reads the
files, which gave 0.00 ps on every row. The tolerance is a tenth of the
smallest hold margin signed off (+7.0 ps, lane hold at FF), so no path that
passes the check can hide a miss. The check fails on the release 1.0 package's
top figures (``tests/cases/parasitics_agreement``).

Before and after
----------------

Worst slack in ps of the package's timing sessions (``make
check-handoff-constraints``, the project logs), on the layout tool's
parasitics as handed over in release 1.0 and on the new ones, against the
sign-off's figures (lane: release run of commit f8c9a60; top: ``signoff run
signoff/umnak_mod.toml --only slack`` with the new lane views):

==========  =====  ======  ============  ===========  ==============  ===========  ==========  =============
Level       Mode   Corner  Setup before  Setup after  Setup sign-off  Hold before  Hold after  Hold sign-off
==========  =====  ======  ============  ===========  ==============  ===========  ==========  =============
umnak_lane  func   SS      +22.75        +26.49       +26.49          +23.84       +23.57      +23.57
umnak_lane  func   TT      +115.71       +115.93      +115.93         +13.17       +13.11      +13.11
umnak_lane  func   FF      +149.59       +150.23      +150.23         +6.92        +6.99       +6.99
umnak_lane  shift  SS      +2497.0       +2497.4      +2497.4         +23.84       +23.57      +23.57
umnak_lane  shift  TT      +2571.7       +2571.9      +2571.9         +13.17       +13.11      +13.11
umnak_lane  shift  FF      +2605.6       +2606.2      +2606.2         +6.92        +6.99       +6.99
umnak_mod   func   SS      +31.71        +24.31       +24.31          +50.67       +49.94      +49.94
umnak_mod   func   TT      +163.09       +142.96      +142.96         +33.87       +33.68      +33.68
umnak_mod   func   FF      +222.45       +204.03      +204.03         +22.23       +13.28      +13.28
umnak_mod   shift  SS      +227.03       +229.88      +229.88         +50.67       +49.94      +49.94
umnak_mod   shift  TT      +308.97       +310.28      +310.28         +33.87       +33.68      +33.68
umnak_mod   shift  FF      +354.28       +354.93      +354.93         +22.23       +13.28      +13.28
==========  =====  ======  ============  ===========  ==============  ===========  ==========  =============

Before, the package was kinder than the sign-off on the top by up to 20.1 ps
of setup (TT) and 8.9 ps of hold (FF), and harsher on the lane's setup at SS
by 3.7 ps. After, every gap is under 0.01 ps.
The top's hold at FF is +13.28 ps where release 1.0 signed off +14.18 ps,
because the top's sign-off now reads the lane's view made on the sign-off
parasitics: a lane-boundary hold path moved by 0.9 ps.

Flat timing over the hierarchy (``make check-flat-timing``) on the new
parasitics reads setup +20.9 ps and hold +23.6 ps at SS, and setup +231.4 ps
and hold +7.0 ps at FF, in the functional mode. On the layout tool's SPEF it
read +22.2 ps setup at SS.

Not done
--------

No field solver is on this machine, so neither extraction was checked against
one. The layout stages' repair still sees the layout tool's values, which read
the top's data nets heavier and its trunk lighter than the sign-off does; the
release layouts met sign-off regardless.
