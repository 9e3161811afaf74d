Clean sign-off run of commit 52cdb93
====================================

Run ``release7`` is ``make signoff FLOW_VARIANT=release7 NUM_CORES=12`` on
a fresh clone of commit ``52cdb93`` whose ``build/`` was an empty folder.
It ran without a stop and exited 0 after 13,123 s. Every stage from
synthesis to the sign-off ran in that one command.

The routed database ``6_final.odb`` has the same MD5 sum as that of
``release6`` and ``release5`` (``d5cb85ea``). The ECO's two rounds gave the
same lines as in run record ``signoff_release6.rst``: setup +3.0 ps and
hold +10.9 ps after round 1, setup +16.6 ps and hold +11.0 ps after
round 2, with 149 and 2 hold buffers.

==========================  ==========
Step                        Time
==========================  ==========
Synthesis                   2 min 42 s
Floorplan                   3 min 51 s
Placement                   16 min 39 s
Clock tree                  14 min 50 s
Global route                24 min 0 s
Detailed route              43 min 7 s
ECO, two rounds, GDS        80 min
Sign-off and own checks     27 min
==========================  ==========

The sign-off of ``release7_eco`` gave SIGNOFF PASS with ``--record`` (27
checks). ``runs/signoff.csv`` came out unchanged. Every own check passed.

=================================  =========================================
Figure                             ``release7_eco``
=================================  =========================================
Setup slack, SS, TT, FF            +16.6, +226.8, +312.4 ps
Hold slack, SS, TT, FF             +14.1, +15.7, +11.0 ps
Clock insertion delay, skew, SS    299.0 ps, 58.3 ps
SLVT share                         19.3%
Channels, band quarters            55.8% to 59.0%, 54.0% to 59.1%
Utilization                        48.24%
IR drop, VDD and VSS               1.28%, 1.31%
Power                              101.7 mW
Scan flush, four-state reset       pass
Hand-off views                     pass
=================================  =========================================

The margins that the closure asked to keep (+15.7 ps setup at SS, +9.9 ps
hold at FF, 308.4 ps insertion) are kept. ``signoff/pending`` is empty.

``signoff run signoff/mxu.toml -D variant=release7_eco --release -j 8`` on
the same build then passed the release bars in 1,441 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/release7_eco.png`` shows the routed block with the worst setup and
hold paths, which are those of ``release6_eco``.

A dry run of ``.ci/run`` on a clean clone of ``52cdb93`` with an empty HOME
passed 12 of 12 steps in 27 min 48 s, while it shared the machine with this
run's clock tree and global route.
