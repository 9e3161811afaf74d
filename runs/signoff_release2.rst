Sign-off run of the SLVT clock tree from a clean checkout
=========================================================

Run ``release2`` is a fresh clone of commit ``055f28a`` whose ``build/`` was
an empty folder, built with twelve threads. ``make place`` ran first, so
that the tree stage could still be changed after placement, and then
``make signoff FLOW_VARIANT=release2 NUM_CORES=12``, which found placement
up to date, built the tree, routed, ran one ECO round (variant
``release2_eco``), and ran ``signoff run signoff/mxu.toml --record`` and
the project's own checks on ``release2_eco``. From the start of placement
to the end it took 11,726 s, against 16,794 s for ``release``. It ended
with SIGNOFF PASS, and with exit status 2 because the floorplan check
missed the channel and band fill. Since ``055f28a`` the flow has changed
only in comments and in the report scripts.

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              68,207 cells, 8,666.5 um2, 1 min 54 s
Placement, slow corner                 setup WNS -1.6 ps, TNS -3.9 ps
Clock tree                             68 balancing buffers, 3,375 hold buffers,
                                       9 min
Clock tree, slow corner                insertion 320.7 ps, skew 69.1 ps,
                                       setup WNS +0.1 ps, hold WNS +15.1 ps
Global route                           no overflow, 33 min
Global route, slow and fast corner     setup WNS -1.4 ps, hold WNS +14.5 and +5.2 ps
Detailed route                         0 violations, 56 min
Routed, slow corner                    setup WNS +3.6 ps, insertion 308.8 ps,
                                       skew 77.2 ps
ECO round                              15 slew misses and hold misses of up to
                                       3.5 ps repaired, 1,834 cells new or
                                       changed, 595 nets
                                       rerouted, 0 violations, 27 min
=====================================  ==============================================

The ECO round read the routed database with its extracted parasitics and
repaired slew and hold. Its own extraction after rerouting left 1 ps of
setup at the slow corner, which sign-off does not see (+15.2 ps)::

    ECO, routed, slow corner: setup WNS 3.6 ps TNS 0.0 ps; hold WNS -3.5 ps TNS -5.7 ps;
    ECO, routed: 15 slew violations, worst slew slack -19.6 ps against 320.0 ps
    ECO, repaired, fast corner: setup WNS 175.7 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;
    ECO, rerouted, slow corner: setup WNS -1.0 ps TNS -1.0 ps; hold WNS 18.3 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 176.0 ps TNS 0.0 ps; hold WNS 8.3 ps TNS 0.0 ps;

One round sufficed. The tree was already SLVT when it was routed, so the
ECO swapped nothing and rerouting did not move the clock.

Sign-off
--------

The sign-off ran every check on ``release2_eco`` and wrote its figures to
``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 189 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 719 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]'
    PASS  rtl          7 of 7 items passed, 1179 s
    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``equiv`` passed without the earlier retimed entry, so the
rotation unit's pivot pair registers now rest on the proof under their RTL
names.

Two more draws of the DRC deck on ``release2_eco``, with ``--only drc
--seed 2`` and ``--seed 3``, passed as well. The three draws cover at most
177 of the die's 294 windows.

==============================  ======================================================
Check                           Result
==============================  ======================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4,
                                die 28,983.6 um2
coverage                        pass: lines and branches 100%
mutants                         pass: 29 of 30 caught (2 equivalent), control 20 of 20
size, structure, crossings      pass: 68,207 cells
equiv, rtl, gatesim             pass
placement, macros, grid         pass: 54.0% of the core after routing
routing                         pass: 454,609 um of signal wire, no violation
power, ir                       pass: 101.4 mW, VDD 1.28% (8.97 mV), VSS 1.31% (9.15 mV)
drc, lvs                        pass: 0 markers outside the 18 rules that stock
                                blocks break, on 59 of 294 windows
clocks                          pass: clock-pin slew 30.6 ps at TT, skew 72.3 ps,
                                port skew 19.8 ps, mean arrival 236.1 ps at SS
slack                           pass: see the table below
==============================  ======================================================

=======  ================  ================  ================
Mode     Corner            Setup slack       Hold slack
=======  ================  ================  ================
func     SS                +15.2 ps          +22.3 ps
func     TT                +213.8 ps         +14.9 ps
func     FF                +287.9 ps         +8.3 ps
shift    SS                +5.44 ns          +22.3 ps
shift    TT                +5.56 ns          +14.9 ps
shift    FF                +5.62 ns          +8.3 ps
=======  ================  ================  ================

The worst setup path runs from bank 6's SRAM read data through the bank
adder to ``u_banks[6].u_bank.sum_data[56]``, and the worst hold path from
``u_banks[0].u_bank.read_address_word[4]`` into bank 0's SRAM.
``runs/release2_eco.png`` shows both on the final block, with hold buffers
in magenta and clock tree cells in navy.

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release2_eco``
=================================  ===========================================================
Floorplan and scan targets         FAIL on fill: channels 62.9%, 64.4%, 62.6% and 61.3%,
                                   band quarter 1 63.5%, against 60%; every other item passes
Clock insertion delay and skew     pass: 308.9 ps and 77.3 ps at the slow corner,
                                   219.8 ps and 70.6 ps at the fast corner
SLVT share                         pass: 13,985 cells, 18.5%
Scan flush                         pass: 1,198 shift cycles over all 16 chains
Four-state reset                   pass on the RTL and the synthesized netlist
Hand-off views                     written: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
=================================  ===========================================================

Against ``release_eco2`` the channels lost up to 1.9 points of fill, but
band quarter 1 gained 1.4, and the fill goal is still missed
(``floorplan_fill`` in ``signoff/pending``). The slow-corner skew of the
own report, 77.3 ps, lies closer to the 80 ps limit than before (71.1 ps).
Its earliest sinks are registers at 231.6 ps, and the SRAM pins arrive from
239.8 to 284.0 ps.
