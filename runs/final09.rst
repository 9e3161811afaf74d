Full run final09
================

Run ``final09`` built commit ``7f21f03`` from synthesis to GDS: the operand
registers without enables, the scan port buffers named without brackets and
the M8 straps at 0.544 um. Placement ran on 8 threads, as CI does, and the
clock tree, routing and finishing on 14.

==========================================  ============  ============
Figure                                      final07       final09
==========================================  ============  ============
Synthesized cells                           68,421        68,705
Synthesized cell area                       8,682.0 um2   8,696.7 um2
Placement, setup WNS and TNS, slow corner   -2.2, -7.1    -2.2, -2.9
Hold buffers from the clock tree step       3,690         4,048
Insertion delay after the tree, slow        431.4 ps      466.9 ps
Skew after the tree, slow                   54.2 ps       64.3 ps
Global route, setup WNS and TNS, slow       -16.0, -68.4  -16.2, -26.3
Global route, hold WNS, slow and fast       +15.8, +9.9   +19.1, +9.7
Insertion delay at global route, slow       443.7 ps      484.6 ps
Skew at global route, slow                  54.8 ps       71.8 ps
Signal wire at global route                 625,756 um    576,102 um
==========================================  ============  ============

The clock tree of ``final09`` swaps the trunk's SLVT repair buffers back to
LVT, which the specification asks of clock buffers, and its insertion delay
and skew grew. The miss of the 350 ps limit stands.

``make check-floorplan``, ``signoff --early`` and the scan flush pass on its
placed database.

Detailed routing started from the global route on 14 threads; its first
pass left 25,205 violations, against 26,193 in ``final07``.
It ended after seven passes with no violation, and the block was filled and
streamed to GDS.

Sign-off
--------

``signoff run signoff/mxu.toml -D variant=final09`` ran in five groups side
by side, as for ``final07``.

=============================  ===============================================
Check                          Result
=============================  ===============================================
lock, design, bench, goals     pass
size, gatesim, equiv, rtl      pass
structure, crossings           pass
placement, macros, grid        pass
routing                        pass, 456,030 um of signal wire, no marker
power, ir                      pass, 98.7 mW, drop 1.31% (9.1 mV)
drc, lvs                       pass, 0 markers outside the stock rules
corners, parasitics            pass
slack                          pass: setup +15.5 ps and hold +7.4 ps at SS,
                               hold +3.1 ps at FF, shift setup +5.42 ns
sdc, constrained, exceptions   pass
clocks                         fail: clock-pin slew 81 ps at TT on 44 of
                               9,064 pins, against 60 ps; mean arrival 354 ps,
                               skew 60.8 ps, port skew 40.8 ps
electrical                     fail: slew up to 0.368 ns at SS on 96 pins,
                               the operand registers' scan-enable pins the
                               worst, against 0.32 ns
=============================  ===============================================

The fixes of ``final07`` all took effect: the setup path from ``op_valid`` is
gone, hold is met at every corner without the ECO stage, the power analysis
matches the parasitics, and M6.W.2 no longer fires. The project's checks
gave 484.6 ps of insertion delay (a miss) and 71.8 ps of skew at the slow
corner, 19.0% SLVT cells, a passing floorplan and scan check, and a passing
scan flush of all 16 chains.

The two slew misses need buffering of the scan-enable tree near the north
edge and smaller clock leaves in the bank groups, which the ECO stage can
take on.
