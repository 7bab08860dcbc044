Shift-mode constraints through the clock gates
==============================================

The release run of the 1.2 candidate (commit 4df7de9) found the lane's hand-off
package up to 2.9 ps off the sign-off in shift mode. The cause was in the shift
constraints of both levels, and fixing it brought out a missing port buffer in
the lane. This record covers both, with the figures from the main build of
commit 6dcdafb (lane and top rebuilt from committed files, lane whole run
SIGNOFF PASS with ``--record``).

Cause
-----

The shift constraints held ``scan_en`` and ``scan_mode`` at 1 on the ports.
``scan_en`` is also the test enable of the lane's 28 clock gates, and OpenSTA
passes no rising edge through an ICG cell whose test enable is held high. The
sign-off times those flops anyway, and so does the layout tool's timer, but
every package session, which runs in OpenSTA, left them out. Timing the lane's
package at SS with the old constraints (``tests/cases/shift_endpoints``, run by
``make test-shift-endpoints``)::

  worst slack max 2524.3586
  untimed scan inputs 4108 of 5386 {cfg_addr_q[1]$_DFF_P_/SI} ...

Of the lane's 5,386 scan flops, 4,108 had no check on their scan input, nor
had any input of the three symbol buffers and the twiddle table. One flop of
the pointer's commit group, timed with each set of constraints::

  old: == setup to u_interpolator.u_pointer.anchored$_SDFFE_PP0P_/SI
       No paths found.

  new: Startpoint: u_interpolator.u_pointer.pointer_drop_committed[6]$_SDFFE_PP0P_
        113.0 ^ clkbuf_leaf_2_core_clk/Y (BUFx12f_ASAP7_75t_SL)
        131.2 ^ u_interpolator.u_pointer.u_cg_commit.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
        188.1 ^ u_interpolator.u_pointer.pointer_drop_committed[6]$_SDFFE_PP0P_/CLK
        288.2   data arrival time
       9852.8   data required time
       9564.5   slack (MET)

The flat sessions of ``make check-flat-timing`` were suspected of the same
fault, since they read the top's shift constraints, which also held
``scan_en`` on the port. They run in the layout tool's timer, which passes the
clock through the gates: with the old constraints every one of the 50,831 scan
inputs of the top and its lanes was timed, and the new ones give the same
slack (setup +271.7 and +368.2 ps, hold +23.1 and +8.5 ps at SS and FF on the
top of commit 72576ec). The top itself has no clock gate.

Fix
---

Shift mode now holds ``scan_mode`` and the scan enable pin of every scan flop
at 1, and leaves the ``scan_en`` port free, as ``shift_case`` in the layout's
shift repair already did. Every gate then passes the clock, and the checks on
the gates' test enables are timed as data paths from ``scan_en``. The hand-off
shift SDC, written back from the applied constraints, lists one
``set_case_analysis`` for each scan flop (5,386 in the lane's, 7,743 in the
top's). Both the package's and the flat shift sessions now count the scan
inputs left untimed and fail on any; ``tests/cases/shift_endpoints`` and
``tests/cases/flat_shift`` are their bad cases.

The lane's shift timing in the sign-off changed with it, since the path from
``scan_en`` to the gates' test enables is now timed. Its worst setup path now
ends at a gate's test enable (``u_interpolator.u_pointer.u_cg_theta``):

=====================  ===================  ==================
Lane, shift mode       Port held (4df7de9)  Pins held (6dcdafb)
=====================  ===================  ==================
Setup WNS, SS          +2,510.6 ps          +1,747.5 ps
Hold WNS, FF           +7.1 ps              +7.0 ps
Package against        +2.88 / +2.09 ps     0.00 ps at every corner
sign-off, SS setup /
hold
=====================  ===================  ==================

scan_en port buffer
-------------------

With ``scan_en`` free in shift mode, the lane's first whole run on the new
constraints failed the electrical check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The placement script asks ``buffer_ports`` for a buffer at every input, but it
skips an input under case analysis, and the functional constraints hold
``scan_en`` at 0. The port drove the scan enable of ``rst_n_q`` and two repair
buffers directly. The case held it constant in both modes before, so the check
had nothing to judge. The lane's placement now lifts the case on ``scan_en``
around ``buffer_ports``, which puts ``input1494`` at the port, and every later
stage ran again. The lane's layout therefore changed, with this figure set:

=====================  =================  ==================
Lane                   Before (4df7de9)   After (6dcdafb)
=====================  =================  ==================
Setup WNS, SS, func    +38.1 ps           +19.4 ps
Hold WNS, FF           +7.1 ps            +7.0 ps
Skew, SS               25.8 ps            31.9 ps
Power, TT workload     26.43 mW           26.50 mW
Hold buffers           2.96%              4.02%
SLVT cells             9.80%              10.30%
Utilization            52.5%              52.7%
IR drop                0.67%              0.57%
=====================  =================  ==================

The outline and all 321 pins stay equal to release 1.0's (``make
check-lane-lef``). The setup margin fell by 19 ps from the new placement, not
from the buffer's own path, which is a shift-mode path with 1.7 ns to spare.

Top stages and the lane's views
-------------------------------

The rebuild showed that only the top's floorplan stamp held the lane's views.
The floorplan came out unchanged on the new lane, so placement, the tree and
routing did not run again, though each times the lanes by their views. Every
top stage now stamps the views. A clean build was not affected, since it runs
every stage.
