Sign-off run with the ECO in two rounds
=======================================

Run ``release6`` started as ``make signoff FLOW_VARIANT=release6
NUM_CORES=12`` on a fresh clone of commit ``2d40cb1`` whose ``build/`` was
an empty folder. Commit ``2d40cb1`` changes the ECO alone against
``release5``, and brings in the ECO rounds of run record
``eco_rounds.rst``.

While the run built the block, the same ECO ran on the routed database of
``release5`` (run ``release5_rounds``) and ended at -4.9 ps of setup at SS.
Commit ``6de4252`` corrects the ECO's slew margin from that run's findings.
The run was therefore stopped by hand seven minutes into its ECO, after
``make final`` had written the routed database. The clone was then moved
forward to ``6de4252``, which changes ``flow/eco.tcl`` alone, and the two
remaining steps of ``make signoff`` ran in it::

    make eco ECO_FROM=release6 ECO_VARIANT=release6_eco NUM_CORES=12
    scripts/signoff_all.sh release6_eco 12

This is therefore not one uninterrupted ``make signoff`` of the closing
commit. Every stage up to the ECO ran from the clean clone, and its routed
database is the same file as that of ``release5`` (the same MD5 sum), since
neither commit changes a stage before the ECO.

The sign-off of ``release6_eco`` passed (SIGNOFF PASS), and so did every
own check. Setup slack at SS is +16.6 ps and hold slack at FF +11.0 ps,
against the +15.7 ps and +9.9 ps that the closure asked to keep, and the
ECO's router report ends with no violation.

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis to final report              as ``release5``, the same routed database,
                                       2 h 16 min
ECO round 1                            8 slew misses (11 buffers), 149 hold buffers,
                                       849 cells new or changed, 705 nets rerouted
ECO round 1, rerouted                  stopped once on DRT-1231, 40 violations left
                                       in the router's report, 47 min
ECO round 1, extracted                 setup +3.0 ps at SS, hold +10.9 ps at FF
ECO round 2                            2 hold buffers, 35 cells new or changed,
                                       96 nets rerouted
ECO round 2, rerouted                  no violation in the router's report, 24 min
ECO round 2, extracted                 setup +16.6 ps at SS, hold +11.0 ps at FF
=====================================  ==============================================

``make eco`` took 4,815 s with the final report and GDS, and
``scripts/signoff_all.sh`` 1,778 s.

ECO rounds
----------

The ECO's own lines on its extracted parasitics::

    ECO, round 1, input, slow corner: setup WNS -12.4 ps TNS -31.3 ps; hold WNS -1.6 ps TNS -1.6 ps;
    ECO, round 1, input, fast corner: setup WNS 136.8 ps TNS 0.0 ps; hold WNS -1.2 ps TNS -1.2 ps;
    ECO, round 1, repaired, slow corner: setup WNS 25.2 ps TNS 0.0 ps; hold WNS 12.4 ps TNS 0.0 ps;
    ECO, round 1, repaired, fast corner: setup WNS 171.3 ps TNS 0.0 ps; hold WNS 11.0 ps TNS 0.0 ps;
    ECO, round 1, rerouted, slow corner: setup WNS 3.0 ps TNS 0.0 ps; hold WNS 12.3 ps TNS 0.0 ps;
    ECO, round 1, rerouted, fast corner: setup WNS 171.1 ps TNS 0.0 ps; hold WNS 10.9 ps TNS 0.0 ps;
    ECO, round 2, repaired, slow corner: setup WNS 25.2 ps TNS 0.0 ps; hold WNS 12.3 ps TNS 0.0 ps;
    ECO, round 2, repaired, fast corner: setup WNS 171.1 ps TNS 0.0 ps; hold WNS 11.0 ps TNS 0.0 ps;
    ECO, round 2, rerouted, slow corner: setup WNS 16.6 ps TNS 0.0 ps; hold WNS 12.3 ps TNS 0.0 ps;
    ECO, round 2, rerouted, fast corner: setup WNS 171.1 ps TNS 0.0 ps; hold WNS 11.0 ps TNS 0.0 ps;

With the 10% slew margin, round 1 left bank 0's select net whole. Its
setup repair still resized ``place14139`` on that net, from BUFx3 to
BUFx4, and rerouting the 70-pin net of its input raised the wire delay to
the buffer to 79.7 ps, so bank 0's ``sum_data[29]`` came out at +3.0 ps
against +24.9 ps before the ECO. Round 2 repaired it on the extracted
parasitics by a faster flavour of the two buffers (``place14141`` LVT to
SLVT, ``place14139`` to BUFx4f), and the worst path moved to column 3's
``product_i[10]`` at +16.6 ps. The resize in round 1 shows the cause that
is left. A change to any cell on a net of many pins in the crowded
channels reroutes the whole net, whose new wires come out slower than the
placement estimate that the repair judged them by.

Round 1 stopped once on DRT-1231 at ``u_banks[5].u_bank.lookup_q[21]``'s
``SE`` pin, as the ECOs of ``release5`` and ``release5_rounds`` did on the
same routed database. The retry cleared
the touched nets again and ended with 40 violations. Round 2's detailed
route cleared them, so the router's own report of ``release6_eco`` is
empty.

Fill
----

==============================  ================  ================
Area                            ``release5_eco``  ``release6_eco``
==============================  ================  ================
Channels                        55.7 to 58.9      55.8 to 59.0
Band quarter 1                  59.1              59.1
Other band quarters             54.0 to 58.3      54.0 to 58.3
==============================  ================  ================

Against the 38 hold buffers and 77 slew buffers of ``release5_eco``, the
ECO added 151 hold buffers and 11 slew buffers, which raised channels 1 to
3 by 0.1 point each. Every channel and band quarter stays within the plan's
60%.

Sign-off
--------

The sign-off ran every check on ``release6_eco`` and wrote its figures to
``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 258 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', ...
    PASS  slack        36 of 36 items passed, 271 s
    PASS  routing      6 of 6 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  rtl          7 of 7 items passed, 1198 s
    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ======================================================
Check                           Result
==============================  ======================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4,
                                die 28,983.6 um2
coverage                        pass: lines and branches 100%
mutants                         pass: 29 of 30 caught, control 20 of 20
size, structure, crossings      pass: 68,207 cells
equiv, rtl, gatesim             pass
placement, macros, grid         pass: 54.2% of the core after routing
routing                         pass: 471,713 um of signal wire, no violation over
                                the whole die
power, ir                       pass: 101.7 mW, VDD 1.28% (8.97 mV), VSS 1.31% (9.15 mV)
drc, lvs                        pass: 0 markers outside the 19 rules that stock
                                blocks break, on 59 of 294 windows
clocks                          pass: clock-pin slew 23.4 ps at TT, skew 54.2 ps,
                                port skew 23.3 ps at SS in func, mean arrival 239.6 ps
                                at SS and 163.9 ps at FF
slack                           pass: see the table below
==============================  ======================================================

=======  ================  ================  ================
Mode     Corner            Setup slack       Hold slack
=======  ================  ================  ================
func     SS                +16.6 ps          +14.1 ps
func     TT                +226.8 ps         +15.7 ps
func     FF                +312.4 ps         +11.0 ps
shift    SS                +5.43 ns          +14.1 ps
shift    TT                +5.57 ns          +15.7 ps
shift    FF                +5.61 ns          +11.0 ps
=======  ================  ================  ================

The worst setup path runs from column 3's ``multiply_shift[3]`` to its
``product_i[10]`` in the west of the array band. The worst hold path at
FF is a scan hop into bank 3's ``sum_data[24]`` in channel 0.
``runs/release6_eco.png`` shows both on the final block, with hold buffers
in magenta and clock tree cells in navy.

Against ``release5_eco``, setup slack at SS rose from +1.0 to +16.6 ps and
hold slack at FF from +8.7 to +11.0 ps. The margins that the closure asked
to keep (+15.7 ps setup at SS, +9.9 ps hold at FF, 308.4 ps insertion) are
kept.

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release6_eco``
=================================  ===========================================================
Floorplan and scan targets         pass: utilization 48.24%, channels 55.8% to 59.0%, band
                                   quarters 54.0% to 59.1%, every other item passes
Clock insertion delay and skew     pass: 299.0 ps and 58.3 ps at the slow corner, mean
                                   260.3 ps; 210.6 ps and 55.5 ps at the fast corner, mean
                                   177.4 ps
SLVT share                         pass: 19.3%
Scan flush                         pass: all 16 chains of 566 and 567 flops
Four-state reset                   pass on the RTL and the synthesized netlist
Hand-off views                     pass: nine views written and checked, loaded beside a
                                   wrapper netlist
=================================  ===========================================================

``scripts/signoff_all.sh`` exited 0, with every step passing::

    signoff-all: summary for release6_eco
      pass  sign-off command
      pass  floorplan and scan targets
      pass  clock insertion delay and skew
      pass  SLVT share
      pass  scan flush
      pass  four-state reset
      pass  hand-off views

The views load as those of ``release5_eco`` did: the LEF has 816 pins, both
models give an area of 14,724.2 um2, and clock to ``res_valid`` is 246.6 ps
at SS and 150.0 ps at FF.

Release bars
------------

``signoff run signoff/mxu.toml -D variant=release6_eco --release -j 8`` ran
on the same build once the sign-off had written ``runs/signoff.csv``, and
took 1,545 s::

    PASS  mutants      2 of 2 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass, and ``record`` finds the figures of
``runs/signoff.csv`` again. No release is declared on this run, since it
is not one uninterrupted ``make signoff`` of its commit.
