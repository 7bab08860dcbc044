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
(`make doc-picture-top-routed` at commit 0dbfbef).*

The specification is `doc/plan.rst` with `doc/interface.rst`,
`doc/physical.rst`, `doc/skew_schedule.rst`, `doc/integration.rst`,
`doc/handoff.rst`, `doc/checks.rst` and `doc/design_review.rst`, and the
release notes are `doc/release_notes.rst`. The RTL was
frozen with the outline (lane 119.340 x 152.280 um, die 681.072 x
340.536 um), and the locked limits hold both areas as goals. One change came
after the freeze: a symbol or header dropped for framing now keeps its place
in the sequence, so one framing error costs only the symbol or slot that it
hit (`runs/top_signoff_3.rst`).

**Status: release 1.2 signed off (commit d495d0f).** The lane's clocks are
gated (plan, Clock gating; `runs/lane_power_1.rst`, `runs/lane_power_2.rst`)
as a pin-compatible derivative of the lane, and the top and the beam mute ECO
are rebuilt from their scripts on the new lane. Its release run from a clean
clone (`runs/release_1_2.rst`) read SIGNOFF PASS for the lane, the top and the
ECO, and every own check passed. Since the first candidate (4df7de9), the
top's clock matching aims at the lanes' mean register (insertion delay 585.0
ps against 595), the shift constraints hold every scan flop's enable pin
instead of the `scan_en` port, so that OpenSTA times the flops behind the
lane's clock gates (`runs/shift_constraints.rst`), and the lane's `scan_en`
port has a buffer of its own. The power goals are met: lane 26.50 mW against
33.0 (release 1.1: 39.33), block with its lanes 287.09 mW against 340
(389.61).

Releases, each rebuilt from its own commit by `make signoff RELEASE=1`:

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | f8c9a60 | lane and top | `runs/release_1_0.rst` |
| 1.1 | facfdad | release 1.0's lane, and the beam mute ECO on release 1.0's top | `runs/release_1_1.rst` |
| 1.2 | d495d0f | the gated lane, the top and the ECO rebuilt on it | `runs/release_1_2.rst` |

An earlier release is rebuilt from its own commit, not from a later one:
release 1.2 changes the lane's RTL and layout scripts, so its tree no longer
gives release 1.0's or 1.1's layouts.

## Targets against results

Figures are from the release run of commit d495d0f (`runs/release_1_2.rst`),
from a clean clone with `make signoff RELEASE=1`, and release 1.1's from its
own run (`runs/release_1_1.rst`). "Sign-off" means the whole runs; the other
names are the make targets of `make checks` and `make checks-mute`.

| Target | Limit | Lane 1.2 (1.1) | Top 1.2 (1.1) | ECO 1.2 (1.1) | Run |
|---|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | 9 | bench workload (12 taps); 9 at 8 taps (`tb/run_taps8.sh`) |
| Transform | 9,864 cycles | 5,515 | | | bench workload |
| Outline and pins | release 1.0's | equal, 321 pins | equal, 633 pins | equal | check-lane-lef, check-mute-lef |
| Power, TT workload (goal) | lane 33.0, block 340 mW | 26.50 (39.33) mW | 287.09 (389.61) mW | 287.13 (389.65) mW | sign-off (power, goals) |
| Setup WNS, SS, func / shift | >= 0 | +19.4 / +1,747.5 (+26.5 / +2,497) ps | +53.1 / +251.5 (+24.3) ps | +52.5 / +251.5 (+22.8) ps | sign-off |
| Hold WNS, FF | >= 0 | +7.0 (+7.0) ps | +21.7 (+13.3) ps | +19.9 (+13.1) ps | sign-off |
| Flat timing, setup SS / hold FF, func | >= 0 | | +14.1 / +8.2 (+20.9 / +7.0) ps | +14.1 / +8.2 ps | check-flat-timing |
| Flat timing, setup SS / hold FF, shift | >= 0, every scan input timed | | +251.5 / +8.2 ps, 50,831 timed | +251.5 / +8.2 ps, 50,855 timed | check-flat-timing |
| Core insertion delay, SS | 595 ps | | 585.0 (568.1) ps | 587.0 ps | check-clock-tree |
| Skew, SS / FF | 100 ps | 31.9 ps (lane alone) | 53.6 / 43.2 (71.3 / 63.6) ps | 54.9 / 43.8 ps | sign-off (lane), check-clock-tree |
| Hand-off timing against sign-off | within 1 ps | 0.00 ps, both modes, every corner | 0.00 ps | 0.00 ps | check-parasitics-agreement |
| Hold buffers | < 10% of cell area | 4.02% (1.77%) | 7.68% (7.93%) | 7.64% | check-cell-mix |
| SLVT cells | <= 32% | 10.30% (9.93%) | 10.61% (8.87%) | 10.54% | check-cell-mix |
| Lane utilization | 52% | 52.7% (52.07%) | | | sign-off, check-utilization |
| Channels | <= 12 um | | 12.0 um | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.57% | sum 1.68% VDD, 1.65% VSS | same | sign-off, check-ir-drop |
| Cells | about 26,000 / 15,000 | 25,254 synthesized (25,022) | 21,832 synthesized | 22,212 synthesized | sign-off |
| Coverage lines / branches | 90% | 99.9 / 98.5% | 99.9 / 98.5% | 99.9 / 98.5% | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | 96.7 / 95.0%, 2 survivors | 96.7 / 95.0%, 2 survivors | sign-off |
| Planted faults caught | all | 14 of 14 | 13 of 13 | 5 of 5 | sign-off (faults) |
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

- The shift constraints hold the scan enable pin of every scan flop rather
  than the `scan_en` port, since OpenSTA passes no clock edge through a clock
  gate whose test enable is held high (`runs/shift_constraints.rst`). The
  hand-off shift SDC therefore lists one case for each scan flop (5,386 in
  the lane's, 7,743 in the top's), and a receiving team must time shift mode
  from it, or hold the flops' enables likewise, not the port.
- The lane's `scan_en` buffer changed its placement, and its setup margin at
  SS fell from +38.1 to +19.4 ps with it; hold at FF stays +7.0 ps.
- The lane's surviving mutant (`pointer_drop_hold2`, bit 2 of the pointer's
  symbol-start candidate toggled on its hold path) is proved equivalent to the
  gated pointer by a miter with induction (`make
  mutant-miter-pointer_drop_hold2`, `runs/mutant_proofs.rst`). The proof from
  reset, which passed on the ungated pointer, ends without an answer on the
  gated one, since the gated registers have no reset. The sign-off takes no
  outside proof and still counts it as a survivor.
- Calling `make check-clock-tree` alone reads whatever sign-off parasitics
  lie in the build folder; after a new layout, `make parasitics` (or `make
  checks`) must come first. A stale SPEF gave 578.5 ps where the first
  candidate's release run read 597.4 ps.
- No run of the locked bench catches a clock gate without its reset term
  (`tests/faults/gate_without_reset.patch`, design review P1): the bench's
  simulator starts every register at zero, which is the reset value, and its
  reset_core run sees the same pointer state again after the reset. It is a
  listed miss of the bench. The four-state reset check (`make
  check-lane-reset`, part of `make test`) catches it with a four-state run of
  the lane and a core reset in play, and the lane's sign-off judges the fault
  by that check (`make lane-reset`). In four states the power-up reset alone
  does not show it, since the simulator takes the X on the gated clock in the
  first reset cycle as an edge.
- The SRAM part of the lane's power saving (7.87 of 12.90 mW) rests on the
  kit's abstract SRAM model, which charges the clock pin on every edge it
  sees; it is an estimate. Without it the lane stands at 34.3 mW, over its
  goal of 33.0. The coefficient table is read in about a quarter of the cycles
  and stays ungated, which leaves about 2 mW unrecovered.
- The lane's utilization rose from 52.07% to 52.7% instead of falling: the
  gates, their enables, the hold buffers and the `scan_en` buffer added
  105 um2 of cells, and the gated registers keep their load enables.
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
clean clone of commit d495d0f with an empty HOME, `.ci/run` passed in 1,794 s
beside the release run of 1.2 (`runs/release_1_2.rst`, CI); it was not timed
alone.
`make signoff` rebuilds both levels and the beam mute ECO to GDS, builds the
hand-off views and runs the whole sign-off of the lane, then of the released
top and the ECO side by side, then `make checks` and `make checks-mute`; it
prints the free disk first and stops below 60 GB, since the faults checks copy
the project for every fault;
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
