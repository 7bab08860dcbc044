Surviving mutants, proved or caught
===================================

The last whole sign-off runs left four mutants alive: three in the top's draw
and one in the lane's. Each was rebuilt from a patch in ``tests/mutants`` and
checked against the smallest unit that holds it and whose outputs the rest of
the design reads. The check synthesizes the mutant and proves its netlist
equal to the unit as written, from one cycle of reset, with registers free to
differ in encoding and every input of the unit left free. A second check
proves the same netlist equal to the mutant's own RTL (mode ``replace``), so a
pass of both means that the mutant acts as the unit for any input sequence,
which covers every way the rest of the design can drive it. Registers without
a reset are taken as the checker's default (``unset_registers: fixed``). The
tool commands are in ``tools/mutants/prove.sh`` and ``make mutant-proofs``
repeats all of them. The held pointer mutant of the lane is decided by a
miter with the open formal tools instead, since the checker finds no answer
for it on the clock gated pointer (below).

Results
-------

=======  ==========================  =====================  ==================  ==========  ===========
Draw     Mutant                      Unit                   Result              Equal       Faithful
=======  ==========================  =====================  ==================  ==========  ===========
top 11   ``count[12]`` inverted      ``top_sequencer``      proved equivalent   6.1 s       0.6 s
lane 13  ``pointer_drop[2]`` hold    ``lane_pointer``       proved by miter     no answer   passed
top 2    lane 5 drop offset bit 9    ``lane_pointer``       shown, now caught   6.2 s       1.2 s
top 107  lane 2 ``phase_row``        ``lane_interpolator``  undecided           16 s        5.0 s
control  ``count[0]`` inverted       ``top_sequencer``      differs             0.8 s       0.6 s
=======  ==========================  =====================  ==================  ==========  ===========

"Equal" is the check against the unit as written, which passes for a proof and
ends with a trace for a difference, and "Faithful" the check of the mutant's
netlist against its own RTL, which passed in every row. ``lane_pointer`` and
``lane_interpolator`` are built with ``TAPS`` 12, as in the lane. The draw
numbers are those of ``mutants/mutants.csv`` in each level's sign-off folder.
The held pointer's row is from the release 1.2 run on the gated pointer, where
the check against the unit ended without an answer at 532 s (512 s in a
rerun); its proof is the miter's (below). The other rows are from a run of ``make mutant-proofs`` on
the gated lane, once the phase row's unit read the clock gate.

Times are wall clock on 3 threads, each proof with a budget of 900 s. The whole
make target, the miters included, took 2 minutes 45 seconds.

Sequencer count
~~~~~~~~~~~~~~~

With Q bit 12 inverted, the count that the logic reads differs from the true
one in bit 12 exactly when the true count is even. An even count is never the
last cycle (9,863), and adding one to it sets bit 0 without a carry, so the
stored value comes back to the true count one cycle later. The same holds for
any bit but bit 0, which is why the control mutant inverts bit 0: it changes
the period, and the checker finds the difference at ``sym_index`` in under a
second.

The draw of the gated top (release 1.3) left the same mutant alive. The
sequencer has not changed since it was first proved, and the proof was made
again on the current RTL (``make mutant-proof-sequencer_count12``, 8.9 s in
all): both the check against the unit and the faithful check read
EQUIVALENT, exit 0.

Held symbol-start pointer
~~~~~~~~~~~~~~~~~~~~~~~~~

``pointer_drop`` is loaded at step 5. Step 6 reads its bits 21 to 11 and 41 to
28, step 7 its bits 41 to 22, and the slot end commits all 42 bits to
``pointer_drop_committed``, which the next symbol start takes as the pointer.
Bit 2 is therefore read only at the slot end. The mutant toggles bit 2 at
every edge of the check clock that is not a step 5 load. On the gated pointer
that clock has an edge in steps 5 to 7, in a reset cycle and in every cycle
with ``test_enable`` high. A slot end can only follow steps 5, 6 and 7 in
consecutive cycles, since a symbol start sends the count back to step 0, and
all three have an edge whatever ``test_enable`` does. So the bit is toggled
exactly twice between the load and the commit, and the committed value is
right. Toggles in other cycles (steps 8 and 0 to 4 in test mode, or a reset)
are overwritten by the next step 5 load before the next slot end.

On the ungated pointer of release 1.0 the checker proved this from reset in
9.7 s. On the gated pointer it ends without an answer (532 s in the release
1.2 run, 512 s in a rerun). The registers behind the walk, check and theta gates have no reset
branch, and the checker finds no relation between the two designs' registers.
A longer reset does not help, because once the first reset edge has cleared
``step_q`` the open gates load nothing into those registers. The forms of the
checker's job that we tried, each ending without an answer and without a
trace, are listed in the Mutants section of the tools page
(``tools/README.rst``).

The mutant is now proved with a miter of the unit and its mutant
(``tests/mutants/miter``, ``make mutant-miter-pointer_drop_hold2``). Both
copies are elaborated from the same sources, the mutant's from a patched copy
of ``lane_pointer.sv`` renamed ``lane_pointer_mutant``, and see the same
inputs. The clock gates are kept as in simulation, each the latch and AND gate
of the cell model, and the clock toggles in every solver step, so a cycle
takes two steps. When Yosys converts the clocks it replaces each latch and AND
gate by a flip-flop pattern. In a run by hand on the cell model alone, the
gated clock then had an edge after exactly those low phases in which the
enable was high, as with the latch. Every input, ``rst`` and ``test_enable`` included, is free in
every step after the first. The miter rests on two assumptions:

- Both copies power up in the same state, which may be any state. Without it
  the two could not be compared at all, since ``sample_theta`` is an output
  of a register without a reset and two free power-ups differ there even for
  the unit against itself. If no input tells the mutant from the unit when
  both start from the same state, no test can tell them apart from any start.
- The first cycle is a reset, as in every bench run.

The miter asserts in every step that all outputs match. For the induction it
also asserts, from the first reset edge on, this relation between the copies.
It is proved along with the outputs, not assumed.

=================  ===========================================================
State              Relation
=================  ===========================================================
every              all registers and gate latches equal but ``pointer_drop[2]``
``step_q`` 6 or 8  ``pointer_drop`` equal (after the step 5 load or the second
                   toggle)
``step_q`` 7       ``pointer_drop[2]`` inverted (after the step 6 toggle)
=================  ===========================================================

Induction of depth 6 steps passes, and a cover shows the inverted bit at
``step_q`` 7 reached (step 15, the seventh cycle after reset), so the mutation
is live in the model and the assumptions leave room for it. With Yosys 0.69
(``read_slang``), SBY and Yices, on two jobs::

  [lane_pointer_proof] engine_0.induction: ##   0:00:03  Temporal induction successful.
  [lane_pointer_proof] summary: successful proof by k-induction.
  [lane_pointer_proof] DONE (PASS, rc=0)
  [lane_pointer_reach] summary:   reached cover statement miter_clock.u_miter._witness_.check_559 at lane_pointer_miter.sv:128.5-128.101 step 15
  [lane_pointer_reach] DONE (PASS, rc=0)

The proof took 4.8 s and the cover 3.0 s, and the make target 8.5 s with
exit 0.

Two checks show that the miter can fail. The control
``pointer_drop_flip2`` (``tests/mutants``) toggles the bit at step 6 only, so
the committed bit is wrong. ``make mutant-miter-pointer_drop_flip2`` runs a
bounded search of the outputs alone (``abc bmc3``, up to 60 steps), which found
a difference at step 37 in 118 s, and then the induction, which fails at the
``step_q`` 8 assertion (exit 4, 8.1 s)::

  [lane_pointer_outputs] summary:   failed assertion miter_clock.u_miter._witness_.check_557 at lane_pointer_miter.sv:102.5-102.39 step 37
  [lane_pointer_outputs] DONE (FAIL, rc=2)
  [lane_pointer_proof] DONE (UNKNOWN, rc=4)

In the trace a symbol start takes the committed candidate, whose bit 2 is set
in the mutant, as the pointer. The rate is chosen so that the next add carries
out of bit 2, so the next pointers differ in bits 2 to 29 (0x3bb9ffffffe
against 0x3bba0000002), and the next sample's descriptor differs in
``desc_lane`` and ``desc_phase``, 18 cycles after the reset. The target
passes only on this ending. In a run by hand with the unit against itself
(the mutant's copy left unpatched), the induction fails at the ``step_q`` 7
assertion, so the relation does follow the mutant's toggles.

The same bounded search on ``pointer_drop_offset9``, in a run by hand, had
cleared 40 steps (20 cycles) after 612 s and was stopped at 900 s without a
difference. The difference the checker found there lies 123 cycles deep,
some 250 steps of the miter, far out of reach of this search, so that
mutant keeps the checker's trace and is not a control of the miter.

Lane 5's drop offset
~~~~~~~~~~~~~~~~~~~~

With free inputs the checker found a difference at ``desc_word`` in 96 s, on a
trace of about 280 cycles with symbol starts a few cycles apart, which the top
never sends. On the gated pointer it finds one at ``desc_word[7]`` in 6.2 s,
on a trace of 123 cycles. In the real design the offset matters only when sample 0 of a
symbol starts in the next buffer, which needs the pointer 13 samples ahead of
an undelayed one. Every present entry pulls the pointer back to its target,
but a beam that gets no entry keeps its last rate and rate change, and with
the largest negative values it gains about 14 samples in 24 periods.

The new case ``drift`` does this to beam 5 (``tests/cases/README.rst``). On
the design every run passes. With the mutant, both as drawn by sign-off
(``+signoff_mutant=2`` on the sign-off's mutant bench, run from this tree with
``+test=underrun +case=drift``) and applied by hand to a copy of the tree
outside the repository, the run fails at sample 0 of period 27::

  ERROR 291224.1 ns: lane 5: sample 29592 is 0x00fefe98, expected 0x017dfd5f
  BENCH FAIL

The drift run takes 5.5 s in Verilator. All twelve runs together took 28.0 s,
against a limit of 40 s. The sign-off's own bench check passed all twelve in a
partial run (``signoff run -j 3 signoff/umnak_mod.toml --only design,bench``)::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        24 of 24 items passed, 159 s

It gave ``rtl_simulation_s`` as 17.5 s.

Lane 2's phase row
~~~~~~~~~~~~~~~~~~

The mutant takes the phase row from the live descriptor in every step instead
of the one held from step 0. The descriptor changes inside a slot only in the
slot of a symbol start, when step 0 reads the committed drop candidate and the
later steps read the next-sample candidate. Both carry the phase of the same
``pointer_next`` except at the sample that anchors the pointer, so only the
coefficient rows of taps 1 to 11 of that one sample change. The anchoring
sample's taps all lie in the current buffer (the target is at most sample
1,088, so the last tap is at most 1,094), and that buffer holds the transform
of the symbol before the first sent one. The top sends a beam's parameter
entry and its feed data on the same bit (``prm_valid`` and ``send`` in
``top_feed`` are set by one strobe), and the lane captures the entry with every
feed word, so that buffer holds the transform of zeros and every product of the
changed rows is zero. This rests on the strobe falling at the same place
relative to the beam's feed in every period, which we have not checked
formally. The bench anchors every lane in every run, and no run has shown the
mutant.

We could not turn this into a proof. The unit check with the inputs free finds
a difference at the coefficient table's address
(``u_coef.u_macro.addr_in[4]``) in 17 s, since the table is a box. In a run by
hand with the table built from its model (``rtl/macros/fakeram7_128x64.sv``
among the sources and ``--mem-max-bits 8192``, 29,840 cells) the difference
reached ``sample_data[14]`` in 113 s, on a trace whose buffer-finished flags
and read data are free and whose symbol starts come a few cycles apart. That
run is not in the make target, since its check of the mutant's netlist against
the mutant's RTL ended without an answer at 900 s. Constraining those inputs
as the design does needs the symbol buffers, the transform and the top's feed,
a sequential depth of two periods (about 20,000 cycles) and five SRAMs of
state, which is far beyond the 15-minute budget of a unit proof. The mutant
stays a survivor and is listed as undecided.

Slot control's read gate
~~~~~~~~~~~~~~~~~~~~~~~~

The top's draw of the gated RTL left a survivor in ``top_slot_ctrl``: the
enable of ``u_cg_read`` with ``prm_strobe`` inverted
(``tests/mutants/slot_read_gate_strobe.patch``). A symbol start sets
``read_active`` at edge *p*, and on the design the read clock has edges
*p* + 1 to *p* + 11, the last one after the eighth strobe, which brings
``prm_beam`` back to 0. On the mutant the clock runs at every edge while the
sequence is idle, and loses edge *p* + 11, where only ``prm_strobe`` holds the
enable. The edges *p* + 1 to *p* + 10 are kept by the other terms, so every
strobe comes with the same beam and entry as on the design, and the free
clock brings the beam registers to 0 one edge late, when no strobe is seen.
The sign-off's bench checks only what the strobe qualifies, so it passes the
mutant, and the lost power saving of the 75 flops shows in no bench check.

The new directed test ``tests/unit/slot_ctrl`` runs ``top_slot_ctrl`` with
two slot banks from the SRAM model behind their own gates, as in the top. It
loads two headers (one while a symbol is read), plays eleven symbol starts
over three slots, the last one missed, and checks at every edge:

- each strobe's beam, entry, ``prm_send`` and ``prm_consume`` against the
  header in the active bank, and no strobe outside the eight of a read,
- a read clock edge in reset and at *p* + 1 to *p* + 11 only, with
  ``test_enable`` low,
- ``read_beam``, ``issue_beam``, ``back_beam`` and ``prm_beam`` at 0 from
  *p* + 11 until the next read.

``make unit-slot-ctrl`` runs it on ``rtl/``, and ``make unit-slot-ctrl-mutant``
on a patched copy, passing only if the test fails there at the read clock.
Both are part of ``make test``. On this tree (Verilator 5.046, the build on two
jobs) they gave::

  $ make unit-slot-ctrl
  88 strobes, 125 read clock edges, 0 while idle, 0 missing, beam registers not at 0 in 0 cycles
  UNIT PASS

  $ make unit-slot-ctrl-mutant
  unit-slot-ctrl fails tests/mutants/slot_read_gate_strobe.patch with 'read clock edge while the read sequence is idle', as it should
  88 strobes, 499 read clock edges, 384 while idle, 11 missing, beam registers not at 0 in 11 cycles

They took 7.8 s and 8.3 s, nearly all of it the Verilator build. The mutant
thus fails all three clock checks while its strobes pass. In a run by hand
with the read address off by one symbol (``read_index ^ 1``) the test failed
every one of its 88 strobes on the entry, so the data check can fail too.
The sign-off's mutants check has not been rerun, so this mutant still counts
as a survivor of the top's draw there.

Repeating the runs
------------------

The proofs and the expected differences::

  make mutant-proofs MUTANT_PROOFS_DIR=build/mutant_proofs

Each mutant has its own target (``make mutant-proof-sequencer_count12``), and
its folder holds both job files, the logs and, for a difference, the trace.
The miters run last, and alone with::

  make mutant-miters MUTANT_MITERS_DIR=build/mutant_miters

``make mutant-miter-pointer_drop_hold2`` proves the held pointer and ``make
mutant-miter-pointer_drop_flip2`` runs the control. Each folder holds the SBY
job, the sources as elaborated, each task's log and time and, for the
control, the trace (``lane_pointer_outputs/engine_0/trace.vcd``).

The drift run on the design, and with the sign-off's own mutant, from the root
of this tree::

  BENCH=/var/cache/umnak/build/signoff/umnak_mod/mutants/bench0/obj/bench
  $BENCH +verilator+seed+1 +verilator+rand+reset+1 +test=underrun +case=drift \
    +period_ns=0.9042 +signoff_mutant=2

The mutant bench predates the drift run, so it plays the case through
``+test=underrun``, which runs any case named by ``+case``. Without
``+signoff_mutant`` the same command passes. ``+test=drift`` on a bench built
from this tree runs the same case and passes.

The slot control's read gate test, on the design and on the mutant::

  make unit-slot-ctrl unit-slot-ctrl-mutant

Open and unchecked
------------------

- The phase row mutant (top 107) is undecided, as above.
- The proofs take registers without a reset as the checker's default and check
  the faithful step in mode ``replace``, where the reference may power up in
  any state that serves. Neither weakens the claim for a unit whose reset
  reaches every register that an output reads before it is loaded, which holds
  for the sequencer. In ``lane_pointer`` the pipeline registers have no reset,
  and for the drop offset mutant we rely on the checker's treatment of them.
  The held pointer's miter states its power-up assumption instead.
- The miter proves the mutant's RTL against the unit's, with the project's
  model of the clock gate cell. The mutant's netlist is not checked, since
  the sign-off's mutant runs simulate the RTL.
- The sign-off takes no outside proof, so the held pointer mutant still counts
  as a survivor of the lane's draw there.
- A second opinion with sby (``abc pdr``) proved the sequencer mutant equal in
  5 minutes and found the control's difference at step 8, but did not finish
  the held pointer mutant in 15 minutes. That run zeroed every register at
  power-up, had no relation between the copies to start from, and is not part
  of the make target.
- eqcheck on 3 threads used 2.8 cores on average over the make target, and
  up to 3.8 in a run where one search took its whole budget.
- The mutants check of the sign-off has not been rerun with the drift run in
  the bench, so the new figure (29 of 30 expected in the top's draw) is not
  yet measured. The sign-off's mutants section names no way to take a proof
  made elsewhere, so the two proved mutants still count as survivors there.

