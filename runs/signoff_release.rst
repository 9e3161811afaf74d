Sign-off run of the SLVT clock ECO from a clean checkout
========================================================

Run ``release`` is ``make signoff FLOW_VARIANT=release NUM_CORES=10`` in a
fresh clone of commit ``99e51e0`` whose ``build/`` was an empty folder. It
built the block from the RTL to GDS, ran both rounds of the ECO stage
(variants ``release_eco`` and ``release_eco2``), then ran
``signoff run signoff/mxu.toml --record`` and the project's own checks on
``release_eco2``. It took 16,794 s and ended with exit status 0. Two CI
runs shared the machine for most of its first 100 minutes, so the stage
times below are longer than those of ``release.rst``.

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              68,705 cells, 3 min 20 s
Placement, slow corner                 setup WNS -2.2 ps, TNS -2.9 ps
Clock tree                             101 balancing buffers, 4,245 hold buffers,
                                       18 min
Clock tree, slow corner                insertion 393.5 ps, skew 73.7 ps,
                                       setup WNS -19.4 ps, hold WNS +14.1 ps
Global route                           no overflow, 34 min
Global route, slow and fast corner     setup WNS -3.4 ps, hold WNS +12.4 and +2.0 ps
Detailed route                         0 violations, 69 min
ECO round 1                            1,386 clock cells to SLVT, 16 SRAM clock
                                       buffers, slew and hold repair,
                                       0 violations after rerouting, 33 min
ECO round 2                            204 cells new or changed, 146 nets rerouted,
                                       0 violations, 35 min
=====================================  ==============================================

Every figure up to detailed routing equals that of the clean run of
``92cc75a`` in ``release.rst``, since no input of those stages has changed.

The first round reads the routed database with its extracted parasitics,
moves the clock tree to SLVT cells, and then repairs slew and timing::

    ECO, routed, slow corner: setup WNS -15.2 ps TNS -139.4 ps; hold WNS -0.3 ps TNS -0.3 ps;
    ECO: 1386 clock tree cells moved to SLVT
    ECO, SLVT clock tree, slow corner: setup WNS -2.3 ps TNS -2.3 ps; hold WNS 11.8 ps TNS 0.0 ps;
    ECO, repaired, slow corner: setup WNS 15.7 ps TNS 0.0 ps; hold WNS 12.6 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 154.8 ps TNS 0.0 ps; hold WNS -6.3 ps TNS -6.3 ps;

As in ``release.rst``, rerouting left a hold miss of a few ps at the fast
corner, which the second round repaired::

    ECO, rerouted, slow corner: setup WNS 15.7 ps TNS 0.0 ps; hold WNS 13.5 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 154.9 ps TNS 0.0 ps; hold WNS 9.9 ps TNS 0.0 ps;
    ECO, rerouted: 0 slew violations, worst slew slack 98.2 ps against 320.0 ps; worst clock-pin slew 26.6 ps at u_sequencer.operation_q[23]$_DFF_P_/CLK

Sign-off
--------

The sign-off ran every check on ``release_eco2`` and wrote its figures to
``runs/signoff.csv``, which is committed as the command wrote it::

    PASS  slack        36 of 36 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 1193 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', in the logic of u_rotation.scale_part (Yosys's $memrd_v2, pin ADDR, bit 1 of 3)
    PASS  drc          3 of 3 items passed, 1262 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 25116 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clean clone, and ``record`` wrote the
figures instead of comparing them.

==============================  ======================================================
Check                           Result
==============================  ======================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4
coverage                        pass: lines and branches 100%
mutants                         pass: 29 of 30 caught (2 equivalent), control 20 of 20
size, structure, crossings      pass: 68,705 cells
equiv, rtl, gatesim             pass
placement, macros, grid         pass: 54.5% of the core after routing
routing                         pass: 458,855 um of signal wire, no violation
power, ir                       pass: 102.4 mW, VDD 1.28% (8.97 mV), VSS 1.31% (9.14 mV)
drc, lvs                        pass: 0 markers outside the 18 rules that stock
                                blocks break
corners, parasitics, sdc        pass
constrained, exceptions         pass
clocks                          pass: clock-pin slew 22.1 ps at TT, skew 66.1 ps,
                                port skew 42.1 ps, mean arrival 242.2 ps at SS
electrical                      pass
slack                           pass: see the table below
==============================  ======================================================

=======  ================  ================  ================
Mode     Corner            Setup slack       Hold slack
=======  ================  ================  ================
func     SS                +15.7 ps          +26.3 ps
func     TT                +182.7 ps         +17.2 ps
func     FF                +258.2 ps         +9.9 ps
shift    SS                +5.44 ns          +19.2 ps
shift    TT                +5.55 ns          +14.3 ps
shift    FF                +5.60 ns          +9.9 ps
=======  ================  ================  ================

The one surviving mutant inverts bit 1 of the stage index in
``pair_b[PAIR_DELAY]`` of ``rtl/mxu_rotation.sv``, so that the scaling stage
reads the pivot element ``b`` from stage 5 instead of stage 7. The two
stages differ only when a second ``PIVOT`` follows within two cycles, and
its coefficients then replace those of the first before rule I5 lets any
``ROT`` use them, so no legal operation sequence appears to tell the mutant
apart. This rests on reasoning about the issue rules and was not proved.
The runs of ``release.rst`` drew other mutants and caught all 30.

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release_eco2``
=================================  ===========================================================
Floorplan and scan targets         pass, with the channel fill printed and not judged
Clock insertion delay and skew     pass: 308.4 ps and 71.1 ps at the slow corner,
                                   219.3 ps and 63.2 ps at the fast corner
SLVT share                         pass: 16,325 of 76,736 cells, 21.3%
Scan flush                         pass: 3,155 shift cycles over all 16 chains, 0 failures
Four-state reset                   pass on the RTL and the synthesized netlist
Hand-off views                     written: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
=================================  ===========================================================

The slow-corner clock report names the latest sinks::

    clock-report: slow corner: insertion delay 308.4 ps (limit 350.0), skew 71.1 ps (limit 80.0): ok
    clock-report: slow corner: flops 237.2 to 308.4 ps, macros 261.2 to 288.6 ps

The clean checkout predates the judged channel and band fill of
``scripts/check_floorplan.tcl``. That script, at commit ``6aebd35``, was run
afterwards on the same final database with ``make check-floorplan``. Every
other item passed, and the fill misses the plan's 60%::

    check: utilization ... ok (cells 8699.8 + taps 102.5 + macros 4494.3 um2 over 27501.1 um2 = 48.35%)
    check: channel 0 ... FAIL (17.44 um of rows, 64.3% used, limit 60%)
    check: channel 1 ... FAIL (17.44 um of rows, 64.1% used, limit 60%)
    check: channel 2 ... FAIL (17.44 um of rows, 64.7% used, limit 60%)
    check: channel 3 ... FAIL (17.44 um of rows, 63.2% used, limit 60%)
    check: band quarter 0 ... ok (2.2 to 53.2 um from the west, 52.4% used, limit 60%)
    check: band quarter 1 ... FAIL (53.2 to 104.2 um from the west, 62.1% used, limit 60%)
    check: band quarter 2 ... ok (104.2 to 155.2 um from the west, 60.0% used, limit 60%)
    check: band quarter 3 ... ok (155.2 to 206.3 um from the west, 47.1% used, limit 60%)

At placement the channels stand at 54.7% to 56.7% and the band quarters at
45.2% to 56.8%. The clock tree stage adds 4,245 hold buffers, most of them
on the SRAM inputs in the channels, where the plan counted about 1,000, and
the ECO rounds add clock buffers and repair cells. Routing closed with no
violation at this fill, so the miss stands in ``signoff/pending`` as
``floorplan_fill`` and no change of the outline follows from it.

Worst paths
-----------

.. image:: release_clean.png
   :width: 800
   :alt: Routed block release_eco2 of the clean run by unit, with the worst setup and hold paths drawn in black

The picture shows ``release_eco2`` by unit, in the colours of the README's
picture, with the sign-off's worst ``func`` path at SS (setup) and FF (hold)
drawn from cell to cell.

=====  ======  ==========  ==========================================================================
Check  Corner  Slack       Path
=====  ======  ==========  ==========================================================================
setup  SS      +15.7 ps    ``u_sequencer.busy_count[2][0]`` to
                           ``u_array.column_slice[0].staging.element_v[21]``, across the array band
hold   FF      +9.9 ps     ``u_banks[5].u_bank.sum_word[0]`` to the scan input of
                           ``u_banks[8].u_bank.read_address_word[6]``, a chain hop from channel 1
                           to channel 2
=====  ======  ==========  ==========================================================================

Not checked
-----------

The sign-off's DRC ran on 59 of the 294 windows of 10 um. Three more draws
of 59 windows, ``signoff run signoff/mxu.toml -D variant=release_eco2
--only drc --seed N`` with N of 2, 3 and 4, each passed with no marker
outside the rules that stock blocks break. The draws may overlap, so at
most 236 windows were checked. A run of the flow's KLayout deck over the
whole GDS of ``release`` was stopped after 50 minutes in the front-end
rules, so no full-die DRC exists. The SRAM
macro has a typical timing view only, so every figure that depends on it
is an estimate.

