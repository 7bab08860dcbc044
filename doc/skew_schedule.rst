Skew schedule
=============

The lane's clock tree is balanced for its registers, and the only offsets we
schedule are on the five memory clock pins, which come early. No register is
clocked late. The routed lane meets setup at SS without one, so
the plan's late accumulator register was not needed.

Each memory clock pin is taken off the clock net before the tree is built and
hung on a ``BUFx6f_ASAP7_75t_SL`` of its own afterwards. That buffer is fed
from the tree two levels above the leaf buffer nearest the pin, which skips
the last levels of the register tree and makes the memory early.
``flow/lane_clock.tcl`` does this, and ``memory_clock_levels`` in
``flow/lane_settings.tcl`` sets the size of the offset.

The early clock serves the read paths out of the memories. A read leaves
218 ps of clock-to-output (with its 10% derate) before the data reaches its
select or multiplier, so every ps taken off the memory's clock goes to that
path. It also helps hold at the memory inputs, which need 50 ps at every
corner, and costs setup on the address and write paths into the memory.

Offsets
-------

An offset is the mean arrival at the registers' clock pins minus the arrival
at the memory's clock pin, on the routed lane with its extracted parasitics
and the late derates of the constraints. The memories share one offset class,
up to 60 ps early, and every offset is held to 150 ps. Hold buffers are those
that hold repair put in front of the memory's inputs.

=============================  ==================================  ========  ========  ============
Clock pin                      Path it serves                      SS (ps)   FF (ps)   Hold buffers
=============================  ==================================  ========  ========  ============
``u_buffers.u_buf0.u_macro``   buffer read to the read select      19.3      8.9       52
``u_buffers.u_buf1.u_macro``   buffer read to the read select      21.1      10.7      10
``u_buffers.u_buf2.u_macro``   buffer read to the read select      19.3      8.9       6
``u_interpolator.u_coef``      coefficient read to the MAC         38.8      26.6      0
``u_transform.u_twiddle``      twiddle read to the butterfly       37.9      25.5      21
=============================  ==================================  ========  ========  ============

The registers' clock pins lie between 148.7 and 163.3 ps at SS (mean
154.3 ps) and between 88.4 and 104.1 ps at FF (mean 95.6 ps). The offsets
shrink at FF with the rest of the tree, and none comes near the 60 ps of the
class.

Cost
----

Hold repair put in 888 buffers over the whole lane, 76.5 um2 or 1.8% of
its 4,317 um2 of cells, against a limit of 10%. Of these, 463 stand before
a flop's data pin on short pipeline paths, 201 on scan paths between chain
neighbours and 89 at the memory inputs, and the rest feed logic gates. SLVT
cells are 2,726 of 27,463, or 9.9% against a limit of 32%. They are the
clock buffers and the cells that repair made faster.

``make skew-lane`` writes the offsets at both corners into
``build/lane/reports/skew_ss.txt`` and ``skew_ff.txt`` with
``flow/lane_skew.tcl``. The two shares come from ``scripts/check_cell_mix.py``
on the final DEF.
