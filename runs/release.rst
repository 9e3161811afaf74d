Sign-off run from a clean checkout
==================================

Run ``release`` is ``make signoff FLOW_VARIANT=release NUM_CORES=10`` in a
fresh clone of commit ``92cc75a`` whose ``build/`` was an empty folder. It
built the block from the RTL to GDS, ran one round of the ECO stage
(variant ``release_eco``), then ran ``signoff run signoff/mxu.toml --record``
and the project's own checks on the result. It took 6,749 s and ended with
exit status 2, because the sign-off found one hold miss and the clock report
found the insertion delay over its limit.

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              68,705 cells, 2 min 7 s
Floorplan                              3,780 sites by 499 rows, 47.98% filled
Placement, slow corner                 setup WNS -2.2 ps, TNS -2.9 ps
Clock tree                             26 gate copies, 101 balancing buffers,
                                       4,245 hold buffers, 6 min 43 s
Clock tree, slow corner                insertion 393.5 ps, skew 73.7 ps,
                                       setup WNS -19.4 ps, hold WNS +14.1 ps
Global route                           no overflow, 15 min 2 s
Global route, slow and fast corner     setup WNS -3.4 ps, hold WNS +12.4 and +2.0 ps
Detailed route                         0 violations, 32 min
ECO round 1                            16 SRAM clock buffers, 54 slew buffers on
                                       45 nets, 117 hold buffers, 0 violations
                                       after rerouting, 16 min
=====================================  ==============================================

Placement and the clock tree came out equal, figure for figure, to runs
``final09`` and ``trunk6``, which ran the same stages on 8 and 4 threads.

The ECO's own report after rerouting and extraction already showed the hold
miss that the sign-off then found::

    ECO, rerouted, slow corner: setup WNS 10.4 ps TNS 0.0 ps; hold WNS 13.5 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 151.5 ps TNS 0.0 ps; hold WNS -5.9 ps TNS -5.9 ps;
    ECO, rerouted: 0 slew violations, worst slew slack 96.0 ps against 320.0 ps; worst clock-pin slew 28.7 ps at u_sequencer.operation_q[23]$_DFF_P_/CLK

Sign-off
--------

The sign-off ran every check on ``release_eco``. It wrote its figures to
``runs/signoff.csv``, which is committed as the command wrote it::

    FAIL  slack        34 of 36 items passed, 158 s
            fail hold/func/FF: -0.00586 ns (at least 0), u_banks[9].u_bank.sum_word[4]$_DFF_P_/QN to u_banks[9].u_bank.u_sram.macro/waddr_in[4]; 1 of 19450 endpoints miss, by 0.00586 ns in all
            fail hold/shift/FF: -0.00586 ns (at least 0), u_banks[9].u_bank.sum_word[4]$_DFF_P_/QN to u_banks[9].u_bank.u_sram.macro/waddr_in[4]; 1 of 28560 endpoints miss, by 0.00586 ns in all
    SIGNOFF FAIL mxu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean clone, and ``record`` wrote the
figures instead of comparing them.

==============================  ==================================================
Check                           Result
==============================  ==================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4
coverage, mutants               pass: lines and branches 100%, mutants 100%
size, structure, crossings      pass
equiv, rtl, gatesim             pass
placement, macros, grid         pass
routing                         pass: 458,881 um of signal wire, no violation
power, ir                       pass: 100.8 mW, drop 1.31% (9.1 mV)
drc, lvs                        pass: 0 markers outside the stock rules
corners, parasitics, sdc        pass
constrained, exceptions         pass
clocks                          pass: clock-pin slew 23.0 ps at TT, skew 65.1 ps,
                                port skew 39.7 ps, mean arrival 289.6 ps at SS
electrical                      pass
slack                           fail: hold -5.86 ps at FF on one SRAM address pin;
                                setup +11.1 ps at SS, shift setup +5.42 ns
==============================  ==================================================

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release_eco``
=================================  ===========================================================
Floorplan and scan targets         pass
Clock insertion delay and skew     miss: 403.1 ps at the slow corner against 350 ps, skew 79.5 ps
SLVT share                         pass: 14,923 of 76,714 cells, 19.5%
Scan flush                         pass: all 16 chains of 566 or 567 flops
Four-state reset                   pass
Hand-off views                     written
=================================  ===========================================================

Second ECO round
----------------

The ECO's own report after the first round showed the hold miss, so the
stage ran again on the clean run's database, ``make eco ECO_FROM=release_eco
ECO_VARIANT=release_eco2 NUM_CORES=6`` at commit ``8317f00``. That commit
lets the ECO skip an SRAM whose clock leaf drives it alone, as the first
round leaves it, and makes ``make signoff`` run the two rounds in turn. On
extracted parasitics the hold repair, with its 10 ps margin, changed 242
cells and rerouted 183 nets in 20 minutes, with no routing violation left::

    ECO, rerouted, slow corner: setup WNS 10.4 ps TNS 0.0 ps; hold WNS 13.5 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 151.6 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;

``scripts/signoff_all.sh release_eco2 14`` then ran the whole sign-off with
``--record`` in the project's checkout, with the lock compared, and every own
check. It took 872 s::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 535 s
    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===================================================
Figure                             ``release_eco2``
=================================  ===================================================
Setup slack, ``func``, SS TT FF    +11.1, +176.2, +253.1 ps
Hold slack, ``func``, SS TT FF     +23.9, +16.5, +10.0 ps
Setup slack, ``shift``, SS         +5.42 ns
Clock, sign-off                    mean arrival 289.6 ps at SS, skew 65.1 ps,
                                   port skew 39.7 ps, pin slew 23.0 ps at TT
Power, IR drop                     100.8 mW, 1.31% (9.1 mV)
DRC, LVS, routing                  0 markers outside the stock rules, pass,
                                   458,987 um of signal wire
Own clock report, slow corner      insertion 403.1 ps (miss), skew 79.5 ps
SLVT share                         19.4%
Floorplan, scan flush, reset       pass, pass, pass
=================================  ===================================================

The sign-off's figures in ``runs/signoff.csv`` are now those of this run.
The own clock report takes the latest arrival at every flop and SRAM clock
pin, while the sign-off's clock figures take the mean, which is why the two
differ.

Worst paths
-----------

.. image:: release_eco2.png
   :width: 800
   :alt: Routed block release_eco2 by unit, with the worst setup and hold paths drawn in black

The picture shows ``release_eco2`` by unit, in the colours of the README's
picture, with the sign-off's worst path at SS (setup) and FF (hold) drawn
from cell to cell.

=====  ======  ==========  ==========================================================================
Check  Corner  Slack       Path
=====  ======  ==========  ==========================================================================
setup  SS      +11.1 ps    ``u_sequencer.busy_count[2][0]`` to
                           ``u_array.column_slice[0].staging.element_v[21]``, across the array band
hold   FF      +10.0 ps    ``u_banks[12].u_bank.sum_data[29]`` to the bank's SRAM ``wdata_in[29]``
=====  ======  ==========  ==========================================================================

The setup path runs from the sequencer's busy counters in the northwest to
the staging registers of column 0, which the flat placement holds east of
the middle (``unit_floorplan`` in ``signoff/pending``).
