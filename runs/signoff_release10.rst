Clean runs of both speed grades
===============================

Run ``release10`` is one ``make signoff NUM_CORES=7`` of each speed grade,
side by side, each on a fresh clone of commit ``4eb304e`` whose ``build/``
was an empty folder: ``FLOW_VARIANT=release10`` for the 983.04 MHz grade
and ``GRADE=1106 FLOW_VARIANT=release10_1106`` for the 1,105.92 MHz grade.
The commit holds the RTL changes of ``runs/speed_grade.rst``, the fixed
pins and the grade's constraints. A CI dry run shared the machine for its
first 20 minutes.

==========================  ================  ================
Step                        983.04 MHz        1,105.92 MHz
==========================  ================  ================
Synthesis                   1 min 22 s        1 min 22 s
Floorplan                   1 min 46 s        1 min 48 s
Placement                   8 min 17 s        11 min 46 s
Clock tree                  4 min 13 s        6 min 5 s
Global route                9 min 32 s        15 min 23 s
Detailed route              32 min 2 s        32 min 54 s
Final report and GDS        4 min 44 s        4 min 50 s
ECO, sign-off, own checks   56 min 11 s       ECO stopped in round 2
Whole run, exit status      7,087 s, 0        5,948 s, 2
==========================  ================  ================

=========================================  ==================  ==================
Stage figure                               983.04 MHz          1,105.92 MHz
=========================================  ==================  ==================
Clock tree: setup at SS after repair       +0.1 ps             -0.1 ps
Clock tree: hold at FF after repair        +9.2 ps             +9.7 ps
Clock tree: hold buffers                   2,814               3,371
Global route: setup at SS                  -1.0 ps             -4.3 ps
Global route: hold at FF                   +9.9 ps             +9.3 ps
ECO round 1, input: setup at SS            +22.0 ps            -14.4 ps
ECO round 1, input: slew misses            0                   88
=========================================  ==================  ==================

The clock tree stage of the faster grade gave the figures of run ``sg5``
exactly, although ``sg5`` ran on 5 threads.

The 983.04 MHz grade
--------------------

The ECO's first round repaired hold at SS (-16.9 ps on its input) and
setup to +26.6 ps, and its rerouted database kept +26.6 ps at SS and
+6.4 ps of hold at FF. The second round repaired that hold to +11.0 ps
with 4 cells. The sign-off of ``release10_eco`` gave SIGNOFF PASS with
``--record`` (27 checks), and ``scripts/signoff_all.sh`` passed every own
check.

===================================  =======================  =======================
Figure                               ``release9_eco``         ``release10_eco``
===================================  =======================  =======================
Power at the workload, TT            95.37 mW                 95.98 mW
Clock, sequential, combinational     5.89, 7.15, 10.63 mW     6.09, 7.33, 10.89 mW
Setup slack, ``func``, SS, TT, FF    +26.1, +219.4, +278.8    +9.8, +198.3, +285.3
Hold slack, ``func``, SS, TT, FF     +17.9, +15.7, +11.0      +20.3, +14.7, +9.3
Insertion delay, skew, SS            302.3, 64.8 ps           316.3, 72.6 ps
Insertion delay, skew, FF            214.5, 55.5 ps           221.0, 61.6 ps
Mean arrival at the flops, SS, FF    261.0, 178.3 ps          265.3, 182.4 ps
Sign-off mean arrival, SS, FF        240.3, 164.9 ps          244.5, 168.7 ps
Port skew, ``func``, SS              29.9 ps                  22.4 ps
Clock-pin slew, TT                   41.5 ps                  34.4 ps
SLVT share                           18.9%                    16.8%
Channels, band quarters              53.4-57.2%, 53.6-58.5%   54.1-57.5%, 54.3-58.6%
Utilization                          48.39%                   48.64%
IR drop, VDD and VSS                 1.28%, 1.31%             1.28%, 1.31%
Synthesized cells                    68,659                   69,861
Scan chains                          566 or 567 flops         577 or 578 flops
===================================  =======================  =======================

Slack is in ps. The clock figures are the project's clock report on the
routed database with its extracted parasitics, and the sign-off's where
named. Against release 1.1's floors, hold at FF (+9.3 ps against +8 ps),
power (95.98 mW against 96.6 mW), insertion, skew, SLVT and fill are
kept. Setup at SS, +9.8 ps, falls 0.24 ps short of the +10 ps floor.

The worst setup path at SS runs from ``rst_n`` through a 103 ps hold
buffer and the status update into ``u_regs.status[2]``. Its input delay
counts from the sign-off's register nearest the mean clock arrival, a bank
register at 264.9 ps. The ECO counts it from the register that the
constraints named when the flow wrote them, and saw +26.6 ps. An ECO that
reads the constraints afresh on each round's extracted tree saw +3.0 ps on
the routed database before repair, where this ECO saw +22.0 ps. It
repaired to +25.1 ps, came back at +1.9 ps after rerouting, and in its second round stopped with
RSZ-0074, also when repairing without buffering. That ECO was therefore
not kept, and ``release10_eco`` is the ECO of ``4eb304e``.

Own checks: floorplan and scan targets, clock insertion delay and skew,
SLVT share, scan flush (3,210 shift cycles, 0 failures), four-state reset
on the RTL and the netlist, and the hand-off views (``VIEWS PASS`` and
``VIEWS LOAD PASS``) all passed.

``signoff run signoff/mxu.toml -D variant=release10_eco --release -j 6`` on
the same build passed (SIGNOFF PASS, 28 checks). The mutant draw caught 29
of 30 and 20 of 20. The survivor, number 16, holds bit 7 of the rotation's
``scale_high``, which is bit 14 of the reciprocal, at 1. The Newton step
gives a reciprocal between about 2^14 and 2^15 for every normalized norm,
so that bit is 1 in operation unless the step rounds just below 2^14 at
the top of the norm's range. No case of the bench reaches that, and it
was not proved.

``runs/release10_eco.png`` shows the routed block with the worst setup and
hold paths.

The 1,105.92 MHz grade
----------------------

The ECO's first round met 88 slew misses, repaired them and setup to
+20.1 ps, and routed the touched nets afresh after the router found no
access point for one scan input (DRT-1231). Rerouting left -1.1 ps at SS.
The second round then stopped inside ``repair_timing`` with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16976/Y' and net 'net16969' at grid (113715, 125685): found route to 1 pins, expected 21

so ``make signoff`` exited 2 without a sign-off.

The ECO was run again on the routed database ``release10_1106/6_final.odb``
with the script that reads the constraints afresh on each round's
extracted tree (commit ``cc02855``, whose part for this grade the closing
commit keeps under ``MXU_ECO_RECOUNT``), then ``scripts/signoff_all.sh
release10_1106_eco 7 1106``. Everything before the ECO is that of the
uninterrupted run of ``4eb304e``::

    ECO, round 1, input, slow corner: setup WNS -20.1 ps TNS -395.8 ps; hold WNS 21.1 ps TNS 0.0 ps;
    ECO, round 1, repaired, slow corner: setup WNS 6.9 ps TNS 0.0 ps; hold WNS 21.1 ps TNS 0.0 ps;
    ECO, round 1, rerouted, slow corner: setup WNS -8.2 ps TNS -69.2 ps; hold WNS 21.1 ps TNS 0.0 ps;
    ECO, round 2, repaired, slow corner: setup WNS 17.6 ps TNS 0.0 ps; hold WNS 21.1 ps TNS 0.0 ps;
    ECO, round 2, rerouted, slow corner: setup WNS -12.2 ps TNS -28.7 ps; hold WNS 21.1 ps TNS 0.0 ps;
    ECO: round 2 falls 28.2 ps short of the goals against 24.3 ps before, keeping its input

The first round repaired the 88 slew misses and could not reach its setup
margin. Each round lost 15 to 30 ps in rerouting, a loss that nothing
bounds. The sign-off of ``release10_1106_eco`` extracts afresh
and gave SIGNOFF PASS with ``--record`` (27 checks)::

    SIGNOFF PASS mxu_1106: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===================================  =======================  =======================
Figure                               ``release10_eco``        ``release10_1106_eco``
===================================  =======================  =======================
Clock period                         1017.25 ps               904.225 ps
Power at the workload, TT            95.98 mW                 102.07 mW
Clock, sequential, combinational     6.09, 7.33, 10.89 mW     7.06, 8.19, 12.43 mW
Setup slack, ``func``, SS, TT, FF    +9.8, +198.3, +285.3     +8.7, +156.4, +222.5
Hold slack, ``func``, SS, TT, FF     +20.3, +14.7, +9.3       +21.1, +16.7, +10.3
Setup slack, ``shift``, SS           +5.39 ns                 +5.48 ns
Insertion delay, skew, SS            316.3, 72.6 ps           316.1, 74.4 ps
Insertion delay, skew, FF            221.0, 61.6 ps           228.2, 74.1 ps
Mean arrival at the flops, SS, FF    265.3, 182.4 ps          263.1, 177.0 ps
Sign-off mean arrival, SS, FF        244.5, 168.7 ps          242.6, 163.8 ps
Port skew, ``func``, SS              22.4 ps                  18.5 ps
Clock-pin slew, TT                   34.4 ps                  28.3 ps
SLVT share                           16.8%                    19.2%
Channels, band quarters              54.1-57.5%, 54.3-58.6%   55.0-57.3%, 55.4-59.5%
IR drop, VDD and VSS                 1.28%, 1.31%             1.37%, 1.39%
Mutants caught, all and control      29/30, 20/20             29/30, 20/20
===================================  =======================  =======================

Every target of the faster grade is met: setup at SS with 5% on-chip
variation and 30 ps, hold at SS and FF, insertion within 350 ps, skew
within 80 ps, SLVT within 32%, the drop within 2.5% on each rail, every
channel and band quarter within 60%, and 102.07 mW against 108.6 mW. The
worst setup path at SS runs from the sequencer's ``operation_q[5]`` into
the enable of column 3's clock gate, and the worst hold path at FF from
``multiply_bank[1]`` to ``product_bank[1]`` of column 3. Every own check
passed, with a scan flush of 3,210 shift cycles and no failure.

The pin check compared the two grades' LEF views and found their 816 pins
equal, and each equal to release 1.1's LEF::

    check-pins: PASS: 816 pins equal

``signoff run signoff/mxu_1106.toml -D variant=release10_1106_eco --release
-j 12`` on the same build passed (SIGNOFF PASS, 28 checks). Its mutant draw
caught 29 of 30 and 20 of 20, with the same survivor as the 983.04 MHz
grade's.

``runs/release10_1106_eco.png`` shows the routed faster grade with its
worst setup and hold paths.

What is not shown
-----------------

Neither grade's figures come from one uninterrupted ``make signoff`` of the
closing commit. The 983.04 MHz grade's do, for commit ``4eb304e``, whose
flow the closing commit keeps for that grade. The faster grade's ECO and
sign-off were run again on its routed database with the ECO that the
closing commit gives that grade.
