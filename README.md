# Umnak-MOD

Umnak-MOD is the eight-beam precompensated OFDM downlink modulator of a
regenerative satellite payload, in ASAP7 at 1105.92 MHz. A 128-bit
AXI4-Stream brings each beam's 792 subcarriers and a slot header of Doppler
offset, delay, delay rate and rate change. The top level, `umnak_mod`, stores
them in 8 grid banks and 2 slot banks and feeds eight hardened lanes,
`umnak_lane`, each with a 1,024-point inverse transform on one butterfly, a
12-tap 64-phase interpolator whose pointer follows the delay, and a CORDIC
Doppler rotator. Each lane delivers a sample every 9 core cycles
(122.88 Msps) through an asynchronous FIFO to its converter port.

![Routed top](doc/top_routed.png)

*The routed top, with clock gates in magenta and spare clusters in white frames
(`make doc-picture-top-routed` at commit edaabdc).*

The specification is `doc/plan.rst` with `doc/interface.rst`,
`doc/physical.rst`, `doc/skew_schedule.rst`, `doc/integration.rst`,
`doc/handoff.rst`, `doc/checks.rst` and `doc/design_review.rst`, and the
release notes are `doc/release_notes.rst`. The RTL was
frozen with the outline (lane 119.340 x 152.280 um, die 681.072 x
340.536 um), and the locked limits hold both areas as goals. One change came
after the freeze: a symbol or header dropped for framing now keeps its place
in the sequence, so one framing error costs only the symbol or slot that it
hit (`runs/top_signoff_3.rst`).

**Status: release 1.4 is signed off by whole runs in one build folder.** It
mends four defects of release 1.3's top RTL (a symbol start during a feed,
the handshake gate after a two-cycle reset pulse, an AXI reset across a
write, and the order of an output FIFO's reset) and lays the top out again
from synthesis; the lane's RTL and layout are release 1.3's. The lane's whole
run read SIGNOFF PASS (31 passed) and the top's SIGNOFF PASS (32 passed), and
every check of `make checks` passed (`runs/top_repair_1_4.rst`). Release 1.4
has no clean-clone `make signoff RELEASE=1` run yet; release 1.3 (commit
2b14543) was the last to have one. The figures below are from the whole
runs.

Releases, each rebuilt from its own commit by `make signoff RELEASE=1`:

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | f8c9a60 | lane and top | `runs/release_1_0.rst` |
| 1.1 | facfdad | release 1.0's lane, and the beam mute ECO on release 1.0's top | `runs/release_1_1.rst` |
| 1.2 | d495d0f | the gated lane, the top and the ECO rebuilt on it | `runs/release_1_2.rst` |
| 1.3 | 2b14543 | the respin: mute in the RTL, top clock gating, spares, chains by clock leaf | `runs/release_1_3.rst` |
| 1.4 | b544f2a | four top RTL repairs, the top laid out again, release 1.3's lane; whole runs, no release run | `runs/top_repair_1_4.rst` |

An earlier release is rebuilt from its own commit, not from a later one.
Release 1.2 changed the lane's RTL and layout scripts, release 1.3 the
top's RTL and both levels' scripts and removed the ECO's flow
(`eco/mute/`, `signoff/umnak_mod_mute.toml`), and release 1.4 the top's RTL
and its ECO stage's setup margin, so this tree gives none of the earlier
tops, and `make handoff-mute` exists only in the commits of releases 1.1 and
1.2 (facfdad, d495d0f). Release 1.4 was laid out in one new run, with no ECO
on release 1.3's routed top.

## Targets against results

Figures of release 1.4 are from its whole runs and `make checks` on commit
b544f2a's build (`runs/top_repair_1_4.rst`), release 1.3's in
parentheses from its release run (`runs/release_1_3.rst`). The lane is
release 1.3's, and its whole run gave the same figures again. "Sign-off"
means the whole runs; the other names are make targets of `make checks`.

| Target | Limit | Lane 1.4 = 1.3 | Top 1.4 (1.3) | Run |
|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | bench workload (12 taps); 9 at 8 taps (`tb/run_taps8.sh`) |
| Transform | 9,864 cycles | 5,515 | | bench workload |
| Outline and pins | release 1.0's lane, release 1.1's top | equal, 321 pins | equal, 633 pins | check-lane-lef, check-top-lef |
| Power, TT workload (goal) | lane 25.0, block 250 mW | 24.14 mW | 226.09 (225.87) mW | sign-off (power, goals), each lane at its own run's figure |
| Setup WNS, SS, func / shift | >= 0 | +22.3 / +1,687.8 ps | +6.4 / +275.6 (+21.9 / +264.9) ps | sign-off |
| Hold WNS, FF | >= 0 | +5.1 ps | +21.6 (+21.3) ps | sign-off |
| Flat timing, setup SS / hold FF, func | >= 0 | | +7.8 / +7.4 (+7.8 / +7.4) ps | check-flat-timing |
| Flat timing, setup SS / hold FF, shift | >= 0, every scan input timed | | +275.6 / +7.4 ps, 50,857 timed | check-flat-timing |
| Core insertion delay, SS | 595 ps | | 577.2 (566.8) ps | check-clock-tree |
| Skew, SS / FF | 100 ps | 24.7 ps, lane alone | 57.4 / 57.5 (40.0 / 52.9) ps | sign-off (lane), check-clock-tree |
| Hand-off timing against sign-off | within 1 ps | 0.00 ps, both modes, every corner | 0.00 ps | check-parasitics-agreement |
| Hold buffers (goal: below 1.2) | < 10% of cell area | 1.75% | 7.53% (7.15%), scan inputs 1.27% (1.32%) | check-cell-mix, hold-classes |
| SLVT cells | <= 32% | 10.03% | 11.63% (11.37%) | check-cell-mix |
| Spare gates | >= 0.5% of placed cells | 0.61% | 0.59% (0.60%) | check-spares-lane, check-spares-top |
| Lane utilization | 52% | 52.2% | | sign-off, check-utilization |
| Channels | <= 12 um | | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.28% | sum 1.26% VDD, 1.36% VSS (same) | sign-off, check-ir-drop |
| Cells | about 26,000 / 15,000 | 25,189 synthesized | 22,516 (22,427) synthesized | sign-off |
| Coverage lines / branches | 90% | 99.9 / 98.5% | 99.8 / 98.2% (99.9 / 98.5%) | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | 93.3 / 95.0%, 3 survivors (same) | sign-off |
| Planted faults caught | all | 15 of 15 | 23 of 23 | sign-off (faults) |
| Levels (lane run covers the top's inputs) | PASS | | PASS | sign-off (levels) |
| Committed views equal rebuilt | 1% / 0.5 ps | equal | equal | sign-off (rebuilt) |
| DRC, router violations | 0 | 0 | 0 | sign-off |

SRAM figures rest on the kit's abstract SRAMs with typical-only Liberty
(10% derate) and are estimates; so does the SRAM part of the power saving.
The kit has no LVS deck and no antenna rules, so LVS traced metal and vias to
the cells' pins only.

## Beam mute

MUTE (0x0024, one bit per beam) zeroes a beam's converter samples while
`dac_validN` keeps its pattern. A change takes effect at one sample boundary,
at most 4 samples after the write's response with the FIFO at its start level
and at most 8 when phase wander has raised the FIFO above it (design plan,
Beam mute). It came with release 1.1 as an
ECO on release 1.0's routed top (`runs/eco_mute.rst`) and is part of the
top's RTL, model and bench since release 1.3, with release 1.1's function.
Its five planted faults are in the top's list, and the top's pins and outline
equal release 1.1's (`make check-top-lef`, `runs/top_lef.txt`).

## Open items and known weaknesses

- The top's mutant draw of the gated RTL leaves three survivors, which the
  sign-off still counts. The slot control's read gate with `prm_strobe`
  inverted in its enable passes the bench, which reads parameters only on
  their strobes: the directed test of the slot control (`make
  unit-slot-ctrl`, in `make test`) catches it by the read clock's edges
  while the read sequence is idle and the beam registers left nonzero
  (`make unit-slot-ctrl-mutant`, `runs/mutant_proofs.rst`). Bit 12 of the
  sequencer's count inverted is release 1.1's `sequencer_count12`, proved
  equivalent from reset on the current RTL again (`make
  mutant-proof-sequencer_count12`, 9 s). Lane 2's phase row is below.
- The SRAM part of every power saving rests on the kit's abstract SRAM model,
  which charges the clock pin on every edge it sees, and is an estimate. The
  goals are met only on that model: without the SRAM part of release 1.3's
  savings the lane stands at 26.40 mW (goal 25.0) and the block at 273.0 mW
  (goal 250); `runs/release_1_3.rst` gives both.
- The chains by clock leaf took the top's scan input hold buffers from
  release 1.2's 3,159 to 1,069 in release 1.4, but its other hold buffer
  classes hold 4,844 buffers against release 1.2's 2,771 (flop data pins,
  memory and lane inputs, others), which we take to come from hold paths
  between the gated branches. It was not traced path by path (`make
  hold-classes`; `runs/release_1_3.rst`, Hold buffers by class).
- The top's setup margin at SS is +6.4 ps, against +21.9 ps in release 1.3.
  Its worst path runs from `s_axis_tvalid` into the skid buffer's word
  register through five hold buffers, and the ECO stage repairs setup to a
  15 ps margin on the layout tool's extraction, which read that path 9.6 ps
  kinder than the sign-off (`runs/top_repair_1_4.rst`).
- The shift constraints hold the scan enable pin of every scan flop rather
  than the `scan_en` port, since OpenSTA passes no clock edge through a clock
  gate whose test enable is held high (`runs/shift_constraints.rst`). The
  hand-off shift SDC holds them by one query on the scan flops' `SE` pins,
  and a receiving team must time shift mode from it, or hold the flops'
  enables likewise, not the port.
- The top's clock trunk is drawn at 0.16 um on M6 and M7, five times the
  default width, not at double width: the kit's width table for those layers
  has no 0.064 um, and the router drew such a rule at the default width
  (every segment TAPER in the DEF). `make trunk-rule-case` shows both widths
  on one net (`tests/cases/trunk_rule`, `runs/clock_trunk.rst`). The tap
  matching still prices the trunk at the plain width, so the lanes of
  columns 0 and 1 reach their clock pins about 20 ps after those of column 3.
- The top's scan chains are stitched again by clock leaf with two fixed
  values taken from one build (the quarter of flops with the shortest
  clock-to-output delay hop about 6 um within their leaf,
  `flow/scan_restitch.tcl`). The restitch stops on its own consistency
  checks, but it has no committed bad case.
- The spare clusters stand at fixed places of the frozen outline
  (`spare_places` in each level's settings), and repair may change a spare
  flop's Vt. The floorplan check passes plain flops named `spare_*`; that
  exception has no committed bad case.
- Some of the top's gate enables are wide ORs from distant flops
  (`access_busy`, `bus_strobe`), and each FIFO's storage is written from eight
  always blocks, one for each word clock, which the simulator's lint reports
  as a multiple driver of `memory` (the sign-off's design check passes it).
  The column read-back is correct only because a lane drives its read data
  to zero whenever it is not acknowledging, which nothing at the top checks.
- The top's ECO stage runs the detailed router again, up to twice, where it
  leaves violations after its rounds. On the respin's first top it left 6
  shorts and a corner spacing beside the center channel, none after the
  second call.
- The lane's surviving mutant (`pointer_drop_hold2`, bit 2 of the pointer's
  symbol-start candidate toggled on its hold path) is proved equivalent to the
  gated pointer by a miter with induction (`make
  mutant-miter-pointer_drop_hold2`, `runs/mutant_proofs.rst`). The proof from
  reset, which passed on the ungated pointer, ends without an answer on the
  gated one, since the gated registers have no reset. The sign-off takes no
  outside proof and still counts it as a survivor.
- Lane 2's phase row at step 0, a surviving mutant of the top's draw in
  release 1.1, is undecided: a proof from reset needs the symbol buffers, the
  transform and the feed, far beyond a unit proof. The two other survivors of
  that draw are proved equivalent from reset on their own units
  (`runs/mutant_proofs.rst`).
- No run of the locked bench catches a clock gate without its reset term
  in the lane (`tests/faults/gate_without_reset.patch`, design review P1):
  the bench's simulator starts every register at zero, which is the reset
  value, and its reset_core run sees the same pointer state again after the
  reset. It is a listed miss of the bench. The four-state reset check (`make
  check-lane-reset`, part of `make test`) catches it with a four-state run of
  the lane and a core reset in play, and the lane's sign-off judges the fault
  by that check (`make lane-reset`). At the top the same fault on the control
  gate (`control_gate_no_reset`) is caught by the bench's registers run.
- The top's directed test (`make unit-top`) runs over a stand-in lane that
  plays numbered samples, so it says nothing of the lane's arithmetic or of
  the real lane's output timing, and its converter clocks keep fixed phases
  against `core_clk`. Of the 19 planted faults of the top's list outside the
  lane, it misses `header_framing_unheld`, `slot_swap_on_partial_header` and
  `header_skip_first_word_only`, since every header it sends is whole and
  comes before its slot, and `stream_ready_no_raw_reset` and
  `axil_ready_no_raw_reset`, since it offers no transfer as a reset port
  falls. The bench's `framing`, `header_late`, `reset_core` and `reset_axi`
  runs catch them.
- The reset test (`make unit-resets`) runs without delays, so it stands in
  for the paths that make a reset fall split a transfer or a crossing. For a
  pin falling 350 ps before a handshake edge it runs three tops in lockstep,
  one seeing the fall before the edge, one after it and one with the
  registers of both, and in the output FIFO the flag bits of each crossing
  reach their synchronizer 4 ns after the pointer bits, four core periods and
  so beyond the crossing's bound. Splits between other registers are not
  covered.
- Calling `make check-clock-tree` alone reads whatever sign-off parasitics
  lie in the build folder; after a new layout, `make parasitics` (or `make
  checks`) must come first. A stale SPEF gave 578.5 ps where the first
  candidate's release run read 597.4 ps.
- The lane's pins are placed from release 1.0's abstract
  (`flow/lane_pins.tcl`, generated by `make lane-pins` from commit f8c9a60)
  and the top's from release 1.1's (`flow/top_pins.tcl`, `make top-pins`
  from commit facfdad), since the pin placer moved 317 of 321 pins on the
  gated lane and 297 of 633 on the top with the mute in its RTL. `make
  check-lane-lef` and `make check-top-lef` read their references from those
  commits, so they need the repository's history.
- The raw reset ports gate the handshake outputs combinationally, which the
  crossings check does not see; it sees only that no register reads a raw
  port except its synchronizer. The bench covers the gating: without it on
  `s_axis_tready` the reset_core run fails, and without it on the AXI4-Lite
  handshakes reset_axi fails (planted faults in `tests/faults/`).
- A reset pulse of exactly 2 cycles whose fall lands inside the first
  synchronizer stage's aperture, and which that stage misses, can leave the
  handshake gate open for less than that aperture just before the edge at
  which the synchronizer's output falls.
- The AXI4-Lite slave decides whether its port took an access from
  `axi_rst_n` as a `core_clk` synchronizer sampled it on the capture edge.
  If the reset's path to that synchronizer were slower than its path through
  the output gate to the master's flops, a fall just before the edge could
  close the port and still let the access be issued. The constraints bound
  both paths to one `axi_clk` period but do not order them.
- R2's fix is partial: after a converter clock stop exactly two in-order
  samples from before the stop still come out before the flush (design review
  R2; integration notes, Converter ports). The fifo_slip run checks the count,
  the flush, the skipped samples and the refill.
- A bank swap at a missed slot with nothing loaded shows at no output and has
  no planted fault. The header skip fault shows in STATUS and the beat count
  only, since a missed slot plays zeros either way.
- The layout stages repair on the layout tool's own extraction, which prices
  the lower layers heavier and the top's M6 and M7 trunk lighter than the
  sign-off does (`runs/extraction_agreement.rst`). Everything outside the
  layout stages reads the sign-off's extraction.
- SRAM timing, power and IR rest on typical-only abstract views. The kit has
  no LVS deck and no antenna rules. The SS and FF SPEF files are equal, since
  the kit has one set of extraction rules.
- The beam mute bound is tested at the FIFO's start level and, in the bench's
  `drift` run, three words above it (6 or 7 samples measured, bound 7); a
  fill of 8 words is derived by the model, not measured.
- The layout tool's databases can't be read by the installed OpenROAD
  (schema 0.139 against 0.129), so the hand-off and timing scripts read DEF.

## Running

The test command is `make test` (CI runs `.ci/run`, which calls it). It
runs the bench, coverage and mutant runs beside the flow, the unit tests and
the own checks' bad cases. In a clean clone of commit b544f2a with an empty
HOME, `.ci/run` passed in 1,592 s (`make test took 1592 s`), with `make
checks` running in another build for its first seven minutes; the later
commits change documents only. Alone, release 1.3's commit 5fdd943 took
1,141 s.
`make signoff` rebuilds both levels to GDS, builds the hand-off views and
runs the whole sign-off of the lane, then of the top, then `make checks`; it
prints the free disk first and stops below 60 GB, since the faults checks copy
the project for every fault. `make signoff RELEASE=1` makes the whole runs
release runs. `make handoff` collects the hand-off package (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints of both
modes, with a manifest) into `build/handoff/`. `make views` copies its text
views into `views/`, which every whole run compares with the rebuilt ones.
The SPEF and Liberty of the package come from the sign-off's own extraction
of the final DEF (`make parasitics signoff-views`), and `make
check-parasitics-agreement` holds the package's slack to the sign-off's within
1 ps. `make check-handoff-constraints` times both levels with the hand-off and
the project's constraints.

`make checks` runs every own check on the final layouts: flat timing of both
levels together in both modes, the clock tree's insertion delay and skew,
the cell mix (hold buffers and SLVT), utilization, channels, IR drop, the
scan flush through every chain, the four-state control outputs, the package's
agreement, both abstracts against their releases (`check-lane-lef`,
`check-top-lef`), the spare tables (`check-spares-lane`,
`check-spares-top`, which write `runs/spare_cells_*.tsv`) and the hold
buffers by class against release 1.2's (`hold-classes`). `make skew-tables`
and `make skew-doc` write the skew schedule's tables from the final layouts,
`make lane-hold` times the lanes' worst hold endpoints flat and alone, and
`make mutant-proofs` repeats the equivalence proofs of surviving mutants and
the miters of the lane pointer's (`make mutant-miters`), and `make
unit-slot-ctrl` runs the slot control's parameter reads and read clock gate
alone, after `make unit-slot-ctrl-mutant` has seen it fail on the surviving
read gate mutant (about 8 s each). `make
check-lane-reset` runs the lane's RTL alone in four states from X through a
power-up reset and a core reset in play, after `make test-lane-reset` has
seen it fail on the planted fault `gate_without_reset` (about a second).
`make unit-top` runs the directed test of the top over a stand-in lane
(`tests/unit/top/`): registers, a slot header and symbols through the
ingress to every lane's feed, each converter sample against its own lane's,
the beam mute's boundary at every phase, FIFO overflow and underflow, core
and AXI resets, and a run restarted in the middle of a feed, after which
every lane's feed and symbol buffer must hold exactly the symbols sent.
`make unit-top-bad` first sees it fail on a copy of the RTL with the two low
bytes of every sample swapped on their way into the FIFO, and `make
unit-top-feed-restart-bad` on a copy whose feed engines let a symbol start
leave their feed running (`tests/cases/feed_restart/`). Each takes about
25 s, and all three are in `make test`.
`make unit-resets` runs the directed test of the top's resets
(`tests/unit/resets/`): every handshake output through reset pulses of two
and three cycles, transfers whose reset pin falls at their handshake edge, and
the output FIFO through converter and core resets at its start level. `make
unit-resets-bad` first sees each of its three parts fail on a copy of the RTL
with that part's fault from `tests/cases/reset_gate`,
`tests/cases/axil_reset_split` and `tests/cases/fifo_reset_order` (two there:
a pointer zeroed with its own flush request, and a write pointer zeroed one
core cycle after it). The test takes about 20 s and its bad cases about
90 s, and both are in `make test`.
`make lane-power-table` prints a sign-off run's lane power by kind and unit
(`LANE_POWER_RUN`, default `build/signoff/umnak_lane`), and `make
lane-activity` writes lane 0's register and SRAM activity on the workload to
`build/activity/lane_activity.txt` (about 3.5 minutes). `make lane-pins` and
`make top-pins` regenerate the pin places from the reference abstracts, `make
trunk-rule-case` runs the trunk rule's small case, `make doc-pictures` and
its routed counterparts draw the pictures in `doc/`, and `make model-test`
runs the reference model's self-checks. `tb/run_taps8.sh` runs the workload
with the lane at 8 taps. Tools needed: the `signoff` command, Verilator,
OpenROAD, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.
`build/` should be a link to a folder under /var/cache.
