SLVT clock tree
===============

Run ``release_eco3`` took the routed database of ``release_eco2`` through one
more round of ``flow/eco.tcl`` at commit 46958bd, on 4 threads, in 28
minutes, and then through the flow's final report, the GDS and the whole
sign-off (``signoff run``, 5 cores, 1,080 s, not recorded).

Cause
-----

The project's clock report gave 403.1 ps of insertion delay for
``release_eco2``. On a routed database it estimated the wires from the global
route, which counts every clock net at the guides' length and the layer's
estimated resistance. Read with the flow's extracted SPEF, which the report
now takes when one lies beside the database, the same tree reaches its
latest sink at 357.8 ps::

    clock-report: reading .../release_eco2/6_final.spef
    clock-report: slow corner: insertion delay 357.8 ps (limit 350.0), skew 69.3 ps (limit 80.0): MISS
    clock-report: slow corner: flops 288.5 to 357.8 ps, macros 317.4 to 347.8 ps

The latest sinks are the rotation unit's pair registers, 8 ps over the
limit. The tree was built in LVT, as the specification then asked of clock
buffers.

Change
------

The ECO stage now walks the tree from the ``clk`` pin through every buffer,
inverter and clock gate, and swaps each for its SLVT twin before it repairs
anything. The twins have the same layout, so no wire changes and the swap
touches no net. Later rounds find nothing left to swap::

    ECO: 1402 clock tree cells moved to SLVT
    ECO, SLVT clock tree, slow corner: setup WNS 15.5 ps TNS 0.0 ps; hold WNS 19.6 ps TNS 0.0 ps;
    ECO, SLVT clock tree, fast corner: setup WNS 155.3 ps TNS 0.0 ps; hold WNS 8.4 ps TNS 0.0 ps;
    ECO, repaired, fast corner: setup WNS 155.3 ps TNS 0.0 ps; hold WNS 10.5 ps TNS 0.0 ps;
    ECO: 2 cells new or changed, 2 nets touched

The tree stage still builds and balances in LVT. Building it in SLVT from
the start would change placement repair and the balance that runs
``trunk1`` to ``trunk6`` settled, and has not been tried.

Results
-------

==================================  ================  ================
Figure                              ``release_eco2``  ``release_eco3``
==================================  ================  ================
Insertion delay, slow corner (own)  357.8 ps          308.4 ps
Skew, slow corner (own)             69.3 ps           71.1 ps
Insertion delay, fast corner (own)  234.9 ps          219.3 ps
Mean clock arrival, SS (sign-off)   289.6 ps          242.2 ps
Skew (sign-off)                     65.1 ps           66.1 ps
Port skew (sign-off)                39.7 ps           42.1 ps
Setup slack, SS                     +11.1 ps          +15.5 ps
Hold slack, SS, TT, FF              +23.9, +16.5,     +31.6, +17.9,
                                    +10.0 ps          +10.5 ps
SLVT share (own)                    19.4%             21.3%
Power                               100.8 mW          102.4 mW
Clock tree power                    not recorded      9.9 mW
Leakage power                       not recorded      2.3 mW
Sign-off                            SIGNOFF PASS      SIGNOFF PASS
==================================  ================  ================

The own clock report on ``release_eco3``::

    clock-report: slow corner: insertion delay 308.4 ps (limit 350.0), skew 71.1 ps (limit 80.0): ok
    clock-report: slow corner: flops 237.3 to 308.4 ps, macros 261.6 to 288.6 ps
    clock-report: fast corner: insertion delay 219.3 ps (limit 350.0), skew 63.2 ps (limit 80.0): ok

The own figures for ``release_eco2`` come from the report as changed here,
run on that database again, where ``make clock-report`` failed on the miss
as it should.

The layout is that of ``release_eco2`` with two hold buffers more, so this
record carries no picture of its own; ``release.rst`` shows the block.
