Hand-off package
================

A team that integrates or re-times one of our levels gets both of them,
``umnak_lane`` and ``umnak_mod``, as the final layouts leave them.
``make handoff`` collects each level's files into
``build/handoff/umnak_lane/`` and ``build/handoff/umnak_mod/`` and lists them
in ``build/handoff/MANIFEST.tsv`` with their size, SHA-256, the commit
(``git describe --always --dirty``) and the make target and script that wrote
them. The text views are also committed, in ``views/umnak_lane/`` and
``views/umnak_mod/``.

Files
-----

Each level has the same set, named after its module (here the lane's).

==========================  ===================  ===============================
File                        Corner and mode      Checked by
==========================  ===================  ===============================
``umnak_lane.gds``          all                  sign-off run
``umnak_lane.v``            all                  own checks (flat timing, scan)
``umnak_lane_ss.spef``      SS, likewise TT, FF  parasitics agreement, own
                                                 checks, constraint comparison
``umnak_lane.lef``          all                  rebuilt comparison
``umnak_lane_ss.lib``       SS, likewise TT, FF  rebuilt comparison
``umnak_lane.func.ss.sdc``  one mode and corner  constraint comparison,
                                                 rebuilt comparison
==========================  ===================  ===============================

The GDS is the final layout merged with the kit's cells, and the top's holds
the lane's too. It is a copy of the file that the sign-off run reads.
The netlist leaves out taps, fill and decaps.

The SPEF is the sign-off's own extraction: the open extractor reads the
final DEF with the kit's rules and the platform's via resistances
(``scripts/extract.tcl``), and gives the same file as the sign-off run, byte
for byte apart from the date. The layout tool's own extraction, which the
layout stages use, prices the lower layers heavier and the M6 and M7 clock
trunk lighter, and release 1.0's package was made from it
(runs/extraction_agreement.rst). The kit has one set of extraction rules, so
the three SPEF files hold the same values under the corner names that the
timer reads.

The LEF abstract is written from the routed layout, and the Liberty models
from the routed layout with that SPEF, one corner a session. The Liberty leaves out the board's driving cell, since
the level that instantiates the block drives its pins itself. The copies in
the package drop the first line of the writer's output, which names its build
only.

Constraints
-----------

The project's constraints set every port budget against the clock's mean
arrival at the registers, through a helper of the sign-off installation that
picks the register nearest that mean. A receiving team has no such helper, so
the hand-off SDC is the project's SDC as the timer applied it to the final
layout. It names each budget's reference register
(``-reference_pin``) explicitly, and its header lists them. It needs no other
file and no environment variable. The derates on the SRAM cells are sorted,
since the timer writes them in no fixed order. The board side is included (a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output), as in
the sign-off.

The sign-off times each corner in a session of its own, where the helper
picks the register nearest that corner's mean. The registers differ by corner
on both levels, so there is one SDC for each mode and corner. One file a mode
with a register picked for all three corners at once was measured to move the
lane's setup WNS at FF by 0.11 ps.

Shift mode holds ``scan_mode`` and the scan enable pin of every scan flop at
1, and leaves the ``scan_en`` port free. The lane's clock gates take
``scan_en`` as their test enable, and OpenSTA passes no clock edge through a
gate whose test enable is held high, so a case on the port left 4,108 of the
lane's 5,386 scan flops and four of its SRAMs untimed in the package while
the sign-off timed them (design review, H1). With the port free, every gate
passes the clock, and the checks on the gates' test enables are timed too.
The shift SDC holds these pins with one ``set_case_analysis`` on a query of
standard SDC, the ``SE`` pins (by library pin name) of every cell whose
library cell is an ``SDF`` flop::

  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

The timer writes the applied case back one pin a line, so the writer puts
the query in their place only where the query finds exactly the pins that
those lines hold in the same session, and stops otherwise. ``make
test-handoff-scan-enables`` shows it stopping on a list with one pin left
out (``tests/cases/handoff_constraints/scan_enable_missing.txt``).

Checks
------

``make check-parasitics-agreement`` times each level, mode and corner on the
package's SPEF and Liberty with the project's constraints and holds the worst
setup and hold slack to the figures of the level's last whole sign-off run
within 1 ps. The tolerance is a tenth of the smallest hold margin signed off,
so a path that passes it cannot hide a miss. In shift mode it also counts
the scan inputs that the package leaves untimed, and fails on any. It fails
on its bad cases in ``tests/cases/parasitics_agreement``, release 1.0's
package figures of the top, and in ``tests/cases/shift_endpoints``, the
lane's package under shift constraints that hold ``scan_en`` on the port.

``make check-handoff-constraints`` times each level, mode and corner on the
DEF and the package's SPEF twice, once with the project's SDC and once with
the hand-off SDC, each in a session of its own. It fails where setup or hold
WNS or TNS, or the worst slack of the paths from the inputs or to the
outputs, differs by more than 0.1 ps, or where a figure can't be read. It
first runs its bad case from ``tests/cases/handoff_constraints``, the lane's
functional FF constraints with ``core_clk`` counting from another register,
which must fail.

The rebuilt comparison is part of every whole sign-off run. ``make signoff``
builds the views first, and the ``[[rebuilt]]`` entries of both sign-off
configurations compare them with the committed copies. Liberty figures may
differ by 1% or 0.5 ps, and the LEF and SDC must be equal.

Release 1.1: the beam mute ECO
------------------------------

Release 1.1 hands over the lane as in release 1.0 and the top after the beam
mute ECO (runs/eco_mute.rst). ``make handoff-mute`` collects the same files
for both levels into ``build/handoff-mute/`` with its own manifest: the lane's
from the lane's final layout, the top's from the ECO's layout in
``build/eco/mute/`` (GDS, netlist, the sign-off parasitics of the ECO's DEF,
the abstract, the Liberty of each corner over the lane's views, and the
constraints of each mode and corner). The ECO's text views are committed in
``views/umnak_mod_mute/`` and compared with the rebuilt ones in the ECO's
whole sign-off run. The top's pins and outline are those of release 1.0:
``make check-mute-lef`` compares the two abstracts pin by pin and shape by
shape and writes ``runs/eco_mute_lef.txt`` (633 pins and the outline
equal). A chip that has integrated release 1.0's abstract therefore needs no
new floorplan, only the new GDS, netlist, SPEF and Liberty.

Release 1.2: the gated lane
---------------------------

Release 1.2 hands over the gated lane (plan, Clock gating) and the top after
the beam mute ECO, both laid out again: the lane at release 1.0's outline and
pins, the top from its unchanged scripts on the new lane's views, and the ECO
by its script on that top. ``make handoff-mute`` writes the package into
``build/handoff-mute/``, as for release 1.1, and ``make handoff`` writes the
lane with the rebuilt top without the ECO. The lane's abstract equals release
1.0's in outline and every pin (``make check-lane-lef``, written to
``runs/lane_lef.txt``), and so does the top's (``runs/eco_mute_lef.txt``), so
a chip that has integrated release 1.0 needs no new floorplan. The lane's
clock tree is about 30 ps later than release 1.1's, which the top's tree
absorbs (``runs/lane_power_2.rst``); a chip that times the lane alone should
take its new Liberty, whose clock-to-output and setup arcs carry the later
tree. Release 1.2's shift constraints hold the scan flops' enable pins
instead of the ``scan_en`` port, so that OpenSTA times the flops behind the
lane's clock gates (Constraints, above), and the lane's ``scan_en`` port now
has a buffer of its own.

Rebuilding
----------

Every input defaults to the project's own ``build/lane`` and ``build/top``,
and ``make handoff`` then depends on ``final-lane`` and ``final-top``, whose
stages rerun only when their inputs' content changes. The inputs can be
pointed at another build instead, in which case no stage runs::

    make handoff HANDOFF_LANE_DIR=/var/cache/umnak/build/lane HANDOFF_TOP_DIR=/var/cache/umnak/build/top

After a new layout, ``make views`` copies the rebuilt text views into
``views/``, to be committed with a new commit line in their README.
