Release 1.2
===========

Release 1.2 is commit d495d0f. The gated lane, the top on it and the beam mute
ECO on that top were rebuilt from a clean clone and signed off with the
release bars, ``make checks`` and ``make checks-mute`` passed on the same
layouts, and ``make handoff-mute`` wrote the release 1.2 package. The first
candidate, commit 4df7de9, was not signed off; what its release run found and
what changed since is at the end.

Clean rebuild
-------------

The clone was made beside the project's folder, so that the lock check had
the locked files to compare, with an empty build folder (a link to a new
folder under /var/cache) and an empty HOME. At commit d495d0f it ran::

  make signoff RELEASE=1 SIGNOFF_CORES=7

which synthesized both levels and the patched RTL, laid out the lane and the
top to GDS, built the ECO on the rebuilt top, and wrote the sign-off
parasitics, views and hand-off constraints, in about 19 minutes. The disk
had 102 GB free when the clone started and 99 GB when the whole runs did, as
the target now prints (it stops below 60 GB). It then ran the lane's whole
run, the top's and the ECO's side by side, ``make checks`` and ``make
checks-mute``, in 2 hours 4 minutes in all::

  free disk at the start of the whole runs: 99 GB
  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS umnak_mod: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS umnak_mod_mute: 33 passed; not applicable: antenna
  make signoff exit 0

Sampled every 20 s, the disk's use peaked 46 GB above the start of the
whole runs, while the top's and the ECO's faults checks ran side by side.

The DEF of all three layouts and the lane's synthesized netlist were byte for
byte those of the main build on which ``runs/shift_constraints.rst``, the
power record and ``runs/signoff.csv`` were made.

Lane
----

The lane's run passed every check, among them rebuilt (the committed views
equal), goals (power 26.50 mW against 33.0), faults (14 of 14, with
``gate_without_reset`` caught by the four-state reset check) and record::

  power_mw 26.499, setup_slack_ns 0.019448 (func SS), hold_slack_ns 0.007037 (FF)
  setup_slack_shift_SS_ns 1.747497, clock_latency_ns 0.1704, clock_skew_ns 0.0319
  cell_area_um2 4421.59, utilisation_pct 52.66, ir_drop_pct 0.573
  lines_percent 99.85, branches_percent 98.47, mutants_percent 96.67, control 100

The one surviving mutant of the lane's draw, ``pointer_drop_hold2``, is proved
equal to the gated pointer by a miter with induction (``make
mutant-miter-pointer_drop_hold2``, 9 s, ``runs/mutant_proofs.rst``). The
equivalence checker's proof from reset, which passed on the ungated pointer,
ends without an answer on the gated one, since the gated registers have no
reset. The sign-off takes no outside proof, so it stays a survivor there,
within the bar.

Top and ECO
-----------

Both runs passed every check, the faults (13 of 13 at the top, the ECO's own
5 of 5) among them. The top read setup +53.1 ps at SS and hold +21.7 ps at FF,
the ECO +52.5 and +19.9 ps, and both +251.5 ps of shift setup at SS. The
block draws 287.09 mW with its lanes (the ECO 287.13 mW) against 340, each
lane counted at its own run's 26.50 mW. The mutant survivors are those of
release 1.1's draw (``u_sequencer.count[12]``, proved equal, and lane 2's
phase row at step 0, undecided).

Own checks
----------

Every own check passed, each first failing on its bad cases. From the run::

  PASS flat_timing setup func ss: worst slack +14.1 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +8.2 ps, total 0.0 ps
  PASS flat_timing setup shift ss: worst slack +251.5 ps, total 0.0 ps
  PASS flat_timing hold shift ff: worst slack +8.2 ps, total 0.0 ps
  PASS flat_timing endpoints shift ss: 0 of 50831 scan inputs untimed
  PASS clock_tree insertion_delay SS: 585.0 ps at u_lane5/u_rotator.g_stage[7].rotated[7]$_DFF_P_/CLK against 595
  PASS clock_tree skew SS: 53.6 ps ... against 100
  PASS clock_tree skew FF: 43.2 ps ... against 100
  PASS cell_mix hold_buffers lane: 2153 buffers, 177.7 of 4421.6 um2, 4.02% against 10%
  PASS cell_mix slvt lane: 2978 of 28907 cells, 10.30% against 32%
  PASS cell_mix hold_buffers top: 5930 buffers, 458.5 of 5967.5 um2, 7.68% against 10%
  PASS cell_mix slvt top: 4683 of 44142 cells, 10.61% against 32%
  PASS utilization lane: 52.7% ... against 50 to 53%
  PASS ir_drop VDD: 1.682% (lane 0.573% + top 1.109%) against 3%
  PASS parasitics_agreement umnak_lane shift ss scan inputs: 0 of 5386 untimed
  PASS parasitics_agreement umnak_lane shift ss setup: package 1747.50 ps, sign-off 1747.50 ps, gap +0.00 ps
  PASS parasitics_agreement umnak_lane shift ss hold: package 22.96 ps, sign-off 22.96 ps, gap +0.00 ps
  PASS parasitics_agreement umnak_mod shift ss setup: package 251.50 ps, sign-off 251.50 ps, gap +0.00 ps
  PASS lef_compare umnak_lane: outline and 321 pins equal

Every agreement session of both levels, modes and corners read a gap of
0.00 ps, and the scan flush and the four-state control output check passed.

and from ``make checks-mute`` on the ECO's layout::

  PASS flat_timing setup func ss: worst slack +14.1 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +8.2 ps, total 0.0 ps
  PASS flat_timing endpoints shift ss: 0 of 50855 scan inputs untimed
  PASS clock_tree insertion_delay SS: 587.0 ps ... against 595
  PASS clock_tree skew SS: 54.9 ps ... against 100
  PASS clock_tree skew FF: 43.8 ps ... against 100
  PASS cell_mix hold_buffers top: 5939 buffers, 459.2 of 6009.5 um2, 7.64% against 10%
  PASS cell_mix slvt top: 4694 of 44542 cells, 10.54% against 32%
  PASS lef_compare umnak_mod: outline and 633 pins equal

``make check-handoff-constraints`` (not part of ``make checks``) passed on
the main build of the same commit: "PASS handoff_constraints: 12 sessions
alike within 0.1 ps".

Package
-------

``make handoff-mute`` in the release clone, after the run, wrote the release
1.2 package (30 files in ``build/handoff-mute``, listed in its
``MANIFEST.tsv`` with their size, sha256 and commit d495d0f), for instance::

  umnak_lane/umnak_lane.lef      51317   86ed6014...  d495d0f  abstract-lane  flow/lane_abstract.tcl
  umnak_lane/umnak_lane_ff.lib   863839  7439bd3a...  d495d0f  signoff-views  scripts/timing_view.tcl

CI
--

``.ci/run`` in a clean clone of commit d495d0f with an empty HOME passed in
1,794 s (``make test took 1794 s``), beside the release run. It was not timed
alone on this commit; the later commits change documents only.

First candidate
---------------

The first release run, of commit 4df7de9, read::

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF FAIL umnak_mod (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna
  SIGNOFF FAIL umnak_mod_mute (not signed off): 32 passed; failed: faults; not applicable: antenna

The faults checks of the top and the ECO copy the project with its build for
each fault, and the two side by side, with older build folders of the project
on the same disk, filled it (20 GB free at the start). ``make checks`` found
the flat insertion delay at 597.4 ps against 595, and the lane's shift-mode
hand-off timing 2.9 ps (setup) and 2.1 ps (hold) off the sign-off's.

- Insertion delay. The lanes' registers stood at 532 to 578 ps and the top's
  at 561 to 598 ps at SS. The top matched its region roots to the latest lane
  clock pin plus the mean of the lane view's latest clock-tree table, which
  put its registers 31 ps after the lanes' mean on the gated lane's wider
  tree. Commit 72576ec aims them at the midpoint of the earliest and latest
  tables; the release run reads 585.0 ps.
- Shift timing. The shift constraints held ``scan_en`` on the port, and
  OpenSTA then clocked none of the flops behind the lane's gates. The
  constraints now hold the flops' enable pins, and the lane's ``scan_en``
  port got the buffer that the new shift timing asked for
  (``runs/shift_constraints.rst``). The package agrees with the sign-off to
  0.00 ps in both modes.
- Disk. The old build folders were removed, and ``make signoff`` now prints
  the free space and stops below 60 GB. The top's and the ECO's whole runs
  side by side took up to 47 GB above the start in the main build.
- The planted fault ``gate_without_reset`` now stands in the lane's fault
  list, judged by the four-state reset check, and the top's stages now rerun
  on new lane views.
