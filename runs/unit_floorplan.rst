Unit regions on the frozen outline
==================================

The flat placement does not follow the planned unit strips. The worst setup
path of the release run (+15.7 ps at the slow corner) runs from
``u_sequencer.busy_count[2][0]`` in the west to
``u_array.column_slice[0].staging.element_v[21]`` in the east, so column 0's
staging lies at the far end of the band from the sequencer that controls it.
The question was whether unit regions should join the flow.

Regions can steer only cells that carry their unit's name. In the flat
netlist only registers do, so regions that hold a unit's logic need the
unit hierarchy kept in synthesis (``FLOW_CONFIG=guides.mk``, which kept the
modules and sized a strip over each bank group for its column, a box
between columns 1 and 2 for the rotation unit and the northwest corner for
control). Both runs below ran that configuration on commit ``8e249bc`` with
four threads, from synthesis.

==============================  ==================  ==================
Figure                          Strips at 60% fill  Strips at 70% fill
==============================  ==================  ==================
Standard-cell area              11,142.6 um2        11,142.6 um2
Flat netlist, for comparison    8,699.8 um2         8,699.8 um2
Column strips, top edge         106.7 to 112.9 um   103.1 to 106.7 um
Stage reached                   region sizing       global placement
==============================  ==================  ==================

With strips at 60% the script stopped before placement::

    Guide column1: (55.94, 69.39) to (98.82, 109.89) um, 8843 cells, 1041.5 um2, 60.0% full
    [ERROR FLW-0932] The rotation unit needs 145.52 um over columns 1 and 2, more than they have.

With strips at 70% (``MXU_GUIDE_FILL=0.70``) all six regions were made, and
the global placer stopped::

    Guide rotation: (54.49, 104.22) to (154.01, 135.00) um, 18541 cells, 2145.3 um2, 70.0% full
    [ERROR GPL-0301] Utilization 301.063 % exceeds 100%.

The kept hierarchy costs 28% of cell area, because synthesis no longer
shares logic across the unit boundaries, and the outline, fixed at RTL
freeze from the flat netlist, has no room for it. A routed comparison with
and without regions therefore cannot be made on this outline, and none was
run. Without the outline fixed, the earlier ``run03`` gained 32 ps from
regions at placement, all in the rotation unit, at an SLVT share of 29.7%
(``place_run03.rst``).

Decision
--------

The flow keeps the flat placement, and the guide configuration
(``flow/guides.mk``, ``unit_guides.tcl``, ``guides_adopt.tcl`` and
``synth_keep.tcl``) was removed, since it cannot run on the frozen outline.
The specification's floorplan section now describes the arrangement that is
built and these reasons. Its new text was reviewed against the requirements
alone, as the plan was, and the findings stand in ``doc/design_review.rst``.

The setup margin on the path from ``busy_count`` to column 0 is what a
region would have bought. Duplicating the column controls in the RTL, one
copy a column, would shorten that path without regions. No report yet shows
that its fan-out, rather than its distance, sets the path, so the RTL was
not changed.
