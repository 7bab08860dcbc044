Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that fails,
and the plan and this specification carry the fix. A second reading of the
plan added findings S1 to S6. The last column names the test or run that
covers each finding. Where that test is not yet in place, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - major
     - A transform fed in bin order leaves sample *n* at address bitrev10(*n*),
       so the four samples of a word lie 256 apart and no two taps share a
       word. At 12 taps, two multiply-accumulate units then ask the
       single-port buffer for two words in one cycle, a sample takes 12
       cycles and the FIFO empties.
     - Decimation in time from bit-reversed input. The feed sends groups of
       four bin words 256 bins apart and the lane's 4 x 4 register turns each
       group into whole bit-reversed buffer words. The transform leaves four
       consecutive samples per word (plan, Feed writer and Transform).
     - Workload run at ``TAPS`` 12 and the separate ``TAPS`` 8 build, both
       printing ``FIGURE sample_cycles 9``; the wrappers' one-request
       assertion; the transform unit test against the model in time order.
   * - R2
     - major
     - The FIFO starts reading at half of 8 words, but the read side sees the
       write pointer two converter cycles late, so 1 to 3 words remain before
       full. A converter 1 ppm slow overflows it within 24 ms and then drops
       samples silently. A converter clock stopped for 1 us plays stale words
       with valid high.
     - Start at 2 words as seen by the read side (about 4 inside). Sticky
       overflow and underflow flags, a flush of both pointers through the
       reset handshake and a refill to the start level. Converter clocks are
       frequency-locked to ``core_clk`` / 9 (integration notes).

       The fix is partial for a stopped clock. When it runs again, exactly
       two samples from before the stop still reach the converter with
       ``dac_validN`` high. The read side sees the write side's flush
       request only through its two-flop synchronizer, which stood still
       with the converter clock, so for two more edges it sees no request
       and the old write pointer and reads two more words. The integration
       notes tell the converter to discard samples until ``dac_validN`` has
       been low once.
     - Bench run ``test=fifo_slip``. After a stop of 123 converter cycles it
       counts the two old samples against the model and checks the sticky
       overflow flag, the flush, exactly which samples are skipped, the
       refill to the start level and every sample after it.
   * - R3
     - minor
     - With resets acting through synchronizers, the ready outputs stay high
       for up to three cycles after a reset port falls, so a beat or a write
       can be taken and lost.
     - Every handshake output is gated by its raw reset port, by the
       reset synchronizer's output and by the stretched reset, so the gate
       stays closed after a pulse of 2 cycles until the stretched reset
       ends. The bridge drops a request that arrives in reset. No register
       reads a raw port except its synchronizer's first stage: the slave
       takes an access whole without the gate and issues it on the next
       edge only if a ``core_clk`` synchronizer shows that the AXI reset
       port was high on the capture edge, and the core side starts a
       request only while its synchronizer shows the core reset high.
     - Bench runs ``test=reset_core``, ``test=reset_axi`` and
       ``test=reset_dac``; directed test ``make unit-resets``; the crossings
       check of the top's sign-off, in which the raw ports have only the
       reset scheme.
   * - R4
     - major
     - With 125 x 130 um lanes a 2:1 die leaves 17.5 um for a bank column, so
       a 16.72 um grid bank has 0.78 um beside its pins and no tapped rows for
       its registers.
     - Bank columns of about 32 um with 14 um of tapped rows on the pin side,
       and lanes about 33 um taller than wide (about 113 x 146 um).
     - Floorplan check in CI on the placed lane and top.
   * - R5
     - major
     - The corner-fed trunk to the east-most lane is about 660 um. With RVT
       buffers, derate and the port's driving cell the insertion delay
       reaches about 720 ps against 595 ps, and padding near branches at SS
       leaves them 45 ps early at FF.
     - SLVT clock buffers, trunk on M6 and M7 with a double-width rule, clock
       wire RC by layer, 300 ps to the lane pin and 245 ps inside it, near
       branches padded partly with wire, skew checked at FF too.
     - Clock trial of the placed lane and trunk-only top tree, then the flat
       insertion and skew check on the routed hierarchy (561.2 ps, 77.2 ps).
   * - R6
     - major
     - At 52% a 125 x 130 um lane leaves 3,524 um2 for cells, and scan,
       the clock tree and repair add 8 to 24%, so the routed lane reads 56 to
       60%.
     - The lane's outline is sized at RTL freeze from its projected routed
       area over 0.52, and utilization is measured on the routed lane.
     - The utilization script on the routed lane and ``utilisation_pct`` in
       the lane's sign-off report.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - One late symbol leaves its beam, and the beams behind it in the stream,
       one symbol behind their parameters for good: the stored part of the
       missed symbol completes at the next start and is sent with the next
       symbol's parameters, and no flag is raised again.
     - A missed symbol is dropped whole: its stored words at the symbol
       start, and its remaining words up to ``s_axis_tlast``. A beam with no
       word of it yet counts one symbol to discard (plan, Missed symbols).
     - Bench run ``test=underrun``.
   * - S2
     - major
     - The plan stepped the pointer by 1 + rate, which moves it against a
       growing delay (0.61 sample off after one slot at +20 ppm), and did not
       say how each symbol's delay is used.
     - The read position is the undelayed position minus the delay, stepped
       by 1 - rate. Each symbol's delay sets a target at its first sample, and
       a per-symbol correction closes about half the error over the symbol
       without a jump (plan, Pointer).
     - The model's own check that the pointer's delay grows with a positive
       rate, and the workload run.
   * - S3
     - major
     - A core reset while a lane read is in flight leaves the AXI4-Lite side
       waiting forever; an AXI reset while a twiddle read waits lets the old
       response answer the next read.
     - An access under way when the core reset arrives ends with SLVERR.
       After an AXI reset the old core access drains and its response is
       discarded before a new one starts (plan, Resets).
     - Bench runs ``test=reset_core`` and ``test=reset_axi``.
   * - S4
     - major
     - The slot banks swapped even when the new header was missing or half
       written, so symbols were sent with the parameters of two slots
       earlier, without a flag.
     - Swap only to a loaded bank. Otherwise the slot is missed, flagged and
       sent as zeros with parameters marked missing, and the late header is
       discarded up to its ``s_axis_tlast`` (plan, Slot banks).
     - Bench run ``test=header_late``.
   * - S5
     - major
     - A one-cycle core reset releases ``s_axis_tready`` before the
       synchronized reset clears the ingress, so an accepted word is lost. A
       4-cycle core reset can be missed by the converter side, which then
       plays old samples with valid high.
     - Every synchronized reset is stretched to at least 8 cycles, ready
       outputs stay low until it ends, a reset port must be low for 2 cycles
       of its clock, and the FIFO's reset flag is held until the other side
       acknowledges it (plan, Resets).
     - Bench runs ``test=reset_core`` and ``test=fifo_slip``.
   * - S6
     - major
     - The top's IR-drop run loads only the top's own SRAMs (22 mW) and not
       the lanes (76 mW of SRAMs alone), so it can pass while the real drop
       in the top's mesh is several times larger.
     - The top's drop run loads each lane with the power of the lane's own
       sign-off run (the default for a hardened block), and no lane load is
       overridden.
     - The top's ``ir`` check, and the script that adds the drops of both
       levels.

After the freeze
----------------

A reading of the ingress against the plan after the RTL freeze found one more
fault, which changed the RTL of the top (not the lane).

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - major
     - A symbol that breaks the framing is dropped and its bank counts no
       words, so the next start misses and counts a symbol to discard. The
       next symbol, sent on time, is discarded, and so on at every start
       while the source stays just in time. A header dropped for framing
       does the same to every later slot.
     - A symbol or header dropped for framing keeps its place as a bad
       complete one, which its own start plays as missing, with no underrun
       and nothing to discard (plan, Ingress, Missed symbols and Slot banks).
     - Bench run ``test=framing``, and the faults ``symbol_framing_unheld``
       and ``header_framing_unheld``.

Review of the beam mute ECO
---------------------------

The findings below concern the plan of the beam mute ECO, a functional
change of the top on the released layout.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - major
     - The released database has filler in every empty site. Placing the
       new cells in free sites and then routing, filling, extracting and
       repairing last leaves no site for the new cells, or places them after
       fill with their nets unrouted and missing from the parasitics.
     - Remove the filler, then place the new cells, connect their clocks and
       scan, and repair setup, hold, slew and capacitance on the ECO's nets
       with the released cells untouched. Legalize, route the new and
       changed nets, refill, and extract last. Filler that the new cells
       displace would be listed as an exception of the frozen layout, with
       its reason. The frozen check counts no fill cell as a start cell, so
       the ECO lists none.
     - The ECO's whole sign-off run and its run record (runs/eco_mute.rst).
   * - M2
     - minor
     - Equivalence checked only against a netlist resynthesized from the
       patched RTL proves that the ECO's netlist equals synthesis of the
       patched RTL, so an error of that synthesis passes.
     - The patched RTL is the reference. The sign-off compares the ECO's
       final netlist with the patched RTL and with its synthesized netlist.
     - The ``rtl`` and ``equiv`` checks of the ECO's sign-off, with
       ``scan_en`` and ``scan_mode`` held low.

Review of the lane power recovery
---------------------------------

The findings below concern the plan of release 1.2, which gates the lane's
clocks. Each is a fault in ordinary operation or at reset.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - major
     - The flops reset synchronously. With every enable low during reset, a
       gated group gets no edge while the lane is in reset, so after power-up
       the pointer's committed state, the phase and the transform counts
       stay unknown. The phase only steps from itself, so every sample is
       unknown. After a core reset in mid-traffic the same flops keep their
       old values.
     - Every enable is ORed with the lane's reset ``rst``, the same register
       output that resets the gated flops, so the gate is open in exactly the
       cycles in which they reset (plan, Clock gating).
     - The planted fault ``gate_without_reset`` (the pointer's commit gate
       without its reset term) is caught by no run of the locked bench: its
       simulator starts every register at zero, and ``reset_core`` sees the
       same pointer state again after the reset. It is a listed miss of the
       bench. The four-state lane reset check (``make check-lane-reset``,
       with a core reset in play) catches it, and the lane's sign-off lists
       the fault with that check as its command (``make lane-reset``); the
       bench's ``reset_core`` run and the four-state control output check
       pass on the gated lane.
   * - P2
     - major
     - The twiddle table is written by configuration loads while no
       transform runs. A gate opened only for transform reads leaves every
       write unclocked, so the first transform multiplies by unknown
       twiddles, and a reload during play is lost.
     - The twiddle gate's enable is the table's own request, transform read
       or configuration read or write alike.
     - The planted fault ``twiddle_gate_no_config``, caught by the ``loads``
       run at both levels.
   * - P3
     - major
     - Play switches buffers where the pointer crosses a symbol end, which
       drifts with the delay and its rate, so a gate enabled by the buffer's
       role leaves the clock off the buffer being read, and the select passes
       a stale word.
     - Each buffer's enable is its own read or write request: the
       transform's by role, the interpolator's by the buffer its read address
       falls in (``ip_sel``).
     - The planted fault ``buffer_gate_by_role``, caught by the ``drift``
       run at both levels; the ``workload``, ``drift`` and ``delay_clamp``
       runs on the gated RTL and netlists.

Review of the release 1.2 candidate
-----------------------------------

The findings below came from the release run of the gated lane, whose
hand-off package disagreed with the sign-off in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - major
     - The lane's shift constraints held ``scan_en`` at 1 on the port.
       ``scan_en`` is the test enable of all 28 clock gates, and OpenSTA,
       which an integrator runs on the package, passes no clock edge through
       a gate whose test enable is held high. At SS it timed no check on 4,108
       of the 5,386 scan inputs and on no input of the three symbol buffers
       and the twiddle table, while the sign-off timed them all. The package's
       shift slack was 2.9 ps (setup) and 2.1 ps (hold) off the sign-off's.
     - Shift mode holds ``scan_mode`` and the scan enable pin of every scan
       flop at 1 and leaves ``scan_en`` free, as the layout's shift repair
       already did. The gates' test enables then follow a free input, so
       every gate passes the clock, and their own checks are timed.
     - ``make check-parasitics-agreement`` counts the untimed scan inputs of
       each shift session and fails on any. Its bad case
       (``tests/cases/shift_endpoints``, the old constraints on the lane's
       package) reads 4,108 of 5,386. In the release run of d495d0f the
       package agreed with the sign-off to 0.00 ps in both modes at every
       corner, with no scan input untimed (runs/release_1_2.rst).
   * - H1b
     - minor
     - ``make check-flat-timing`` times the top's shift mode from the top's
       constraints, which held ``scan_en`` at 1 on the port too, so it was
       suspected of leaving the lanes' gated flops out.
     - None was needed for the flat check: its sessions run in the layout
       tool's timer, which passes the clock through a gate whose test enable
       is held high. With the old constraints it timed every one of the
       50,831 scan inputs, and the new ones give the same slack at both
       corners. The top has no clock gate of its own, so its package was not
       affected either. Its constraints hold the scan enable pins like the
       lane's, so that every timer reads the lanes' gates alike.
     - The flat shift sessions count the untimed scan inputs and fail on
       any. Their bad case (``tests/cases/flat_shift``) clocks one flop of
       each lane from an undefined clock.


Review of the block respin (release 1.3)
----------------------------------------

The findings below concern the plan of release 1.3, which folds the beam mute
into the top's RTL, gates the top's clocks, gates the lane's coefficient
table, adds spare cells and stitches the scan chains again by clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - major
     - A column's channel registers carry ingress's grid writes
       (``u_grid_write``, ``u_grid_data``) as well as the feed. Gated only for
       feed bursts, parameter moves and configuration, they miss nearly all
       of the beats of a symbol, so no bank is written, or one is written
       every cycle with a stale word. The same group holds the lanes'
       ``rst_n`` pipeline, which has no reset: with forcing ending one stage
       before the core reset falls, ``rst_n`` stays low and the lanes stay in
       reset.
     - Each column's grid-write pipeline has its own gate, enabled by
       ingress's registered write bits for the column's two beams one stage
       ahead. Single-bit control flops (``rst_n``, ``sym_start``, strobes,
       requests and acknowledges) stay on the free clock, and the feed
       engine's enable starts at the symbol-start pulse.
     - The planted fault ``grid_write_gate_no_south`` (the south beam's
       write bit dropped from each column's grid-write enable), caught by the
       ``workload`` run; the ``workload`` and ``reset_core`` runs and the
       four-state control output check on the gated top.
   * - Q2
     - major
     - The skid buffer's word registers take ``s_axis_tdata`` at the edge
       that ends the cycle in which ``s_axis_tvalid`` is seen, which no flop
       knows a cycle ahead. Enabled from a flop, the first beat after an idle
       cycle is lost. Enabled from the port, a gate's early clock lands on
       the top's worst setup path.
     - The skid buffer's word registers stay free. Only the registers behind
       the head word are gated, from the head-valid and beam-store flops.
     - The ``workload``, ``framing`` and ``header_late`` runs on the gated
       top; setup at SS on the ingress paths in the top's sign-off.
   * - Q3
     - major
     - With release 1.1's mute bench the planted fault
       ``mute_late_high_fifo``, caught only by release 1.2's test of the
       bound above the FIFO's start level, would go uncaught.
     - The locked bench is the mute bench of release 1.2, and the RTL patch
       folded into the top is release 1.1's.
     - The top's faults check, with all five mute faults listed.
   * - Q4
     - minor
     - Spare scan flops with ``SI`` tied and outside the chains have no
       arrival at ``SI``, so the package's and the flat shift checks, which
       count every scan flop's input, fail, and the top's chain script stops
       on a scan flop without a clock.
     - Spare flops are of a non-scan kind (DFFHQN), tied on their clock and
       data pins, and never meet the chain scripts.
     - The shift endpoint counts of the package and flat sessions, the scan
       flush of every chain and ``make check-spares-lane`` and
       ``check-spares-top`` (which fail on a spare scan flop) on the layouts
       with spares.
   * - Q5
     - minor
     - The goal on the scan input hold-buffer class had no release 1.2
       baseline: the class table quoted in the plan was release 1.0's.
     - The skew tables were run on release 1.2's own layouts before any
       change, and ``make hold-classes`` holds each level's share below that
       baseline and the top's scan input class to half of it.
     - runs/hold_buffers_1_3.rst (baseline and new tables) and its bad case
       ``tests/cases/hold_classes``.

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - minor
     - The README's and this document set's pictures were of release 1.0's
       layouts, and too small to read the macros and channels.
     - Both levels' placed and routed pictures are drawn again from the
       respin's layouts, with the clock gates and spare clusters marked, and
       each caption names the target and commit that drew it.
     - The pictures in doc/physical.rst.
   * - I2
     - minor
     - The hand-off shift SDC listed one ``set_case_analysis`` for each scan
       flop (5,386 lines in the lane's, 7,743 in the top's).
     - The hand-off SDC holds the scan enable pins with one query, as the
       project's constraints do, and the constraints' comment names OpenSTA
       as the timer whose behaviour it describes.
     - ``make check-parasitics-agreement`` and ``make
       check-handoff-constraints`` (0.00 ps in both modes at every corner);
       the bad case ``test-handoff-scan-enables`` (runs/handoff_constraints.rst).
   * - I3
     - minor
     - CI was timed beside the release run only.
     - CI is timed alone. Run in sequence, ``make test`` took 1,517 s alone;
       it now runs the simulation runs beside the rest, and took 1,141 s
       alone on commit 5fdd943.
     - runs/release_1_3.rst, CI; README, Running.
