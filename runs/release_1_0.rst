Release 1.0
===========

Release 1.0 is commit f8c9a60. Both levels were rebuilt from a clean clone
and signed off with the release bars, ``make checks`` passed on the same
layouts, and ``make handoff`` wrote the package.

Clean rebuild
-------------

The clone was made beside the project's folder, so that the lock check had
the locked files to compare, with an empty build folder (a link to a new
folder under /var/cache) and an empty HOME. At commit 623ce6b it ran::

  make signoff RELEASE=1 SIGNOFF_CORES=6

which synthesized both levels, laid them out to GDS with their ECOs, wrote
the views and hand-off constraints (about 7 minutes in all), and then ran both
whole sign-offs with ``--release`` and ``make checks``, in 1 hour 49 minutes.
The netlists, SPEF files and DEF of both levels were byte for byte those of
the main build on which the documents' tables were made (the skew schedule,
the hand-off constraint comparison and the insertion delays)::

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF FAIL umnak_mod (not signed off): 31 passed; failed: record; not applicable: frozen, antenna
          fail power_mw: 389.61, recorded as 74.987 (within 1.5)

The recorded power of the top came from a run that had no lane run of the
same RTL and so counted no power for the lanes (``runs/top_signoff_3.rst``).
``signoff run ... --only power --record`` on the release build renewed it,
which is the one change of commit f8c9a60 outside the documents. The same
clone was then brought to f8c9a60 and ran ``make signoff RELEASE=1
SIGNOFF_CORES=8`` again. Every stage's inputs were unchanged, so no stage was
redone, and both whole runs and ``make checks`` ran again on the same
layouts:

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS umnak_mod: 32 passed; not applicable: frozen, antenna
  make signoff exit 0 after 4593 s

Both runs passed lock, rebuilt (10 of 10 views equal at each level), goals
(3 of 3, the outline areas among them), faults (9 of 9) and record. The
lane's run took about 31 minutes and the top's about 56, most of it in drc.

Own checks
----------

Every own check passed in both runs, each first failing on its bad cases.
From the second run::

  PASS flat_timing setup func ss: worst slack +22.2 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +6.9 ps, total 0.0 ps
  PASS clock_tree insertion_delay SS: 539.6 ps at u_grid1.u_macro/clk against 595
  PASS cell_mix hold_buffers lane: 888 buffers, 76.5 of 4316.6 um2, 1.77% against 10%
  PASS cell_mix hold_buffers top: 6081 buffers, 470.9 of 5940.0 um2, 7.93% against 10%
  PASS ir_drop VDD: 2.237% (lane 0.628% + top 1.609%) against 3%
  PASS ir_drop VSS: 2.229% (lane 0.435% + top 1.794%) against 3%

Hand-off package
----------------

``make handoff`` in the same clone wrote 30 files (493 MB) and
``build/handoff/MANIFEST.tsv``, each row with the file's size, SHA-256, the
commit (f8c9a60) and the target that wrote it. Size in bytes and the first
16 digits of the SHA-256::

  umnak_lane/umnak_lane.lef               51317  86ed601491f9eadb  abstract-lane
  umnak_lane/umnak_lane_ss.lib           831514  5bb62b89662b6881  abstract-lane
  umnak_lane/umnak_lane_tt.lib           829779  f7599095fe7fc212  abstract-lane
  umnak_lane/umnak_lane_ff.lib           845320  1370b4645580797c  abstract-lane
  umnak_lane/umnak_lane.func.ss.sdc      154302  417ba101843f014f  handoff
  umnak_lane/umnak_lane.func.tt.sdc      146658  b1b8a910e46b8cb5  handoff
  umnak_lane/umnak_lane.func.ff.sdc      156213  f3915e435ce18fd2  handoff
  umnak_lane/umnak_lane.shift.ss.sdc     154624  ecdf47741601d2fb  handoff
  umnak_lane/umnak_lane.shift.tt.sdc     146980  acc9db7819471afc  handoff
  umnak_lane/umnak_lane.shift.ff.sdc     156535  1c244dcf4bc319b6  handoff
  umnak_mod/umnak_mod.lef                110212  a3384f27b7bcabb1  views-top
  umnak_mod/umnak_mod_ss.lib            1743946  ffb338e24e691a6d  views-top
  umnak_mod/umnak_mod_tt.lib            1743980  6514929589abc7a4  views-top
  umnak_mod/umnak_mod_ff.lib            1721320  eec645a0f78536cb  views-top
  umnak_mod/umnak_mod.func.ss.sdc        238325  85bc193ede718912  handoff
  umnak_mod/umnak_mod.func.tt.sdc        239934  da43d95f3dd7c8b1  handoff
  umnak_mod/umnak_mod.func.ff.sdc        238180  ac750cf9d1bce1f6  handoff
  umnak_mod/umnak_mod.shift.ss.sdc       278879  9a8f8cdb67236462  handoff
  umnak_mod/umnak_mod.shift.tt.sdc       278508  811b8fd59a5956fa  handoff
  umnak_mod/umnak_mod.shift.ff.sdc       276358  8588533dcf96b395  handoff
  umnak_lane/umnak_lane.gds            37549496  ecf431afa1277aed  final-lane
  umnak_lane/umnak_lane.v               3487046  2dad88e00c47c231  final-lane
  umnak_lane/umnak_lane_ss.spef        28323896  759c71ed91cd3211  final-lane
  umnak_lane/umnak_lane_tt.spef        28323896  759c71ed91cd3211  final-lane
  umnak_lane/umnak_lane_ff.spef        28323896  759c71ed91cd3211  final-lane
  umnak_mod/umnak_mod.gds             120627674  e987b539c5e07f7c  final-top
  umnak_mod/umnak_mod.v                 4936374  7bd7052f77c47075  final-top
  umnak_mod/umnak_mod_ss.spef          84066065  2a8eb6367f9ee037  final-top
  umnak_mod/umnak_mod_tt.spef          84066065  2a8eb6367f9ee037  final-top
  umnak_mod/umnak_mod_ff.spef          84066065  2a8eb6367f9ee037  final-top


Surviving mutants
-----------------

Three mutants survive in the release runs, none of them new. The drift run
now catches the fourth survivor of the earlier runs, bit 9 of lane 5's drop
offset (``runs/mutant_proofs.rst``).

==============================  ==========  ================================
Mutant                          Level       Result (``make mutant-proofs``)
==============================  ==========  ================================
``u_sequencer.count[12]``       top         proved equivalent from reset
inverted                                    on ``top_sequencer``
``pointer_drop[2]`` hold path   lane        proved equivalent from reset
inverted                                    on ``lane_pointer``
lane 2 ``phase_row`` at every   top         undecided: the unit differs
step                                        at the coefficient address,
                                            and no proof through the
                                            buffers and transform was made
==============================  ==========  ================================

Not checked
-----------

The hand-off package was read back only by OpenROAD and OpenSTA. CI's own run
(``.ci/run``) was not repeated in this clone; ``make test`` ran in another
clean clone of commit 57aca30, whose design files equal the release's, and
passed in 22 minutes with the mutant runs on 6 cores.
