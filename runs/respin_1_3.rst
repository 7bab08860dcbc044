Release 1.3 candidate: whole runs
=================================

The respin's lane and top were built from their scripts in one build folder
and judged by whole sign-off runs and ``make checks``. This is a candidate
record, not a release run. The release run is in ``runs/release_1_3.rst``; it
gave the same layouts and slacks, and counts the block's power and the top's
IR drop with the lanes, which this record's top run could not.

Builds and runs
---------------

The lane (coefficient table gate, spare cells, chains by clock leaf) was laid
out at commit 3929713 and has not changed since. Its whole run, at ``-j 6``
with ``--record``, read::

  SIGNOFF PASS umnak_lane: 30 passed; not applicable: frozen, antenna, levels, record

and wrote the lane's rows of ``runs/signoff.csv``. It caught 15 of 15
planted faults, and its goals check read 24.14 mW against 25.0.

The top's first whole run, on the gated top of that build, stopped at the
``rtl`` check: the sign-off's RTL reader made each FIFO's storage one memory
with eight write clocks, which it can't map (``$mem_v2``). Commit afb96a5
makes each word a register of its own; the top was laid out again from
synthesis, and ``--only rtl,crossings`` then passed. The top's second whole
run, at ``-j 13`` with ``--record``, passed every check but one::

  PASS  faults       23 of 23 items passed
  FAIL  levels       0 of 1 items passed
        fail umnak_lane: no run of its own has judged this GDS
  SIGNOFF FAIL umnak_mod (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, record

Two things stood between the lane's run and the top's. The lane's GDS had
been merged again in the new folder, with new timestamps, because its rule
went by dates and a fresh checkout dated ``flow/lane_gds.py`` after the
layout (fixed in a9fa333: the lane's GDS and views and the top's views now
follow content stamps). With the judged GDS put back, ``--only levels`` read
that the lane's run had changed inputs: the lane's bench is the top's bench,
so its run covers ``rtl/top/top_out_fifo.sv`` too, which afb96a5 changed.
The lane's whole run must therefore be made again before the top's passes
``levels``. Without it the top's power check counted the top alone
(32.79 mW) and did not add the lanes, so the top's rows of
``runs/signoff.csv`` were left at release 1.2's and are rewritten by the next
whole run.

Figures
-------

Sign-off figures are from the two whole runs above, the own checks from
``make checks`` targets on the same build (afb96a5's top, 3929713's lane).

========================================  ====================  ==================
Figure                                    Release 1.3 cand.     Release 1.2
========================================  ====================  ==================
Lane power, TT workload                   24.14 mW              26.50 mW
Lane setup SS, func / shift               +22.3 / +1,687.8      +19.4 / +1,747.5
Lane hold FF, both modes                  +5.1 ps               +7.0 ps
Lane skew (alone, SS)                     24.7 ps               31.9 ps
Lane utilization                          52.2%                 52.7%
Top setup SS, func / shift                +21.9 / +264.8 ps     +53.1 / +251.5 ps
Top hold FF, both modes                   +21.3 ps              +21.7 ps
Flat setup SS, func / shift               +7.8 / +264.9 ps      +14.1 / +251.5 ps
Flat hold FF, func / shift                +7.4 / +7.4 ps        +8.2 / +8.2 ps
Insertion delay, SS (limit 595)           566.8 ps              585.0 ps
Skew SS / FF (limit 100)                  40.0 / 52.9 ps        53.6 / 43.2 ps
Hold buffers, lane / top                  1.75% / 7.15%         4.02% / 7.68%
Top scan input hold buffers               1.32%                 3.95%
SLVT, lane / top                          10.03% / 11.37%       10.30% / 10.61%
Spare gates, lane / top                   0.61% / 0.60%         none
Faults caught, lane / top                 15 of 15 / 23 of 23   14 of 14 / 13
Mutants, top, all / control               93.3% / 95.0%         96.7% / 95.0%
IR drop, sum VDD / VSS                    0.79% / 0.80%         1.68% / 1.65%
Package against sign-off                  0.00 ps               0.00 ps
========================================  ====================  ==================

The faults row counts the top's 23 faults (release 1.2's 13, the five
mute faults, the four top gating faults and the lane's coefficient gate
fault). The top's mutants keep three survivors of the new draw: the slot
control's read gate with ``prm_strobe`` inverted in its enable, bit 12 of
the sequencer's count inverted, and lane 2's phase row from earlier draws.

Power
-----

The top's power check counted the top alone, so the block's figure below
adds the lanes at their own run's 24.14 mW, as the sign-off does when the
lane's run covers the top's inputs. It is an estimate until the next whole
runs.

===========================  ===================  ===================
Part                         1.3 cand. (mW)       Release 1.2 (mW)
===========================  ===================  ===================
Eight lanes                  193.1 (8 x 24.14)    212.0 (8 x 26.50)
Top SRAMs, Liberty           2.07                 31.1
Top SRAMs, fixed estimate    22.0                 22.0
Top clock tree               5.12                 6.03
Top registers                2.13                 9.95
Top other logic              1.47                 6.05
Block                        225.9                287.09
===========================  ===================  ===================

Of the saving, the SRAM part rests on the kit's abstract SRAM model: 29.0 mW
at the top's SRAMs and 2.26 mW in each lane's coefficient table (3.14 against
0.88 mW). Without it the lane stands at 26.40 mW (goal 25.0) and the block at
273.0 mW (goal 250). ``make block-power-table`` prints a run's split by kind
and unit; it refuses this run, whose total leaves out the lanes.

Not run
-------

No release run, no clean-clone rebuild, and no whole run of the lane after
afb96a5. ``make handoff`` was not run into a package. CI was timed alone on
the final commit (README, Running).
