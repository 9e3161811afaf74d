Sign-off run with even placement and region-wise scan chains
============================================================

Run ``release3`` is ``make signoff FLOW_VARIANT=release3 NUM_CORES=12`` on
a fresh clone of commit ``a655b51`` whose ``build/`` was an empty folder. It
synthesized, placed at the lowest feasible density with the channels held
to 92% of it, stitched the scan chains region by region, built the tree,
routed, ran one ECO round (variant ``release3_eco``), and ran
``signoff run signoff/mxu.toml --record`` and the project's own checks on
``release3_eco``. A dry run of ``.ci/run`` shared the machine during its
synthesis and placement. It took 12,764 s and ended with SIGNOFF PASS, and with exit status 2
because the floorplan check missed the fill of band quarter 1 by 0.2
points.

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              68,207 cells, 8,666.5 um2, 2 min 42 s
Placement                              target density 0.58, setup WNS -2.1 ps,
                                       TNS -8.9 ps, channels 50.0% to 50.8%
Clock tree                             3,912 hold buffers, 10 min
Clock tree, slow corner                insertion 336.3 ps, skew 74.3 ps,
                                       setup WNS +0.4 ps, hold WNS +16.2 ps
Global route                           no overflow, 593,937 um, 428 hold buffers,
                                       26 min
Global route, slow and fast corner     setup WNS -1.9 ps, hold WNS +19.1 and +9.8 ps
Global route, slow corner              insertion 348.6 ps, skew 78.3 ps
Global route, fast corner              insertion 251.0 ps, skew 79.1 ps
Detailed route                         0 violations, 55 min
Routed, slow corner                    setup WNS +9.6 ps
Routed, fast corner                    hold WNS -2.8 ps
ECO round                              10 slew misses and hold misses of up to
                                       2.8 ps repaired, 1,495 cells new or
                                       changed, 443 nets touched
ECO, rerouted                          0 violations, 35 min
=====================================  ==============================================

The insertion and skew at global route come from the clock report that the
global route stage runs on its own parasitic estimates. Those estimates put
about 35 ps more on the tree than extraction does, since on
``release3_eco`` with extracted parasitics the own clock report gives
313.0 ps and 70.4 ps (section Own checks). The setup and hold figures of
the routed database come from the flow's final report on ``6_final`` before
the ECO. The ECO's own
extraction after rerouting left setup short at the slow corner, where
sign-off sees +3.3 ps::

    ECO, repaired, slow corner: setup WNS 19.0 ps TNS 0.0 ps; hold WNS 19.6 ps TNS 0.0 ps;
    ECO, repaired, fast corner: setup WNS 184.4 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;
    ECO, rerouted, slow corner: setup WNS -4.7 ps TNS -55.7 ps; hold WNS 19.5 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 179.7 ps TNS 0.0 ps; hold WNS 2.9 ps TNS 0.0 ps;

Sign-off
--------

The sign-off ran every check on ``release3_eco`` and wrote its figures to
``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 276 s
    PASS  mutants      2 of 2 items passed, 337 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', ...
    PASS  slack        36 of 36 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1260 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1412 s
    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``equiv`` check notes that 465 of its 29,871 compare points, in the
column multipliers' ``imaginary_imaginary`` products, rest on 20,000 random
cycles and not on the proof.

==============================  ======================================================
Check                           Result
==============================  ======================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4,
                                die 28,983.6 um2
coverage                        pass: lines and branches 100%
mutants                         pass: 29 of 30 caught (2 equivalent), control 20 of 20
size, structure, crossings      pass: 68,207 cells
equiv, rtl, gatesim             pass
placement, macros, grid         pass: 54.3% of the core after routing
routing                         pass: 475,302 um of signal wire, no violation
power, ir                       pass: 101.4 mW, VDD 1.28% (8.97 mV), VSS 1.31% (9.15 mV)
drc, lvs                        pass: 0 markers outside the 18 rules that stock
                                blocks break, on 59 of 294 windows
clocks                          pass: clock-pin slew 26.2 ps at TT, skew 65.4 ps,
                                port skew 38.3 ps at SS, mean arrival 242.2 ps at SS
                                and 164.6 ps at FF
slack                           pass: see the table below
==============================  ======================================================

=======  ================  ================  ================
Mode     Corner            Setup slack       Hold slack
=======  ================  ================  ================
func     SS                +3.3 ps           +19.5 ps
func     TT                +187.5 ps         +13.3 ps
func     FF                +264.5 ps         +2.9 ps
shift    SS                +5.42 ns          +19.5 ps
shift    TT                +5.55 ns          +13.3 ps
shift    FF                +5.61 ns          +2.9 ps
=======  ================  ================  ================

The worst setup path runs inside column 3's complex multiplier, from
``multiply_shift[2]`` to ``product_i[10]``, and the worst hold path from
``u_banks[1].u_bank.crossbar_word[3]``, which placement put in the band
above channel 0, into bank 1's SRAM. ``runs/release3_eco.png`` shows both
on the final block, with hold buffers in magenta and clock tree cells in
navy.

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release3_eco``
=================================  ===========================================================
Floorplan and scan targets         FAIL on fill: band quarter 1 60.2% against 60%; channels
                                   56.6% to 57.3%, band quarters 0, 2 and 3 55.0% to 57.6%,
                                   every other item passes
Clock insertion delay and skew     pass: 313.0 ps and 70.4 ps at the slow corner, mean
                                   263.0 ps; 219.9 ps and 61.8 ps at the fast corner, mean
                                   178.0 ps
SLVT share                         pass: 18.3%
Scan flush                         pass: 3,155 shift cycles over all 16 chains of 566 and
                                   567 flops
Four-state reset                   pass on the RTL and the synthesized netlist
Hand-off views                     pass: nine views written and checked, loaded beside a
                                   wrapper netlist
=================================  ===========================================================

Against ``release2_eco`` the channels gained room and band quarter 1 came
within 0.2 points of the goal (run record ``fill_release3.rst``), but
timing margin was lost. Setup slack at SS fell from +15.2 to +3.3 ps, hold
slack at FF from +8.3 to +2.9 ps, and the final database holds 4,500 hold
buffers against 4,234. The evener placement spread each unit's
registers over more rows. The margins that the closure asked to keep
(+15.7 ps setup at SS, +9.9 ps hold at FF, 308.4 ps insertion) are not
kept.

Hand-off views
--------------

``make views`` wrote the views into ``build/views/`` of the clone, checked
them and loaded them as an integrator would::

    views: mxu.gds 98940892 bytes
    views: mxu.lef 131120 bytes
    views: mxu.v 13581721 bytes
    views: mxu.spef 117632023 bytes
    views: mxu_slow.lib 584730 bytes
    views: mxu_fast.lib 583167 bytes
    views: mxu_func.sdc 309661 bytes
    views: mxu_shift.sdc 382108 bytes
    views: mxu_scan_chains.txt 439825 bytes
    VIEWS PASS
    views-load: LEF macro mxu, class BLOCK, 208.440 by 139.050 um, 816 pins (814 signal, 2 supply: VSS, VDD)
    views-load: slow corner: library mxu_slow, cell mxu, area 14734.8 um2, 816 pins
    views-load: fast corner: library mxu_fast, cell mxu, area 14734.8 um2, 816 pins
    views-load: linked mxu_wrapper, u_mxu of mxu, 816 of 816 pins connected
    views-load: slow corner: clk to res_valid 244.5 ps, slack 772.7 ps
    views-load: fast corner: clk to res_valid 148.5 ps, slack 868.7 ps
    VIEWS LOAD PASS

The LEF, both models and the wrapper linked without a missing pin, and the
fast model's clock-to-output is its own (148.5 ps against 244.5 ps at the
slow corner), so each model was written with one corner loaded. The
wrapper's load test uses a propagated clock. With an ideal clock the timer
takes the block's internal tree out of the arcs, which an integrator should
know when reading the models.

Release bars
------------

``signoff run signoff/mxu.toml -D variant=release3_eco --release -j 4`` ran
on the same build beside the project's own checks and took 3,207 s::

    PASS  mutants      2 of 2 items passed, 3196 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass, and ``record`` finds the figures of ``runs/signoff.csv``
again. The sign-off command does not judge the project's own fill check,
which failed, and ``signoff/pending`` still holds ``floorplan_fill``. So
``make signoff`` did not pass, and no commit is declared release 1.0.
