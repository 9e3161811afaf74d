Clean runs of release 1.2
=========================

Run ``release11`` is one ``make signoff NUM_CORES=7`` of each speed grade,
side by side, each on a fresh clone of commit ``7a12a5a`` whose ``build/``
was an empty folder: ``FLOW_VARIANT=release11`` for the 983.04 MHz grade
and ``GRADE=1106 FLOW_VARIANT=release11_1106`` for the 1,105.92 MHz grade.
Nothing else ran on the machine. The commit differs from ``4eb304e``, the
commit of run ``release10``, in the ECO alone among the files that build
the block. Each ECO round now counts the port budgets from the mean clock
arrival on its extracted tree in both grades, and leaves the setup of
``scan_en`` and ``scan_in`` to the shift mode (``flow/eco.tcl``).

==========================  ================  ================
Step                        983.04 MHz        1,105.92 MHz
==========================  ================  ================
Synthesis                   1 min 18 s        1 min 20 s
Floorplan                   1 min 44 s        1 min 43 s
Placement                   8 min 12 s        11 min 33 s
Clock tree                  4 min 9 s         6 min 9 s
Global route                9 min 25 s        14 min 23 s
Detailed route              32 min 55 s       33 min 37 s
Final report and GDS        4 min 0 s         4 min 3 s
ECO, sign-off, own checks   54 min 18 s       61 min 23 s
Whole run, exit status      6,961 s, 0        8,071 s, 0
==========================  ================  ================

Every stage before the ECO gave the figures of run ``release10`` exactly
(``runs/signoff_release10.rst``), as the files that it reads are
unchanged.

=========================================  ==================  ==================
Stage figure                               983.04 MHz          1,105.92 MHz
=========================================  ==================  ==================
Clock tree: setup at SS after repair       +0.1 ps             -0.1 ps
Clock tree: hold at FF after repair        +9.2 ps             +9.7 ps
Global route: setup at SS                  -1.0 ps             -4.3 ps
Global route: hold at FF                   +9.9 ps             +9.3 ps
ECO round 1, input: setup at SS            +9.3 ps             -14.4 ps
ECO round 1, input: slew misses            0                   88
ECO round 1, repaired: setup at SS         +26.6 ps            +25.0 ps
ECO round 1, rerouted: setup at SS         +26.6 ps            +10.7 ps
ECO round 2, rerouted: setup at SS         +26.6 ps            +7.6 ps, not kept
ECO result, hold at FF                     +11.0 ps            +10.3 ps
=========================================  ==================  ==================

The ECO's figures come from its log (``eco_round1.log`` and
``eco_round2.log`` of each ``_eco`` variant) and are its own timing on the
extracted parasitics of each round.

The ECO
-------

In ``release10`` the ECO of the faster grade stopped in its second round
with RSZ-0074 on a net of the scan-enable tree, and an ECO that counted the
port budgets afresh stopped in the same way on the 983.04 MHz grade. The
nets were the ones that ``repair_timing`` rebuffered for setup paths from
``scan_en`` to the ``SE`` pins. The flow's constraints leave ``scan_en``
free so that the shift paths get hold repair, and so they also time
``scan_en`` and ``scan_in`` against the functional clock with the data
budget. The sign-off holds ``scan_en`` at 0 in the functional mode and
times both ports in the shift mode at 100 MHz. The ECO now sets a false
path for setup from those ports, with that reason written beside it, and
hold repair still sees them.

With that change neither grade's ECO met RSZ-0074 in either round. The
983.04 MHz grade's ECO saw +9.3 ps on the routed database, the figure
that the sign-off of ``release10_eco`` found, repaired it to +26.6 ps and
lost nothing in rerouting. Its second round repaired hold at FF from
+6.4 ps to +11.0 ps with 4 cells.

The faster grade's first round repaired 88 slew misses and setup to
+25.0 ps. Its detailed route stopped once with DRT-1231 on the scan input
of ``u_banks[8].u_bank.crossbar_word[2]`` and was retried by the ECO's
script, and rerouting lost 14.3 ps. Its second round repaired setup to
+25.0 ps again with 13 cells, lost 17.4 ps in rerouting and was not kept,
because it left the setup further from the ECO's goal of +16 ps than its
input. The ECO's result is therefore the first round's database.

After the DRT-1231 retry, the router of that first round ended its 64
iterations with 487 violations, 231 of them shorts, all on M2 to M6::

    [INFO DRT-0199]   Number of violations = 487.

The second round's router, in a session of its own on that database,
ended with none, and the sign-off found no short and no open in LVS and
no DRC marker in its sampled windows. ``make route-recheck`` then ran one
iteration of the router in a fresh session on each grade's signed-off
database. Both ended with no violation, and the wire length and via count
stayed as the ECO wrote them, so nothing was rerouted:

====================================  ==========  ============  ========
Database                              Violations  Wire length   Vias
====================================  ==========  ============  ========
``release11_eco/6_final.odb``         0           467,321 um    758,648
``release11_1106_eco/6_final.odb``    0           464,953 um    762,500
====================================  ==========  ============  ========

Each was run as ``make route-recheck FLOW_VARIANT=<variant> NUM_CORES=7``
in the clone of its run and took about 8 minutes.

The 487 violations were therefore held by the ECO session's router after
the stopped attempt and are not in the database (*MXU design review*, row
C8). The recount is a report of the router and not a check of the flow.

The 983.04 MHz grade
--------------------

The sign-off of ``release11_eco`` gave SIGNOFF PASS with ``--record``::

    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``scripts/signoff_all.sh`` passed every own check: floorplan and scan
targets, clock insertion delay and skew, SLVT share, a scan flush of 3,210
shift cycles with no failure, four-state reset on the RTL and the netlist,
and the hand-off views (``VIEWS PASS`` and ``VIEWS LOAD PASS``).

===================================  =======================  =======================
Figure                               ``release10_eco``        ``release11_eco``
===================================  =======================  =======================
Power at the workload, TT            95.98 mW                 95.98 mW
Clock, sequential, combinational     6.09, 7.33, 10.89 mW     6.09, 7.33, 10.89 mW
Setup slack, ``func``, SS, TT, FF    +9.8, +198.3, +285.3     +26.6, +203.5, +285.3
Hold slack, ``func``, SS, TT, FF     +20.3, +14.7, +9.3       +11.4, +14.7, +9.3
Setup slack, ``shift``, SS           +5.39 ns                 +5.43 ns
Insertion delay, skew, SS            316.3, 72.6 ps           316.3, 72.6 ps
Insertion delay, skew, FF            221.0, 61.6 ps           221.0, 61.6 ps
Mean arrival at the flops, SS, FF    265.3, 182.4 ps          265.3, 182.4 ps
Sign-off mean arrival, SS, FF        244.5, 168.7 ps          244.5, 168.7 ps
Port skew, ``func``, SS              22.4 ps                  22.4 ps
Clock-pin slew, TT                   34.4 ps                  34.4 ps
SLVT share                           16.8%                    16.8%
Channels, band quarters              54.1-57.5%, 54.3-58.6%   54.1-57.5%, 54.3-58.6%
Utilization                          48.64%                   48.64%
IR drop, VDD and VSS                 1.28%, 1.31%             1.28%, 1.31%
Mutants caught, all and control      29/30, 20/20             29/30, 20/20
===================================  =======================  =======================

Slack is in ps unless marked. The clock figures are the project's clock
report on the routed database with its extracted parasitics, and the
sign-off's where named. Every floor of release 1.1 is kept: setup at SS
+26.6 ps against +10 ps, hold at FF +9.3 ps against +8 ps, and 95.98 mW
against 96.6 mW.

The worst setup path at SS runs in the rotation unit from
``rsqrt.reciprocal[9]`` through the scaling multiply into
``scaled_high[1][19]``. The path from ``rst_n`` into the status register,
which set ``release10_eco``'s slack, was repaired by the ECO. The worst
hold path at FF is a scan hop from bank 0's ``lookup_i[19]`` into bank 1's
``lookup_q[4]``.

``runs/release11_eco.png`` shows the routed block with these two paths.

The 1,105.92 MHz grade
----------------------

The sign-off of ``release11_1106_eco`` gave SIGNOFF PASS with
``--record``::

    SIGNOFF PASS mxu_1106: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``scripts/signoff_all.sh`` passed every own check, with a scan flush of
3,210 shift cycles and no failure.

===================================  =======================  =======================
Figure                               ``release10_1106_eco``   ``release11_1106_eco``
===================================  =======================  =======================
Clock period                         904.225 ps               904.225 ps
Power at the workload, TT            102.07 mW                102.07 mW
Clock, sequential, combinational     7.06, 8.19, 12.43 mW     7.06, 8.19, 12.43 mW
Setup slack, ``func``, SS, TT, FF    +8.7, +156.4, +222.5     +10.7, +156.6, +220.5
Hold slack, ``func``, SS, TT, FF     +21.1, +16.7, +10.3      +21.1, +16.8, +10.3
Setup slack, ``shift``, SS           +5.48 ns                 +5.48 ns
Insertion delay, skew, SS            316.1, 74.4 ps           316.1, 74.5 ps
Insertion delay, skew, FF            228.2, 74.1 ps           228.2, 74.1 ps
Mean arrival at the flops, SS, FF    263.1, 177.0 ps          263.1, 177.0 ps
Sign-off mean arrival, SS, FF        242.6, 163.8 ps          242.6, 163.8 ps
Port skew, ``func``, SS              18.5 ps                  18.5 ps
Clock-pin slew, TT                   28.3 ps                  28.3 ps
SLVT share                           19.2%                    19.2%
Channels, band quarters              55.0-57.3%, 55.4-59.5%   55.0-57.3%, 55.4-59.5%
Utilization                          48.64%                   48.64%
IR drop, VDD and VSS                 1.37%, 1.39%             1.37%, 1.39%
Mutants caught, all and control      29/30, 20/20             29/30, 20/20
===================================  =======================  =======================

Every target of the faster grade is met: setup at SS with 5% on-chip
variation and 30 ps, hold at SS and FF, insertion within 350 ps, skew
within 80 ps, SLVT within 32%, the drop within 2.5% on each rail, every
channel and band quarter within 60%, and 102.07 mW against 108.6 mW. The
worst setup path at SS runs from the sequencer's ``operation_q[5]`` into
the enable of column 3's clock gate, and the worst hold path at FF from
``multiply_bank[1]`` to ``product_bank[1]`` of column 3.

``runs/release11_1106_eco.png`` shows the routed faster grade with these
two paths.

Pins
----

``make check-pins`` compared the LEF views of the two grades, written by
the two runs, and found them equal::

    check-pins: other has MACRO mxu of 208.44 by 139.05 um with 816 pins and 15 obstruction shapes
    check-pins: PASS: 816 pins equal

Release 1.1's LEF was not at hand for this run, so the comparison with it
was not repeated. ``runs/signoff_release10.rst`` records the last one.

Views
-----

``make views`` of each grade wrote and checked the nine views and loaded
them beside a wrapper netlist. The load step of the faster grade printed::

    views-load: LEF macro mxu, class BLOCK, 208.440 by 139.050 um, 816 pins (814 signal, 2 supply: VSS, VDD)
    views-load: linked mxu_wrapper, u_mxu of mxu, 816 of 816 pins connected
    views-load: slow corner: op_valid setup at clk 85.5 ps, slack 818.7 ps
    views-load: slow corner: clk to res_valid 266.8 ps, slack 637.4 ps
    views-load: fast corner: op_valid setup at clk 30.6 ps, slack 873.6 ps
    views-load: fast corner: clk to res_valid 159.7 ps, slack 744.6 ps

and that of the 983.04 MHz grade::

    views-load: slow corner: op_valid setup at clk 86.1 ps, slack 931.1 ps
    views-load: slow corner: clk to res_valid 265.3 ps, slack 751.9 ps
    views-load: fast corner: op_valid setup at clk 31.6 ps, slack 985.7 ps
    views-load: fast corner: clk to res_valid 158.8 ps, slack 858.4 ps

Release bars
------------

On the same builds, these two commands ran the release bars of each
grade, each in the clone of its run::

    signoff run signoff/mxu.toml -D variant=release11_eco --release -j 6
    signoff run signoff/mxu_1106.toml -D variant=release11_1106_eco --release -j 7

==============  ======================================================================  ======
Grade           Verdict                                                                 Time
==============  ======================================================================  ======
983.04 MHz      SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna,     877 s
                rebuilt, levels, faults
1,105.92 MHz    SIGNOFF PASS mxu_1106: 28 passed; not applicable: lock, frozen,         767 s
                antenna, rebuilt, levels, faults
==============  ======================================================================  ======

Each mutant draw caught 29 of 30 and 20 of 20. The survivor of both is
number 16, which holds bit 7 of the rotation's ``scale_high``, bit 14 of
the reciprocal, at 1. ``make rsqrt-proof`` shows that this bit is 1 for
every norm that the rotation unit can form (*MXU verification*, section
Reciprocal bit 14), so the mutant changes no output.

Repeat on the tagged records
----------------------------

Run ``release12`` repeated ``make signoff NUM_CORES=7`` of both grades side
by side, each on a fresh clone of commit ``c629b7c`` with an empty
``build/``, as ``FLOW_VARIANT=release12`` and ``GRADE=1106
FLOW_VARIANT=release12_1106``. Both exited 0, in 6,440 s and 7,487 s. Every
ECO figure in the stage table above came out the same, each sign-off gave
SIGNOFF PASS with ``--record`` (27 checks), every own check passed, and
``runs/signoff.csv`` of each clone came out unchanged: setup +26.6 ps and
+10.7 ps at SS, hold +9.3 ps and +10.3 ps at FF, 95.98 mW and 102.07 mW.
The release bars were not run on these builds, for lack of time.
