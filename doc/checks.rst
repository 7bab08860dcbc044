Own checks
==========

The sign-off command judges the lane and the top one at a time. A few targets
need both levels at once, or a figure that the command does not report, so we
check them with short scripts of our own. Each script prints a PASS or FAIL
line for every figure it measures and exits non-zero if any figure misses its
limit. A missing input, a report section that is not there, a line that cannot
be parsed, a crash or a time-out is a failure, never a pass.

``make checks`` runs all of them on the final files of both levels and fails
if any failed. Each check first runs on its bad cases in ``tests/cases``, where
it must fail with the line that its test names, and ``make test-checks`` runs
these tests alone. The
tools that run each step are listed in ``tools/README.rst``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 24 40 12

   * - Target
     - Script
     - Figure
     - Limit
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - setup and hold slack of the whole hierarchy, in func and shift at SS
       and FF, and the scan inputs left untimed in shift
     - 0 ps or more, none untimed
   * - ``check-clock-tree``
     - ``check_clock_tree.py``
     - ``core_clk`` insertion delay at SS, skew at SS and FF with the
       scheduled offsets taken out, and each offset
     - 595 ps, 100 ps, 150 ps
   * - ``check-cell-mix-lane``, ``check-cell-mix-top``
     - ``check_cell_mix.py``
     - hold-buffer area over cell area, and SLVT cells over all cells, per
       level
     - under 10%, 32%
   * - ``check-utilization``
     - ``check_utilization.py``
     - cells, taps and macros over the routed lane's core (52% planned)
     - 50 to 53%
   * - ``check-channels``
     - ``check_floorplan.py``
     - width of each plain channel of the routed top
     - 12 um
   * - ``check-ir-drop``
     - ``check_ir_drop.py``
     - static drop of the lane and the top added, per rail
     - 3%
   * - ``check-scan-lane``, ``check-scan-top``
     - ``scan_flush.py``
     - bits that leave each chain exactly its length later
     - every bit
   * - ``check-xstate``
     - ``tests/xcheck/xcheck_tb.sv``
     - samples of the handshake and valid outputs that are X or Z after reset
     - none

Flat timing
~~~~~~~~~~~

The lane's views leave out the paths inside it, so the top's own sign-off
cannot see a hold miss between a top register and a lane register, or the skew
between them. The flat run reads both final netlists, links ``umnak_mod`` with
the eight lanes as netlists, reads the top's SPEF and then the lane's SPEF once
for each of ``u_lane0`` to ``u_lane7`` with ``read_spef -path``. The committed
SDC of the mode is read as in sign-off, behind a built tree, and every clock is
propagated. Each mode and corner gets a session of its own, so that no corner's
values leak into another's. A loaded driver without parasitics fails the
session, since its figures would then be estimates. A shift session also
fails on any scan flop whose scan input no check times: such a flop has lost
its clock, and its slack would be missing from the figures.

The port budgets count from a register near the mean clock arrival, and in
the flat run that mean takes in the lanes' registers too. A lane's buffer
memory at 505 ps then stands in for the top's registers at about 540 ps, so
an output reads tighter here than at the top's sign-off. The top's repair
stages tighten ``s_axis_tready``, its one output on ``core_clk``, by 100 ps to
match.

The two functional sessions also write the ``core_clk`` arrival at every
register and SRAM clock pin of both levels, with the 5% late derate and the
port's driving cell, to ``build/checks/flat/arrivals_ss.tsv`` and
``arrivals_ff.tsv``. ``check_clock_tree.py`` takes its figures from these.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Offsets are listed in ``constraints/skew_offsets.txt``, one per line as a pin
pattern, the offset in ps (negative is early) and the path it serves. The
pattern is matched against the full name of the clock pin in the flat
hierarchy, for example ``u_lane3/u_buffers.u_buf1.u_macro/clk``. An offset is
a bound, so a sink under it may stand anywhere between its place in the window
and the full offset away from it. A memory under the ``-60`` class that comes
35 ps early therefore counts as on time. An offset that matches no clock pin
fails, like one over 150 ps.

Hold buffers and SLVT cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair names every buffer it inserts ``holdN``, and
``HOLD_BUFFER_NAMES`` in ``scripts/checks.mk`` holds that pattern. Cell area
and the cell count leave out fill, decap and tap cells and the macros, and at
the top the lanes, which are counted at their own level. A name that matches
the pattern on a cell that is not a buffer stops the check.

Scan flush
~~~~~~~~~~

``scan_flush.py`` first traces each chain in the netlist from ``scan_in[N]``
to ``scan_out[N]``, through buffers, inverters and, at the top, through the
lanes' own chains. This gives the chain's length and whether it inverts, since
every ``SDFH`` flop gives out its state on ``QN``. The simulator then shifts
random bits through all chains at once with ``scan_en`` and ``scan_mode`` high
and every clock running in step, starting from X, and each bit must come out
of ``scan_out[N]`` exactly the chain's length of cycles later. A chain that
cannot be traced, a flop whose scan enable does not reach it, or an X on a scan
output fails. The netlist runs with the kit's cell models; the kit gives them
for RVT only, so the LVT and SLVT models are copies with the suffix changed.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/xcheck_tb.sv`` runs the synthesized top and lane netlists from
X with the SRAM models of ``rtl/macros``. All reset ports are held low for 60
core cycles with every clock running, which covers at least five cycles of
each converter clock, and are then released together between clock edges. For
the next 400 core cycles ``s_axis_tready``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``
are sampled at every falling edge of ``core_clk``, and each ``dac_validN`` at
every falling edge of its own clock. Each sample must be 0 or 1.

Inputs
------

Every input is a make variable, so a check can be run on other files, for
example ``make check-scan-lane LANE_FINAL_NETLIST=build/lane/3_place.v``.

========================  =============================================  =====================================
Variable                  Default                                        Used by
========================  =============================================  =====================================
``LANE_FINAL_NETLIST``    ``build/lane/umnak_lane.v``                    flat timing, scan flush
``LANE_FINAL_SPEF``       ``build/lane/umnak_lane_%CORNER%.spef``        flat timing
``LANE_FINAL_DEF``        ``build/lane/final.def``                       cell mix, utilization
``TOP_FINAL_NETLIST``     ``build/top/umnak_mod.v``                      flat timing, scan flush
``TOP_FINAL_SPEF``        ``build/top/umnak_mod_%CORNER%.spef``          flat timing
``TOP_FINAL_DEF``         ``build/top/final.def``                        cell mix, channels
``LANE_REPORT``           ``build/signoff/umnak_lane/report.json``       IR drop
``TOP_REPORT``            ``build/signoff/umnak_mod/report.json``        IR drop
``SKEW_OFFSETS``          ``constraints/skew_offsets.txt``               clock tree
``XSTATE_TOP_NETLIST``    ``build/synth/top/synth.v``                    control outputs after reset
``XSTATE_LANE_NETLIST``   ``build/synth/lane/synth.v``                   control outputs after reset
========================  =============================================  =====================================

The IR check reads each level's ``drop/NET`` items from the ir check of its
own sign-off run, so both runs must have been whole. A figure that misses its
limit is listed in ``signoff/pending`` until a run meets it, under one of the
keys ``flat_setup``, ``flat_hold``, ``insertion_delay``, ``skew``,
``hold_buffers``, ``slvt``, ``utilization``, ``channels``, ``ir_drop``,
``scan_flush`` and ``xcheck``.

Bad cases
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Must fail with
   * - ``flat_timing``: a lane stand-in whose capture flop is clocked through
       eight buffers
     - ``FAIL flat_timing hold func ff``
   * - ``flat_shift``: eight lane stand-ins whose second scan flop runs on a
       clock that the constraints do not define
     - ``FAIL flat_timing endpoints shift ss: 8 of 16``
   * - ``check_clock_tree``: one register 612 ps late and an offset of 180 ps
     - ``FAIL clock_tree insertion_delay SS``, ``skew FF`` and ``offsets``
   * - ``check_cell_mix``: hold buffers at 20% of the cell area, a third of
       the cells SLVT
     - ``FAIL cell_mix hold_buffers`` and ``slvt``
   * - ``check_utilization``: two symbol buffer macros in a small core, 53.6%
     - ``FAIL utilization lane``
   * - ``check_channels``: a center channel of 14 um
     - ``FAIL channels:``
   * - ``check_ir_drop``: 0.94% and 2.21% on VDD, and a lane report without
       an ir check
     - ``FAIL ir_drop VDD`` and ``FAIL ir_drop: cannot run``
   * - ``scan_flush``: a flop whose scan enable is tied low
     - ``FAIL scan_flush scan_case chain 1``
   * - ``xcheck``: ``s_axil_rvalid`` from a flop that no reset reaches
     - ``FAIL xcheck s_axil_rvalid``
