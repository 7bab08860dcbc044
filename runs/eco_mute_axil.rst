Beam mute ECO: word 9 in the AXI4-Lite decode
=============================================

The MUTE register sits at word 9 of the top window, and the slave must send
an access there to the core domain like words 4 to 8. In the RTL this is one
bound of ``core_register``. On the routed top we cannot rebuild the decode,
because every released cell stays as placed, so we add cells beside the old
compare and move one pin.

Where the compare enters
------------------------

We simulated every net between the u_axil registers and the ports with 8192
biased random patterns (``scripts/axil_cone.py``), using the kit's Liberty
functions, and compared each net against the decode functions of the RTL.
Three nets match, and the words 4 to 8 compare has exactly one load:

============  =================  ===================  ===========================
Net           Function           Driver               Loads
============  =================  ===================  ===========================
``_11873_``   top window         ``_26041_`` AND5     ``_26046_``, ``_26070_``,
                                                      ``_26074_``
``_11878_``   ``core_register``  ``_26046_`` AND5     ``_26053_/A`` (OR3)
``_11885_``   ``core_access``    ``_26053_`` OR3      ``_26058_``, ``_26060_``,
                                                      ``_26140_``, ``_26192_``,
                                                      ``_26814_`` (inverter)
============  =================  ===================  ===========================

``req_offset`` does not use ``core_register``, because inside the top window
``{4'd0, top_word}`` equals ``access_addr[11:2]`` and synthesis dropped the
mux. So ``_26053_/A`` is the single place where the range compare enters, and
ORing word 9 in there changes ``core_access`` everywhere it is used. The same
simulation with ``_11878_`` patched shows no register differing from the
unpatched netlist seen at word 8, while patching the top window instead
leaves 81 registers differing.

The change
----------

The access_addr flops give QN only, so bits 2 and 5 (set at word 9) come from
a NOR of their QN nets and bits 3, 4, 6 and 7 (clear) are used as they are.
The top window net is reused rather than decoding bits 15 to 8 again.

==============================  =========  ===========================================
New cell                        Master     Inputs
==============================  =========  ===========================================
``eco_mute_axil_word_low``      NOR2x1 R   A ``_03469_`` (addr 2), B ``_03472_`` (addr 5)
``eco_mute_axil_word_high``     AND5x1 R   A ``_11873_``, B ``_03470_`` (addr 3),
                                           C ``_03471_`` (addr 4), D ``_03473_`` (addr 6),
                                           E ``_03474_`` (addr 7)
``eco_mute_axil_register``      AO21x1 R   A1 word_low, A2 word_high, B ``_11878_``
==============================  =========  ===========================================

Each new cell drives a new net named after it with ``_y``. Released nets that
gain loads: ``_03469_``, ``_03470_``, ``_03471_``, ``_03472_``, ``_03473_``,
``_03474_`` (the QN of access_addr[2] to [7], one new load each) and
``_11873_`` (one). ``_11878_`` loses ``_26053_/A`` and gains the AO21's B, and
``_26053_/A`` moves to ``eco_mute_axil_register_y``. No other pin moves.

The ECO script sources ``flow/top_mute_axil.tcl`` where it adds cells. It
finds the top window as the cell that reads the QN of access_addr[11:8], then
the compare as the load of the top window that reads both access_addr[7] and
[6], and stops if either is not unique or the compare has more than one load.
Sourced twice on the same layout it stops with "core register compare: 2
candidates", so it cannot silently apply itself again.

Proof
-----

``make mute-axil-proof`` applies the change alone to a top DEF in OpenROAD
with stand-ins for the ECO script's procs (``scripts/axil_apply.tcl``). For
release 1.0, ``MUTE_AXIL_DEF`` and ``MUTE_AXIL_LANE_LEF`` point at its final DEF
and lane LEF. The rule then cuts u_axil out of the written netlist as a module
with top_axil's ports (``scripts/axil_extract.py``) and proves it against
top_axil with only its hunk of the RTL patch in Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct``, ``equiv_status -assert``).
Registers are paired by their RTL names, so the proof holds from any common
state, reachable or not. The scan mux of the flops is left out, which is
scan_en held at 0. We checked that the cone of the moved pin reaches only
u_axil registers, so the proof covers every load of the change.

The same proof runs on the unchanged layout and must fail:

===========================  ==============================  ===================
Netlist                      RTL                             Result
===========================  ==============================  ===================
release 1.0                  release 1.0                     220 of 220 proven
release 1.0 with the change  top_axil hunk applied           220 of 220 proven
release 1.0                  top_axil hunk applied           93 proven, 127 not
release 1.0 with the change  release 1.0                     93 proven, 127 not
===========================  ==============================  ===================

The 220 points are the 179 register bits of u_axil and the 41 bits of the
slave's other outputs. The whole rule takes about 45 s.

Timing
------

On release 1.0's SS parasitics with propagated clocks, the worst setup path
through ``_26053_/A`` runs from access_addr[14] to rdata[23] with +959.6 ps on
the 1808.4 ps axi_clk period. The AO21 adds one gate to that path, and the
word 9 branch (AND5, AO21) is shorter than the existing compare (AND5, AND5).

Not checked
-----------

The change was not run inside the ECO script with its placement, repair and
routing.

The project's equivalence flow was tried on the whole top with the change,
against a reference of umnak_mod with the top_axil hunk and the lanes as
boxes, scan_en and scan_mode held at 0, every reset port low for the eight
cycles and release 1.0's synthesis stages as hints, on 3 threads. Both runs
ended inconclusive (exit 2), so they neither confirm nor contradict the proof
above. The flow had not been run on the released top before either.

==================================  ======  ==================================
Setting                             Budget  Verdict
==================================  ======  ==================================
as the flow writes the job          1800 s  no relation between the registers
                                            found, 832 reference registers
                                            unknown after reset
registers unset after reset         1200 s  no relation between the registers
chosen freely                               found
==================================  ======  ==================================
