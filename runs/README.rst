Runs
====

Synthesis runs
--------------

Cells are counted from the netlist. Slack is the synthesis estimate at the
slow corner (SS) with the clock ideal at the ports. Cell area leaves out the
SRAMs, and the top's figures leave out its eight lanes.

================  ==========  =======  ======  ======  =========
Run               Level       Cells    Flops   WNS     Cell area
================  ==========  =======  ======  ======  =========
`synth_first`_    lane, 8     22,790   4,967   +11     3,335.5
`synth_first`_    lane, 12    25,022   5,386   +2      3,694.1
`synth_first`_    top         21,758   7,726   +7      3,534.4
================  ==========  =======  ======  ======  =========

The lane's row names its ``TAPS``.

.. _synth_first: synth_first.rst

Layout runs
-----------

Each placement or clock run that decided something has a row here and a page
of its own with the failing paths, the cause and the fix. Slack is in ps, setup
at the slow corner (SS) and hold at the fast corner (FF) with ideal clocks
unless the page says otherwise. Overflow is that of the last global placement.
No run is routed yet, so there is no DRC count.

===============  ===========  ===============  =========  =======  ========  =====  ===========
Run              Stage        WNS func/shift   TNS func   Hold     Overflow  DRC    Utilization
===============  ===========  ===============  =========  =======  ========  =====  ===========
`lane_place_1`_  placed       +19.4 / +2523    0          -9.9     0.099     n/a    54.3%
`lane_clock_1`_  clock trial  +7.3 / n/a       0          -46.9    0.099     n/a    54.3%
`top_place_1`_   placed       +76.3 / +110.8   0          -10.6    0.099     n/a    69.6%
`top_clock_1`_   trunk trial  n/a              n/a        n/a      0.099     n/a    69.6%
===============  ===========  ===============  =========  =======  ========  =====  ===========

Utilization counts cells, taps and macros over the core. At the top the lanes
count as macros.

.. _lane_place_1: lane_place_1.rst
.. _lane_clock_1: lane_clock_1.rst
.. _top_place_1: top_place_1.rst
.. _top_clock_1: top_clock_1.rst
