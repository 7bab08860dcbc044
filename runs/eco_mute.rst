Beam mute ECO on the released top
=================================

The mute register and the eight mute pipes are added to the routed top of
release 1.0 as a functional ECO. The lanes, the pins, the outline and every
placed cell of the release stay as they are. ``make synth-mute`` synthesizes
the patched RTL with the top's own settings, and ``make eco-mute`` builds the
layout from the released database (``MUTE_START``, by default
``build/top/final.odb``) with ``flow/top_mute_eco.tcl``.

What was added
--------------

Synthesis of the patched RTL gave 22,212 cells, 24 flops more than the
release's netlist. The layout stage does not take that netlist over. It
builds the same function from the released registers by name and adds 343
cells, and repair adds 68 more, 411 in all, as the frozen check counts them:

==================================  =====  ==========================================
Part                                Cells  Kind
==================================  =====  ==========================================
Mute register ``u_regs.mute``       8      SDFH scan flops
Next state of the register          8      AOI221: write data, hold or reset
Offset 9 select and write           12     5 AND4, AND5, AND2, 5 inverters
Read back into ``ack_rdata[7:0]``   16     8 inverters, 8 AO21 (the new OR term)
Word 9 in the AXI4-Lite decode      3      NOR2, AND5, AO21 (runs/eco_mute_axil.rst)
Mute pipes ``g_out[n].u_mute``      16     SDFH scan flops, two a beam
Reset gates of the pipes            16     NOR2 on the nearest ``core_rst`` leaf
Mute bit to the beam's word gates   8      inverters
Word zeroing                        256    OR2, one a word bit
Repair of slew and capacitance      48     buffers on the long mute wires
Repair of setup                     9      buffers
Repair of hold                      11     buffers
==================================  =====  ==========================================

The AXI4-Lite slave sent only words 4 to 8 to the core domain, so the RTL
patch also widens that compare to word 9. In the released netlist the compare
is one AND5 whose only load is the OR3 that forms ``core_access``, so the ECO
ORs the word 9 decode into that one pin (``flow/top_mute_axil.tcl``).

The FIFO takes each word bit inverted, from the QN of its
``g_out[n].u_out_data`` stage-1 flop through the released buffers. The zeroing
is therefore an OR of that net with the mute bit, placed right after the flop.
The scan inputs that hung on the word's net or its buffers stay on the flop's
own QN. Had they moved behind the OR, a chain would shift a zero wherever a
mute flop held a 1.

A register bit is placed between its write data flop and its response flop.
Stage 1 of a pipe goes by the beam's FIFO words, and stage 0 halfway between
the register and stage 1, each on the place of the released core_clk flop
nearest to that point, and the legalizer moves them to the nearest free site.
For beam 3 stage 0 landed in the middle channel at (432, 175) and stage 1 in
the east strip at (664, 242). For beam 4 they landed at (279, 170) and, in
the column beside its FIFO, at (379, 102). Each gate is placed beside the
flop it feeds, or at the centre of the cells it connects.

Every new flop takes the clock leaf, scan enable and scan hop of its nearest
released core_clk flop, and goes into the chain just ahead of it. The chains
invert at every flop, as the stitch made them, so no inverter was needed. The
mute register joined chain 33 and the pipes joined chains 34 to 38:

=====  ========  =======  =============================================
Chain  Before    After    New flops
=====  ========  =======  =============================================
33     1,005     1,013    ``u_regs.mute[0..7]``
34     1,008     1,012    stage 0 of beams 0, 4 and 5, stage 1 of beam 0
35     1,007     1,012    stage 0 of beams 1, 2 and 6, stage 1 of 4 and 5
36     1,008     1,010    stage 1 of beam 1, stage 0 of beam 7
37     1,007     1,010    stage 0 of beam 3, stage 1 of beams 2 and 6
38     1,008     1,010    stage 1 of beams 3 and 7
=====  ========  =======  =============================================

The flops hang on 18 leaf nets of the core_clk tree. Examples are
``clknet_leaf_21_region_1_clk`` (five register bits),
``clknet_leaf_4_region_east_clk`` (beam 3, stage 1) and
``clknet_leaf_23_region_2_clk`` (beam 4, stage 1).

Repair acted only on the new nets and on the released nets that gained or
lost a pin. Every other net and every released cell was marked dont_touch,
and the released cells were locked around both legalizations. The layout
tool honoured both: no released cell changed master or place. Repair sized
seven of the new flops up (SDFHx2 to SDFHx4).

Frozen check
------------

The ECO's whole sign-off run (``signoff run -j 5 signoff/umnak_mod_mute.toml
--record`` in the main build, on the tree of commit a617552, 71 minutes)
read ``SIGNOFF PASS umnak_mod_mute: 32 passed; not applicable: antenna,
record``. Its frozen check passed with no entry under ``except``: the fill
cells that the new cells displaced do not count as start cells, and no clock
tree cell was added.

=================  =====  ====
Figure             Value  Goal
=================  =====  ====
cells_added        411    450
cells_removed      0      0
cells_resized      0
cells_moved        0      0
nets_rerouted      950    1100
=================  =====  ====

Its ``equiv`` check proved the ECO's netlist against the synthesized netlist
of the patched RTL, and its ``rtl`` check against the patched RTL itself, both
with ``scan_en`` and ``scan_mode`` at 0 (review finding M2). The bench of the
patched copy passed its twelve runs, and the four planted faults of the ECO
were each caught. Coverage and mutants passed, and the survivors are the
release's two known ones.

Timing
------

Sign-off's slack in ps. Before is the released top's whole run on the same
lane views (``signoff run signoff/umnak_mod.toml --record`` on the tree of commit 785e2e5; its
hold at FF is +13.3 ps, not release 1.0's +14.2 ps, because the top now reads
the lane's view made on the sign-off parasitics). After is the ECO's whole
run:

==========  ============  ===========  ===========  ==========
Corner      Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func SS     +24.3         +22.8        +49.9        +49.9
func TT     +143.0        +141.5       +33.7        +33.3
func FF     +204.0        +202.6       +13.3        +13.1
shift SS    +229.9        +229.9       +49.9        +49.9
shift TT    +310.3        +310.3       +33.7        +33.3
shift FF    +354.9        +354.9       +13.3        +13.1
==========  ============  ===========  ===========  ==========

The worst paths at the top are released paths. On the layout tool's own
extraction, which the stage's repair reads, the worst paths through the new
cells are +27.5 ps of setup at SS (``u_regs.op_lanes[5]`` through the offset
9 select into ``ack_rdata[5]``) and +21.9 ps of hold at FF, on the new scan
hop from beam 0's stage 0 (build/eco/mute/eco.log). The sign-off's clock
figures of its own registers moved by about a picosecond: latency 515.8 to
517.2 ps and skew 43.6 to 46.1 ps. Power with the lanes is 389.65 mW
against 389.61 mW, and the IR drop of the top 1.79% of VSS as before.

Own checks
----------

``make checks-mute`` runs the top's own checks on the ECO's files, with the
sign-off parasitics of the ECO's DEF (``scripts/extract.tcl``). Release 1.0's
column is the released top's layout, read the same way (``make checks``):

=====================================  ===================  ===================
Figure                                 Release 1.0          ECO
=====================================  ===================  ===================
Flat setup, func SS                    +20.9 ps             +20.4 ps
Flat hold, func FF                     +7.0 ps              +7.0 ps
Core insertion delay, SS (595 ps)      568.1 ps             569.5 ps
Skew SS / FF (100 ps)                  71.3 / 63.6 ps       71.4 / 66.1 ps
Hold buffers (10%)                     470.9 um2, 7.93%     471.8 um2, 7.88%
Top cell area                          5,940.0 um2          5,984.1 um2
SLVT cells (32%)                       8.87%                8.85%
IR drop, lane and top added (3%)       2.24% / 2.23%        2.24% / 2.23%
=====================================  ===================  ===================

The scan flush shifted a pattern through all 48 chains of the ECO's netlist
with the lane's, and every bit arrived (chains 33 to 38 now hold 1,010 to
1,013 flops). The four-state simulation found none of the 14 control outputs
unknown after reset, the floorplan check passed on the ECO's DEF (596,766
checks), no plain channel is over 12 um, and the ECO's abstract has release
1.0's outline and 633 pins shape for shape (``runs/eco_mute_lef.txt``).

Run times
---------

On 4 threads: synthesis 18 s, the layout stage about 50 s and the GDS merge
about 10 s. Of the layout stage, repair took 11 s, detailed routing 10 s and
extraction 2 s, and most of the rest went to reading the libraries and the
database and to writing the results. The router reached 0 violations in its
5th iteration and did not stop on DRT-1231. A rebuild gives the same DEF.

Sign-off's partial runs on the first layout, before the decode change, each
with its own ``--out`` under ``build/partial`` and ``-j 4`` or fewer, took
1.4 minutes for frozen, rtl and equiv, 3.5 for slack and electrical, 12.2
for the whole timing group and 54.9 for grid, DRC and LVS. The whole run on
the final layout took 71 minutes on 5 threads beside the released top's
whole run, most of it in DRC.

What failed on the way
----------------------

The first layout named each new cell's output net after the cell. Verilog
keeps both in one namespace, so the sign-off's netlist reader stopped::

  ERROR: Cannot add cell `\eco_mute_decode_0' because a signal with the same
  name was already created

and equiv, rtl and frozen could not run. The nets now end in ``_y``. The
placement and routing checks of that run passed (routing in 8.6 minutes).

The first GDS failed LVS::

  fail gds/cells: 8 cells differ between the GDS and the database: u_lane4
  (umnak_lane) is not at its place in the GDS, ... only the GDS has a
  umnak_lane at 236.160 12.000 um and 3 more

The merge had read no lane abstract from the relative path
``build/top/umnak_lane.lef`` and made a dummy macro, so the lower row's lanes
(orientation FS) were flipped at y = 12 um instead of being placed at
y = 164.28 um. The top's own merge passes the same relative path and works
only because the abstract lies beside the top's DEF. The ECO's rule now gives
the full path, and its lanes stand where the release's do. The run that found
this was stopped before its DRC, and DRC and LVS ran again on the new GDS.

The first layout left out the AXI4-Lite decode, because the RTL patch of
that time did. With it, an access to 0x0024 was answered by the slave as an
unmapped word, so MUTE read zero and took no write; the bench of the patched
copy found this before the layout was signed off, the RTL patch gained the
``top_axil`` hunk, and the layout its three cells. The sign-off's ``rtl``
check then passed on the new layout against the new patch.

Boundary above the start level
------------------------------

The bench's runs had measured MUTE boundaries with every FIFO at its start
level only (3 and 4 samples after BVALID in ``workload``). The ``drift`` run
now holds ``dac_clk4`` for three whole periods, which leaves beam 4's FIFO
three words above its start level, and then switches the beam 18 times. The
patched copy passed ``signoff run signoff/umnak_mod_mute.toml --only
lock,design,bench`` with its twelve runs (``drift`` in 4.3 s of its 40 s):

.. code-block:: text

   77329.2 ns: dac_clk4 held for 3 converter periods
   lane 4: FIFO 3 words above its start level, holding 6 or 7 words
   lane 4: MUTE boundaries 6 to 7 samples after BVALID with the FIFO 3 words above its start level, bound 7
   lane 4: dac_valid high in 30688 converter cycles from cycle 6194, 0 gaps, 18 MUTE changes

=====================  ==============  ========================
Figure                 Start level     Three words above
=====================  ==============  ========================
Boundary after BVALID  3 or 4          6 (8 of 18) or 7 (10)
Bound the bench holds  4               7
=====================  ==============  ========================

The fifth planted fault, ``mute_late_high_fifo``, delays the setting by one
word while the FIFO's write side counts six words or more. With the released
bench all twelve runs passed on it. With the new bench only ``drift`` failed,
at the 10 switches whose clean boundary is 7, where it gave 8. ``signoff run
signoff/umnak_mod_mute.toml --only faults`` caught all five faults:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 866 s
   lane 4: MUTE boundaries 7 to 8 samples after BVALID with the FIFO 3 words above its start level, bound 7

Not checked
-----------

The equivalence tool of the project (``tools/README.rst``) came back without
an answer on the whole top with the decode change, as it had never been run
on the released top either; the sign-off's ``rtl`` and ``equiv`` checks and
an open-tool proof of the AXI4-Lite slave alone (runs/eco_mute_axil.rst)
stand for it. The boundary above the start level was tested by the bench on
the RTL only (``--only lock,design,bench`` and ``--only faults``), with no
whole sign-off run since, so gatesim, coverage and mutants have not run the
new ``drift`` task. It covers three words above the start level on beam 4
only, because a fourth held word can overflow the FIFO.
