Integration notes
=================

Umnak-MOD is delivered as one hardened block, ``umnak_mod``, with its lane
partition ``umnak_lane`` hardened inside it. Each payload SoC carries two
instances, for sixteen beams. This page lists what the SoC must provide and
what it can rely on. Ports and registers are in :doc:`interface`.

Clocks
------

=================  ============  ==============================================
Clock              Frequency     Requirement
=================  ============  ==============================================
``core_clk``       1105.92 MHz   From the payload synthesizer, entering at the
                                 block's south-west corner.
``axi_clk``        552.96 MHz    From the same synthesizer, edge-aligned with
                                 ``core_clk``. Paths between the two are timed
                                 as synchronous, so the two clocks must stay
                                 within the block's 100 ps skew budget at its
                                 pins.
``dac_clk0`` .. 7  122.88 MHz    From converter N, entering on the east edge
                                 beside its port. Each must be frequency-locked
                                 to ``core_clk`` / 9 by the payload's
                                 reference. The output FIFO absorbs phase
                                 wander only. From its start level it takes
                                 about one converter period with the
                                 converter clock running ahead and three with
                                 it falling behind. More wander, or a
                                 converter clock that runs off frequency,
                                 overflows or underflows the FIFO, which sets
                                 a flag and restarts the FIFO.
=================  ============  ==============================================

The core insertion delay inside the block is at most 595 ps at SS from the
``core_clk`` pin to every register and SRAM, so that the beam mapper and the
converter interface can be balanced with it. On the final layout it reads as
follows (ps, with the 5% derate, counting each lane's own tree):

======  ========================  =======================  =====================
Corner  Largest, to every sink    Mean, all sinks          Mean, top registers
======  ========================  =======================  =====================
SS      568.1                     514.4                    550.3
TT      445.4                     401.5                    432.3
FF      383.4                     342.1                    369.9
======  ========================  =======================  =====================

All three columns come from flat timing of the whole hierarchy on the
sign-off's parasitics (``make check-clock-tree``, and a session of the same
script at TT, on release 1.0's layouts with the tree of commit a78ca37). The
port budgets count from a register near the third column's mean. The latest
sink at SS and TT is a feed register of ``g_column[1]``. Release 1.0's notes
gave 539.6, 420.7 and 358.1 ps, read on the layout tool's own extraction,
which is lighter on the clock trunk (runs/extraction_agreement.rst).

Resets
------

Every reset port is asynchronous and active low, and may be asserted at any
time. Each must stay low for at least 2 cycles of its own clock. Because the
block resets synchronously behind a synchronizer, each ``dac_clkN`` must run
for at least 3 cycles while ``dac_rst_nN`` is low, and ``core_clk`` and
``axi_clk`` must run while their resets are low. The block keeps its handshake
outputs low until its internal reset has ended, about 10 cycles of the
domain's clock after the port rises.

Stream source
-------------

The source must load the header of slot 0 and symbol 0 of every beam before
setting ``CTRL.run``, send the header of slot *m* + 1 during slot *m*, and
deliver each beam's symbol before its symbol start. A word counts as
delivered once it has entered its bank, not when the port takes it. A beam's
grid bank holds one symbol and 58 words of the next, so a source that runs
ahead is stalled with ``s_axis_tready``. A word that waits for its bank holds
every word behind it in the stream, including the one that the skid buffer
takes before ``s_axis_tready`` falls, and those reach their banks only after
it. A source that needs every beam on time must therefore send no word that
must wait (the 59th word of a beam's next symbol, before the start that frees
its bank) ahead of words that other beams need sooner.

A symbol or header that misses its start is dropped whole and flagged in
``STATUS``. A symbol or header that breaks the framing is flagged and costs
its own symbol or slot only. The source must not send it again, since the
next one that it sends is taken as the following symbol or slot.

The source must be reset with ``core_rst_n``. It leaves a packet that the
reset cut unfinished, and then starts again with the header of slot 0 and
symbol 0 of every beam. Finishing the cut packet, or keeping a word on offer
through the reset, leaves a broken symbol or header that keeps its place in
the sequence. That costs slot 0, stalls the reload of symbol 0, or shifts
every later header by a slot.

Timing views
------------

Both levels come with a LEF abstract and Liberty timing models at SS, TT and
FF, written from the routed layout one corner a session and without the
board's driving cell on the inputs, and with stand-alone constraints for each
mode and corner (see the Hand-off package document). The SRAMs have a typical
view only, which every corner reads with a 10% derate. The lane's views are
what the top's own sign-off reads, and the top's views are for a level that
instantiates the block. Hold at the lanes' outputs reads up to 2 ps better in
the lane's FF view than in flat timing, so the top keeps more than that at
those paths.

Converter ports
---------------

``dac_dataN`` and ``dac_validN`` leave a register clocked by ``dac_clkN`` and
are timed against that clock at its pin, with an output delay of 3.66 ns. The
converter should take one sample in every cycle with ``dac_validN`` high. After
a reset or a FIFO restart, ``dac_validN`` stays low until the FIFO has refilled
to its start level, and ``dac_dataN`` is zero while it is low.

A converter clock that stops while the lane runs overflows its FIFO, since
the write side goes on. The flush needs the converter clock too, and the read
side sees the flush request through a two-flop synchronizer of that clock. So
when the clock returns after a stop of about 1 us, the converter first sees
exactly two samples from before the stop, the two that were due next, in
order and with ``dac_validN`` high but about 1 us old. Then ``dac_validN`` is
low for 7 or 8 cycles while the FIFO is flushed and refilled to its start
level, and the samples then follow in order with the lane's usual latency.
The samples made during the stop and the flush are lost. If ``core_rst_n``
is asserted while the converter clock is stopped, up to three samples from
before the stop come out before the flush. The overflow flag in
``FIFO`` is set. A converter that stops its clock should discard what it
receives until ``dac_validN`` has been low once. The ``fifo_slip`` bench run
checks each of these steps against the model.

Beam mute
---------

Release 1.1 added MUTE at 0x0024, one bit per beam, so the payload
controller can silence a beam at its converter without stopping the stream,
the lane or the other beams. A muted converter keeps receiving exactly the
``dac_validN`` pattern it would see unmuted, one word per cycle, but every
word is zero. The stream source and the flags are not affected, so nothing
else in the SoC needs to know about the mute.

A change takes effect at one sample boundary. With the FIFO at its start
level, the converter receives 3 or 4 more samples with the old setting after
the write's BVALID, and then only samples with the new setting. The first
sample with the new setting then arrives 26 to 40 ns after BVALID. Each word
that phase wander has added above the start level adds one old sample, so at
most 8 old samples follow BVALID (:doc:`plan`, Beam mute). A controller that
needs a beam silent from a given sample on should therefore have the write's
BVALID at least 9 samples before it. On unmuting, the beam resumes with the
sample it would be playing anyway, so it stays aligned with the other beams.

MUTE is cleared by ``core_rst_n`` only. It keeps its value through
``axi_rst_n`` and through a converter reset or a FIFO restart.

Scan
----

The block has 48 scan chains, listed in :doc:`interface`. Every chain is
clocked by one clock. Shift runs at 100 MHz on every clock with ``scan_en``
and ``scan_mode`` high. In functional mode both must be held low.

To time shift mode, hold ``scan_mode`` and the scan enable pin (``SE``) of
every scan flop at 1, and leave ``scan_en`` itself free, as the hand-off
shift constraints do. ``scan_en`` is also the test enable of the lanes' clock
gates, and OpenSTA passes no clock edge through a gate whose test enable is
held high. A case on the ``scan_en`` port would leave every flop behind a
gate untimed, about three quarters of each lane.

Supply bumps
------------

The block is fed through flip-chip bumps over its whole area, on a square
grid with a 50 um pitch in which VDD and VSS bumps alternate in both
directions. On the 681 x 341 um block that is 14 columns by 7 rows, 98 bumps
in all. The block's M9 straps run every 6.25 um in VDD and VSS pairs, so each
bump's 16 um pad covers two or three straps of its own net and must join all
of them. The south-west bump is a VDD bump centred at (13.35, 20.27) um from
the block's origin. The payload SoC's bump map must keep this grid, since the block's IR
drop is signed off with it.
