Release 1.2
===========

The release candidate 1.2 is commit 4df7de9. Its release run rebuilt the
gated lane, the top on it and the beam mute ECO on that top from a clean
clone. The lane signed off. The top's and the ECO's whole runs failed only in
their faults check, where the disk ran full while the planted faults were
copied, and ``make checks`` found the flat insertion delay 2.4 ps over its
limit and the lane's shift-mode hand-off timing up to 2.9 ps off the
sign-off's. Release 1.2 is therefore not signed off. Commit 72576ec changes the
top's clock matching for the insertion delay; its layouts were checked with
the own checks only, and a new release run is needed.

Clean rebuild
-------------

The clone was made beside the project's folder, so that the lock check had
the locked files to compare, with an empty build folder (a link to a new
folder under /var/cache) and an empty HOME. At commit 4df7de9 it ran::

  make signoff RELEASE=1 SIGNOFF_CORES=7

which synthesized both levels and the patched RTL, laid out the lane and the
top to GDS, built the ECO on the rebuilt top, and wrote the sign-off
parasitics, views and hand-off constraints. It then ran the lane's whole run,
the top's and the ECO's side by side, ``make checks`` and ``make
checks-mute``, in 2 hours 2 minutes::

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  FAIL  faults       5 of 13 items passed, 288 s
  SIGNOFF FAIL umnak_mod (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna
  ERROR faults       0 of 5 items passed, 9 s
  SIGNOFF FAIL umnak_mod_mute (not signed off): 32 passed; failed: faults; not applicable: antenna
  make signoff exit 2

The eight faults the top's run missed and the ECO's five all ended on the same
line, for instance::

  fail symbol_framing_unheld: ... fatal error: error writing to /tmp/...: No space left on device
  error mute_wrong_beam: the project could not be copied: [Errno 28] No space left on device

The faults check copies the project with its build folder for each fault,
and the two top runs side by side, with older build folders of the project on
the same disk, filled it (20 GB free at the time). The same faults were
caught at the lane (13 of 13) in this run, from the same bench. The old
folders were removed afterwards (95 GB free), but the top runs were not
repeated in this session.

The DEF of the lane, the top and the ECO and the lane's synthesized netlist
were byte for byte those of the main build on which ``runs/lane_power_2.rst``
and the recorded figures were made.

Lane
----

The lane's run passed 31 checks, among them rebuilt (the committed views
equal), goals (power_mw 26.43 against 33.0), faults (13 of 13) and record.
Its figures::

  power_mw 26.428, setup_slack_ns 0.038138 (func SS), hold_slack_ns 0.007086 (FF)
  setup_slack_shift_SS_ns 2.510554, clock_latency_ns 0.1714, clock_skew_ns 0.0258
  cell_area_um2 4395.65, utilisation_pct 52.52, ir_drop_pct 0.670
  lines_percent 99.85, branches_percent 98.47, mutants_percent 96.67, control 100

The one surviving mutant of the lane's draw toggles bit 2 of the pointer's
symbol-start candidate on the hold path (``lane_pointer.sv``, the ``step ==
5`` load). It is the mutant ``pointer_drop_hold2`` of release 1.0's draw, which
the equivalence checker proved equivalent from reset on the ungated pointer.
On the gated pointer (its unit now also reads the clock gate and the cell's
model) that proof from reset ended without an answer after 532 s, since the
gated registers have no reset. It is now decided by a miter of the unit and
its mutant with the gates' latches kept, proved by induction with the open
formal tools (``make mutant-miter-pointer_drop_hold2``, 9 s, see
``runs/mutant_proofs.rst``). The sign-off takes no outside proof, so it stays a
survivor there, within the bar, and is listed in the README.

Top and ECO
-----------

Apart from the faults, both runs passed every check: lock, rebuilt (views
equal), levels, record, goals (power 286.6 and 286.7 mW against 340, the
record's 286.45 and 286.49 within 2%), the ECO's frozen check (4 of 4) and its
goals (8 of 8), slack (top setup +12.6 ps at SS, hold +17.9 ps at FF; ECO
+8.5 and +16.9 ps), clocks, drc, lvs, ir, gatesim, coverage and mutants. The
mutant survivors are those of release 1.1's draw (``u_sequencer.count[12]``,
proved equivalent, and lane 2's phase row at step 0, undecided).

Own checks
----------

``make checks`` on the top (release run)::

  PASS flat_timing setup func ss: worst slack +8.9 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +8.5 ps, total 0.0 ps
  FAIL clock_tree insertion_delay SS: 597.4 ps at g_out[5].u_out_data.stage[1][12]$_DFF_P_/CLK against 595
  PASS clock_tree skew SS: 66.2 ps ... against 100
  PASS clock_tree skew FF: 54.0 ps ... against 100
  PASS cell_mix hold_buffers top: 6361 buffers, 494.4 of 5986.4 um2, 8.26% against 10%
  PASS cell_mix slvt top: 3755 of 44557 cells, 8.43% against 32%
  PASS ir_drop VDD: 1.780% (lane 0.670% + top 1.110%) against 3%
  PASS lef_compare umnak_lane: outline and 321 pins equal
  FAIL parasitics_agreement umnak_lane shift ss setup: package 2513.44 ps, sign-off 2510.55 ps, gap +2.88 ps
  FAIL parasitics_agreement umnak_lane shift ss hold: package 25.17 ps, sign-off 23.08 ps, gap +2.09 ps

and on the ECO (``make checks-mute``) flat setup +4.8 ps at SS, hold +8.5 ps
at FF, insertion delay 597.9 ps (FAIL), skew 65.5 and 54.0 ps, hold buffers
8.21%, SLVT 8.38%, IR 1.78% and 1.65%, the top's abstract equal to release
1.0's (633 pins). Every other own check passed, the scan flush through all
chains of both levels and the four-state control output check included.

The insertion delay: the lanes' registers stand at 532 to 578 ps at SS (mean
553) and the top's at 561 to 598 ps (mean 584). The top's region roots are
matched to the latest lane clock pin plus the mean of the lane view's latest
clock-tree table (191 ps with derate 201), which was fine while the lane's
tree was narrow; the gated lane's registers spread further below that table.
Commit 72576ec aims them at the midpoint of the earliest and latest tables
(181 ps with derate), and its build's own checks read 577.0 ps of insertion delay, 49.0 and 47.6 ps of skew at SS and FF, flat setup +25.0 ps and hold +8.5 ps (the ECO on it 578.9 ps, 49.5 and 48.9 ps).

The lane's shift-mode hand-off timing: the hand-off and project constraints
hold ``scan_en`` at 1 on the port, and OpenSTA passes no clock edge through a
clock gate whose test enable is held high, so the package's shift timing
leaves the gated flops out, while the sign-off times them. The functional
mode agrees to 0.01 ps at every corner. The shift constraints need to hold
the flops' scan enables instead; this is open.

Package
-------

``make handoff-mute`` was not run for release 1.2, since the release is not
signed off; the views it would package are committed under ``views/``.

CI
--

``.ci/run`` in a clean clone of commit 631b8c4 with an empty HOME ran every
test target up to ``eqcheck-lane``, which failed: the equivalence reference
did not read the kit's cell library, so the clock gate cell of the lane's RTL
was unknown. Commit 2e099fa gives the reference the sequential library; the
placed lane is then proved equivalent in 28 s, and the remaining targets
(``eqcheck-lane early test-checks check-xstate scan-placed-lane
test-lane-power-table check-lane-reset design-mute model-mute``) passed in
10.5 minutes on that commit, beside the release run. The first part took
19.5 minutes, also beside the release run.

Figures of the rebuilt top
--------------------------

Partial runs with ``--record`` on the top rebuilt at commit 72576ec renewed
its slack, area and wire figures in ``runs/signoff.csv`` (top setup +46.8 ps,
hold +21.6 ps; ECO +45.7 and +17.2 ps). Their power check counted the lanes
by their Liberty only (75.1 mW), since no passing whole lane run stood in the
build folder at the time, so the power rows keep the figures measured with the
lanes on commit 4df7de9's top (286.45 and 286.49 mW). The power of the rebuilt
top with its lanes is not yet measured.
