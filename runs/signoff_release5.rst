Sign-off run with band quarter 1 held at placement and a wider ECO setup margin
===============================================================================

Run ``release5`` is ``make signoff FLOW_VARIANT=release5 NUM_CORES=12`` on
a fresh clone of commit ``4e11c64`` whose ``build/`` was an empty folder.
It differs from ``release3`` in two settings, both read from the records of
``release3_eco``.

* Band quarter 1 ended at 60.2% against the plan's 60%. It holds the
  operand registers, whose port hold repair adds about 1,000 buffers at the
  tree stage. A partial blockage now holds it to 95% of the target density
  during global placement, as the channels are held to 92%, and is lifted
  with theirs before detailed placement.
* The ECO's reroute cost ``release3_eco`` 24 ps of setup at the slow corner
  against the repair's estimate. The ECO now repairs setup to a margin of
  25 ps. Its hold margin stays at 10 ps, since 1,440 endpoints of
  ``release3_eco``, most of them scan inputs in the bank channels, held
  between 10 and 15 ps at the fast corner.

Run ``release4`` of commit ``047d27d`` also repaired hold to 15 ps in the
ECO. It was stopped at global route once that count was known. Its
placement and tree matched those of ``release5`` to the last digit, since
the two commits differ in the ECO alone.

The run ended with SIGNOFF PASS on ``release5_eco`` and every own check
passed, the fill of every channel and band quarter included. The timing
margins that the closure asked to keep were not kept, and the ECO's
detailed route left 219 violations in its own report, which the sign-off's
rule check over the whole die does not confirm (section ECO round).

Flow
----

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              68,207 cells, 8,666.5 um2, 2 min 29 s
Floorplan                              4 min
Placement                              target density 0.59 (lower bound 0.58),
                                       setup WNS -1.2 ps, TNS -3.0 ps, 18 min
Clock tree                             3,537 hold buffers, 18 min
Clock tree, slow corner                insertion 328.5 ps, skew 72.2 ps,
                                       setup WNS -11.2 ps, hold WNS +15.2 ps
Clock tree, fast corner                hold WNS +8.9 ps
Global route                           no overflow, 590,016 um, 337 hold buffers,
                                       29 min
Global route, slow and fast corner     setup WNS -7.2 ps, hold WNS +14.9 and +10.0 ps
Global route, slow corner              insertion 338.5 ps, skew 74.9 ps (estimates)
Detailed route                         0 violations, 53 min
Routed, slow corner                    setup WNS -12.4 ps from ``scan_en``,
                                       +4.4 ps between registers
Routed, fast corner                    hold WNS -1.2 ps
ECO round                              73 slew misses (77 buffers), hold misses
                                       of up to 1.6 ps (38 buffers), 1,816 cells
                                       new or changed, 512 nets touched
ECO, rerouted                          stopped twice on DRT-1231, 219 violations
                                       left in the router's report, 74 min
=====================================  ==============================================

The flow's constraints leave ``scan_en`` free and time it at the
functional period, so that shift paths get hold repair. The sign-off times
it in shift mode against its 4 ns budget, where it has several ns to spare.
The insertion and skew at global route come from the clock report on the
stage's parasitic estimates.

ECO round
---------

The ECO's own lines on its extracted parasitics::

    ECO, routed, slow corner: setup WNS -12.4 ps TNS -31.3 ps; hold WNS -1.6 ps TNS -1.6 ps;
    ECO, routed, fast corner: setup WNS 136.8 ps TNS 0.0 ps; hold WNS -1.2 ps TNS -1.2 ps;
    ECO, repaired, slow corner: setup WNS 25.2 ps TNS 0.0 ps; hold WNS 12.4 ps TNS 0.0 ps;
    ECO, repaired, fast corner: setup WNS 171.3 ps TNS 0.0 ps; hold WNS 10.0 ps TNS 0.0 ps;
    ECO, rerouted, slow corner: setup WNS 1.0 ps TNS 0.0 ps; hold WNS 12.7 ps TNS 0.0 ps;
    ECO, rerouted, fast corner: setup WNS 171.1 ps TNS 0.0 ps; hold WNS 8.7 ps TNS 0.0 ps;

The 25 ps setup margin did not survive the reroute. The repair's estimate
of 25.2 ps fell to 1.0 ps once the changed nets were routed, the same loss
of about 24 ps as in ``release3_eco``. The estimate of the rerouted nets,
not the margin, sets the result, and this run does not show why the two
differ by that much.

This run was the first to exercise the ECO's retry on DRT-1231. The
router stopped twice on a pin without an access point, on
``u_banks[6].u_bank.crossbar_q[17]$_DFF_P_/SI`` and then on
``u_banks[5].u_bank.lookup_q[21]$_DFF_P_/SE``. Each time the ECO destroyed
that pin's net and routed again, and each new attempt began with 125 more
violations than the one before. The third attempt finished, but its report
kept 219 violations (67 shorts, 57 end-of-line keep-outs, 39 cut spacings
and others, on 98 nets) through its last 61 iterations.

The sign-off's routing check runs the router's rule check again over the
whole die, in three strips and at two grid sizes, and keeps what both
grids find. It confirmed none of the 219, and the short that the ECO's
report lists first (two nets on M2 at 25.9, 112.0 um) appears in neither
grid's markers. LVS traced no short either. The ECO's report therefore
appears to keep markers of the stopped attempts, but this run does not
prove that every one of them is stale.

A scripted stage that routes the 98 nets of the report afresh on the
routed database was tried on ``release5_eco`` at three threads. Its first
detailed-route iteration stood at 399 violations after 30% of the die, and
it was stopped there without a result, so it is not part of the flow. The
retry itself needs a change. A stopped attempt should leave the database
as it found it, for example by rerouting the ECO's touched nets and the
pin's net from the same starting state each time.

Fill
----

``make fill-report`` on each stage's database gives the fill of the bank
channels and the array band quarters, against the plan's 60%.

==============================  ================  ================
Stage                           ``release3``      ``release5``
==============================  ================  ================
Channels after placement        50.0 to 50.8      49.8 to 51.8
Band quarter 1 after placement  54.4              53.4
Other quarters after placement  53.1 to 54.1      52.3 to 55.4
Hold buffers after the tree     3,912             3,537
Channels after the tree         56.4 to 56.9      55.4 to 58.2
Band quarter 1 after the tree   59.7              58.6
Other quarters after the tree   54.7 to 56.9      53.7 to 57.8
Channels, final                 56.6 to 57.3      55.7 to 58.9
Band quarter 1, final           60.2              59.1
Other quarters, final           55.0 to 57.6      54.0 to 58.3
==============================  ================  ================

The blockage took 1.0 point off band quarter 1 at placement. Its cells
moved to band quarter 2, which rose by 1.3 points, and to channels 1 and 2,
which rose by 1.0 and 1.4 points. The tree stage added 375 fewer hold
buffers than in ``release3``, and band quarter 1 held 986 of them after the
tree, against 1,143. Every channel and band quarter of ``release5_eco`` is
within the 60% goal, the fullest being channel 1 at 58.9% and band quarter
1 at 59.1%. The fill goal is met at the fifth approach.

Sign-off
--------

The sign-off ran every check on ``release5_eco`` and wrote its figures to
``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 291 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', ...
    PASS  slack        36 of 36 items passed, 310 s
    PASS  routing      6 of 6 items passed, 942 s
    PASS  rtl          7 of 7 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1156 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ======================================================
Check                           Result
==============================  ======================================================
design, bench, goals            pass: Gram 4,096 cycles, bank read 6, accumulate 4,
                                die 28,983.6 um2
coverage                        pass: lines and branches 100%
mutants                         pass: 29 of 30 caught, control 20 of 20
size, structure, crossings      pass: 68,207 cells
equiv, rtl, gatesim             pass, 539 of 29,871 compare points on random cycles
placement, macros, grid         pass: 54.2% of the core after routing
routing                         pass: 471,585 um of signal wire, no violation over
                                the whole die
power, ir                       pass: 101.7 mW, VDD 1.28% (8.97 mV), VSS 1.31% (9.15 mV)
drc, lvs                        pass: 0 markers outside the 19 rules that stock
                                blocks break, on 59 of 294 windows
clocks                          pass: clock-pin slew 23.4 ps at TT, skew 54.2 ps,
                                port skew 23.3 ps at SS in func, mean arrival 239.5 ps at SS
                                and 163.9 ps at FF
slack                           pass: see the table below
==============================  ======================================================

=======  ================  ================  ================
Mode     Corner            Setup slack       Hold slack
=======  ================  ================  ================
func     SS                +1.0 ps           +16.8 ps
func     TT                +227.1 ps         +15.4 ps
func     FF                +312.4 ps         +8.7 ps
shift    SS                +5.43 ns          +16.8 ps
shift    TT                +5.57 ns          +15.4 ps
shift    FF                +5.62 ns          +8.7 ps
=======  ================  ================  ================

The worst setup path runs inside bank 0, from
``u_banks[0].u_bank.lookup_match_written`` to ``sum_data[29]``, in channel
0. Four endpoints hold less than 10 ps at SS. The worst hold path at FF
runs from ``u_banks[6].u_bank.sum_data[61]`` in the band into bank 6's
SRAM. ``runs/release5_eco.png`` shows both on the final block, with hold
buffers in magenta and clock tree cells in navy.

Against ``release3_eco``, hold slack at FF rose from +2.9 to +8.7 ps and
the sign-off's skew fell from 65.4 to 54.2 ps, but setup slack at SS fell
from +3.3 to +1.0 ps. The margins that the closure asked to keep
(+15.7 ps setup at SS, +9.9 ps hold at FF, 308.4 ps insertion) are not
kept.

Own checks
----------

=================================  ===========================================================
Check                              Result on ``release5_eco``
=================================  ===========================================================
Floorplan and scan targets         pass: utilization 48.24%, channels 55.7% to 58.9%, band
                                   quarters 54.0% to 59.1%, every other item passes
Clock insertion delay and skew     pass: 298.9 ps and 58.3 ps at the slow corner, mean
                                   260.2 ps; 210.5 ps and 55.5 ps at the fast corner, mean
                                   177.3 ps
SLVT share                         pass: 19.3%
Scan flush                         pass: 3,155 shift cycles over all 16 chains of 566 and
                                   567 flops
Four-state reset                   pass on the RTL and the synthesized netlist
Hand-off views                     pass: nine views written and checked, loaded beside a
                                   wrapper netlist
=================================  ===========================================================

``make signoff`` exited 0 after 14,907 s, with every step passing::

    signoff-all: summary for release5_eco
      pass  sign-off command
      pass  floorplan and scan targets
      pass  clock insertion delay and skew
      pass  SLVT share
      pass  scan flush
      pass  four-state reset
      pass  hand-off views

Hand-off views
--------------

``make views`` wrote the views into ``build/views/`` of the clone, checked
them and loaded them as an integrator would::

    views: mxu.gds 98636198 bytes
    views: mxu.lef 131162 bytes
    views: mxu.v 13559502 bytes
    views: mxu.spef 116638609 bytes
    views: mxu_slow.lib 585047 bytes
    views: mxu_fast.lib 583744 bytes
    views: mxu_func.sdc 304783 bytes
    views: mxu_shift.sdc 377230 bytes
    views: mxu_scan_chains.txt 439825 bytes
    VIEWS PASS
    views-load: LEF macro mxu, class BLOCK, 208.440 by 139.050 um, 816 pins (814 signal, 2 supply: VSS, VDD)
    views-load: slow corner: library mxu_slow, cell mxu, area 14722.3 um2, 816 pins
    views-load: fast corner: library mxu_fast, cell mxu, area 14722.3 um2, 816 pins
    views-load: linked mxu_wrapper, u_mxu of mxu, 816 of 816 pins connected
    views-load: slow corner: clk to res_valid 246.6 ps, slack 770.6 ps
    views-load: fast corner: clk to res_valid 150.0 ps, slack 867.2 ps
    VIEWS LOAD PASS

The LEF, both models and the wrapper linked without a missing pin, and each
model's clock-to-output is its own corner's (150.0 ps at FF against
246.6 ps at SS).

Release bars
------------

``signoff run signoff/mxu.toml -D variant=release5_eco --release -j 8`` ran
on the same build once the sign-off had written ``runs/signoff.csv``,
beside the project's own checks, and took 1,563 s::

    PASS  mutants      2 of 2 items passed, 1538 s
            note: survivor 19 (all): rtl/mxu_rotation.sv:93: bit 1 of a constant inverted in 'pair_b[PAIR_DELAY]', ...
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass, ``record`` finds the figures of ``runs/signoff.csv``
again, and ``signoff/pending`` is empty once the fill row is removed.
Commit ``4e11c64`` is therefore release 1.0. The margins that the closure
asked for and the ECO's router report (section ECO round) stay open.
