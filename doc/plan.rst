Umnak-MOD design plan
=====================

Umnak-MOD is the downlink modulator of a regenerative satellite payload. It
takes the frequency-domain OFDM symbols of eight beams from a 128-bit
AXI4-Stream, turns each beam's symbols into a time-domain stream of 16-bit
complex samples at 122.88 Msps, and shifts each stream in time and frequency
to precompensate the beam-center delay and Doppler. Each SoC holds two
instances, for sixteen Ka-band beams.

The design is one top level, ``umnak_mod``, over eight copies of one hardened
lane partition, ``umnak_lane`` (instances ``u_lane0`` to ``u_lane7``). The top
receives and stores the symbols and the slot headers, and feeds one beam to each
lane at every symbol start. Each lane runs the inverse transform, the
fractional-delay interpolator and the Doppler rotator, and hands one sample
every 9 core cycles to an output FIFO at the top, which passes it to the
converter on the converter's own clock.

This page is the specification. Port and register details are in
:doc:`interface`, the review findings in :doc:`design_review`, and what an
integrator needs in :doc:`integration`.

Symbol and slot timing
----------------------

``core_clk`` runs at 1105.92 MHz (904.2 ps), which is 9 x 122.88 MHz. One
output sample is made every 9 core cycles.

A symbol is a 1,024-point inverse transform plus a 72-sample cyclic prefix,
1,096 samples in all, so the symbol period is 1,096 x 9 = 9,864 core cycles.
A slot is 14 symbols. The sequencer issues a symbol start (``sym_start``, one
cycle) every 9,864 cycles while the run bit is set, and counts the symbol index
within the slot (0 to 13) and the slot number.

Every lane is driven by the same symbol starts. The period that begins with
symbol start ``S(p)`` is called period *p*. Symbol *p* is the symbol of each
beam that the top feeds to the lanes at ``S(p)``. It is transformed during
period *p* and played during period *p* + 1.

Data formats
------------

Complex samples
~~~~~~~~~~~~~~~

A complex sample is 32 bits: I in bits 15:0 and Q in bits 31:16, each a 16-bit
two's complement number. This holds for subcarriers on the ingress, for the
symbol buffers and for the converter ports.

Feed words and subcarrier mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beam's symbol arrives as 198 words of 128 bits. Word *w* (0 to 197) holds
subcarriers 4 *w* to 4 *w* + 3, subcarrier 4 *w* + *j* in bits 32 *j* + 31 to
32 *j*.

The 792 subcarriers map onto the transform's bins as follows, and the 232 bins
from 396 to 627 are zero:

=================  ========================
Subcarrier *s*      Bin
=================  ========================
0 to 395            628 + *s* (628 to 1,023)
396 to 791          *s* - 396 (0 to 395)
=================  ========================

Bins are grouped in bin words of four: bin word *q* (0 to 255) holds bins
4 *q* to 4 *q* + 3. Grid word *w* is bin word *q* = *w* + 157 for *w* up to 98,
and *q* = *w* - 99 above. Bin words 99 to 156 are zero.

Slot header
~~~~~~~~~~~

A slot header holds one 64-bit parameter entry for each beam and symbol of
the slot, 14 x 8 = 112 entries. Entry *e* = 8 x *symbol* + *beam*. It arrives
as 56 words of 128 bits, with ``s_axis_tuser[0]`` high and ``s_axis_tlast`` on
the 56th; word *h* holds entry 2 *h* in bits 63:0 and entry 2 *h* + 1 in bits
127:64. ``s_axis_tdest`` is ignored on header words.

A parameter entry has four 16-bit fields:

=======  ==============  ========================================================
Bits     Field           Format
=======  ==============  ========================================================
15:0     Doppler offset  signed, 2^-20 turn per output sample (range +-1/32 turn,
                         +-3.84 MHz, step 117.2 Hz)
31:16    Delay           unsigned, 2^-5 sample (0 to 2,047.97 samples); the lane
                         accepts 0 to 1,080 samples
47:32    Delay rate      signed, 2^-28 sample per sample (range +-122 ppm)
63:48    Rate change     signed, 2^-40 sample per sample per sample
=======  ==============  ========================================================

The delay is the beam's delay at the first sample of the symbol. A positive
delay rate makes the delay grow.

Twiddle table
~~~~~~~~~~~~~

Each lane's ``u_twiddle`` (256 x 32) holds a quarter wave. Entry *k* holds
C(*k*) in bits 15:0 and S(*k*) in bits 31:16, both signed Q1.15. Software
normally loads C(*k*) = round(32767 cos(2 pi *k* / 1024)) and
S(*k*) = round(32767 sin(2 pi *k* / 1024)). The lane uses whatever is loaded.

Coefficient table
~~~~~~~~~~~~~~~~~

Each lane's ``u_coef`` (128 x 64) holds the polyphase filter h(*phi*, *t*) for
phase *phi* (0 to 63) and tap *t* (0 to ``TAPS`` - 1), each a signed Q1.15
number, tap *t* in bits 16 (*t* mod 4) + 15 to 16 (*t* mod 4) of its word.

==================  ============================================  =============
``TAPS``            Word holding h(*phi*, *t*)                    Phases stored
==================  ============================================  =============
6 to 8              2 *phi* + floor(*t* / 4)                      0 to 63
9 to 12             4 *phi* + floor(*t* / 4)                      0 to 31
==================  ============================================  =============

Above 8 taps, phase *phi* of 32 or more is read as
h(*phi*, *t*) = h(63 - *phi*, ``TAPS`` - 1 - *t*), which is exact for a
linear-phase prototype.

Top level
---------

Ingress
~~~~~~~

The ingress is an AXI4-Stream slave with a skid buffer, so ``s_axis_tready``
comes from a register. Header words (``s_axis_tuser[0]`` high) go to the
inactive slot bank, two entries per word, so header words are taken at most
one every two cycles. Symbol words go to the grid bank of beam
``s_axis_tdest``. Words of different beams and header words may be
interleaved in any order, and each beam and the header keep their own
framing.

A beam's grid bank is a circular buffer of 256 words with a write pointer, a
read pointer and a count of complete symbols. A symbol is complete when its
198th word arrives with ``s_axis_tlast``. The bank holds one complete symbol,
good or bad (see below), plus 58 words of the next. A word waits while its
bank holds a complete symbol and 58 words of the next, or while the bank's
feed engine is reading. A waiting word keeps ``s_axis_tready`` low, which
stalls the whole stream.

A word counts as delivered for a symbol start once it has entered its bank,
not when the port takes it. A waiting word holds up every word behind it in
the stream, including the one that the skid buffer takes before
``s_axis_tready`` falls, and those words enter their own banks only after the
waiting word has entered its bank. For example, if the 59th word of beam 5's
next symbol waits for the start that frees beam 5's bank, and the word behind
it is the last word of beam 2's symbol for that start, beam 2 misses the
start although the port took every word in time.

A symbol word that breaks the framing (``s_axis_tlast`` before the 198th word,
or a 198th word without it) sets the beam's framing flag, and the words of that
symbol, those already stored included, are dropped up to and including its
``s_axis_tlast``. The symbol counts as a bad complete symbol from the word
that breaks it, so a 198th word without ``s_axis_tlast`` completes it at once
and not at the ``s_axis_tlast`` that follows.

A symbol dropped for framing keeps its place in the beam's sequence. The bank
holds it as a bad complete symbol, which takes no storage but counts as the
bank's one complete symbol. Behind it the bank takes 58 words of the next
symbol, and further words wait until the bad symbol's start, as they would
behind a good one. At the symbol start that the bad symbol was due for, the
lane is fed zeros with its parameters marked missing. That start sets no
underrun flag and counts nothing to discard, so the symbols after it keep
their own starts whatever the source's lead. The source does not send a
broken symbol again, and the next symbol it sends for the beam is taken as
the following one. If the bank already holds a complete symbol, good or bad,
when the next one breaks (the break then lies within the 58 words that the
bank takes behind it), the bad symbol waits behind the complete one, and
further words of that beam wait with ``s_axis_tready`` low until the next
symbol start. For example, if beam 3's symbol *n* ends with ``s_axis_tlast`` on
word 150 and the source is just in time for every start, symbol *n* plays as
zeros with its parameters missing, one framing flag is set, and symbols *n* + 1
onward play at their own starts.

Missed symbols
~~~~~~~~~~~~~~

At every symbol start, each beam whose bank holds no complete symbol, good or
bad, misses the symbol. Its lane is fed zeros with its parameters marked missing, the
beam's underrun flag is set, and the missed symbol is dropped whole: the words
of it already stored are discarded at once, and its remaining words are
discarded up to ``s_axis_tlast`` as they arrive. A beam that has no word of the
missed symbol yet counts one symbol to discard, and then drops the next whole
symbol that arrives. The count saturates at 15. In this way a stall of the
source costs its beams the symbols that were late and nothing after them.

Discarded words are not checked for framing and set no framing flag. A
discard ends at the first ``s_axis_tlast``, whatever the word count.

Slot banks
~~~~~~~~~~

``u_slot0`` and ``u_slot1`` form a ping-pong pair. The header of slot *m* + 1
is written into the inactive bank while slot *m* is read from the active one.
A bank is loaded when its 56th header word has arrived with
``s_axis_tlast``. A header word that arrives while the inactive bank is loaded
waits.

At the first symbol start of a slot (symbol index 0) the banks swap if the
inactive bank is loaded. If it is not, the slot is missed: the header-late
flag is set, every beam of the slot is fed zeros with its parameters marked
missing (its complete symbols are still taken from the grid banks and
thrown away, so that the beams stay in step), and the late header is
discarded up to its ``s_axis_tlast``. A header whose words are partly written
at that symbol start is discarded in the same way. Headers use the same
saturating count of headers to discard as symbols do.

A header word that breaks the framing (``s_axis_tlast`` before the 56th word,
or a 56th word without it) sets the header framing flag, and the header, its
written words included, is dropped up to and including its ``s_axis_tlast``.
Like a broken symbol it keeps its place: the inactive bank counts as loaded
with a bad header, so the next header waits, and at the slot's first symbol
start the banks do not swap and the slot is missed without the header-late
flag, its complete symbols taken and thrown away as for a late header. The
next header then loads into the same bank for the slot after, so one broken
header costs its own slot only. A broken header is not sent again.

Feed engines
~~~~~~~~~~~~

At each symbol start, each of the eight feed engines sends its lane 256 feed
words on 256 consecutive cycles, starting at most 16 cycles after
``sym_start``. The words go in 64 groups of four, group *g* (0 to 63) holding
bin words *g*, *g* + 64, *g* + 128 and *g* + 192 in that order. A zero bin
word, or every word of a missed symbol, is sent as zero. ``prm_data`` holds
the symbol's parameter entry and ``prm_valid`` says whether it is present; both
are steady while ``feed_valid`` is high.

A symbol start ends a feed that is still under way. The engine stops, no word
of the cut feed reaches the lane after the new ``sym_start``, and the cut
symbol counts as fed, so the engine's origin steps past it. Starts are at
least 14 cycles apart (the sequencer's lead), so the parameter entry of each
start has arrived before the next one. A lane therefore sees ``feed_valid``
high for 256 consecutive cycles per start, unless a later start cuts the
feed. This happens only when the run bit is cleared and set again within a
symbol period.

Sequencer and run control
~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``CTRL.run`` gives a symbol start 16 cycles later and every 9,864
cycles after it, with symbol index 0 and slot number 0 first. Clearing it
stops the symbol starts. A start that is due within 3 core cycles after the
write that clears ``CTRL.run`` executes may still be issued, and no later one
is. The slot header of slot 0 and symbol 0 of every beam should be loaded
before the run bit is set.

Output FIFOs and converter registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's samples go through an asynchronous FIFO of 8 words with Gray
pointers into the domain of its ``dac_clkN``. The read side starts when it sees
2 or more words, which leaves about 4 words inside once the write pointer's
synchronizer delay is counted. From then on it reads one word per converter
clock into the converter register, which drives ``dac_dataN`` with
``dac_validN`` high.

The write side sets the lane's overflow flag when a sample arrives while the
FIFO is full, and the read side sets the underflow flag when it has started
and finds the FIFO empty. On either, both pointers are flushed through the
FIFO's reset handshake and the read side waits for its start level again.
A reset of either side flushes in the same way. A side raises its flush
request first, and steps its Gray pointer back to zero only once the other
side surely ignores it: the read side from the next converter edge, and the
write side once it sees the read side's request or acknowledge, since one
core cycle is within the crossing's skew bound. The other side therefore sees
the request before the pointer steps back, and no flag is set.
While flushed or not yet started, ``dac_dataN`` is zero and ``dac_validN`` is
low. A sample is never repeated. The FIFO also runs empty once its lane stops
at the end of a run, so every lane that played has its underflow flag set
then.

Every ``dac_clkN`` is frequency-locked to ``core_clk`` / 9, and the FIFO
absorbs phase wander only (amounts in :doc:`integration`, Clocks).

An early symbol start (lane, Output timing) leaves a longer gap in the lane's
samples. If the gap is longer than the FIFO's fill, the FIFO underflows, sets
its flag, flushes and refills, and the samples written during the flush are
lost. A FIFO that does not underflow keeps the lower fill, and so less margin
for phase wander, until it next restarts.

Beam mute
~~~~~~~~~

This part came with release 1.1 as an ECO on the routed top and has been in
the top's RTL since release 1.3. The payload controller can silence
any beam at its converter port while the stream, its lane and the other beams
go on. MUTE (0x0024, bit *n* for beam *n*) is a core-domain register like
CTRL, cleared by the core reset only. Each bit goes through a two-stage
pipeline beside the lane's output data (``g_out[n].u_mute``) and zeroes the
whole word at the FIFO's write side while it is set. The FIFO's pointers and
``dac_validN`` therefore never see it. A muted beam gives a zero word for each
sample it would give unmuted, in the same cycles, and after unmuting it goes
on with the model's next sample, with none lost or repeated.

A change of a bit takes effect at one sample boundary. Every sample before it
follows the old setting and every sample after it the new one, because the
setting is taken once per word when the word is written. With the FIFO at its
start level the boundary lies at most 4 samples after the write's response,
and phase wander can add up to 4 more (see below). We count it from the
register outwards, with E the core edge on which the core domain executes the
write:

- MUTE and the bridge's acknowledge change together on edge E. The AXI side
  launched the request on one of its own edges, and the core takes it on the
  next core edge and executes it on the one after, so E is also an
  ``axi_clk`` edge. The acknowledge is seen on the next ``axi_clk`` edge,
  E + 2, where BVALID rises.
- The two stages of ``u_mute`` bring the new bit to the FIFO's write data
  after edge E + 2. Words written on E + 2 or earlier keep the old setting,
  and the first word written on E + 3 or later is the first with the new one.
  It is written within 9 cycles, since the lane writes a word every 9 core
  cycles.
- The read side sees the write pointer through two ``dac_clkN`` flops and
  starts when it sees 2 words. At that edge 4 words have been written, so
  from then on each word is read 3 to 4 converter cycles after it was
  written, and the FIFO holds 3 words just after a read and 4 just after a
  write.
- At BVALID the FIFO therefore holds 3 or 4 words that were written with the
  old setting and have not reached the port. All of them come out after
  BVALID, and the next sample is the first new one.

So 3 or 4 samples with the old setting follow BVALID, which of the two
depending on the converter clock's phase against the lane's write cycle. The
first sample with the new setting reaches the port 28.5 to 44.5 core cycles
(26 to 40 ns) after BVALID. The reference model gives the same range over
every write and converter phase (``mute_lag_range``). The plan's review
estimated about 10 samples, and the design keeps well inside that.

The bound assumes the FIFO at its start level, where the frequency lock keeps
it. Each word that phase wander adds above that level adds one old sample,
and a FIFO holds at most 8 words, so no change reaches the port more than 8
samples after BVALID. The bench's ``drift`` run tests this above the start
level. It holds beam 4's converter clock for three periods, which leaves
three more words in that FIFO, and switches the beam 18 times. Each switch
must leave 6 or 7 old samples after BVALID.

A converter reset or a FIFO flush leaves MUTE alone, and the FIFO refills at
its start level as usual, with zero words for a muted beam.

Lane
----

Feed writer
~~~~~~~~~~~

The transform works in place by decimation in time from bit-reversed input.
Sample address *a* (0 to 1,023) of a symbol buffer is word floor(*a* / 4),
lane *a* mod 4. Before the transform, address *a* holds bin bitrev10(*a*).
Buffer word *m* therefore holds bins *b*, *b* + 512, *b* + 256 and *b* + 768
in lanes 0 to 3, with *b* = bitrev8(*m*).

A feed group *g* holds bins 4 *g* + *j* + 256 *i* for *j* and *i* from 0 to 3,
so it fills exactly the four buffer words *m* = bitrev8(4 *g* + *j*). The feed
writer collects each group in a 4 x 4 sample register and writes those four
words while the next group arrives. All 256 words are written in the 256 cycles
of the feed plus a few cycles of pipeline.

Transform
~~~~~~~~~

After the feed, the transform runs 10 stages in place. In stage *s* (0 to 9),
with half-span *h* = 2^*s*, butterfly *k* (0 to 511) joins addresses

- top *a* = 2 *h* floor(*k* / *h*) + (*k* mod *h*), bottom *a* + *h*,
- with twiddle index *t* = (*k* mod *h*) x 512 / *h*.

The twiddle W(*t*) = (*wc*, *ws*) is read from the table as
(C(*t*), S(*t*)) for *t* below 256, and as (-S(*t* - 256), C(*t* - 256))
above; *wc* and *ws* are 17-bit signed values, so negation is exact.

With top sample A and bottom sample B, the butterfly computes

- *pr* = B.I *wc* - B.Q *ws*, *pi* = B.I *ws* + B.Q *wc* (exact),
- P.I = (*pr* + 2^14) >> 15, P.Q = (*pi* + 2^14) >> 15,
- A' = sat16((A + P + 1) >> 1), B' = sat16((A - P + 1) >> 1), per component,

where >> is an arithmetic shift (rounding toward minus infinity) and sat16
clamps to -32,768 and 32,767. After stage 9, address *a* holds time sample
*y*(*a*), about (1/1024) sum X(*k*) exp(+j 2 pi *k a* / 1024), in natural
order, four consecutive samples per word.

In stages 0 and 1 both samples of a butterfly lie in one word: one read, two
butterflies, one write. From stage 2 on, words *m* and *m* + *h*/4 are read,
four butterflies run, and both words are written back. Either way a stage
makes 256 reads and 256 writes in 512 cycles, with one buffer access per
cycle and one butterfly per cycle. A stage starts only when every word it reads
has been written by the stage before, which costs at most 24 cycles of
pipeline refill per stage. The transform then ends at most
16 + 256 + 10 x (512 + 24) + 8 = 5,640 cycles after ``sym_start``, well within
the 9,864-cycle period.

Each lane counts the cycles from ``sym_start`` to the last write of stage 9
and keeps the last count and the largest since it was cleared
(``XFORM_LAST`` and ``XFORM_MAX``). The count is the difference of the two
cycle numbers, as the lane's units see them, so a write in the cycle after
``sym_start`` would count 1.

The twiddle table is read only while the stages run. A table access that
arrives then waits until the cycle of the last write of stage 9, and one that
arrives during the feed is served at once, so a table write made during the
feed already counts for the symbol being fed.

Symbol buffers
~~~~~~~~~~~~~~

``u_buf0`` to ``u_buf2`` take three roles that rotate at every symbol start:
*transform* (fed and transformed during this period), *next* (transformed in
the period before) and *current* (transformed two periods before). At
``sym_start`` the current buffer becomes the transform buffer, the transform
buffer becomes next, and next becomes current. Each buffer keeps the parameter
entry of its symbol, whether that entry is present, and whether the buffer
holds a finished transform. A buffer that holds no finished transform reads as
zero.

Read window and stream positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator reads a window of 2,192 stream positions, *j* = 0 to 1,095 in
the current buffer and 1,096 to 2,191 in the next (position *j* - 1,096). Stream
position *j* of a symbol is its cyclic prefix for *j* below 72, so it is sample
address *a* = *j* + 952 for *j* below 72 and *a* = *j* - 72 above.

Pointer
~~~~~~~

Sample *i* (0 to 1,095) of period *p* is read at pointer P, a signed
fixed-point position in the window with 28 fraction bits: an integer part I,
then a 6-bit phase *phi* (the top fraction bits), then 22 further bits. The
undelayed position of sample *i* is U = 1,088 + *i*, eight samples short of the
window's end so that the last taps stay inside it. The pointer aims at
U - *d*, where *d* is the delay.

The lane keeps a rate register R (signed 32 bits, 2^-40 sample per sample) and
a correction C (2^-28 sample per sample). After each sample:

- P = P + 2^28 - (R >> 12) + C,
- R = R + *rc*, with *rc* the current rate change,

and at every symbol start P drops by 1,096 x 2^28, since the window moves by
one symbol.

P is held in 42 bits, 14 of them integer bits, and wraps around modulo 2^42,
as R does modulo 2^32. C is a signed 32-bit number, which holds
(T - P) >> 11 exactly for every P of that range.

At every symbol start, the parameter entry of the new next buffer (the symbol
that is played in this period) takes effect if it is present:

- The delay *d* is clamped to 1,080 samples (34,560 in its units); a clamp sets
  the lane's delay flag. The target is T = 1,088 x 2^28 - *d* x 2^23.
- If the pointer is not yet anchored, P = T, C = 0 and the pointer is anchored.
  Otherwise C = (T - P) >> 11, so the pointer closes about half of the error
  over the symbol, and never jumps.
- R = *rate* x 2^12, and the rate change and Doppler offset are taken.

If the entry is missing, C becomes 0 and R, the rate change and the Doppler
offset keep their values. Reset clears P, R, C, the rate change, the Doppler
offset, the phase accumulator and the anchor.

The order at a symbol start is: P drops by 1,096 x 2^28, then the entry takes
effect (the correction is computed from the dropped P), then sample 0 is made.
After each sample, P is updated with the R that the sample used, and then R
grows. The rotator's phase advances after every sample the lane makes, anchored
or not. Samples made while the pointer is not anchored are zero and set no
flag.

Interpolator
~~~~~~~~~~~~

Sample *i* is the sum over taps *t* = 0 to ``TAPS`` - 1 of
h(*phi*, *t*) x(I - *o* + *t*), with *o* = floor(``TAPS`` / 2) - 1, where x(*j*)
is the sample at window position *j*. Products and the sum are exact, and the
result is Y = sat16((sum + 2^14) >> 15) per component.

If a tap falls outside the window (I - *o* below 0, or
I - *o* + ``TAPS`` - 1 above 2,191), the sample is zero and the lane's window
flag is set.

With ``TAPS`` up to 9 the lane has one multiply-accumulate unit and reads one
buffer word per tap. With 10 to 12 it has two, which take the taps of an
even-aligned pair of positions from one word. A sample then needs at most
``TAPS`` reads, or 1 + ceil((``TAPS`` - 1) / 2) with two units, never more than 9.
Every read of sample *i* of period *p* lies within period *p*.

Rotator
~~~~~~~

A 20-bit phase accumulator θ starts at 0. Sample *i* is rotated by θ, and θ then
grows by the Doppler offset (sign-extended, modulo 2^20). The rotation is a
CORDIC of 16 micro-rotations, two per cycle:

- by the top two bits of θ, (x, y) = (Y.I, Y.Q), (-Y.Q, Y.I), (-Y.I, -Y.Q) or
  (Y.Q, -Y.I), extended to 19 bits, and z = θ mod 2^18 (a signed 20-bit value);
- for *i* = 0 to 15: if z >= 0, x, y, z = x - (y >> *i*), y + (x >> *i*),
  z - A(*i*), else x, y, z = x + (y >> *i*), y - (x >> *i*), z + A(*i*), with
  A(*i*) = round(2^20 atan(2^-*i*) / (2 pi));
- the output is sat16((x + 1) >> 1), sat16((y + 1) >> 1).

The rotator's gain is therefore about 0.8234 (the CORDIC gain over two), which
software can fold into the coefficients.

Output timing
~~~~~~~~~~~~~

While playing, the lane raises ``out_valid`` for one cycle every 9 cycles,
1,096 times in each period that a ``sym_start`` begins, at a fixed latency from
``sym_start``. The latency is 29 cycles from ``sym_start`` at the lane's pin to
the first ``out_valid`` at its pin, for every ``TAPS``. The first period after
reset plays zeros, since no buffer holds a finished transform. A lane that sees
no new ``sym_start`` by the end of its period stops.

A ``sym_start`` that comes before the 1,096 samples of a period are made begins
the next period at once. The sample whose reads are under way is dropped and
counts as not made, so neither P nor the rotator's phase advances for it.
Samples whose reads had ended are still output, so the gap before the first
sample of the new period can be shorter than 9 cycles.

Clock gating
~~~~~~~~~~~~

From release 1.2 the lane clocks its memories and most of its registers only
in the cycles they are used. Each gate is a ``clock_gate`` (kit ICG cell: a
latch open while the clock is low, and an AND) with an enable and a test
enable. The test enable is ``scan_en``, so shift clocks every flop and the
scan chains are those of an ungated lane. Every enable is decoded from
registers that settle in the cycle before the edge it passes, and is ORed with
the lane's reset ``rst``, because the gated flops reset synchronously and need
their clock while reset is asserted. A gate drives one SRAM or at least eight
flops. Registers that load in most cycles (the MACs, their operands, the read
walk, the pointer's slot counter and the parameter pipeline that follows the
entry every cycle) stay on the free-running clock.

=========================  ===================================  =================================
Gate                       Clocks                               Enable
=========================  ===================================  =================================
``u_cg_buf0`` to ``2``     one symbol buffer                    that buffer's read or write
                                                                request: the transform's by role,
                                                                the interpolator's by the buffer
                                                                its address falls in (``ip_sel``)
``u_cg_twiddle``           twiddle table                        transform read, or a configuration
                                                                read or write of the table
``u_cg_coef``              coefficient table                    interpolator's coefficient fetch,
                                                                or a configuration read or write
                                                                of the table (release 1.3)
``u_cg_datapath``          transform read words, operands,      transform running
                           twiddle pipeline, butterfly,
                           result words (about 1,800 flops)
``u_cg_write``             transform write word                 transform running or feed writing
``u_cg_samples``           feed writer's 4 x 4 samples          a feed word taken
``u_cg_access``            twiddle access request               a twiddle request from the port
``u_cg_entry``             the transform buffer's entry         a parameter capture
``u_cg_walk``,             pointer arithmetic and both          slot steps 1 to 4, and 5 to 7
``u_cg_check``             candidates' read positions
``u_cg_commit``            pointer's committed state,           slot end or symbol start
                           phase and descriptors
``u_cg_theta``             phase of the finished sample         slot end while playing
``u_cg_total``,            sum, and finished sample             a sample's last tap, and the
``u_cg_sample``                                                 cycle after
``u_cg_answer``            coefficient read-back                a configuration read's data
``g_stage[s].u_cg``,       each rotator stage                   a sample moving into that stage
``u_cg_input``                                                  (one cycle in nine)
``u_cg_output``            rotator output data                  a sample leaving, and the cycle
                                                                after, when the data returns to
                                                                zero
``u_cg_request``           table request registers              a configuration request
``u_cg_counts``            transform cycle counts               transform done or MAX cleared
=========================  ===================================  =================================

The gates change no data path. A gated register holds where the ungated one
loaded a value that nothing read, so every output is that of the ungated lane,
cycle for cycle. A gated SRAM keeps its last read word on its output where the
macro model gives X when idle, and the read selects never pick an idle buffer.
The coefficient table got its gate in release 1.3. At 12 taps the interpolator
fetches a new coefficient word in 3 of the 9 cycles of a sample, and the
configuration port's accesses take free cycles between those fetches.

From release 1.3 the top gates its clocks by the same rules, with
``scan_en`` as the test enable and each enable ORed with the reset of its
own domain (``core_rst`` or, in the AXI4-Lite slave, ``axi_rst``). Every
enable comes from registers that settle a cycle ahead of the gated edge. A
group that loads a value and must later return to its idle value (a write
bit, the feed register, the slot read's beam) keeps its gate open for the
edge after its last load.

======================================  ======================================  ======================================
Gate                                    Clocks                                  Enable
======================================  ======================================  ======================================
``g_grid_clock[n].u_cg``                grid bank ``u_gridN``                   its feed engine's read or its column's
                                                                                write bit for the bank
``g_slot_clock[k].u_cg``                slot bank ``u_slotK``                   a header entry written or a parameter
                                                                                entry read in the bank
``g_out[n].u_fifo.g_word[w].u_cg``      FIFO word *w* (32 flops)                the write side writes word *w*
``g_out[n].u_cg_out_near``,             output pipeline data, one stage each    the stage's valid bit coming in
``u_cg_out_far``                        (32 flops each)
``g_column[c].g_row[r].u_feed.``        feed engine: parameter entry,           symbol start through the feed burst
``u_cg_engine``                         sequence, read address and feed word    and one edge after, or the bus
                                        (224 flops)                             bringing this beam's entry
``g_column[c].u_cg_bus``                column's parameter word, configuration  a parameter strobe from the slot banks,
                                        fields and read-back (144 flops)        or a register access under way
``g_column[c].u_cg_grid_write``         column's grid-write bits, address and   ingress's write bits of the column's
                                        word (138 flops)                        two beams, and the edge after a write
``u_cg_read_back``                      read-back register of the west region   a register access under way
                                        (32 flops)
``u_ingress.u_cg_word``                 grid write address and word behind the  a symbol word at the head
                                        head word (136 flops)
``u_ingress.u_slot_ctrl.u_cg_header``   header word's second entry, slot bank   a header word at the head, its second
                                        address and write data (148 flops)      entry pending, or a parameter read
``u_ingress.u_slot_ctrl.u_cg_read``     parameter read's beam and bank          a parameter read through its last
                                        pipeline and entry (75 flops)           strobe
``u_regs.u_cg_control``                 STATUS, FIFO, ``run`` and ``mute``      a top register write, or a status flag
                                        (43 flops)                              set
``u_regs.u_cg_request``                 request fields (51 flops)               a new request seen
``u_regs.u_cg_access``                  lane bus fields and response data       a register access under way
                                        (75 flops)
``u_axil.u_cg_capture``                 captured address, data and strobes      an AXI4-Lite ready output up
                                        (51 flops)
``u_axil.u_cg_issue``                   SCRATCH and request fields (83 flops)   the slave in its issue state
======================================  ======================================  ======================================

That makes 115 gates: 8 grid banks, 2 slot banks, 64 FIFO words, 16 output
stages, 8 feed engines, 4 times 2 column groups and 9 more. In the
synthesized top they clock all 10 SRAMs and 6,174 of the 7,767 flops. Note
that the feed engine and its column's buses take separate gates, because the
column's buses serve both lanes and take the entry a stage before the engine
does.

Some registers stay on the free-running clock. The skid buffer's word
registers take ``s_axis_tdata`` in the cycle that ``s_axis_tvalid`` is first
seen, and no register knows that a cycle ahead. An enable from the port
itself would put the gate's early clock on the top's worst setup path. The
single-bit control registers (the lanes' ``rst_n`` pipeline, ``sym_start``,
the strobe, request and acknowledge bits and every valid bit) stay free,
because a closed gate on them would hold the lanes in reset or lose a request.
The mute bits travel on the free clock beside the gated output pipeline, so
each sample still meets the mute value of its own cycle and the boundary rule
of the MUTE register holds as before. The converter registers and the FIFOs'
read sides move on every converter clock and stay free, as do the sequencer
and the beam and slot state.

As in the lane, the gates change no output. A gated register holds where the
ungated one loaded a value that nothing read, and a gated bank keeps its last
read word where the macro model gives X. A lane drives its read data only
with its acknowledge and zero otherwise, and the read-back registers are
clocked until the access ends, two cycles after the last acknowledge reaches
the west region. Each column's register is then back at zero before another
column's read data is ORed with it.

Resets
------

Each domain has its own asynchronous reset port, active low: ``core_rst_n``,
``axi_rst_n`` and ``dac_rst_n0`` to ``dac_rst_n7``. Each is taken through a
two-flop synchronizer of its own clock and then stretched, so the logic behind
it sees a synchronous reset of at least 8 cycles of its clock. A reset port
must stay low for at least 2 cycles of its clock, and each ``dac_clkN`` must
run for at least 3 cycles while ``dac_rst_nN`` is low.

No port accepts a transfer while the logic behind it is in reset. Every
handshake output (``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``) is low from the cycle
its reset port falls until the stretched reset of its domain has ended, for
every reset pulse of 2 cycles or more. The gate of these outputs is held
closed by the raw port, by the synchronizer's output and by the stretched
reset, so it cannot open between a short pulse's end and the start of the
stretched reset.

================  ============================================================
Reset             Effect
================  ============================================================
``core_rst_n``    Clears the sequencer and run bit, the ingress, banks'
                  pointers, flags, all lanes and the write sides of the output
                  FIFOs. In the lanes it clears ``XFORM_LAST`` and
                  ``XFORM_MAX``, and the TWIDDLE and COEF tables keep their
                  contents. Each FIFO's read side sees the reset through the
                  FIFO's reset handshake. After ``core_rst_n`` falls, each
                  converter port gives at most 4 more samples, in order. Then
                  ``dac_validN`` goes low with ``dac_dataN`` zero, and the
                  port starts again at its start level. An AXI4-Lite
                  access to a core-domain resource that is issued while the
                  core domain is in reset ends with SLVERR and no effect. One
                  that is under way when the port falls can end in other ways
                  (:doc:`interface`, Where requests meet).
``axi_rst_n``     Clears the AXI4-Lite slave. An access that the slave has
                  taken but not yet issued is issued or dropped whole,
                  depending on when the port falls (:doc:`interface`, Where
                  requests meet). A core access that has been issued
                  completes in the core domain and its response is
                  discarded. No new core access starts until it has.
                  Core-domain registers keep their values.
``dac_rst_nN``    Clears FIFO N's read side and converter register N. The write
                  side sees it through the reset handshake, drops its samples
                  and flushes its pointer until both sides are out of reset.
                  It sets neither FIFO flag. The other lanes are not affected.
================  ============================================================

Floorplan and clocking
----------------------

The floorplan follows the data flow. The top is a 2:1 rectangle of two rows
of four lanes, lanes 0 to 3 in the north row and 4 to 7 in the mirrored south
row, so that every lane's inner edge (clock, configuration, ``sym_start``)
faces a 12 um center channel and its outer edge (output) faces a 12 um channel
along the die's edge. West of each lane column stands a bank column with that
column's two grid banks, pins facing the lanes' feed pins. The west region
holds the ingress, the AXI4-Lite slave, the register file, the sequencer, the
slot banks and the clock and reset entry at the south-west corner. The east
strip holds the converter registers, and the converter ports leave the east
edge in lane order from lane 0 at the north end.

Inside a lane, the three symbol buffers stand in the north band with their pin
edges on one central logic column that holds the read select and the MAC, and
the twiddle and coefficient tables stand in the south band beside the
butterfly and the MAC. The lane routes on M1 to M6 and the top on M1 to M7,
with M8 and M9 for the top's power mesh.

The lane's outline was sized at RTL freeze from its projected routed area
over 52% utilization, with the lane about 33 um taller than wide so that the
bank columns keep 14 um of tapped rows beside the banks' pins:

=========================  ======================
Figure                     Value
=========================  ======================
Lane outline               119.340 x 152.280 um
Top outline                681.072 x 340.536 um
Channels                   12 um
Bank column                33.428 um
=========================  ======================

``core_clk`` enters at the south-west corner and runs on a trunk of SLVT
buffers north through the west region and east along the center channel, with
a tap for each lane column, matched to the east-most one. The other core sinks
hang on region trees built to the same latency, and ``axi_clk`` is built to
``core_clk``'s latency in the west region. Insertion delay is at most 595 ps at
SS from the port to every sink, derate and the port's driving cell counted,
and skew at most 100 ps at SS and FF apart from the scheduled offsets. The
only offset class is the SRAM clock pins, up to 60 ps early, listed with the
paths they serve in :doc:`skew_schedule`. In the lane the clock gates are
nodes of the tree: the tree builder balances each gated branch against the
free-running ones, and a memory's gate stands beside the memory's clock pin
and hangs on an ungated net that keeps the memory inside its offset class. Sizes, pins, power grid, scan and
the measured figures are derived in :doc:`physical`.
