Release 1.3
===========

Release 1.3 is commit 2b14543. It respins the block: the beam mute is in the
top's RTL, the top gates its clocks, the lane gates its coefficient table,
both levels carry spare cells, the scan chains are stitched by clock leaf
after the tree, and the top's clock trunk is drawn at its width rule. Both
levels were rebuilt from a clean clone and signed off with the release bars,
``make checks`` passed on the same layouts, and ``make handoff`` wrote the
release 1.3 package.

Clean rebuild
-------------

The clone was made beside the project's folder, so that the lock check had
the locked files to compare, with an empty build folder (a link to a new
folder under /var/cache) and an empty HOME. The disk had 112 GB
free when the clone started. At commit 2b14543 it ran::

  make signoff RELEASE=1 SIGNOFF_CORES=12

which synthesized both levels, laid out the lane and the top to GDS, and
wrote the sign-off parasitics, views and hand-off constraints in
7 minutes. It then ran the lane's whole run, the top's and ``make
checks``, one after the other, in 1 hour 40 minutes (the lane's 40 minutes, the top's 51, the checks 9) in all::

  free disk at the start of the whole runs: 110 GB
  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS umnak_mod: 32 passed; not applicable: frozen, antenna
  make signoff exit 0

Sampled every 20 s, the disk's use peaked 39 GB above the start
of the clone.

The layouts are those on which ``runs/signoff.csv`` was recorded: the lane's
whole run and a run of the top's figure-giving checks with ``--record`` on a
build of the same sources (commit 56e75ab, whose tree differs from 2b14543
only in that file) read the same figures, and the release run's record check
compared them within 2%.

Lane
----

The lane's run passed every check, among them rebuilt (the committed views
equal), goals (power 24.14 mW against 25.0), faults (15 of 15, the
coefficient gate's ``coef_gate_no_config`` among them) and record.

===================================  =================  =================
Figure                               Release 1.3        Release 1.2
===================================  =================  =================
Setup WNS, SS, func / shift          +22.3 / +1,687.8   +19.4 / +1,747.5
Hold WNS, FF, func / shift           +5.1 / +5.1        +7.0 / +7.0
Setup WNS, FF, func / shift          +142.9 / +2,170.6
Clock insertion / skew, SS           172.5 / 24.7  170.4 / 31.9
Power, TT workload                   24.14 mW           26.50 mW
Cell area                            4,347.0 um2        4,421.6 um2
Utilization                          52.2%              52.7%
Hold buffers                         838, 1.75%         2,153, 4.02%
SLVT cells                           10.03%             10.30%
Spare gates                          168 and 42 ties    none
Planted faults caught                15 of 15           14 of 14
Coverage, lines / branches           99.85 / 98.47%         99.85 / 98.47%
Mutants, all / control               96.67 / 100%         96.67 / 100%
===================================  =================  =================

Slacks are in ps. The lane's one surviving mutant is still
``pointer_drop_hold2``, proved equal outside the sign-off by its miter
(``runs/mutant_proofs.rst``).

Top
---

The top's run passed every check, levels among them (the lane's run of this
clone covers the top's RTL, since the lane's bench is the top's), goals
(block power 225.87 mW against 250), faults (23 of 23) and record.

===================================  =================  =================
Figure                               Release 1.3        Release 1.2
===================================  =================  =================
Setup WNS, SS, func / shift          +21.9 / +264.9     +53.1 / +251.5
Hold WNS, FF, func / shift           +21.3 / +21.3      +21.7 / +21.7
Flat setup SS, func / shift          +7.8 / +264.9      +14.1 / +251.5
Flat hold FF, func / shift           +7.4 / +7.4        +8.2 / +8.2
Scan inputs timed flat               50,855 of 50,855   50,831 of 50,831
Insertion delay, SS (limit 595)      566.8 ps           585.0 ps
Skew, SS / FF (limit 100)            40.0 / 52.9 ps     53.6 / 43.2 ps
Block power, TT workload             225.87 mW          287.09 mW
Hold buffers                         5,554, 7.15%       5,930, 7.68%
Scan input hold buffers              1.32%              3.95%
SLVT cells                           11.37%             10.61%
Spare gates                          272 and 68 ties    none
Planted faults caught                23 of 23           13 of 13
Mutants, all / control               93.33 / 95.0%      96.7 / 95.0%
IR drop, sum of levels, VDD / VSS    1.26 / 1.36%               1.68 / 1.65%
===================================  =================  =================

The top's planted faults are release 1.2's 13, the five beam mute faults,
the four top gating faults (``control_gate_no_reset``,
``grid_write_gate_no_south``, ``fifo_word_gate_wrong_word`` and
``slot_gate_no_header_write``) and the lane's coefficient gate fault. The
draw's survivors are the slot control's read gate with ``prm_strobe``
inverted in its enable (draw 0), bit 12 of the sequencer's count (draw 13)
and lane 2's phase row at step 0 (control draw 111).

Own checks
----------

Every own check passed, each first failing on its bad cases. From the run::

  PASS flat_timing setup func ss: worst slack +7.8 ps, total 0.0 ps
  PASS flat_timing hold func ff: worst slack +7.4 ps, total 0.0 ps
  PASS flat_timing setup shift ss: worst slack +264.9 ps, total 0.0 ps
  PASS flat_timing hold shift ff: worst slack +7.4 ps, total 0.0 ps
  PASS flat_timing endpoints shift ss: 0 of 50855 scan inputs untimed
  PASS clock_tree insertion_delay SS: 566.8 ps at g_out[0].u_fifo.u_read_ptr_sync.stage1[0]$_DFF_P_/CLK against 595
  PASS clock_tree skew SS: 40.0 ps ... against 100
  PASS clock_tree skew FF: 52.9 ps ... against 100
  PASS cell_mix hold_buffers lane: 838 buffers, 75.9 of 4347.0 um2, 1.75% against 10%
  PASS cell_mix slvt lane: 2770 of 27626 cells, 10.03% against 32%
  PASS cell_mix hold_buffers top: 5554 buffers, 442.8 of 6194.4 um2, 7.15% against 10%
  PASS cell_mix slvt top: 5181 of 45560 cells, 11.37% against 32%
  PASS utilization lane: 52.2% (cells 4347, taps 69, macros 4926 over 17881 um2 of core) against 50 to 53%
  PASS ir_drop VDD: 1.262% (lane 0.276% + top 0.985%) against 3%
  PASS ir_drop VSS: 1.360% (lane 0.260% + top 1.099%) against 3%
  PASS parasitics_agreement umnak_mod shift ss setup: package 264.85 ps, sign-off 264.85 ps, gap -0.00 ps
  PASS parasitics_agreement umnak_mod func ff hold: package 21.32 ps, sign-off 21.32 ps, gap +0.00 ps
  PASS lef_compare umnak_lane: outline and 321 pins equal
  PASS lef_compare umnak_mod: outline and 633 pins equal
  PASS spare_cells lane: 168 spare gates and 42 ties, 0.61% of 27626 placed cells
  PASS spare_cells top: 272 spare gates and 68 ties, 0.60% of 45560 placed cells
  PASS hold_classes lane: hold buffers 1.75% of cell area, below 4.02%
  PASS hold_classes top: hold buffers 7.15% of cell area, below 7.68%
  PASS hold_classes top scan: scan input class 1.32% of cell area, limit 1.98% (0.5 of 3.95%)

Every agreement session of both levels, modes and corners read a gap of
0.00 ps, and the scan flush through every chain of both levels and the
four-state control output check passed. The top's IR drop is higher than the
candidate's (0.51% VDD) because the top's power now counts the lanes, whose
current the top's grid carries.

Hold buffers by class
---------------------

``make hold-classes`` (part of ``make checks``) wrote this table in the
release clone, against release 1.2's baseline (``runs/hold_baseline_1_2``);
shares are of each level's cell area, lanes and memories apart:

=====  ==============  ==============  =================  ================  =============  ================  ===============
Level  Class           Buffers before  Area before (um2)  Share before (%)  Buffers after  Area after (um2)  Share after (%)
=====  ==============  ==============  =================  ================  =============  ================  ===============
Lane   Flop data pins  552             51.1               1.15              590            55.4              1.27
Lane   Scan inputs     1,117           85.8               1.94              13             1.1               0.03
Lane   Memory inputs   186             14.9               0.34              80             5.9               0.14
Lane   Output ports    0               0.0                0.00              0              0.0               0.00
Lane   Others          298             25.9               0.59              155            13.4              0.31
Lane   All             2,153           177.7              4.02              838            75.9              1.75
Top    Flop data pins  2,001           159.6              2.67              2,685          214.4             3.46
Top    Scan inputs     3,159           235.9              3.95              1,101          81.8              1.32
Top    Memory inputs   306             24.6               0.41              761            62.5              1.01
Top    Lane inputs     0               0.0                0.00              202            16.1              0.26
Top    Output ports    0               0.0                0.00              0              0.0               0.00
Top    Others          464             38.5               0.65              805            68.0              1.10
Top    All             5,930           458.5              7.68              5,554          442.8             7.15
=====  ==============  ==============  =================  ================  =============  ================  ===============

The chains by clock leaf take the scan input class from 1,117 to 13 buffers
in the lane and from 3,159 to 1,101 at the top. The top's other classes
grew by 1,482 buffers. The top now gates its clocks, so its SRAMs and
register groups hang on branches of their own behind the gates, and we take
the growth to come from hold paths between those branches. That was not
traced path by path.

Power
-----

The sign-off counts the block with its lanes, each at its own run's
24.14 mW. ``make block-power-table`` splits the top's run by kind. At the
release commit it refused the run: it put the gated branches' root and pad
buffers (1.77 mW) under other logic, where the sign-off's clock group has
them, and its cross-check against the run's groups failed. With that fixed
(commit 1a7d794) it read the release clone's runs as below, top other logic
being hold, repair and port buffers and the rest of the logic:

===========================  ============  ============
Part                         1.3 (mW)      1.2 (mW)
===========================  ============  ============
Eight lanes                  193.09        212.0
Top SRAMs, Liberty           2.07          31.1
Top SRAMs, fixed estimate    22.00         22.0
Top clock tree and gates     5.12          6.03
Top registers                2.13          9.95
Top other logic              1.46          6.05
Block                        225.87        287.09
===========================  ============  ============

The release 1.2 column is its record's split (``runs/lane_power_2.rst``,
``runs/respin_1_3.rst``). Of the saving, the SRAM part rests on the kit's
abstract SRAM model: 29.0 mW at the top's SRAMs and 2.26 mW in each lane's
coefficient table. Without it the lane stands at 26.40 mW (goal 25.0) and
the block at 273.0 mW (goal 250).

Package
-------

``make handoff`` in the release clone, after the run, wrote the release 1.3
package in 5 s (30 files in ``build/handoff``, listed in its
``MANIFEST.tsv`` with their size, sha256 and commit 2b14543), for instance::

  umnak_lane/umnak_lane.lef        51317      86ed6014...  2b14543  abstract-lane  flow/lane_abstract.tcl
  umnak_mod/umnak_mod_ff.lib       1700362    9cc1bd2b...  2b14543  signoff-views  scripts/timing_view.tcl
  umnak_mod/umnak_mod.gds          126060674  bb19beae...  2b14543  final-top      flow/top_gds.py

The shift SDC of the package holds the scan enable pins by one query (986
lines in the lane's, 2,031 in the top's, against 5,386 and 7,743 set_case_analysis
lines alone in release 1.2's).

CI
--

``.ci/run`` was timed in clean clones with an empty HOME and nothing else
running on the machine. On commit df95065, where ``make test`` ran its
targets one after the other, it passed in 1,517 s: the bench and coverage
runs of both levels 8 minutes, the top's mutant run 12.7 (its last minutes
are single-threaded proofs of the survivors), and the rest 6.5. Commit
5fdd943 runs the simulation runs beside the rest, and it passed in 1,141 s
(``make test took 1141 s``). The commits after it change documents only.

Left open
---------

- The goals on power are met only with the abstract SRAM model's saving
  (above).
- The top's clock trunk is drawn at 0.16 um, the first width the kit allows
  above double, not at double width (``runs/clock_trunk.rst``).
- The sign-off counts three surviving mutants at the top and one in the lane.
  Outside it, the slot control's read gate mutant is caught by ``make
  unit-slot-ctrl``, the sequencer's count bit 12 and the lane's held pointer
  are proved equivalent, and lane 2's phase row is undecided
  (``runs/mutant_proofs.rst``).
- The restitch's fixed values and the spare flops' floorplan exception have
  no committed bad case; the other open items are in the README.
