Release 1.4: four top RTL repairs and a new top layout
======================================================

Release 1.3's top had four defects in its RTL: a symbol start during a feed,
the handshake gate after a reset pulse of two cycles, an AXI reset split
across the registers of one write, and the order in which an output FIFO's
reset zeroes a Gray pointer. All four are mended in the top's RTL, and the top
was laid out again from synthesis in one run (no ECO). The lane's RTL and
layout did not change. This record gives each defect's cause, mend and test,
the runs that decided the mends, and the whole runs of the result.

Defects and mends
-----------------

**A symbol start during a feed.** A ``sym_start`` while a feed engine was
feeding reloaded its countdown but left ``feeding`` high, so symbol k's words
reached the lane for 14 more cycles, where the lane's writer, armed again,
took them as the new symbol's. The cut feed also never reached word 255, so
``origin`` was never stepped past symbol k, which the bank had already
released, and every later feed of every beam read from the wrong place in
its grid bank (the directed test saw symbols 7 and 8 shifted by 58 words). The engine (``rtl/top/top_feed.sv``) now ends the feed and empties
its valid pipeline at the start, and steps ``origin`` past the cut symbol.
The last word of the cut feed can still meet ``sym_start`` in the same cycle
at the lane, whose writer gives the start priority and drops that word.

**The handshake gate after a two-cycle reset pulse.** The outputs were gated
by ``rst_n_raw && !rst``, and ``rst`` rises on the third edge after the fall,
so a pulse that rose before that edge left the gate open for a cycle.
``rtl/common/reset_sync.sv`` now makes the gate ``open`` from the raw port, the
synchronizer's output and the stretched reset, and the skid buffer and the
AXI4-Lite slave gate their outputs by it.

**An AXI reset across a write.** The raw ``axi_rst_n`` fed the handshake fires
that decide the slave's state, readies, flags and captured fields, so a fall
that reached those flops at different times split one write (the address of
the write before, the data of this one). The raw port now reaches only the
output gate. The slave's registers see the handshakes without it, so a
capture is whole, and the issue state acts only if a ``core_clk``
synchronizer of ``axi_rst_n`` shows the port high on the capture edge; an
access that the port refused is then dropped and the reset clears the slave.
The skid buffer's registers and the register block's start of a core access
read no raw port either (the latter reads the core reset's synchronizer).
The crossing entry of scheme ``other`` that let both raw ports into
``u_axil``, ``u_ingress.u_skid`` and ``u_regs`` is gone, so the raw ports now
have only the reset scheme, whose structure the crossings check verifies.

**A FIFO reset's pointer step.** Both reset branches zeroed the Gray pointer on
the edge that raised the flush request, so the other side could see the step
before the request and read a full or empty FIFO that wasn't. Both branches
now raise the request first. The read side steps its pointer back one
converter edge later, as a normal flush did. The write side waits until the
read side shows its own request or its acknowledge, in a reset and in a
normal flush: one core cycle after its own request, as a normal flush did,
lies within the crossing's bound of one core period of skew, and the reset
test failed on it with the flag path 4 ns slower than the pointer's.

Runs that decided the mends
---------------------------

The first mend of the AXI reset issued each access two ``axi_clk`` edges after
its capture, once the slave's own synchronizer showed the port still high one
edge after the capture. The bench passed every run but one on it (``make
design-top``, 23 of 24)::

  fail run/test=loads: BENCH FAIL, after: ERROR 85499.5 ns: lane 4: extra sample 0x01ac001c after all 3288 expected
  tables rewritten by cycle 31661 of the run, 3 periods in

The four more core cycles of every access made the loads run's 768 table
writes end after the third period, so its ``CTRL.run`` clear came after a
fourth start. Reading a ``core_clk`` synchronizer on the next ``axi_clk`` edge
keeps the access time of release 1.3; the loads run then rewrote its tables
by cycle 28,593 and the bench passed 24 of 24.

The first FIFO mend zeroed the write pointer one core cycle after the write
side's request. The reset test's FIFO part, with the flag bits reaching their
synchronizer 300 ps after the pointer bits, passed on it; with 1,000 ps it
gave ``core reset set underflow_set``. The write side now waits for the read
side, and the test runs with 4 ns. The old order stays as its bad case
``tests/cases/fifo_reset_order/pointer_after_own_request.patch``.

Tests
-----

Each defect has a test in ``make test`` that fails on release 1.3's RTL and
passes on this one, and a bad case that applies the defect to a copy of the
RTL and must see it fail:

==========================  ======================================  ============================================
Defect                      Test                                    Failure on the defect (bad case)
==========================  ======================================  ============================================
Start during a feed         ``make unit-top``, restart case         ``lane 0 got 14 feed words in the 14 cycles
                                                                    between sym_start and the feed of a missed
                                                                    symbol``; ``feed of symbol 7 has 198 wrong
                                                                    words`` (``unit-top-feed-restart-bad``)
Two-cycle reset pulse       ``make unit-resets``, ``reset_gate``    ``s_axis_tready high before core edge 1 from
                                                                    the rise, a word taken inside the reset``;
                                                                    the same for ``s_axil_awready``
AXI reset across a write    ``make unit-resets``,                   ``MUTE is ff in the torn top after a write of
                            ``axil_reset_split``                    ffffffff to SCRATCH``; the slave's, the
                                                                    register block's and the skid buffer's
                                                                    registers differ between a fall before and
                                                                    after the edge
FIFO reset pointer step     ``make unit-resets``,                   ``converter reset set overflow_set``;
                            ``fifo_reset_order``                    ``write_gray went 1010 to 0000 on a core edge
                                                                    with no flush up``; with the write pointer a
                                                                    core cycle behind its request, ``core reset
                                                                    set underflow_set``
==========================  ======================================  ============================================

A zero-delay simulation can't split a reset fall between registers, so the
AXI part runs three tops in lockstep: one sees the pin fall 350 ps before the
handshake edge, one 150 ps after it, and the third is given the late top's
state, ready and data registers after the edge while it keeps its own address
capture. The FIFO part delays the flag bits of each crossing against the
pointer bits. Each of the three parts also failed on the untouched RTL of
release 1.3.

The bench (``tb/``) passed 24 of 24 runs on the final RTL, and the two
planted faults on the raw ready gating were rewritten for the new gate.

Whole runs
----------

The top was laid out again from synthesis with four threads, as every top
run. Its first sign-off run of slack alone read::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.005986 ns (at least 0), s_axis_tvalid to u_ingress.u_skid.skid_data[129]$_DFFE_PP_/D

The path runs from the stream port through five hold buffers into the skid
buffer's word register, which is clocked early. The ECO stage had repaired
setup to a margin of 0 on its own SPEF, which read that path at +3.6 ps. The
stage now repairs to 15 ps (``flow/top_eco.tcl``); it reached +17.1 ps on its
own SPEF, and the sign-off read +6.4 ps. No other stage changed, and the
layout is the one handed over.

The lane's whole run (``-j 6``), on the lane of release 1.3 and the final RTL
of both levels, read::

  SIGNOFF PASS umnak_lane: 31 passed; not applicable: frozen, antenna, levels

with the lane's figures of release 1.3 (setup +22.3 / +1,687.8 ps, hold
+5.1 ps, 24.14 mW, faults 15 of 15). The top's first whole run (``-j 12``,
``--record``) failed one check::

  FAIL  faults       22 of 23 items passed
        fail mute_late_high_fifo: ... the RTL does not elaborate: %Error: rtl/top/top_out_fifo.sv:84:3: syntax error

The planted fault's patch had been rebased on the new FIFO with fuzz, which
put its counter inside the port list. Placed again by hand, every patch of
the list now applies and elaborates. The top's second whole run (``-j 12``,
commit b544f2a, which holds the first run's record rows) read::

  PASS  faults       23 of 23 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS umnak_mod: 32 passed; not applicable: frozen, antenna

``make checks`` then passed every check, and ``make handoff`` wrote the
package (30 files). No clean-clone release run (``make signoff RELEASE=1``)
was made of release 1.4.

Figures
-------

Sign-off figures are from the second whole run of the top and the lane's
whole run, the own checks from ``make checks`` on the same build.

========================================  ====================  ==================
Figure                                    Release 1.4           Release 1.3
========================================  ====================  ==================
Top setup SS, func / shift                +6.4 / +275.6 ps      +21.9 / +264.9 ps
Top hold FF, both modes                   +21.6 ps              +21.3 ps
Flat setup SS, func / shift               +7.8 / +275.6 ps      +7.8 / +264.9 ps
Flat hold FF, func / shift                +7.4 / +7.4 ps        +7.4 / +7.4 ps
Insertion delay, SS (limit 595)           577.2 ps              566.8 ps
Skew SS / FF (limit 100)                  57.4 / 57.5 ps        40.0 / 52.9 ps
Block power with lanes, TT workload       226.09 mW             225.87 mW
Top hold buffers, all / scan inputs       7.53% / 1.27%         7.15% / 1.32%
Top SLVT                                  11.63%                11.37%
Top spare gates                           0.59%                 0.60%
IR drop, sum VDD / VSS                    1.26% / 1.36%         1.26% / 1.36%
Top cells, synthesized                    22,516                22,427
Top coverage, lines / branches            99.8 / 98.2%          99.9 / 98.5%
Top mutants, all / control                93.3 / 95.0%          93.3 / 95.0%
Faults caught, lane / top                 15 of 15 / 23 of 23   15 of 15 / 23 of 23
Package against sign-off                  0.00 ps               0.00 ps
========================================  ====================  ==================

The top's mutant draw keeps release 1.3's three survivors (the slot control's
read gate, bit 12 of the sequencer's count and lane 2's phase row). The
crossings check lists each raw reset port into its synchronizers' first
stages alone (``u_core_reset.u_sync``, ``u_axi_reset.u_sync``,
``u_axi_reset_seen``, and ``g_dac_reset[N].u_dac_reset.u_sync``). It was not
run on release 1.3's RTL with the narrowed entries, so that it fails there is
taken from the scheme's rule, not seen.

What is open
------------

- The top's setup margin at SS (+6.4 ps) is a third of release 1.3's.
- A reset pulse of exactly two cycles whose fall the first synchronizer stage
  misses can leave the handshake gate open for less than that stage's
  aperture.
- Whether the AXI4-Lite port took an access is read from a ``core_clk``
  synchronizer of ``axi_rst_n``; the constraints bound the reset's paths to
  it and to the output gate but do not order them.
- The reset test models the split of a reset fall between registers and the
  FIFO's flag lag; it does not model other splits.
