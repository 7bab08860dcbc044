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
repeats all of them.

Results
-------

=======  ==========================  =====================  ==================  ========  ===========
Draw     Mutant                      Unit                   Result              Equal     Faithful
=======  ==========================  =====================  ==================  ========  ===========
top 11   ``count[12]`` inverted      ``top_sequencer``      proved equivalent   5.6 s     0.5 s
lane 13  ``pointer_drop[2]`` hold    ``lane_pointer``       proved equivalent   9.7 s     1.1 s
top 2    lane 5 drop offset bit 9    ``lane_pointer``       shown, now caught   96 s      1.0 s
top 107  lane 2 ``phase_row``        ``lane_interpolator``  undecided           17 s      5.1 s
control  ``count[0]`` inverted       ``top_sequencer``      differs             0.7 s     0.6 s
=======  ==========================  =====================  ==================  ========  ===========

"Equal" is the check against the unit as written, which passes for a proof and
ends with a trace for a difference, and "Faithful" the check of the mutant's
netlist against its own RTL, which passed in every row. ``lane_pointer`` and
``lane_interpolator`` are built with ``TAPS`` 12, as in the lane. The draw
numbers are those of ``mutants/mutants.csv`` in each level's sign-off folder.

Times are wall clock on 3 threads, each proof with a budget of 900 s. The whole
make target took 2 minutes 20 seconds.

Sequencer count
~~~~~~~~~~~~~~~

With Q bit 12 inverted, the count that the logic reads differs from the true
one in bit 12 exactly when the true count is even. An even count is never the
last cycle (9,863), and adding one to it sets bit 0 without a carry, so the
stored value comes back to the true count one cycle later. The same holds for
any bit but bit 0, which is why the control mutant inverts bit 0: it changes
the period, and the checker finds the difference at ``sym_index`` in under a
second.

Held symbol-start pointer
~~~~~~~~~~~~~~~~~~~~~~~~~

``pointer_drop`` is loaded at step 5 and read at steps 6 and 8 only. The
mutant toggles bit 2 in every cycle without a load. Step 6 always follows
step 5 directly and step 8 three cycles after it, since a symbol start
returns the count to step 0 and so through step 5 again, and the toggles
cancel at every read.

Lane 5's drop offset
~~~~~~~~~~~~~~~~~~~~

With free inputs the checker found a difference at ``desc_word`` in 96 s, on a
trace of about 280 cycles with symbol starts a few cycles apart, which the top
never sends. In the real design the offset matters only when sample 0 of a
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

Repeating the runs
------------------

The proofs and the expected differences::

  make mutant-proofs MUTANT_PROOFS_DIR=build/mutant_proofs

Each mutant has its own target (``make mutant-proof-pointer_drop_hold2``), and
its folder holds both job files, the logs and, for a difference, the trace.

The drift run on the design, and with the sign-off's own mutant, from the root
of this tree::

  BENCH=/var/cache/umnak/build/signoff/umnak_mod/mutants/bench0/obj/bench
  $BENCH +verilator+seed+1 +verilator+rand+reset+1 +test=underrun +case=drift \
    +period_ns=0.9042 +signoff_mutant=2

The mutant bench predates the drift run, so it plays the case through
``+test=underrun``, which runs any case named by ``+case``. Without
``+signoff_mutant`` the same command passes. ``+test=drift`` on a bench built
from this tree runs the same case and passes.

Open and unchecked
------------------

- The phase row mutant (top 107) is undecided, as above.
- The proofs take registers without a reset as the checker's default and check
  the faithful step in mode ``replace``, where the reference may power up in
  any state that serves. Neither weakens the claim for a unit whose reset
  reaches every register that an output reads before it is loaded, which holds
  for the sequencer. In ``lane_pointer`` the pipeline registers have no reset,
  and we rely on the checker's treatment of them.
- A second opinion with sby (``abc pdr``) proved the sequencer mutant equal in
  5 minutes and found the control's difference at step 8, but did not finish
  the held pointer mutant in 15 minutes. That run zeroed every register at
  power-up and is not part of the make target.
- eqcheck on 3 threads used 2.8 cores on average over the make target, and
  up to 3.8 in a run where one search took its whole budget.
- The mutants check of the sign-off has not been rerun with the drift run in
  the bench, so the new figure (29 of 30 expected in the top's draw) is not
  yet measured. The sign-off's mutants section names no way to take a proof
  made elsewhere, so the two proved mutants still count as survivors there.

