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

**Status: Release 1.1, signed off.** Release 1.1 is commit facfdad. It
carries the beam mute ECO on release 1.0's routed top (`runs/eco_mute.rst`)
and the hand-off findings after release 1.0: the hand-off SPEF and Liberty,
flat timing and the skew and hold tables now read the sign-off's own
extraction (`runs/extraction_agreement.rst`), each level has its own skew
schedule, and the bench checks a converter clock stop and the header skip
path sample by sample. From a clean clone with an empty HOME and an empty
build folder, `make signoff RELEASE=1` read SIGNOFF PASS for the lane, the
released top and the ECO, and `make checks` and `make checks-mute` passed on
the same layouts; `make handoff-mute` wrote the release 1.1 package
(`runs/release_1_1.rst`). Release 1.0 is commit f8c9a60 (`runs/release_1_0.rst`),
and `make` still rebuilds its layouts byte for byte. `signoff/pending` is
empty.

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

- Lane 2's phase row at step 0, a surviving mutant of the top's draw, is
  undecided: a proof from reset needs the symbol buffers, the transform and
  the feed, far beyond a unit proof. The two other survivors are proved
  equivalent from reset on their own units (`runs/mutant_proofs.rst`), and the
  sign-off still counts them as survivors, since it takes no outside proof.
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
- The lanes' clock pins are uneven after routing: `u_lane1` and `u_lane5`
  arrive up to 19 ps after the others at SS, and the lanes' registers stand
  28 to 48 ps ahead of the top's. This is inside the 100 ps skew limit.
- SRAM timing, power and IR rest on typical-only abstract views. The kit has
  no LVS deck and no antenna rules. The SS and FF SPEF files are equal, since
  the kit has one set of extraction rules.
- The top's GDS merge (`flow/top.mk`) finds the lane's abstract only because
  it lies beside the top's DEF; from another folder the merge drew the lower
  lanes unshifted, which LVS caught on the ECO's first GDS. The ECO's merge
  gives the full path. Release 1.0's rule is left as it is, since its scripts
  are frozen.
- The beam mute bound (4 samples after the write's response) is tested with
  the FIFO at its start level only; phase wander can add old samples up to
  the FIFO's depth. The project's equivalence tool gave no answer on the
  whole top with the ECO, as on the released top; the sign-off's `rtl` and
  `equiv` checks and an open-tool proof of the AXI4-Lite slave
  (`runs/eco_mute_axil.rst`) stand for it.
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
Tools needed: the `signoff` command, Verilator, OpenROAD, KLayout, Python 3,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`. `build/` should be a link to a
folder under /var/cache.
