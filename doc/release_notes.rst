Release notes
=============

Release 1.4
-----------

Release 1.4 (commit b544f2a) mends four defects of release 1.3's top RTL and
lays the top out again from synthesis. The lane's RTL and layout are release
1.3's. Its whole runs are in runs/top_repair_1_4.rst; it has no clean-clone
release run.

- A symbol start during a feed ends the feed: the engine stops its valid
  pipeline at the start, so no word of the cut feed reaches the lane after
  its ``sym_start``, and steps past the cut symbol, so every later symbol of
  every beam is fed from its own place in the grid bank (plan, Feed engines).
- Every handshake output stays low after a reset pulse of two cycles until
  the stretched reset ends: the gate is held by the raw port, the reset
  synchronizer's output and the stretched reset (plan, Resets).
- No register reads a raw reset port except its synchronizer. The AXI4-Lite
  slave takes an access whole and issues it on the next edge only if a
  ``core_clk`` synchronizer shows that ``axi_rst_n`` was high on the capture
  edge, so an access is taken whole or refused whole and nothing reaches the
  core domain that the port did not take (interface, Where requests meet).
  The crossing entry that let the raw ports into the slave, the skid buffer
  and the register block is gone.
- A reset of either side of an output FIFO raises its flush request before
  its Gray pointer steps back, and the write side steps back only once the
  read side shows the request or its acknowledge, in a reset as in a flush,
  so a converter reset sets no FIFO flag (plan, Output FIFOs).
- Each mend has a directed test in ``make test`` with a bad case
  (``make unit-top`` with ``unit-top-feed-restart-bad``, ``make unit-resets``
  with ``unit-resets-bad``).
- The specification states the port behaviour that readers had to guess
  (ingress delivery and framing, the stream source across a core reset,
  resets against accesses, the beam mute bound with phase wander, address
  and strobe rules), and the skew schedule is written from the layouts
  handed over.

Release 1.3
-----------

Release 1.3 (commit 2b14543) respins the block: it takes up release 1.1's ECO
into the RTL and the work that release 1.2 deferred. Its release run is in
runs/release_1_3.rst.

- The beam mute is part of the top's RTL, model and bench, with release
  1.1's function and release 1.2's bench, and its five planted faults are in
  the top's list. The ECO's flow, configuration, views and package have left
  the tree; releases 1.1 and 1.2 are rebuilt from their own commits.
- The top gates its clocks with 115 gates on the lane's ``clock_gate``
  wrapper (plan, Clock gating at the top): grid and slot banks, output FIFO
  words and pipelines, feed engines and column pipelines, the column
  grid-write pipelines, the ingress registers behind the head word and the
  configuration registers. 6,174 of the 7,767 flops and all ten SRAMs are
  gated. The skid buffer's words and the single-bit control flops stay free
  (design review Q1, Q2). Four planted faults cover the reviewed risks.
- The lane's coefficient table has the lane's 29th gate, open for the
  interpolator's reads and configuration access, with its planted fault
  ``coef_gate_no_config``. The lane keeps release 1.0's outline and 321 pins.
- Both levels carry spare cells, about 0.6% of their placed cells, in
  clusters with non-scan spare flops (plan, Spare cells; design review Q4),
  listed in ``runs/spare_cells_lane.tsv`` and ``runs/spare_cells_top.tsv``.
- The scan chains are stitched again by clock leaf after the tree at both
  levels, before hold repair. Hold buffers fell against release 1.2's own
  class table (runs/hold_buffers_1_3.rst; design review Q5).
- The top's clock trunk is drawn at 0.16 um on M6 and M7 with double
  spacing, since the kit allows no 0.064 um there (runs/clock_trunk.rst).
- The top's pins are placed from release 1.1's abstract, and ``make
  check-top-lef`` holds them with the outline (633 pins). The hand-off shift
  SDC holds the scan enable pins by one query (design review I2).
- The lane draws 24.14 mW at TT on the workload against 26.50 mW, and the
  block with its eight lanes 225.87 mW against 287.09 mW, within the goals of
  25.0 and 250 mW. The SRAM part of the saving rests on the kit's abstract
  SRAM model; without it the lane stands at 26.40 mW and the block at
  273.0 mW.
- Directed tests of the slot control's parameter reads and read clock gate
  (``make unit-slot-ctrl``) and of the top over a stand-in lane (``make
  unit-top``, brought up to the current top) are part of ``make test``, each
  with a bad case.

Release 1.2
-----------

Release 1.2 (commit d495d0f) recovers the lane's power by clock gating, as a
pin-compatible derivative of the lane, and rebuilds the top and the beam mute
ECO on the new lane.

- The lane has 28 clock gates, on the kit's ICG cell behind the project's
  ``clock_gate`` wrapper: one for each symbol buffer and for the twiddle
  table, and 24 on register groups that load in few cycles (plan, Clock
  gating). Every enable is the group's own load condition or SRAM request,
  ORed with the lane's reset, and the test enable is ``scan_en``, so shift
  clocks every flop and the chains are those of release 1.1. The function is
  unchanged: the locked bench passes all twelve runs, and the TAPS 8 build,
  on the new RTL and netlists.
- The lane draws 26.50 mW at TT on the workload against 39.33 mW, and the
  block with its eight lanes 287.09 mW against 389.61 mW (287.13 mW with the
  ECO). The SRAM part of the saving (7.87 mW a lane) rests on the kit's
  abstract SRAM model and is an estimate (runs/lane_power_2.rst).
- The lane's outline and all 321 pins are release 1.0's
  (``runs/lane_lef.txt``), and so are the top's. The lane's clock tree is
  about 30 ps later than release 1.1's, so the top's clock matching now aims
  its registers at the lanes' mean register rather than their latest. The
  insertion delay is 585.0 ps at SS against 595, and the skew 53.6 and 43.2 ps
  at SS and FF.
- Shift mode is constrained by the scan enable pin of every scan flop, not by
  the ``scan_en`` port, since OpenSTA passes no clock edge through a gate
  whose test enable is held high (integration notes, Scan;
  ``runs/shift_constraints.rst``). The hand-off shift SDC holds one case for
  each scan flop, and the lane's ``scan_en`` port has a buffer of its own.
- The top's GDS merge now reads only the LEFs it is given, the lane's abstract
  by its full path. The beam mute bound is now also tested with the FIFO
  three words above its start level (the ``drift`` run of the ECO's bench:
  6 or 7 samples, bound 7).

The package is ``make handoff-mute`` (Hand-off package, Release 1.2).

Release 1.1
-----------

Release 1.1 is commit facfdad. It hands over the lane as in release 1.0 and
the top after the beam mute ECO, with the hand-off findings below.

- MUTE at 0x0024 holds one bit per beam. A muted beam's converter port
  carries zero samples while ``dac_validN`` keeps the pattern it has
  unmuted, and a change takes effect at one sample boundary, at most 4
  samples after the write's response (plan, Beam mute). The lanes, the
  feed, the stream, the FIFO's fill and every flag run as before.
- The ECO is made on release 1.0's routed top (runs/eco_mute.rst). It adds
  411 cells (24 flops, the 256 word gates, the decode, the read back, three
  cells in the AXI4-Lite decode and 68 repair buffers), moves and removes no
  released cell, and reroutes 950 nets. The top's pins and outline are those
  of release 1.0 (``runs/eco_mute_lef.txt``), so a chip that has integrated
  release 1.0's abstract needs no new floorplan.
- The released RTL, bench and model stay as they are. The ECO's RTL, model
  and bench are patches in ``eco/mute/``, applied by make to a copy, and the
  ECO has its own sign-off configuration with the same limits, a frozen
  check against release 1.0's layout and four planted faults of its own.
- Setup at SS is +22.8 ps (func) against +24.3 ps, hold at FF +13.1 ps
  against +13.3 ps, hold buffers 7.88% of the top's cell area, insertion
  delay 569.5 ps at SS and skew 71.4 and 66.1 ps at SS and FF.

The package is ``make handoff-mute`` (Hand-off package, Release 1.1). The
lane's files are release 1.0's layout with the views and SPEF made on the
sign-off's parasitics.

After release 1.0: hand-off findings
------------------------------------

These changes follow a reading of release 1.0 as a receiving team would read
it. The RTL and the layouts of both levels are unchanged, so release 1.0's
GDS stands, and release 1.1 carries the changes.

- The hand-off SPEF and Liberty of both levels, flat timing, the skew tables
  and the lane hold tables read the sign-off's own extraction. Release 1.0's
  package came from the layout tool's extraction, which read the top up to
  20.1 ps kinder in setup (TT) and 8.9 ps kinder in hold (FF) than signed off.
  ``make check-parasitics-agreement`` now holds every level, mode and corner
  of the package to the sign-off within 1 ps (runs/extraction_agreement.rst).
  The top's sign-off reads the lane's view made on those parasitics, and its
  hold at FF reads +13.3 ps where release 1.0 signed off +14.2 ps.
- On the sign-off's parasitics the flat insertion delay is 568.1 ps at SS and
  the skew 71.3 and 63.6 ps at SS and FF, where release 1.0's documents gave
  539.6, 62.9 and 43.6 ps from the layout tool's extraction. Both limits hold.
  The top's clock trunk carries the double-width rule, but the router drew it
  at the default width.
- Each level has its own skew schedule. The lane's five memory clock pins are
  early, and the top's ten SRAM pins are held to the skew limit like its
  registers (``constraints/umnak_lane.skew_offsets.txt``,
  ``constraints/umnak_mod.skew_offsets.txt``).
- ``fifo_slip`` checks a converter clock stop sample by sample: exactly two
  samples from before the stop, the flush, which samples are skipped and the
  refill. R2's fix is partial for a stopped clock, and the design review says
  why.
- ``header_late`` also misses a slot with none of its header, whose header
  then arrives whole and is dropped, and a tenth planted fault breaks that
  skip.

Release 1.0
-----------

Release 1.0 is commit f8c9a60. It holds the RTL of both levels, the
testbench with its twelve runs and the reference model, the constraints of
both modes, the layout flows of the lane and the top from synthesis to GDS,
the sign-off configurations with nine planted faults, the own checks, and the
hand-off views (LEF, Liberty at SS, TT and FF, stand-alone constraints for
each mode and corner) committed under ``views/``. ``make signoff RELEASE=1``
rebuilds both levels from these files and signs them off, and ``make
handoff`` writes the package with its manifest (see the Hand-off package).

Changes since the signed-off layouts of the previous record
(``runs/top_signoff_2.rst``):

- A symbol or header dropped for framing keeps its place in the sequence and
  costs only its own symbol or slot (``runs/top_signoff_3.rst``). This is
  the one RTL change after the freeze, in the top's ingress only. The top was
  laid out again, and the lane is unchanged.
- The ``framing`` run covers the rule, and the new ``drift`` run catches a
  mutant of the lane's pointer that had survived.
- Nine planted faults, each caught by a bench run at both levels.
- Hand-off views and stand-alone constraints, compared with the rebuilt ones
  in every whole run.
- The skew schedule covers both levels, with hold buffers by path class.

Figures
-------

Figures of the release run (``runs/release_1_0.rst``), against the targets
of the requirements and the locked limits. Slack is sign-off's, in ps, with
extracted parasitics and 5% OCV, and every TNS is 0.

====================================  ==================  ================  ================
Figure                                Target              Lane              Top
====================================  ==================  ================  ================
Sample interval, cycles               9                   9                 9
Outline, um2                          18,173.1 / 231,930  18,173.1          231,929.5
Setup WNS, SS, func / shift           >= 0                +26.5 / +2,497    +24.3 / +229.9
Hold WNS, FF                          >= 0                +7.0              +14.2
Flat setup (SS) / hold (FF)           >= 0                +22.2 / +6.9
Insertion delay, flat, SS             595 ps                                539.6 ps
Skew, flat, SS / FF                   100 ps              14.7 (sign-off)   62.9 / 43.6 ps
Hold buffers, of cell area            < 10%               1.77%             7.93%
SLVT cells                            <= 32%              9.93%             8.87%
IR drop                               1% / 2% / 3% sum    0.63%             1.79%, sum 2.24%
Power, TT, workload                                       39.3 mW           389.6 mW
Coverage, lines / branches            90%                 99.9 / 98.8%      99.7 / 98.3%
Mutants, all / control                85% / 70%           96.7 / 100%       96.7 / 95%
Planted faults caught                 all                 9 of 9            9 of 9
DRC and router violations             0                   0                 0
====================================  ==================  ================  ================

The top's power counts each lane with the power of the lane's own run. The
hand-off constraints give the same WNS and TNS as the project's at every
corner and mode of both levels (``runs/handoff_constraints.rst``).


Known weaknesses and open items
-------------------------------

- The header skip path (a slot missed with none of its header's words, whose
  header then arrives and is dropped whole) is reached by no bench run since
  the framing fix: the old framing case reached it only through the defect.
  Coverage passes without it (99.7% of lines, 98.1% of branches at the top).
- Lane 2's phase row at step 0, a surviving mutant of the top's draw, is
  undecided: a proof from reset needs the symbol buffers, the transform and
  the feed, far beyond a unit proof. The two other survivors are proved
  equivalent from reset on their own units (``runs/mutant_proofs.rst``), and the
  sign-off still counts them as survivors, since it takes no outside proof.
- The raw reset gating of the handshake flops is listed as a crossing of
  scheme ``other`` in ``signoff/umnak_mod.toml``. The crossings check takes it on
  its reason and does not verify it. The bench does: without the gating of
  ``s_axis_tready`` the reset_core run fails, and without that of the AXI4-Lite
  handshakes reset_axi fails (planted faults in ``tests/faults/``).
- The planted fault of an overflow without a flush is caught by a lag of 4
  samples against a limit of 3 in the fifo_slip run, a thin margin. A bank
  swap at a missed slot with nothing loaded shows at no output and has no
  planted fault.
- After a 1 us converter clock stop, two in-order samples from before the
  stop come out before the flush (integration notes, Converter ports).
- Flat timing and the hand-off package read the flow's SPEF, which gives the
  top's M6 and M7 clock trunk less delay than the sign-off's extraction. The
  top's setup at SS reads +31.7 ps there against +24.3 ps at sign-off, and on
  the earlier layout the paths out of the lanes read +34.5 ps of hold flat
  against +26.1 ps at sign-off, so the top's sign-off is the binding check on
  the top's side. Inside a lane flat hold equals the lane alone to 0.01 ps
  (``runs/lane_flat_hold.rst``).
- The lanes' clock pins are uneven after routing: ``u_lane1`` and ``u_lane5``
  arrive up to 24 ps after the others at SS, and the lanes' registers stand
  19 to 44 ps ahead of the top's. This is inside the 100 ps skew limit. The
  top's SRAM clock pins are not scheduled early; they fall under the early
  class of ``constraints/skew_offsets.txt`` only by its pattern.
- SRAM timing, power and IR rest on typical-only abstract views. The kit has
  no LVS deck and no antenna rules. The SS and FF SPEF files are equal, since
  the kit has one set of extraction rules.
- The layout tool's databases can't be read by the installed OpenROAD
  (schema 0.139 against 0.129), so the hand-off and timing scripts read DEF.

