Framing recovery, relayout of the top and re-closure
====================================================

Cause
-----

Reading ``top_beam_track`` against the specification showed that one framing
error left a beam behind for good. The broken symbol was dropped and the
bank's word count went back to 0, so at the next symbol start the beam had no
complete symbol, missed, and counted one symbol to discard. The next whole
symbol, sent on time for the following start, was then discarded, and the
same happened at every later start while the source stayed just in time.
Headers had the same shape in ``top_slot_ctrl``.

Fix
---

A symbol or header dropped for framing now keeps its place in the sequence.
The grid bank holds it as a bad complete symbol that takes no storage
(``ready`` with ``ready_bad``), and its own start plays it as missing, with
no underrun flag and nothing counted to discard. If the bank already holds a
complete symbol when the next one breaks, the bad one waits behind it
(``bad_next``) and the beam's words wait until the next start. A broken header
leaves the inactive slot bank loaded but bad, so its slot is missed without a
swap and without the header-late flag, and the next header keeps its own
slot. The specification (Ingress, Missed symbols and Slot banks in the design
plan), the integration notes and the model follow the same rule, and the
model's self-checks gained a case for it. The lane is not touched.

The ``framing`` case no longer resends. It breaks the slot 0 header on word
30, beam 3's symbol 16 on word 150 just in time, beam 5's symbol 15 on word
200, and beams 2 and 6's symbol 16 while symbol 15 is still held (on word 150
behind the stall, and on word 40 inside the held words). On the RTL before the
fix the run fails::

  fail run/test=framing: BENCH FAIL, after: ERROR 185571.0 ns: lane 5: sample 16615 is 0x00000000, expected 0x00000008

and on the fixed RTL all twelve bench runs pass. Two planted faults, one for
symbols and one for headers, undo the rule and are caught by the same run.

Relayout
--------

``make final-top`` took the top from synthesis to GDS and views in about three
minutes on 4 threads. Synthesis gave 21,832 cells (21,753 before). The flow's
own slack, in ps (setup at SS, hold at FF, on the flow's parasitics):

=========================  =======  =====
Stage                      Setup    Hold
=========================  =======  =====
placed, ideal clocks       +9.2     -30.8
behind the trees           +38.3    +15.0
global route               -13.7    -5.3
global route, repaired     +34.3    +15.0
routed                     +32.1    +11.0
ECO, final                 +31.6    +22.2
=========================  =======  =====

Nothing new needed fixing. The top's whole run on this layout (6 cores,
``--record``, 60 minutes) passed every check but ``levels``, which needs the
lane's own run on the same RTL, and renewed the top's rows of
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 911 s
  PASS  ir           2 of 2 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 2610 s
  PASS  drc          3 of 3 items passed, 3618 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail umnak_lane: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF FAIL umnak_mod (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

That run counted no power for the lanes, since without a lane run of the same
RTL the levels check had no lane figures to take. Its power (75.0 mW) and IR
drop (1.10%) were those of the top alone, and ``--record`` wrote that power
into ``runs/signoff.csv``, which the release run then failed on (389.6 mW with
the eight lanes). The release run's figures stand in the table below, and the
recorded power was renewed from it. The closure runs of both levels on one
tree are the release run (``runs/release_1_0.rst``).

Figures
-------

The top's figures before (``runs/top_signoff_2.rst``) and after the change,
from its whole runs (after: the release run) and from ``make checks`` on the
same layouts (slack, skew and insertion delay in ps):

===================  =========  ========
Figure               Before     After
===================  =========  ========
Setup, func SS       +34.9      +24.3
Setup, shift SS      +271.7     +229.9
Hold, FF             +20.1      +14.2
IR drop              1.80%      1.79%
Cells, placed        44,336     44,024
Hold buffers         7.38%      7.93%
Skew, flat, SS       77.2       62.9
Skew, flat, FF       50.2       43.6
Insertion, flat, SS  561.2      539.6
===================  =========  ========

The worst setup path is now ``s_axis_tvalid`` into the skid buffer, and the
worst hold path runs from ``u_lane4/out_data[5]`` into the top's output stage.
The outline is unchanged, and the top's die area of 231,929.5 um2 meets the
goal of 231,930 um2.

Flat hold inside the lane
-------------------------

The lane's hold at FF reads the same flat as alone to within 0.01 ps, since
the top's tree is common to both ends of every path inside a lane, and the
lane's views are written correctly. See ``runs/lane_flat_hold.rst``.

Not checked
-----------

The header skip path (a header missed with none of its words, then dropped
whole) is no longer reached by any bench run: the old framing case reached it
only through the defect. Coverage still passes (99.7% of lines, 98.1% of
branches).
