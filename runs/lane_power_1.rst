Lane power before clock gating
==============================

Release 1.1 (commit facfdad) signs the lane off at 39.33 mW on the workload
(``test=workload``, mode func, corner TT, core_clk at 0.9042 ns, 230.6 us).
The goal for release 1.2 is 33.0 mW. We split that figure by kind and by unit
from the release 1.1 sign-off run's instance table, measured how often each
register group and SRAM of the lane loads on the same workload, and from both
chose which groups get a clock gate. All power figures below come from the
release 1.1 sign-off run, and all activity figures from the RTL of commit
facfdad, which is what the power run simulated.

Power by kind
-------------

The power step reads the final layout with its TT parasitics and the
workload's activity, and writes each leaf instance with its internal,
switching and leakage power. Its rows add up to 29.83 mW. The run then adds
the locked limits' fixed SRAM figure to each macro (2.5 mW for each
256x128, 1.0 mW for the 256x32 and the 128x64), 9.50 mW in all, which makes
the 39.33 mW of the report. ``make lane-power-table`` prints the split and
fails unless the rows match the run's own internal, switching and leakage
figures, the added part matches the limits, and each kind below matches the
run's group (sequential, clock, macro, combinational) within 0.1 mW::

  total 39.33 mW = rows 29.83 mW + fixed SRAM estimate 9.50 mW

====================  =======  =======
Kind                  Cells    mW
====================  =======  =======
SRAM (Liberty)        5        15.66
SRAM fixed estimate   5        9.50
Flops                 5,386    8.29
Clock tree buffers    221      3.18
Clock gates           0        0.00
Hold buffers          888      0.05
Repair buffers        1,047    0.37
Port buffers          244      0.00
Other logic           19,677   2.28
Total                          39.33
====================  =======  =======

Each SRAM draws 3.12 to 3.14 mW from its Liberty, of which 2.98 mW is
internal power on its clock pin (1.345 pJ on each rising and each falling
edge of the 256x128), charged whatever ``ce_in`` says. The rest is
0.13 mW of leakage and a few uW of switching. The clock tree is the 216
``clkbuf_*`` buffers and the five ``memory_clock*`` buffers in front of the
SRAM clock pins.

Power by unit
-------------

The flat netlist keeps the hierarchy in each flop's name
(``u_transform.read_a[5]$_DFFE_PP_``), but the combinational cells are numbered
(``_1041_``), so only flops and SRAMs can be given to a unit.

==================  ======  ========  =======  ========  ========
Unit                Flops   Flops mW  SRAM mW  Fixed mW  Total mW
==================  ======  ========  =======  ========  ========
u_transform         2,185   3.42      3.12     1.00      7.53
u_interpolator      2,058   3.29      3.13     1.00      7.42
u_rotator           539     0.76                         0.76
u_config            213     0.29                         0.29
u_buffers           83      0.11      9.40     7.50      17.01
Ports and outputs   308     0.42                         0.42
Not attributed                                           5.89
==================  ======  ========  =======  ========  ========

The 308 port and output flops are the lane's own registers at its pins: 77 of
the configuration port (``cfg_*_q``, ``cfg_ack``, ``cfg_rdata``), 130 of the feed
port, 65 of the parameter port, 33 of the output and three more.

Activity
--------

``make lane-activity`` binds a monitor (``tests/activity/lane_activity.sv``)
into every lane of the testbench, runs ``test=workload`` and tabulates lane 0.
A group counts a cycle when any of its flops takes a new value, and where the
RTL has a load enable also the cycles in which it is true. An SRAM counts the
cycles in which it is enabled, split by who addresses it. The whole run has
254,994 cycles after reset (the power run's clock made 255,061 edges,
reset included) and 20 symbols. The first symbol start comes at cycle
55,675, after the twiddle and coefficient tables are loaded. Each share is
given over the run from that start (run) and over the whole run after reset
(all), which is the window the power run averages over.

===========  ======  ======  =========  =========  ============  ======
SRAM         Window  Access  Feed       Transform  Transform     Other
                             write      read       write
===========  ======  ======  =========  =========  ============  ======
u_buf0       run     40.26   0.77       7.71       7.71          24.08
u_buf0       all     31.47   0.60       6.02       6.02          18.82
u_buf1       run     40.33   0.90       8.99       8.99          21.45
u_buf1       all     31.52   0.70       7.03       7.03          16.76
u_buf2       run     41.26   0.90       8.99       8.99          22.38
u_buf2       all     32.25   0.70       7.03       7.03          17.50
u_twiddle    run     51.37              51.37                    0.00
u_twiddle    all     40.26              40.16                    0.10
u_coef       run     31.34                                       31.34
u_coef       all     24.55                                       24.55
===========  ======  ======  =========  =========  ============  ======

The last column gives the interpolator's reads for the symbol buffers, the
configuration's accesses for the twiddle table (reads and writes), and the
interpolator's reads together with the configuration's 128 writes (0.05% of
all cycles) for the coefficient table.

The whole-run access shares agree within 0.01 points with the time that
``ce_in`` of each macro is high in the activity of the release 1.1 sign-off
run, which was taken on the final netlist (toggle rate, then share high)::

  u_buffers.u_buf0.u_macro.ce_in        {6.78325e+07 0.314649}
  u_buffers.u_buf1.u_macro.ce_in        {6.13024e+07 0.315123}
  u_buffers.u_buf2.u_macro.ce_in        {6.38433e+07 0.322447}
  u_transform.u_twiddle.u_macro.ce_in   {3.95444e+06 0.402475}
  u_interpolator.u_coef.u_macro.ce_in   {5.42868e+08 0.245431}

===========================  ======  ========  ========  ========  ========
Group                        Flops   Loads %   Enable %  Loads %   Enable %
                                     (run)     (run)     (all)     (all)
===========================  ======  ========  ========  ========  ========
transform feed samples       512     2.57      2.57      2.01      2.01
transform read words         384     38.63     13.14     30.20     10.27
transform butterfly          748     52.18               40.79
transform result words       384     54.38               42.51
transform control            67      55.21     55.19     43.15     43.14
transform cycle count        14      100.00              84.59
transform table access       76      0.00      0.00      0.40      0.10
transform, all but the two   2,095   55.22     55.19     43.16     43.14
rotator stages               497     93.53     98.98     73.11     77.37
rotator, one stage           38-60   10.45     11.00     8.17      8.60
rotator output               75      98.98     98.98     77.37     77.37
configuration access         146     0.00      0.00      0.20      0.20
configuration status         67      0.01      0.01      0.71      0.01
configuration ports          79      0.03      0.00      1.53      0.20
parameter entry              65      0.02      2.57      0.02      2.01
parameter pending            108     0.03                0.02
parameter per symbol         32      0.01      0.01      0.01      0.01
parameter ports              65      0.01                0.01
buffer roles                 12      0.02      0.01      0.02      0.01
buffer read picks            6       42.48               33.21
feed ports                   130     2.60                2.03
pointer state                242     11.01     11.12     8.60      11.12
pointer steps 1 to 7         346     1.4-11.0  11.11     1.1-8.6   11.11
interpolator sample out      138     31.34     21.99     24.50     17.19
interpolator MACs            608     84.67               66.19
interpolator operands        224     85.37     67.91     66.73     53.08
interpolator coefficients    128     31.34     31.34     24.50     24.50
interpolator table port      141     62.69     0.00      49.40     0.05
interpolator walk and tags   91      100.00              100.00
===========================  ======  ========  ========  ========  ========

The feed writes of each buffer are 256 words a symbol, the transform's ten
stages read and write about 2,560 words each, and the interpolator reads six
words in every nine-cycle sample slot. The twiddle table is read in 512 of the
524 steps of each stage. Where the RTL has no load enable, the enable column of
the transform control and the rotator rows gives the gate's condition
instead: "feed or transform runs" (the feed writer takes or writes, or a
stage runs) and "a sample moves" (``valid_pipe`` for a single stage). Elsewhere it
gives the enable of one register of the group: that of ``read_a`` and
``read_b`` for the read words, of ``xform_last`` for the status, and
``cfg_req_q`` for the configuration ports.
The registers of each group are listed in ``scripts/lane_activity_table.py``,
and their flop counts come from the power run's table. One flop
(``rst_n_q``) is in no group.

The bench runs in Verilator, as the sign-off runs it, because the simulator
fails the bench's workload test before the run starts, with or without
registers started at zero::

  ERROR 229632.4 ns: only 0 of 1698 beats taken before the run

The build took 3.4 minutes on 4 jobs and the run 9 s. Idle SRAM outputs
read as zero (``--x-assign 0``), so a register behind a macro counts only the
words that a read brings. The sign-off's own run gives them random values
instead, which makes ``captured`` and ``twiddle_raw`` toggle in the power run
where they do not load here.

Decision
--------

A gate is enabled from a flop one cycle ahead, drives at least eight flops or
one SRAM, and is forced on in reset. An enable of fewer than eight flops
stays a data enable (``held_word``, two flops loaded on a coefficient fetch).
We price a gate by the clock power that its
flops or SRAM no longer see. A flop's clock pin costs 1.27 uW at TT, which is
the internal power of the flops in the power run that hardly ever load (the
parameter port registers 1.26 uW, the buffer roles 1.27 uW, against 1.6 to 1.7
uW for the MAC flops). An SRAM's internal power of 2.98 mW scales with its
share of enabled cycles. The savings use the whole-run shares, since the
power run averages over the whole run.

==================================  ======  ======  =========  =========
Group of the plan                   Gated   Flops   Share %    Saving mW
==================================  ======  ======  =========  =========
u_buf0 SRAM clock                   yes     SRAM    31.47      2.04
u_buf1 SRAM clock                   yes     SRAM    31.52      2.04
u_buf2 SRAM clock                   yes     SRAM    32.25      2.02
Twiddle SRAM clock                  yes     SRAM    40.26      1.78
Transform datapath and addresses    yes     2,095   43.14      1.51
Rotator and output stage            yes     561     77.37      0.16
Configuration registers             yes     289     0.1-0.7    0.37
Per-symbol parameter registers      yes     205     0.01-2.01  0.26
Interpolator per sample or symbol   yes     854     8.6-24.5   0.95
Interpolator every cycle            no      1,064   66-100     0
Transform cycle count               no      14      100        0
Total                                                          11.12
==================================  ======  ======  =========  =========

The transform gate covers all of ``u_transform`` except ``cycle_count``, which
counts every cycle, and the twiddle access registers, which load on
``tw_req`` and go with the configuration gate. The configuration gate covers
``u_config`` and those 76 registers. The per-symbol registers are the entry in
``u_buffers``, the ``pend_*`` copies in ``u_pointer``, which load every cycle
in the RTL but change only with a new entry, and ``change`` and ``doppler``.
The interpolator's per-sample registers are the pointer state (loaded at the
slot end or a symbol start), the seven pointer step sets (each loaded in one
step of the nine, 22 to 94 flops each), the sample output registers and the
two coefficient words (loaded on a fetch). The MACs, the operand registers,
the table port, the walk and tag registers and the read picks load in most
cycles and stay on the free-running tree. The port registers and the buffer
roles (12 flops, loaded at a symbol start, worth 0.015 mW) are not in the
plan's table and stay there too.

The rotator and output gate as planned saves little. Some sample is always
in one of the nine CORDIC stages, so "a sample moves" is true in 99% of the
run (77% of the whole run). Each stage loads in only 8.6% of the cycles, so
nine gates enabled by ``valid_pipe`` (38 to 60 flops each) would save 0.58 mW,
and a tenth on the 64 output data flops (enabled when the output valid is set
or has just been, since the data returns to zero) 0.07 mW. The feed sample
register in ``u_transform`` has its own enable (``take``, 2.0%), and a gate of
its own would save 0.27 mW more than the transform gate gives it. The
coefficient table is not in the plan's table, yet its clock is enabled in
only 24.6% of the cycles, and a gate on it would save 2.25 mW.

As built
~~~~~~~~

The RTL of release 1.2 follows this decision with four differences, each for
a reason the table shows. The rotator is gated stage by stage (nine gates on
``valid_pipe`` and one on the output data), since a single gate saves almost
nothing. The feed sample register has a gate of its own on ``take``. The
``pend_*`` copies in ``u_pointer`` load every cycle in the RTL and stay on the
free-running clock; ``change`` and ``doppler`` go with the pointer's
committed state. The seven pointer step sets share two gates (steps 1 to 4
and 5 to 7), and the two coefficient words stay ungated. The coefficient
table stays ungated too. The 28 gates are listed in the plan's section
Clock gating, and ``runs/lane_power_2.rst`` gives the measured result.

Expected total
--------------

===========================================  =========  =========
Case                                         Saving mW  Lane mW
===========================================  =========  =========
Release 1.1                                  0          39.33
Plan's gates                                 11.12      28.21
Plan's gates, rotator by stage               11.60      27.73
Plan's gates, rotator by stage, coefficient  13.85      25.48
Plan's gates, flops only (no SRAM share)     3.24       36.09
===========================================  =========  =========

The plan's gates bring the lane to about 28.2 mW against the goal of 33.0 mW.
Of the 11.12 mW, 7.87 mW is the SRAM share, and it rests on the abstract
model, which charges the SRAM clock pin for every edge. If a real macro draws
little on an idle edge, gating its clock saves little, and the flops alone
(3.24 mW) leave the lane at 36.1 mW, over the goal. The 9.50 mW fixed
estimate is added per macro whatever the activity, so no gate changes it.

Not counted: the power of the gates themselves, the clock tree buffers that
will hang below them (2.63 mW of leaf buffers now run on every edge), the
enable multiplexers that a gate can replace, and the timing of the new enable
paths. The shares after configuration are higher than over the whole run
(the SRAMs are enabled 40 to 51% of the time there), so in steady operation
the SRAM gates save 6.75 mW rather than 7.87 mW.

Against the figures quoted for the release run, the table gives the clock
tree as 3.18 mW, which rounds to 3.2 rather than 3.1. The configuration's
290 flops and 0.4 mW are ``u_config``'s 213 flops (0.29 mW) together with the
77 configuration port flops at the lane's pins (0.10 mW). The other figures
(39.3, 9.5, 15.7, 8.3 and 2.7 mW, and the transform's, interpolator's and
rotator's flops) are reproduced.
