Whole sign-off of both levels
=============================

Both levels were rebuilt from commit e9daade's files on a new build machine
(``make final-lane final-top``, the lane in about two minutes and the top in
about ten) and signed off whole. The lane's run, on 4 cores, took 55
minutes, and the top's, on 6 cores with ``--record``, 60 minutes, most of it
in drc. The top's run wrote its first row set into ``runs/signoff.csv``::

  PASS  crossings    7 of 7 items passed, 202 s
  PASS  slack        36 of 36 items passed, 506 s
  PASS  gatesim      22 of 22 items passed, 1480 s
  PASS  ir           2 of 2 items passed, 1574 s
  PASS  mutants      2 of 2 items passed, 2319 s
  PASS  drc          3 of 3 items passed, 3318 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS umnak_mod: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  SIGNOFF PASS umnak_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks (``make checks``) then ran on the same layouts and passed
every item. Each of them had first failed on its bad cases, as it should.

Clean checkout
--------------

``make signoff`` then ran in a fresh clone of commit 12d47ea with an empty
HOME, fast-forwarded during the run to 47b4c19, which changed only the run
records and the README. It rebuilt both levels from synthesis to GDS, ran both
whole sign-offs and ``make checks``, and took 2 hours 12 minutes with the
machine shared. Both levels read SIGNOFF PASS again, the top's record check
now comparing its figures with ``runs/signoff.csv``, and every own check gave
the figures below to the last digit. The lock check was N/A there, since a
clone outside the project's folder has no lock to compare::

  SIGNOFF PASS umnak_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS umnak_mod: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off timing
---------------

Slack is sign-off's, in ps, with extracted parasitics and 5% OCV. No
endpoint fails, so every TNS is 0.

==========  =============  ==============  =============  ==============
Corner      Lane setup     Lane hold       Top setup      Top hold
==========  =============  ==============  =============  ==============
func SS     +26.5          +23.6           +34.9          +46.4
func TT     +115.9         +13.1           +156.8         +32.0
func FF     +150.2         +7.0            +214.6         +20.1
shift SS    +2,497         +23.6           +271.7         +46.4
shift FF    +2,606         +7.0            +381.8         +20.1
==========  =============  ==============  =============  ==============

Own checks
----------

=====================================  =================  ============
Figure                                 Result             Limit
=====================================  =================  ============
Flat setup WNS, func SS / shift SS     +22.2 / +267.4 ps  0
Flat setup WNS, func FF / shift FF     +245.7 / +379.1    0
Flat hold WNS, SS / FF (both modes)    +23.8 / +6.9 ps    0
Flat TNS, every session                0                  0
Core insertion delay, SS               561.2 ps           595 ps
Skew, SS / FF                          77.2 / 50.2 ps     100 ps
Hold buffers, lane / top               1.77% / 7.38%      10%
SLVT cells, lane / top                 9.93% / 10.23%     32%
Lane utilization                       52.1%              50 to 53%
Channels                               12 um at most      12 um
IR drop, VDD (lane + top)              0.628 + 1.609%     3%
IR drop, VSS (lane + top)              0.435 + 1.796%     3%
Scan flush                             52 chains          all bits
Control outputs after reset            none unknown       none
=====================================  =================  ============

Sign-off's own figures for the top are 1.80% IR drop against 2%, a
clock latency of 521.7 ps and skew of 43.9 ps over its own registers, and
389.6 mW, of which 367.7 mW is in the lanes and SRAMs. The top's mutants
came to 93.3% of all and 95% of control mutants with the new tests, and
coverage to 99.7% of lines and 98.1% of branches.

What was not checked
--------------------

The SRAMs are the kit's abstract views with typical Liberty only, so their
timing, power and drop are estimates (sign-off notes this on slack and power).
The kit has no LVS deck and no antenna rules, so lvs traced metal and vias to
the cells' pins only. Flat hold inside a lane is 6.9 ps at FF, which leaves
little for the 4 to 6 ps that flat timing has been seen to lose against a
block's own run.
