Release 1.2's hold buffers by class
===================================

``lane_ss.txt`` and ``top_ss.txt`` are generated files: the SS session
reports that ``make skew-tables`` (``scripts/skew_tables.tcl``) wrote on
release 1.2's final layouts (commit d495d0f), with its netlists and sign-off
parasitics. ``make hold-classes`` reads them as the baseline that each
level's hold buffers must fall below (runs/hold_buffers_1_3.rst).
