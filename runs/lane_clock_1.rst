Lane clock trial
================

The trial builds the lane's tree on the placed lane with SLVT buffers only
(BUFx12f, BUFx8, BUFx6f and BUFx4f, ``_SL``), the clock wires priced on M5,
the 5% derates of the constraints and their driving cell on ``core_clk``. The
tree builder would give the five memories a macro tree of their own, so their
clock pins are taken off the net before the tree and hung on it afterwards.

Cause
-----

In the first two tries each memory clock pin went straight onto a tree net
near it, first the nearest leaf net and then the net feeding the nearest leaf
buffer. A memory clock pin loads about 25 fF, ten flops' worth, and two of the
buffers shared one net. On a leaf net the memory came late, and one level up
every register below that net came late::

  209.1 network latency u_buffers.u_buf0.u_macro/clk             (SS, leaf net)
  222.7 network latency u_buffers.cur_role[2]$_SDFFE_PP1P_/CLK   (SS, one level up)

Fix
---

Each memory clock pin now gets a BUFx6f of its own, fed from the tree two levels
above the nearest leaf buffer. The memories then come early, inside their
60 ps offset class, and the registers keep the tree's own balance::

  118.6 network latency u_interpolator.u_coef.u_macro/clk        (SS, early)
  180.1 network latency u_buffers.nxt_role[0]$_SDFFE_PP0P_/CLK    (SS, late)

Results
-------

=============================  =========  ==========  ==========
Figure                         Budget     Before      After
=============================  =========  ==========  ==========
Largest latency, SS            245 ps     222.7 ps    180.1 ps
Largest latency, FF            245 ps     154.7 ps    119.7 ps
Setup skew, SS / FF            100 ps     93 / 80     68 / 55
Memory offset, nominal         60 ps      late        about 30 ps early
Setup WNS after the tree       0          +7.2 ps     +7.3 ps
=============================  =========  ==========  ==========

The tree has 285 buffers, and the tree builder put the registers at 150 to
161 ps before derates. The memory offset compares the earliest memory pin with
the middle of that range, both without derates. Skew is as ``report_clock_skew`` gives it between
registers joined by a path, with the derates and CRPR. Hold after the tree
(-46.9 ps at FF) is not repaired in the trial, and the offset of each memory
is not yet listed in a skew schedule.
