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

**Status: Release 1.2, in its release run.** Release 1.2 is commit 4df7de9.
It gates the lane's clocks (plan, Clock gating; `runs/lane_power_1.rst`,
`runs/lane_power_2.rst`) as a pin-compatible derivative of the lane, and
rebuilds the top and the beam mute ECO from their unchanged scripts on the
new lane. On the layouts of that commit's tree, partial sign-off runs
recorded 26.43 mW for the lane (release 1.1: 39.33 mW, goal 33.0) and
286.45 mW for the top with its lanes (389.61 mW, goal 340), and the whole
lane run on the first gated layout passed every check but the record of
these figures. The release run from a clean clone is under way.

Releases, each rebuilt from its own commit by `make signoff RELEASE=1`:

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | f8c9a60 | lane and top | `runs/release_1_0.rst` |
| 1.1 | facfdad | release 1.0's lane, and the beam mute ECO on release 1.0's top | `runs/release_1_1.rst` |
| 1.2 | 4df7de9 | the gated lane, the top and the ECO rebuilt on it | `runs/release_1_2.rst` |

An earlier release is rebuilt from its own commit, not from a later one:
release 1.2 changes the lane's RTL and layout scripts, so its tree no longer
gives release 1.0's or 1.1's layouts.

## Targets against results

Figures are from the release run of commit facfdad's tree
(`runs/release_1_1.rst`), made from a clean clone with
`make signoff RELEASE=1`. "Sign-off" means its whole runs, and the check
names are the make targets of `make checks` and `make checks-mute` on the
same layouts. The top's column is release 1.0's layout, the ECO's column the
top of release 1.1.

| Target | Limit | Lane | Top (1.0) | Top, ECO (1.1) | Run |
|---|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | 9 | bench workload (12 taps); 9 at 8 taps too |
| Transform | 9,864 cycles | 5,515 | | | bench workload |
| Outline | 18,173.1 / 231,930 um2 | 18,173.1 um2 (119.340 x 152.280 um) | 231,929.5 um2 (681.072 x 340.536 um) | same, pins equal | sign-off (goals), check-mute-lef |
| Setup WNS, SS, func / shift | >= 0 | +26.5 / +2,497 ps | +24.3 / +229.9 ps | +22.8 / +229.9 ps | sign-off |
| Hold WNS, FF | >= 0 | +7.0 ps | +13.3 ps | +13.1 ps | sign-off |
| Flat timing, whole hierarchy, setup SS / hold FF | >= 0 | | +20.9 / +7.0 ps | +20.4 / +7.0 ps | check-flat-timing |
| Core insertion delay | 595 ps | | 568.1 ps (SS) | 569.5 ps (SS) | check-clock-tree |
| Skew (lane SRAMs apart, listed), SS / FF | 100 ps | 14.7 ps | 71.3 / 63.6 ps | 71.4 / 66.1 ps | sign-off (lane), check-clock-tree |
| Hold buffers | < 10% of cell area | 1.77% | 7.93% | 7.88% | check-cell-mix |
| SLVT cells | <= 32% | 9.93% | 8.87% | 8.85% | check-cell-mix |
| Lane utilization | 52% | 52.07% | | | sign-off |
| Channels | <= 12 um | | 12.0 um | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.63% | 1.79%; sum 2.24% VDD, 2.23% VSS | same | sign-off, check-ir-drop |
| Cells | about 26,000 / 15,000 | 27,463 placed (25,016 logic) | 21,832 synthesized | 22,212 synthesized, 411 added | sign-off |
| ECO: cells added / moved / removed, nets rerouted | 450 / 0 / 0, 1,100 | | | 411 / 0 / 0, 950 | sign-off (frozen, goals) |
| Coverage lines / branches | 90% | 99.9 / 98.8% | 99.9 / 98.7% | 99.9 / 98.7% | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | 96.7 / 95% | 96.7 / 95% | sign-off |
| Planted faults caught | all | 10 of 10 | 10 of 10 | 4 of 4 (the ECO's own) | sign-off (faults) |
| Committed views equal rebuilt | 1% / 0.5 ps | 10 of 10 equal | 10 of 10 equal | 10 of 10 equal | sign-off (rebuilt) |
| Hand-off constraints against own | within 0.1 ps | 0.0000 ps | 0.0000 ps | 0.0000 ps | check-handoff-constraints, check-handoff-mute |
| Hand-off package slack against sign-off | within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps | check-parasitics-agreement, check-handoff-mute |
| DRC, router violations | 0 | 0 | 0 | 0 | sign-off |

SRAM figures rest on the kit's abstract SRAMs with typical-only Liberty
(10% derate) and are estimates. The kit has no LVS deck and no antenna rules,
so LVS traced metal and vias to the cells' pins only.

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
release 1.1 package.

## Open items and known weaknesses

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
  and their wires run up to 84 um. The top absorbs the later lane with its
  scripts unchanged, at 578.5 ps of insertion delay against 595.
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
clean clone with an empty HOME it ran about 20 minutes in all: 18 minutes up
to the own checks' bad cases on commit 730e8bf, where it failed on a make
prerequisite that commit 8448aa7 fixed, and the rest, with the ECO's design,
bench and model checks, in 2.5 minutes on 8448aa7 (`runs/release_1_1.rst`).
`make signoff` rebuilds both levels and the beam mute ECO to GDS, builds the
hand-off views and runs the whole sign-off of the lane, then of the released
top and the ECO side by side, then `make checks` and `make checks-mute`;
`make signoff RELEASE=1` makes the whole runs release runs. `make handoff`
collects release 1.0's hand-off package (GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF and stand-alone constraints of both modes, with a manifest)
into `build/handoff/`, and `make handoff-mute` release 1.1's, with the ECO's
top, into `build/handoff-mute/`. `make views` and `make views-mute` copy their
text views into `views/`, which every whole run compares with the rebuilt
ones. The SPEF and Liberty of both packages come from the sign-off's own
extraction of the final DEF (`make parasitics signoff-views`), and
`make check-parasitics-agreement` holds the package's slack to the sign-off's
within 1 ps. `make check-handoff-constraints` times both levels with the
hand-off and the project's constraints. `make skew-tables`
and `make skew-doc` write the skew schedule's tables from the final layouts,
`make lane-hold` times the lanes' worst hold endpoints flat and alone, and
`make mutant-proofs` repeats the equivalence proofs of surviving mutants.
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
