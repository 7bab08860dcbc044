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
`doc/checks.rst` and `doc/design_review.rst`. The RTL is frozen, and the
lane's outline was sized then (119.340 x 152.280 um, die 681.072 x
340.536 um).

**Status: signed off.** Both levels read SIGNOFF PASS in whole sign-off runs
of commit e9daade's tree, and every own check passed on the same layouts
(`runs/top_signoff_2.rst`). `make signoff` in a clean clone rebuilt both
levels, passed both sign-offs again and gave the same own-check figures.
`signoff/pending` is empty.

## Targets against results

Figures are from commit e9daade's tree, by the runs named (`runs/`). "Sign-off"
means the whole runs of `runs/top_signoff_2.rst`, and the check names are the
make targets of `make checks` on the same layouts.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | bench workload (12 taps); 9 at 8 taps too |
| Transform | 9,864 cycles | 5,515 | | bench workload |
| Setup WNS, SS, func / shift | >= 0 | +26.5 / +2,497 ps | +34.9 / +271.7 ps | sign-off |
| Hold WNS, FF | >= 0 | +7.0 ps | +20.1 ps | sign-off |
| Flat timing, whole hierarchy | >= 0 | setup +22.2 ps (SS), hold +6.9 ps (FF) | | check-flat-timing |
| Core insertion delay | 595 ps | | 561.2 ps | check-clock-tree |
| Skew (SRAMs apart, listed) | 100 ps | 14.7 ps | 77.2 / 50.2 ps SS/FF | sign-off (lane), check-clock-tree |
| Hold buffers | < 10% of cell area | 1.77% | 7.38% | check-cell-mix |
| SLVT cells | <= 32% | 9.93% | 10.23% | check-cell-mix |
| Lane utilization | 52% | 52.07% | | sign-off |
| Channels | <= 12 um | | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.63% | 1.80%; sum 2.24% | sign-off, check-ir-drop |
| Cells | about 26,000 / 15,000 | 27,463 placed (25,016 logic) | 21,753 synthesized, 221,862 in all | sign-off |
| Coverage lines / branches | 90% | 99.9 / 98.5% | 99.7 / 98.1% | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | 93.3 / 95% | sign-off |
| DRC, router violations | 0 | 0 | 0 | sign-off |

SRAM figures rest on the kit's abstract SRAMs with typical-only Liberty
(10% derate) and are estimates. The kit has no LVS deck and no antenna rules,
so LVS traced metal and vias to the cells' pins only.

## Open items and known weaknesses

- Flat hold inside a lane is +6.9 ps at FF. Flat timing has been seen to
  lose 4 to 6 ps against a block's own run, so this margin is thin.
- The raw reset gating of the handshake flops is listed as a crossing of
  scheme `other` in `signoff/umnak_mod.toml`. The crossings check takes it on
  its reason and does not verify it; the reset runs of the bench exercise it.
- Four mutants survive (bars met), and we found no input that shows them:
  - The sequencer's count with bit 12 inverted still reaches 9,863 on the
    same cycles, from its park value and from zero.
  - Lane 5's read offset into the next buffer matters only when sample 0's
    first tap lies there, which needs the pointer 13 samples ahead of an
    undelayed one. Delays are unsigned and every present entry pulls the
    pointer back to its target.
  - Lane 2's phase row at step 0 differs only at the anchoring sample, whose
    taps all fall in a buffer that holds no finished transform of data.
  - In the lane's own draw, bit 2 of the held symbol-start pointer toggles
    twice between its load at step 5 and its commit at step 8.
- After a 1 us converter clock stop, two in-order samples about 1 us old come
  out before the flush; the FIFO slip run accepts them.
- A framing error on a symbol that the source does not resend makes the beam
  miss at every later start while the source stays just in time.
- CI (`.ci/run`) took 23 minutes in a clean clone of commit 05a630f with an
  empty HOME, the top's mutants 8 of them on 12 cores.

## Running

The test command is `make test` (CI runs `.ci/run`, which calls it).
`make signoff` rebuilds both levels to GDS and runs the whole sign-off and
`make checks`. Tools needed: the `signoff` command, Verilator, OpenROAD,
KLayout, Python 3, and the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in `tools/README.rst`.
`build/` should be a link to a folder under /var/cache.
