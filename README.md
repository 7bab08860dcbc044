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

**Status: not signed off.** The lane passes every sign-off check; the top's
first whole run fails on IR drop, reset crossings and two items already
mended but not rerun (see below and `signoff/pending`).

## Targets against results

Figures are from commit 8d043f9's tree, by the runs named (`runs/`).

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Sample interval | 9 cycles | 9 | 9 | bench workload (12 taps); 9 at 8 taps too |
| Transform | 9,864 cycles | 5,515 | | bench workload |
| Setup WNS, SS, func / shift | >= 0 | +26.5 / +2,497 ps | +30.6 / +205 ps | sign-off, lane 3rd run, top 1st run |
| Hold WNS, FF | >= 0 | +7.0 ps | +14.9 ps | same |
| Flat timing, whole hierarchy | >= 0 | setup -15.6 ps, hold -0.3 ps | | check-flat-timing, earlier top layout |
| Core insertion delay | 595 ps | | 542.9 ps | check-clock-tree |
| Skew (SRAMs apart, listed) | 100 ps | 14.7 ps | 68.0 / 45.5 ps SS/FF | check-clock-tree |
| Hold buffers | < 10% of cell area | 1.8% | 3.1% | check-cell-mix |
| SLVT cells | <= 32% | 9.9% | 4.8% | check-cell-mix |
| Lane utilization | 52% | 52.07% | | sign-off |
| Channels | <= 12 um | | 12.0 um | check-channels |
| IR drop | 1% lane, 2% top, 3% sum | 0.63% | 3.60% (open) | sign-off |
| Cells | about 26,000 / 15,000 | 27,463 placed (25,016 logic) | 21,758 synthesized | sign-off, synthesis |
| Coverage lines / branches | 90% | 99.9 / 98.5% | 99.7 / 98.1% | sign-off |
| Mutants all / control | 85% / 70% | 96.7 / 100% | 93.3 / 95% | sign-off, function checks after the mutant tests |
| DRC, router violations | 0 | 0 | 0 | sign-off |

SRAM figures rest on the kit's abstract SRAMs with typical-only Liberty
(10% derate) and are estimates.

## Open items

- Top IR drop 3.18% (VDD) and 3.60% (VSS) against 2%: the M8/M9 mesh and
  the 50 um bump grid carry about 390 mW (lanes counted at their own power).
- Raw reset ports reach flops of their own domain through the handshake
  gating that review finding R3 asks for, and `core_rst_n` reaches the
  bridge's axi-side state without a synchronizer. This is a metastability
  exposure at reset edges that the crossings check rejects.
- Flat timing on an earlier top layout: -15.6 ps setup (top-internal path to
  lane column 3), -0.3 ps hold.
- The lane needs one more whole run to show PASS (its last failed only on a
  stale pending row), and the top a rerun with its mended structure and
  crossing entries and a recorded row in `runs/signoff.csv`.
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
- CI took 32.5 minutes in a clean clone (the top's mutants take 19).

## Running

The test command is `make test` (CI runs `.ci/run`, which calls it).
`make signoff` rebuilds both levels to GDS and runs the whole sign-off and
`make checks`. Tools needed: the `signoff` command, Verilator, OpenROAD,
KLayout, Python 3, and the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in `tools/README.rst`.
`build/` should be a link to a folder under /var/cache.
