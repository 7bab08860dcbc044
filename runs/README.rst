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
unless the page says otherwise. Routed runs give slack on extracted
parasitics, the overflow of global routing and the router's violation count.
Other runs give the overflow of the last global placement.

======================  ================  ===============  ========  =======  ========  =====  =========  ===========
Run                     Stage             WNS func/shift   TNS func  Hold     Overflow  DRC    Cell area  Utilization
======================  ================  ===============  ========  =======  ========  =====  =========  ===========
`lane_place_1`_         placed            +19.4 / +2523    0         -9.9     0.099     n/a    3,770      54.3%
`lane_clock_1`_         clock trial       +7.3 / n/a       0         -46.9    0.099     n/a    n/a        54.3%
`top_place_1`_          placed            +76.3 / +110.8   0         -10.6    0.099     n/a    n/a        69.6%
`top_clock_1`_          trunk trial       n/a              n/a       n/a      0.099     n/a    n/a        69.6%
`lane_route_1`_         placed, 12 taps   +21.8 / +2531    0         -10.3    0.10      n/a    n/a        n/a
`lane_route_1`_         routed, failed    +15.8 / n/a      0         +8.4     0         3      4,324      57.8%
`lane_route_1`_         routed            +18.6 / n/a      0         +8.1     0         0      4,312      57.5%
`lane_route_2`_         signed off, FAIL  +28.6 / n/a      0         +6.6     0         0      4,315      52.1%
`lane_route_2`_         signed off, FAIL  +26.5 / +2497    0         +7.0     0         0      4,317      52.1%
`lane_route_2`_         signed off, PASS  +26.5 / +2497    0         +7.0     0         0      4,317      52.1%
`top_clock_2`_          clock trees       n/a              n/a       n/a      n/a       n/a    n/a        n/a
`top_route_1`_          routed, failed    n/a              n/a       n/a      192       2,292  n/a        n/a
`top_route_2`_          routed            +48.2 / +165.4   0         +10.7    n/a       0      n/a        n/a
`top_final_1`_          final, flat       +22.2 / n/a      0         +3.7     n/a       0      n/a        n/a
`top_signoff_1`_        signed off, FAIL  +30.6 / n/a      0         +14.9    n/a       0      n/a        n/a
`top_signoff_1`_        new mesh, RTL     +36.7 / n/a      0         +19.0    n/a       0      5,968      71.0%
`top_signoff_2`_        signed off, PASS  +34.9 / +271.7   0         +20.1    n/a       0      5,967      71.0%
`top_signoff_3`_        framing rule      +24.3 / +229.9   0         +14.2    n/a       0      5,940      71.0%
`lane_power_2`_         gated, routed     +38.1 / n/a      0         +7.1     n/a       0      4,396      52.5%
`shift_constraints`_    lane, signed off  +19.4 / +1748    0         +7.0     n/a       0      4,422      52.7%
`shift_constraints`_    top, signed off   +53.1 / +251.5   0         +21.7    n/a       0      5,967      71.0%
`lane_power_3`_         29 gates, routed  +21.3 / +1661    0         +7.5     n/a       0      4,355      52.3%
`clock_trunk`_          trunk at 0.16 um  +12.7 / +267.0   0         +20.6    n/a       0      n/a        n/a
`top_repair_1_4`_       top, FAIL slack   -6.0 / n/a       -11.1     +21.6    n/a       0      6,273      71.1%
`top_repair_1_4`_       top, signed off   +6.4 / +275.6    0         +21.6    n/a       0      6,273      71.1%
======================  ================  ===============  ========  =======  ========  =====  =========  ===========

Utilization counts cells, taps and macros over the core. At the top the lanes
count as macros. Cell area (um2) leaves out taps, fill and macros. Signed-off
rows give sign-off's own slack. The lane's fourth and fifth whole runs, on
the same layout rebuilt from the committed files, passed. The ``top_final_1``
row gives flat timing, whose figures the top's own views cannot show, and
the ``clock_trunk`` row the package's sessions on the sign-off parasitics.

.. _lane_place_1: lane_place_1.rst
.. _lane_clock_1: lane_clock_1.rst
.. _top_place_1: top_place_1.rst
.. _top_clock_1: top_clock_1.rst
.. _lane_route_1: lane_route_1.rst
.. _lane_route_2: lane_route_2.rst
.. _top_clock_2: top_clock_2.rst
.. _top_route_1: top_route_1.rst
.. _top_route_2: top_route_2.rst
.. _top_final_1: top_final_1.rst
.. _top_signoff_1: top_signoff_1.rst
.. _top_signoff_2: top_signoff_2.rst
.. _top_signoff_3: top_signoff_3.rst
.. _lane_power_2: lane_power_2.rst
.. _lane_power_3: lane_power_3.rst
.. _clock_trunk: clock_trunk.rst
.. _top_repair_1_4: top_repair_1_4.rst

Other records
-------------

=========================  ==================================================
Record                     What it holds
=========================  ==================================================
`lane_flat_hold`_          the lane's worst hold endpoints timed flat, alone
                           and over its FF view
`handoff_constraints`_     the stand-alone constraints of both levels timed
                           against the project's, every mode and corner
`mutant_proofs`_           equivalence proofs and a new test for the
                           surviving mutants
`release_1_0`_             the clean rebuild and release runs of Release 1.0
`release_1_1`_             the clean rebuild and release runs of Release 1.1
`extraction_agreement`_    the layout tool's extraction against the
                           sign-off's, net by net and per layer, and the
                           package's slack against the sign-off's
`eco_mute`_                the beam mute ECO on release 1.0's routed top
`eco_mute_axil`_           the ECO's change of the AXI4-Lite decode, where it
                           enters the released netlist and its proof
`lane_power_1`_            the lane's power before clock gating, by kind and
                           unit, the workload activity of each register
                           group and SRAM, and which groups are gated
`lane_power_2`_            the gated lane's layout and power against release
                           1.1's, and the clock runs that decided the tree
`shift_constraints`_       shift mode through the lane's clock gates: the
                           flops the old constraints left untimed, the fix,
                           and the lane's ``scan_en`` port buffer
`lane_power_3`_            the coefficient table's clock gate, the lane laid
                           out again with it, and its power and layout
                           figures against release 1.2's
`hold_buffers_1_3`_        release 1.2's hold buffers by class, and both
                           levels with their chains stitched again by clock
                           leaf
`respin_1_3`_              the release 1.3 candidate's whole runs, own
                           checks and power against release 1.2
`top_repair_1_4`_          release 1.4's four top RTL repairs, their tests,
                           the runs that decided the mends, and the top's
                           whole runs against release 1.3
=========================  ==================================================

.. _lane_flat_hold: lane_flat_hold.rst
.. _handoff_constraints: handoff_constraints.rst
.. _mutant_proofs: mutant_proofs.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _extraction_agreement: extraction_agreement.rst
.. _eco_mute: eco_mute.rst
.. _eco_mute_axil: eco_mute_axil.rst
.. _lane_power_1: lane_power_1.rst
.. _shift_constraints: shift_constraints.rst
.. _hold_buffers_1_3: hold_buffers_1_3.rst
.. _respin_1_3: respin_1_3.rst
.. _top_repair_1_4: top_repair_1_4.rst
