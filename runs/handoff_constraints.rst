Hand-off constraints against the project's
==========================================

We wrote the stand-alone constraints of both levels from the final layouts in
the main build (commit e7ab107's tree) and timed every level, mode and corner
with them and with the project's own SDC::

    make handoff HANDOFF_LANE_DIR=/var/cache/umnak/build/lane HANDOFF_TOP_DIR=/var/cache/umnak/build/top
    make check-handoff-constraints HANDOFF_LANE_DIR=/var/cache/umnak/build/lane HANDOFF_TOP_DIR=/var/cache/umnak/build/top

Each session reads the level's DEF and the flow's SPEF of its corner, the top
with the lane's Liberty, and times with propagated clocks and on-chip
variation as the sign-off does.

One file a mode
---------------

The first generator wrote one SDC a mode, evaluated in a session with all
three corners loaded, where the helper picks the register whose arrival is
nearest the mean at every corner at once. For the lane that is
``u_interpolator.u_pointer.theta[14]``, which is also the SS session's pick,
so SS matched. At FF the project's SDC picks
``u_transform.u_feed_writer.samples[1][86]``, and since an input path sets the
setup WNS there, the single file missed by 0.11 ps::

    == constraints constraints/umnak_lane.func.sdc
    worst slack max 149.5858
    == constraints build/handoff/work/lane_func.sdc
    worst slack max 149.4727

The sign-off times each corner in a session of its own, so the reference
register is a per-corner result. The generator now writes one SDC for each
mode and corner from a session of that corner alone. Both levels pick a
different ``core_clk`` register at each corner, and the top a different
``axi_clk`` register too.

Lane, functional mode, FF, slack in ps:

===================  =========  =========  ==========  =============
Figure               Project    One file   Per corner  Gap, one file
===================  =========  =========  ==========  =============
setup WNS            +149.5858  +149.4727  +149.5858   0.1131
input paths, setup   +149.5858  +149.4727  +149.5858   0.1131
output paths, setup  +158.3793  +158.4924  +158.3793   0.1131
input paths, hold    +9.9540    +9.8879    +9.9540     0.0661
output paths, hold   +44.0247   +44.0908   +44.0247    0.0661
===================  =========  =========  ==========  =============

Result
------

Every session gives the same figures with both sets of constraints. The
table is from the rerun of both targets in the main build on the top's
layout after the framing change (commit 623ce6b's tree, 7 minutes on 3 jobs);
the lane's rows are those of the first run to the last digit, since the lane
was not laid out again. It gives the project's figures in ps, and the gap is the largest of the eight
figures compared (WNS and TNS of setup and hold, and the worst setup and hold
slack of the paths from the inputs and to the outputs)::

    PASS handoff_constraints: 12 sessions alike within 0.1 ps

==========  =====  ======  =========  =========  ========  ========  ===========
Level       Mode   Corner  setup WNS  setup TNS  hold WNS  hold TNS  Largest gap
==========  =====  ======  =========  =========  ========  ========  ===========
umnak_lane  func   SS      +22.75     +0.00      +23.84    +0.00     0.0000
umnak_lane  func   TT      +115.71    +0.00      +13.17    +0.00     0.0000
umnak_lane  func   FF      +149.59    +0.00      +6.92     +0.00     0.0000
umnak_lane  shift  SS      +2497.04   +0.00      +23.84    +0.00     0.0000
umnak_lane  shift  TT      +2571.71   +0.00      +13.17    +0.00     0.0000
umnak_lane  shift  FF      +2605.59   +0.00      +6.92     +0.00     0.0000
umnak_mod   func   SS      +31.71     +0.00      +50.67    +0.00     0.0000
umnak_mod   func   TT      +163.09    +0.00      +33.87    +0.00     0.0000
umnak_mod   func   FF      +222.45    +0.00      +22.23    +0.00     0.0000
umnak_mod   shift  SS      +227.03    +0.00      +50.67    +0.00     0.0000
umnak_mod   shift  TT      +308.97    +0.00      +33.87    +0.00     0.0000
umnak_mod   shift  FF      +354.28    +0.00      +22.23    +0.00     0.0000
==========  =====  ======  =========  =========  ========  ========  ===========

The bad case, the lane's functional FF file with ``core_clk`` counting from
``u_transform.captured[117]``, failed as it should, by 0.49 ps of setup WNS::

    FAIL handoff_constraints umnak_lane func ff: setup WNS +149.5858 ps with the project's constraints, +149.0985 ps with the hand-off's

A second build from an empty folder gave the same files but one, the lane's
functional FF SDC, whose six derates on the SRAM cells stood in another order.
The timer writes those in no fixed order, and the rebuilt comparison wants
equal SDC files, so the generator now sorts them. The figures above did not
move.

The rebuilt check alone passed 10 of 10 items at each level
(``signoff run signoff/umnak_lane.toml --only rebuilt --out build/partial/rebuilt-lane``,
and likewise for the top).

Scan enables by query
---------------------

Since shift mode holds every scan flop's enable pin, the timer wrote the
shift files back with one ``set_case_analysis`` a flop. The generator now puts
one query of standard SDC in their place::

    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

and only where, in the same session, the query finds exactly the pins that
the written cases hold. With one pin left out of the query's list it stops
(``make test-handoff-scan-enables``)::

    FAIL handoff_sdc umnak_lane shift ss: 5386 scan enables are held and the query finds 5385, 1 held outside the query and 0 found but not held

==========  =================  =================
Level       Shift SDC before   Shift SDC after
==========  =================  =================
umnak_lane  6,371 lines        986 lines
umnak_mod   9,773 lines        2,031 lines
==========  =================  =================

``make check-handoff-constraints`` passed with the new files on the top laid
out with the trunk at 0.16 um (runs/clock_trunk.rst) and release 1.2's lane,
every session with a gap of 0.0000 ps::

    PASS handoff_constraints: 12 sessions alike within 0.1 ps

==========  =====  ======  =========  =========  ========  ========  ===========
Level       Mode   Corner  setup WNS  setup TNS  hold WNS  hold TNS  Largest gap
==========  =====  ======  =========  =========  ========  ========  ===========
umnak_lane  shift  SS      +1747.50   +0.00      +22.96    +0.00     0.0000
umnak_lane  shift  TT      +2051.53   +0.00      +13.97    +0.00     0.0000
umnak_lane  shift  FF      +2215.26   +0.00      +7.04     +0.00     0.0000
umnak_mod   shift  SS      +266.99    +0.00      +47.91    +0.00     0.0000
umnak_mod   shift  TT      +329.44    +0.00      +33.26    +0.00     0.0000
umnak_mod   shift  FF      +364.73    +0.00      +20.55    +0.00     0.0000
==========  =====  ======  =========  =========  ========  ========  ===========

``make check-parasitics-agreement`` passed on the same package, against
partial sign-off runs of the slack group of each level (``--only slack``),
since this build has no whole run. Every gap is 0.00 ps, and no scan input
is untimed::

    PASS parasitics_agreement umnak_mod shift ss scan inputs: 0 of 7767 untimed
    PASS parasitics_agreement umnak_mod shift ss setup: package 266.99 ps, sign-off 266.99 ps, gap -0.00 ps

Not checked
-----------

- TNS is zero in every session, so its comparison shows nothing here. The
  port-path slacks are what moves with a reference register.
- The figures are on the flow's SPEF. The sign-off extracts its own, on which
  the top's functional setup WNS at SS is +24.3 ps against +31.71 ps here
  (+34.9 against +51.88 on the earlier layout), and its reference registers
  differ from these.
- The comparison sessions read the DEF rather than the package's netlist. Two
  sessions by hand in OpenSTA alone, on the package's netlist, SS SPEF and
  functional SS file (the top's with the lane's SS Liberty from the package),
  gave the same setup and hold WNS on the earlier layout: +22.7455 and
  +23.8422 ps for the lane, +51.8795 and +47.1196 ps for the top. They were
  not repeated on the top's present layout. No other timer has read the
  files.
