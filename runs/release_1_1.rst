Release 1.1
===========

Release 1.1 is commit facfdad. The lane, release 1.0's top and the beam mute
ECO were rebuilt from a clean clone and signed off with the release bars,
``make checks`` and ``make checks-mute`` passed on the same layouts, and
``make handoff`` and ``make handoff-mute`` wrote the packages of release 1.0
and release 1.1.

Clean rebuild
-------------

The clone was made beside the project's folder, so that the lock check had
the locked files to compare, with an empty build folder (a link to a new
folder under /var/cache) and an empty HOME. At commit facfdad it ran::

  make signoff RELEASE=1 SIGNOFF_CORES=7

which synthesized both levels and the patched RTL, laid out the lane and the
top to GDS, built the ECO on the released top, and wrote the sign-off
parasitics, views and hand-off constraints, in about 8 minutes. It then ran
the lane's whole run, the released top's and the ECO's side by side, ``make
checks`` and ``make checks-mute``, in 1 hour 44 minutes in all::

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS umnak_mod: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS umnak_mod_mute: 33 passed; not applicable: antenna
  make signoff exit 0

Every run passed lock, rebuilt (10 of 10 views equal at each level), goals
and record. The faults check caught 10 of 10 at the lane and the top and the
ECO's own 4 of 4. The ECO's frozen check read 411 cells added, 0 removed, 0
moved, 0 resized and 950 nets rerouted against release 1.0's DEF, with no
entry under ``except``, and its seven goals passed. The lane's run took about
41 minutes and the two top runs about 51 minutes side by side, most of it in
DRC.

The DEF of all three layouts and the ECO's netlist were byte for byte those
of the main build on which the documents' tables were made, and the SPEF of
the sign-off parasitics differed only in the date line. Release 1.0's top
DEF is the one release 1.0 signed off.

Own checks
----------

Every own check passed, each first failing on its bad cases. From the run::

  PASS flat_timing setup func ss: worst slack +20.9 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +7.0 ps, total 0.0 ps
  PASS clock_tree insertion_delay SS: 568.1 ps at g_column[1].g_row[0].u_feed.word_back$_SDFF_PP0_/CLK against 595
  PASS clock_tree skew SS: 71.3 ps ... against 100
  PASS cell_mix hold_buffers top: 6081 buffers, 470.9 of 5940.0 um2, 7.93% against 10%
  PASS ir_drop VDD: 2.237% (lane 0.628% + top 1.609%) against 3%
  PASS parasitics_agreement umnak_mod func ss setup: package 24.31 ps, sign-off 24.31 ps, gap -0.00 ps

and from ``make checks-mute`` on the ECO's layout::

  PASS flat_timing setup func ss: worst slack +20.4 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +7.0 ps, total 0.0 ps
  PASS clock_tree insertion_delay SS: 569.5 ps ... against 595
  PASS cell_mix hold_buffers top: 6092 buffers, 471.8 of 5984.1 um2, 7.88% against 10%
  PASS cell_mix slvt top: 3931 of 44435 cells, 8.85% against 32%
  PASS ir_drop VSS: 2.229% (lane 0.435% + top 1.794%) against 3%
  PASS scan_flush umnak_mod chain 38: 1010 flops, not inverting, all 593 bits arrived
  PASS xcheck: 2755 samples of 14 control outputs over 400 core cycles after reset, none unknown
  check_floorplan top: 596766 checks, 0 failed
  PASS lef_compare umnak_mod: outline and 633 pins equal

The scan flush passed all 48 chains of the top and the four of the lane.

Hand-off packages
-----------------

``make handoff handoff-mute`` in the same clone wrote 30 files each into
``build/handoff/`` (release 1.0's layouts) and ``build/handoff-mute/``
(release 1.1: the lane and the ECO's top), each with a manifest giving size,
SHA-256, commit facfdad and the make target and script of every file. The
ECO's package constraints and slack were checked in the main build with
``make check-handoff-mute`` (12 sessions alike within 0.1 ps, every slack
within 0.01 ps of the ECO's sign-off), a target added after facfdad that
reads the same files.

CI after the release
--------------------

``.ci/run`` in a clean clone of commit 730e8bf (the release's documents on
top of facfdad) failed after 17 minutes in ``test-flat-timing``: facfdad had
made every flat timing session depend on the sign-off parasitics, so the
check's bad case, which reads files of its own, tried to build the layouts
that CI does not have. Commit 8448aa7 moves that prerequisite to ``make
checks``, which changes no result of the release run (the parasitics are
built before the checks there anyway). The rest of ``make test`` was then run
in the same clone on 8448aa7 (see the README for its time).
