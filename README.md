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

The specification is `doc/plan.rst` with `doc/interface.rst`,
`doc/physical.rst`, `doc/skew_schedule.rst`, `doc/integration.rst`,
`doc/handoff.rst`, `doc/checks.rst` and `doc/design_review.rst`, and the
release notes are `doc/release_notes.rst`. The RTL was
frozen with the outline (lane 119.340 x 152.280 um, die 681.072 x
340.536 um), and the locked limits hold both areas as goals. One change came
after the freeze: a symbol or header dropped for framing now keeps its place
in the sequence, so one framing error costs only the symbol or slot that it
hit (`runs/top_signoff_3.rst`).

**Status: release 1.2 not signed off.** The release candidate 1.2 is
commit 4df7de9: the lane's clocks are gated (plan, Clock gating;
`runs/lane_power_1.rst`, `runs/lane_power_2.rst`) as a pin-compatible
derivative of the lane, and the top and the beam mute ECO are rebuilt from
their unchanged scripts on the new lane. Its release run from a clean clone
(`runs/release_1_2.rst`) read SIGNOFF PASS for the lane; the top's and the
ECO's whole runs failed only in the faults check, whose copies of the project
filled the disk, and `make checks` found the flat insertion delay at 597.4 ps
against 595 and the lane's shift-mode hand-off timing up to 2.9 ps off the
sign-off's. Commit 72576ec changes the top's clock matching for the insertion
delay (577.0 ps by the own checks, skew 49.0 and 47.6 ps); the whole runs have not been repeated on
it. Release 1.1 (commit facfdad) remains the signed-off release. The power
goals are met: lane 26.43 mW against 33.0 (release 1.1: 39.33), block with its
lanes 286.6 mW against 340 (389.61).

Releases, each rebuilt from its own commit by `make signoff RELEASE=1`:

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | f8c9a60 | lane and top | `runs/release_1_0.rst` |
| 1.1 | facfdad | release 1.0's lane, and the beam mute ECO on release 1.0's top | `runs/release_1_1.rst` |
| 1.2 (candidate, not signed off) | 4df7de9 | the gated lane, the top and the ECO rebuilt on it | `runs/release_1_2.rst` |

An earlier release is rebuilt from its own commit, not from a later one:
release 1.2 changes the lane's RTL and layout scripts, so its tree no longer
gives release 1.0's or 1.1's layouts.

## Targets against results

Figures are from the release run of commit 4df7de9 (`runs/release_1_2.rst`),
from a clean clone with `make signoff RELEASE=1`, and release 1.1's from its
own run (`runs/release_1_1.rst`). "Sign-off" means the whole runs; the other
names are the make targets of `make checks` and `make checks-mute`.

| Target | Limit | Lane 1.2 (1.1) | Top 1.2 (1.1) | ECO 1.2 (1.1) | Run |
|---|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | 9 | bench workload (12 taps); 9 at 8 taps (`tb/run_taps8.sh`) |
| Transform | 9,864 cycles | 5,515 | | | bench workload |
| Outline and pins | release 1.0's | equal, 321 pins | equal, 633 pins | equal | check-lane-lef, check-mute-lef |
| Power, TT workload (goal) | lane 33.0, block 340 mW | 26.43 (39.33) mW | 286.6 (389.61) mW | 286.7 (389.65) mW | sign-off (power, goals) |
| Setup WNS, SS, func / shift | >= 0 | +38.1 / +2,511 (+26.5 / +2,497) ps | +12.6 (+24.3) ps | +8.5 (+22.8) ps | sign-off |
| Hold WNS, FF | >= 0 | +7.1 (+7.0) ps | +17.9 (+13.3) ps | +16.9 (+13.1) ps | sign-off |
| Flat timing, setup SS / hold FF | >= 0 | | +8.9 / +8.5 (+20.9 / +7.0) ps | +4.8 / +8.5 ps | check-flat-timing |
| Core insertion delay, SS | 595 ps | | **597.4 (568.1) ps, FAIL** | **597.9 ps, FAIL** | check-clock-tree |
| Skew, SS / FF | 100 ps | 25.8 ps (lane alone) | 66.2 / 54.0 (71.3 / 63.6) ps | 65.5 / 54.0 ps | sign-off (lane), check-clock-tree |
| Hand-off timing against sign-off | within 1 ps | func 0.00 ps; **shift up to 2.9 ps, FAIL** | 0.00 ps | | check-parasitics-agreement |
| Hold buffers | < 10% of cell area | 2.96% (1.77%) | 8.26% (7.93%) | 8.21% | check-cell-mix |
| SLVT cells | <= 32% | 9.80% (9.93%) | 8.43% (8.87%) | 8.38% | check-cell-mix |
| Lane utilization | 52% | 52.5% (52.07%) | | | sign-off, check-utilization |
| Channels | <= 12 um | | 12.0 um | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.67% | sum 1.78% VDD, 1.65% VSS | same | sign-off, check-ir-drop |
| Cells | about 26,000 / 15,000 | 25,254 synthesized (25,022) | 21,832 synthesized | 22,212 synthesized | sign-off |
| Coverage lines / branches | 90% | 99.9 / 98.5% | passed | passed | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | passed, 2 survivors | passed, 2 survivors | sign-off |
| Planted faults caught | all | 13 of 13 | **not judged (disk full)** | **not judged (disk full)** | sign-off (faults) |
| Committed views equal rebuilt | 1% / 0.5 ps | equal | equal | equal | sign-off (rebuilt) |
| DRC, router violations | 0 | 0 | 0 | 0 | sign-off |

SRAM figures rest on the kit's abstract SRAMs with typical-only Liberty
(10% derate) and are estimates; so does the SRAM part of the power saving.
The kit has no LVS deck and no antenna rules, so LVS traced metal and vias to
the cells' pins only.

## Beam mute ECO

MUTE (0x0024, one bit per beam) zeroes a beam's converter samples while
`dac_validN` keeps its pattern; a change takes effect at one sample boundary,
at most 4 samples after the write's response (`doc/plan.rst`, Beam mute;
`doc/interface.rst`; `doc/integration.rst`). The released RTL, bench and
model stay as they are: `eco/mute/` holds the patches, `make mute-src`
writes the patched copy under `build/eco/mute/src`, `make design-mute` runs
its design and bench checks and `make model-mute` the patched model's
self-checks (both part of `make test`), and `eco/mute/README.rst` tells how
to rebuild the patches. `make synth-mute` synthesizes the patched RTL, and
`make eco-mute` builds the ECO's layout from the released top's routed
database with `flow/top_mute_eco.tcl` and `flow/top_mute_axil.tcl`, every
released cell in place. `signoff/umnak_mod_mute.toml` judges it, `make
checks-mute` runs the own checks on it, and `make handoff-mute` writes the
package of the lane and the ECO's top.

## Open items and known weaknesses

- Release 1.2 is not signed off (`runs/release_1_2.rst`). The top's and the
  ECO's faults checks did not run to a verdict: their copies of the project
  filled the disk. The own insertion delay check read 597.4 ps against 595 on
  commit 4df7de9; commit 72576ec changes the top's clock matching, judged by the
  own checks of its build only. Both whole top runs and a new release run are
  needed.
- The lane's hand-off constraints in shift mode hold `scan_en` at 1 on the
  port, and OpenSTA passes no clock edge through a clock gate whose test
  enable is held high, so the package's shift timing leaves out the gated
  flops (up to 2.9 ps off the sign-off's, against 1 ps). The sign-off times
  them, and the layout's shift repair holds the flops' scan enables instead
  (`shift_case` in `flow/load.tcl`). The constraints' fix is open.
- The lane's surviving mutant (`pointer_drop_hold2`, bit 2 of the pointer's
  symbol-start candidate toggled on its hold path) is proved equivalent to the
  gated pointer by a miter with induction (`make
  mutant-miter-pointer_drop_hold2`, `runs/mutant_proofs.rst`). The proof from
  reset, which passed on the ungated pointer, ends without an answer on the
  gated one, since the gated registers have no reset. The sign-off takes no
  outside proof and still counts it as a survivor.
- Calling `make check-clock-tree` alone reads whatever sign-off parasitics
  lie in the build folder; after a new layout, `make parasitics` (or `make
  checks`) must come first. A stale SPEF gave 578.5 ps where the release run
  read 597.4 ps.
- No run of the locked bench catches a clock gate without its reset term
  (`tests/faults/gate_without_reset.patch`, design review P1): the bench's
  simulator starts every register at zero, which is the reset value, and its
  reset_core run sees the same pointer state again after the reset. It is a
  listed miss of the bench, outside the sign-off's fault list. `make
  check-lane-reset` (part of `make test`) catches it with a four-state run of
  the lane and a core reset in play. In four states the power-up reset alone
  does not show it, since the simulator takes the X on the gated clock in the
  first reset cycle as an edge.
- The SRAM part of the lane's power saving (7.87 of 12.90 mW) rests on the
  kit's abstract SRAM model, which charges the clock pin on every edge it
  sees; it is an estimate. Without it the lane stands at 34.3 mW, over its
  goal of 33.0. The coefficient table is read in about a quarter of the cycles
  and stays ungated, which leaves about 2 mW unrecovered.
- The lane's utilization rose from 52.07% to 52.5% instead of falling: the
  gates, their enables and the hold buffers added 79 um2 of cells, and the
  gated registers keep their load enables.
- The lane's clock tree is about 30 ps later than release 1.1's (mean
  register 186.3 against 154.3 ps at SS, alone), and its SRAMs come only 7 to
  18 ps early at SS. The memory branches are picked by arrival within 100 um,
  and their wires run up to 84 um. The top's clock matching had to change
  for it (`runs/lane_power_2.rst`).
- The lane's pins are placed from release 1.0's abstract
  (`flow/lane_pins.tcl`, generated by `make lane-pins` from commit f8c9a60)
  rather than by the pin placer, which moved 317 of 321 pins on the gated
  netlist. `make check-lane-lef` reads the reference from that commit, so it
  needs the repository's history.
- Lane 2's phase row at step 0, a surviving mutant of the top's draw in
  release 1.1, is undecided: a proof from reset needs the symbol buffers, the
  transform and the feed, far beyond a unit proof. The two other survivors of
  that draw are proved equivalent from reset on their own units
  (`runs/mutant_proofs.rst`).
- The raw reset gating of the handshake flops is listed as a crossing of
  scheme `other` in `signoff/umnak_mod.toml`. The crossings check takes it on
  its reason and does not verify it. The bench does: without the gating of
  `s_axis_tready` the reset_core run fails, and without that of the AXI4-Lite
  handshakes reset_axi fails (planted faults in `tests/faults/`).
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
- The top's clock trunk nets carry a double-width rule, but the router drew
  them at the default width (every segment TAPER in the DEF). Insertion delay
  and skew are met as drawn.
- SRAM timing, power and IR rest on typical-only abstract views. The kit has
  no LVS deck and no antenna rules. The SS and FF SPEF files are equal, since
  the kit has one set of extraction rules.
- The beam mute bound is tested at the FIFO's start level and, in the ECO
  bench's `drift` run, three words above it (6 or 7 samples measured, bound
  7); a fill of 8 words is derived by the model, not measured. The project's
  equivalence tool gave no answer on the whole top with the ECO, as on the
  released top; the sign-off's `rtl` and `equiv` checks and an open-tool proof
  of the AXI4-Lite slave (`runs/eco_mute_axil.rst`) stand for it.
- Release 1.0's and 1.1's top GDS merge found the lane's abstract only because
  it lay beside the top's DEF. Release 1.2's merge reads only the LEFs it is
  given; the earlier releases keep their rule, since each is rebuilt from its
  own commit.
- The layout tool's databases can't be read by the installed OpenROAD
  (schema 0.139 against 0.129), so the hand-off and timing scripts read DEF.

## Running

The test command is `make test` (CI runs `.ci/run`, which calls it). In a
clean clone with an empty HOME, beside the release run of 1.2, `.ci/run` on
commit 631b8c4 passed every target up to `eqcheck-lane` in 19.5 minutes and
failed there on the gated RTL; commit 2e099fa fixed it, and the remaining
targets passed on it in 10.5 minutes (`runs/release_1_2.rst`, CI).
`make signoff` rebuilds both levels and the beam mute ECO to GDS, builds the
hand-off views and runs the whole sign-off of the lane, then of the released
top and the ECO side by side, then `make checks` and `make checks-mute`;
`make signoff RELEASE=1` makes the whole runs release runs. `make handoff`
collects release 1.0's hand-off package (GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF and stand-alone constraints of both modes, with a manifest)
into `build/handoff/`, and `make handoff-mute` the package of release 1.1 and later, with the ECO's
top, into `build/handoff-mute/`. `make views` and `make views-mute` copy their
text views into `views/`, which every whole run compares with the rebuilt
ones. The SPEF and Liberty of both packages come from the sign-off's own
extraction of the final DEF (`make parasitics signoff-views`), and
`make check-parasitics-agreement` holds the package's slack to the sign-off's
within 1 ps. `make check-handoff-constraints` times both levels with the
hand-off and the project's constraints. `make skew-tables`
and `make skew-doc` write the skew schedule's tables from the final layouts,
`make lane-hold` times the lanes' worst hold endpoints flat and alone, and
`make mutant-proofs` repeats the equivalence proofs of surviving mutants and
the miters of the lane pointer's (`make mutant-miters`).
`make mute-axil-proof` proves the ECO's AXI4-Lite decode change on a top
layout against `top_axil` with its hunk of the RTL patch.
`make check-lane-reset` runs the lane's RTL alone in four states from X
through a power-up reset and a core reset in play, after `make
test-lane-reset` has seen it fail on the planted fault `gate_without_reset`
(about a second). `make lane-power-table` prints a sign-off run's lane power
by kind and unit (`LANE_POWER_RUN`, default `build/signoff/umnak_lane`), and
`make lane-activity` writes lane 0's register and SRAM activity on the
workload to `build/activity/lane_activity.txt` (about 3.5 minutes).
`make check-lane-lef` compares the lane's abstract with release 1.0's
(part of `make checks`), and `make lane-pins` regenerates the lane's pin
places from it. `tb/run_taps8.sh` runs the workload with the lane at 8 taps.
Tools needed: the `signoff` command, Verilator, OpenROAD, KLayout, Python 3,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`. `build/` should be a link to a
folder under /var/cache.
