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

Synthesis of the patched RTL gave 22,174 cells and 7,767 flops, 342 cells and
24 flops over the release's netlist. The layout stage does not take that
netlist over. It builds the same function from the released registers by name
and adds 340 cells, and repair adds 68 more:

==================================  =====  ==========================================
Part                                Cells  Kind
==================================  =====  ==========================================
Mute register ``u_regs.mute``       8      SDFH scan flops
Next state of the register          8      AOI221: write data, hold or reset
Offset 9 select and write           12     5 AND4, AND5, AND2, 5 inverters
Read back into ``ack_rdata[7:0]``   16     8 inverters, 8 AO21 (the new OR term)
Mute pipes ``g_out[n].u_mute``      16     SDFH scan flops, two a beam
Reset gates of the pipes            16     NOR2 on the nearest ``core_rst`` leaf
Mute bit to the beam's word gates   8      inverters
Word zeroing                        256    OR2, one a word bit
Repair of slew and capacitance      48     buffers on the long mute wires
Repair of setup                     9      buffers
Repair of hold                      11     buffers
==================================  =====  ==========================================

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

``signoff run signoff/umnak_mod_mute.toml --only frozen,rtl,equiv --out
build/partial/mute-b`` passed with no entry under ``except``, and so did the
last run on the final files (``--out build/partial/mute-h``). The fill cells
that the new cells displaced do not count as start cells, and no clock tree
cell was added.

=================  =====  ====
Figure             Value  Goal
=================  =====  ====
cells_added        408    450
cells_removed      0      0
cells_resized      0
cells_moved        0      0
nets_rerouted      929    1100
=================  =====  ====

The equivalence check proved all 7,767 registers and 306 outputs against the
synthesized netlist, and the RTL check against the patched RTL, both with
scan_en and scan_mode at 0.

Timing
------

Sign-off's slack in ps, before from release 1.0's whole run and after from
``signoff run signoff/umnak_mod_mute.toml --only slack,electrical --out
build/partial/mute-c``:

============  =========  ========  =========  ========
Corner        Setup      Setup     Hold       Hold
              before     after     before     after
============  =========  ========  =========  ========
func SS       +24.3      +23.7     +49.9      +49.9
func TT       +143.0     +142.3    +33.7      +33.7
func FF       +204.0     +203.7    +14.2      +14.5
shift SS      +229.9     +229.9    +49.9      +49.9
shift TT      +310.3     +310.3    +33.7      +33.7
shift FF      +354.9     +354.9    +14.2      +14.5
============  =========  ========  =========  ========

The worst setup path at SS is still the port path from ``core_rst_n`` to
``s_axis_tready``, not an ECO path. On the flow's own extraction the worst
paths through the new cells are +27.4 ps of setup at SS (``op_lanes[5]``
through the offset 9 select into ``ack_rdata[5]``) and +21.8 ps of hold at
FF, on the new scan hop from beam 0's stage 0.

The rest of ``--only timing`` (``--out build/partial/mute-d``, 12 minutes)
passed as well: clocks, constrained, exceptions, sdc, corners and
parasitics. Its clock figures moved by less than a picosecond: latency 515.8
to 516.4 ps, skew 43.6 to 44.4 ps, port skew 29.8 to 30.2 ps and clock slew
27.0 to 27.1 ps.

The project's own checks on the ECO's files, with ``TOP_FINAL_NETLIST``,
``TOP_FINAL_SPEF`` and ``TOP_FINAL_DEF`` set to ``build/eco/mute`` and
``CHECKS_DIR=build/checks-mute``, read:

=====================================  ===================  ===================
Figure                                 Release 1.0          ECO
=====================================  ===================  ===================
Flat setup, func SS                    +22.2 ps             +22.2 ps
Flat hold, func FF                     +6.9 ps              +6.9 ps
Core insertion delay, SS (595 ps)      539.6 ps             541.9 ps
Skew SS / FF (100 ps)                  62.9 / 43.6 ps       64.1 / 44.1 ps
Hold buffers (10%)                     470.9 um2, 7.93%     471.8 um2, 7.88%
Top cell area                          5,940.0 um2          5,983.8 um2
SLVT cells (32%)                       8.87%                8.85%
=====================================  ===================  ===================

These come from ``make check-flat-timing check-clock-tree`` (2.4 minutes) and
``make check-cell-mix-top``. The latest clock pin is still
``u_regs.status[1]``. Its leaf, ``clknet_leaf_21_region_1_clk``, took five
of the new register bits, which made it 2.3 ps later.
``make check-scan-top`` shifted a pattern through all 48 chains of the ECO's
netlist with the lane's, and every bit arrived (chains 33 to 38 now hold
1,010 to 1,013 flops).

Run times
---------

On 4 threads: synthesis 18 s, the layout stage about 50 s and the GDS merge
about 10 s. Of the layout stage, repair took 11 s, detailed routing 10 s and
extraction 2 s, and most of the rest went to reading the libraries and the
database and to writing the results. The router reached 0 violations in its
5th iteration and did not stop on DRT-1231. A rebuild gives the same DEF.

Sign-off's partial runs, each with its own ``--out`` under ``build/partial``
and with ``-j 4`` (the fourth with ``-j 2``):

===========================================  =======  ================================
Checks                                       Minutes  Result
===========================================  =======  ================================
frozen, rtl, equiv                           1.4      pass
slack, electrical                            3.5      pass
timing (the whole group)                     12.2     pass
frozen, goals, structure, crossings          1.7      pass, but for the limits' goals
size, macros, grid, power, ir, antenna       15.6     pass, antenna N/A, stopped in drc
grid, drc, lvs                               54.9     pass, 0 DRC violations
frozen, rtl, equiv, placement, routing       9.4      pass
===========================================  =======  ================================

The goals that failed in the fourth row are those of the limits on the bench
and the die area, which that run did not measure.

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

Not checked
-----------

No whole sign-off run of the ECO has been made. The bench, coverage,
mutants, gatesim and faults follow the ECO's bench and model, which are
written apart from the layout, and the limits' goals on the bench and the die
area are judged only in a whole run.
