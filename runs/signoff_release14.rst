Runs of release 1.4
===================

Runs ``b19`` and ``b19f`` are release 1.4's record. Each was one ``make
signoff`` (``GRADE=1106`` for ``b19f``) on a fresh clone of commit
``a097ec5`` with an empty ``build/``, at the pinned 7 threads, side by
side. ``b19`` signed off the 983.04 MHz grade. ``b19f`` was stopped in its
ECO and has no sign-off, so the 1,105.92 MHz grade's hand-off database is
still ``b18f_eco``. Section Runs b19 and b19f gives both. The sections
after it record the runs that led to the release's flow, ``b16`` to
``b18f``. The release commit does not rebuild their ECO databases.

.. image:: release14_b19_eco.png
   :width: 600
   :alt: Routed block of run b19_eco

The picture shows the routed 983.04 MHz block of ``b19_eco`` with the
colours of the README's picture, the 22 spare groups in yellow. It was
drawn with ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.
``release14_b18f_eco.png`` shows the 1,105.92 MHz block of ``b18f_eco``,
which section Runs b18 and b18f gives.

Reasons for the changes
-----------------------

The result path's gate opened on the registered reset alone. From a random
power-up state the RTL before the mend showed the output register's
contents on ``res_data`` in the first cycle after a cycle with ``rst_n``
low. ``scripts/reset_outputs.sh`` with 300 seeds found it in 6 of 600
runs at four columns, the first one::

   reset outputs: result_gate_without_rst_n: first failing run, seed 51, rst_n low for 1 cycles: ERROR cycle 1: res_data lane 0 is 7bd687b1b56c899d while res_valid is low

With ``rst_n`` from the pin in the gate's enable, every run at four and
three columns passes. OpenSTA derates a cell's delays and its checks
apart, and the constraints derated only the SRAM's delays. One flop driving
``wen_in`` at SS shows the check derate::

   -55.00  945.00   library setup time
    55.00   55.00   library hold time

Runs b19 and b19f
-----------------

Each run started from a fresh clone of ``a097ec5`` with an empty ``build/``
and ran ``make signoff`` at the pinned 7 threads, ``b19`` as ``make signoff
FLOW_VARIANT=b19`` and ``b19f`` as ``make signoff GRADE=1106
FLOW_VARIANT=b19f``, side by side. A dry run of ``.ci/run`` on a clean clone
of the same commit ran niced beside them for its first 27 minutes.

Between ``217537d`` and ``a097ec5`` the files that build the stages up to
the final report changed in comments alone. Each stage's database of
``b19`` and ``b19f`` has the SHA-1 of ``b16``'s and ``b16f``'s, from
``1_synth.odb`` through ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb`` and ``5_2_route.odb`` to ``6_final.odb``. Only ``b19f``'s
``5_1_grt.odb`` differs, while its log gives the same figures as
``b16f``'s line for line, and the routed database after it is equal again.
The stage figures of section Flow therefore hold for both runs, and their
ECO started from the databases that ``b18`` and ``b18f`` started from.

======================================  ==================
ECO figure of ``b19_eco``               983.04 MHz
======================================  ==================
Router's violations, clock step         258, then 0
Round 1, input: setup SS, hold FF       +19.0, -5.9 ps
Round 1, repair                         79 hold buffers,
                                        5 slew buffers,
                                        ``net11269`` split
                                        behind 4 buffers
Round 1, estimated: setup SS, hold FF   +26.2, +11.0 ps
Round 1, rerouted: setup SS, hold FF    +17.9, +10.2 ps
Rounds 2 and 3                          input met the goals,
                                        passed on unchanged
Clock report after round 1, SS          317.7, 68.5 ps
Clock report after round 1, FF          220.1, 50.4 ps
Nets without wires at ``eco-final``     0
Router's recount                        0 violations
Whole run, exit status                  17,700 s, 0
======================================  ==================

The clock step starts the incremental global route before its first
change, and each of the 48 touched nets got a guide and wires in round 1,
bank 1's SRAM clock net among them. The ECO's goals are +16 ps of setup at
SS and +10 ps of hold at FF. Round 1 met both after rerouting, so rounds 2
and 3 passed its database on unchanged. Rerouting took 8.3 ps of setup
slack at SS that the round's placement estimate did not show.

==================================  ==================
Figure                              ``b19_eco``
==================================  ==================
Verdict                             PASS, 27 checks
Setup slack, func, SS, TT, FF       +17.9, +185.2,
                                    +259.6 ps
Hold slack, func, SS, TT, FF        +14.1, +15.7,
                                    +10.2 ps
Worst slew at FF                    0.2702 ns
Power at the workload, TT           96.44 mW
Worst clock slew at registers, TT   26.9 ps
Static IR drop, VDD and VSS         1.28%, 1.31%
Synthesized cells                   69,837
Mutants, all and control            29/30, 20/20
Lines and branches                  100%, 100%
==================================  ==================

=======================================  ==================
Own check                                ``b19_eco``
=======================================  ==================
Floorplan and scan targets               pass
Fill of the channels                     55.1% to 58.6%
Fill of the band quarters                54.2% to 58.5%
Insertion delay, skew at SS              317.7, 68.5 ps
Insertion delay, skew at FF              220.1, 50.4 ps
SLVT share                               17.2%
Scan flush, four-state reset, views      pass
=======================================  ==================

At SS the flops arrive from 249.1 to 317.7 ps and the SRAMs from 261.3 to
290.7 ps. The scan flush passed after 3,225 shift cycles. The views' arcs
stand in the *MXU integration notes*, section Hand-off views.

Once the ECO had written the final database, this command ran the release
bars in the clone of ``b19``, niced, beside the router's recount and the
sign-off of ``make signoff``::

    signoff run signoff/mxu.toml -D variant=b19_eco --release -j 6 --out build/signoff/release_b19

It gave ``SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` in 2,298 s.

Run ``b19f`` reached its ECO about 20 minutes after ``b19``. Round 1's clock
step gave each SRAM its clock buffer and left the router 239 violations,
then none. On that input, with 55 slew misses, the ECO's report gave
+1.5 ps of setup at SS and -2.4 ps of hold at FF. The repair added one
slew buffer and 17 hold buffers and resized 91 cells, for an estimated
+25.0 ps of setup at SS and +11.0 ps of hold at FF. Its detailed route
then stopped twice on DRT-1231, a pin without an access point, first on
the ``D`` pin of ``u_array.column_slice[2].staging.v_chain[127]`` and then
on the ``SI`` pin of ``u_array.column_slice[3].cmac.product_i[29]``, each
on a net that the round had not touched. Each time the ECO routed that net
and the touched nets afresh, as it does for that error. The run was
stopped for lack of time during the third detailed route of round 1, so it
has no rerouted figure, no final database, no sign-off and no own checks.
``signoff/pending`` lists the grade's missing run under
``make_signoff_1106``.

Runs b16 and b16f
-----------------

Runs ``b16`` and ``b16f`` built both speed grades with the result path's
gate mended and the SRAM's setup and hold times derated. Each was one
``make signoff-base`` (``GRADE=1106`` for ``b16f``) on a fresh clone of
commit ``217537d`` with an empty ``build/``, at the pinned 7 threads, side
by side. Before their sign-off stage both clones were moved to commit
``b241f44``, which changes the gating bench, the four-state bench, the new
reset check, the Makefile's CI steps and documents, and no file that builds
the block. The gating bench of ``217537d`` fails the mended RTL, so its
sign-off could not have run the mutants and coverage checks.

.. image:: release14_eco.png
   :width: 600
   :alt: Routed block of run b16_eco

The picture shows the routed 983.04 MHz block of ``b16_eco`` in the same
colours.

Flow
----

=========================================  ==================  ==================
Stage figure                               983.04 MHz          1,105.92 MHz
=========================================  ==================  ==================
Clock tree: setup at SS after repair       0.0 ps              -7.7 ps
Clock tree: hold at FF after repair        +9.3 ps             +9.4 ps
Global route: setup at SS                  -1.0 ps             -31.3 ps
Global route: hold at FF                   +10.0 ps            +9.8 ps
ECO round 1, input: setup SS, hold FF      +19.0, -0.6 ps      +1.6, -5.4 ps
ECO round 1, rerouted: setup SS, hold FF   +25.9, +8.6 ps      +14.7, +5.6 ps
ECO round 3, rerouted: setup SS, hold FF   +25.9, +9.4 ps      round 1 kept
ECO slew misses after the last round       25, worst -14.1 ps  0
Whole run, exit status                     18,722 s, 2         17,513 s, 2
=========================================  ==================  ==================

Rounds 2 and 3 of ``b16f`` stopped on RSZ-0074 (review row C10) on
``net16919`` and again in their retry without rebuffering, so the ECO kept
round 1's database. The router's recount found no violation in either
grade. Both runs exit with status 2 because an own check or the sign-off
failed, as below.

Sign-off
--------

==================================  ==================  ==================
Figure                              ``b16_eco``         ``b16f_eco``
==================================  ==================  ==================
Verdict                             FAIL (electrical)   PASS
Setup slack, func, SS, TT, FF       +25.9, +184.6,      +14.7, +151.2,
                                    +260.0 ps           +208.4 ps
Hold slack, func, SS, TT, FF        +14.7, +15.5,       +16.1, +11.6,
                                    +9.5 ps             +5.6 ps
Power at the workload, TT           96.46 mW            102.42 mW
Worst clock slew at registers, TT   26.0 ps             35.5 ps
Static IR drop                      1.31%               1.39%
Synthesized cells                   69,837              69,837
Mutants, all and control            29/30, 20/20        29/30, 20/20
Lines and branches                  100%, 100%          100%, 100%
==================================  ==================  ==================

The 983.04 MHz sign-off fails ``electrical`` alone::

   fail slew/func/FF: 25 pins over; worst u_banks[12].u_bank.lookup_word[6]$_DFF_P_/SE 0.3341 ns (at most 0.32)

The 25 pins are the scan-enable pins of bank 12's ``lookup_word`` and
``sum_word`` flops, on the net of the ``BUFx24`` ``place11276``. Its input
comes from the ``BUFx2`` ``place11281``, which also drives five more
buffers spread over 30 um of the channel. The ECO's slew repair left the
same 25 pins in each of its three rounds. Section Run b17 gives the cause,
which is not that driver.

Own checks
----------

=======================================  ==================  ==================
Check                                    ``b16_eco``         ``b16f_eco``
=======================================  ==================  ==================
Floorplan and scan targets               pass                pass
Fill of the channels                     55.3% to 58.5%      56.1% to 59.5%
Fill of the band quarters                54.2% to 58.5%      55.4% to 60.0%
Insertion delay, skew at SS              340.5, 91.7 ps      340.9, 90.9 ps
                                         (MISS)              (MISS)
Insertion delay, skew at FF              248.2, 78.6 ps      250.3, 85.0 ps
                                                             (MISS)
SLVT share                               17.2%               19.4%
Scan flush, four-state reset, views      pass                pass
=======================================  ==================  ==================

The clock report's skew misses its 80 ps limit in both grades, with the
flops arriving from 248.8 to 340.5 ps at SS at 983.04 MHz and from 250.0
to 340.9 ps at 1,105.92 MHz. Run ``b15`` of commit ``d7c876f`` had
68.5 ps at 983.04 MHz. Section Clock skew gives the cause.
``signoff/pending`` listed both misses until runs ``b18`` and ``b18f``. The release bars (``--release``)
were not run on these builds.

Run b17: the scan-enable net of bank 12
---------------------------------------

The slew miss of ``b16_eco`` had a different cause than the one first
read. The ``BUFx24`` ``place11276`` drove 92 scan-enable pins of bank 12
over a route of M2 and M3 that spans about 17 um of the channel. Its input
slew was 40.5 ps, so its ``BUFx2`` driver was not the cause. The delay
calculation at FF reduces the net to a pi model with 16.0 fF at the
driver, 106.7 fF behind 1.06 kOhm, and 23.4 fF of effective load::

   Pi model C2=16.0167 Rpi=1.0591 C1=106.7144, Ceff=23.4307

The driver's own output slew was 17.6 ps, and the far pins saw 334 ps.
``repair_design`` reads that slew from the extraction, but it sizes and
buffers on placement estimates, which put the net within the limit, and
its driver was already the largest buffer. So each round left the same 25
pins. From commit ``e387f79`` on, each ECO round cuts the loads of a net
that still misses slew after ``repair_design`` by rows into groups of at
most 24 and puts each group behind a ``BUFx6f`` of its own at its centre
(``flow/eco.tcl``). On ``b16_eco``'s database a scratch session of that
step left no pin over the limit on placement estimates.

Run ``b17`` ran the ECO of ``b16``'s routed database again at commit
``e387f79``, in ``b16``'s clone and build, as ``make eco ECO_FROM=b16
ECO_VARIANT=b17_eco``, then ``make route-check`` and
``scripts/signoff_all.sh b17_eco 7 983``, at 7 threads. Every stage before
the ECO is ``b16``'s, and no file that builds them changed between
``217537d`` and ``e387f79``.

======================================  ==================
ECO figure of ``b17_eco``               983.04 MHz
======================================  ==================
Round 1, input: setup SS, hold FF       +19.0, -0.6 ps
Round 1, after slew repair              25 slew misses
Round 1, after the split                0 slew misses
Round 1, rerouted: setup SS, hold FF    +25.9, +8.6 ps
Round 2, rerouted: setup SS, hold FF    +25.9, +9.5 ps
Round 3                                 round 2 kept
Slew misses after the last round        0
Router's recount                        0 violations
Time to the own checks, exit status     11,255 s, 1
======================================  ==================

Round 1 put the 92 loads of ``net11269`` behind four buffers
``eco1_split_0`` to ``eco1_split_3`` of 23 loads each. Round 3 changed no
cell, and its rerouted hold at FF, +9.4 ps, fell 0.1 ps short of round 2's,
so the ECO kept round 2.

The first sign-off in that run failed ``electrical`` on the pending row
``mxu:electrical`` alone, with no pin over the limit::

   fail pending/*: nothing fails under the pending row mxu:electrical: remove the row

Commit ``6e8ff82`` removed the row, and ``signoff run signoff/mxu.toml -D
variant=b17_eco -j 7 --record`` in the same clone, moved to that commit,
passed in 1,764 s. The own checks of ``scripts/signoff_all.sh`` had run on
the same database.

==================================  ==================
Figure                              ``b17_eco``
==================================  ==================
Verdict                             PASS, 27 checks
Setup slack, func, SS, TT, FF       +25.9, +184.6,
                                    +260.0 ps
Hold slack, func, SS, TT, FF        +14.7, +15.5,
                                    +9.5 ps
Worst slew at FF                    0.2588 ns, ``SE`` of
                                    bank 13's
                                    ``written_data[3]``
Power at the workload, TT           96.46 mW
Worst clock slew at registers, TT   26.0 ps
Static IR drop, VDD and VSS         1.28%, 1.31%
Synthesized cells                   69,837
Mutants, all and control            29/30, 20/20
Lines and branches                  100%, 100%
==================================  ==================

=======================================  ==================
Own check                                ``b17_eco``
=======================================  ==================
Floorplan and scan targets               pass
Fill of the channels                     55.3% to 58.5%
Fill of the band quarters                54.2% to 58.5%
Insertion delay, skew at SS              340.5, 91.7 ps
                                         (MISS)
Insertion delay, skew at FF              248.2, 78.6 ps
SLVT share                               17.2%
Scan flush, four-state reset, views      pass
=======================================  ==================

The split left the clock tree as it was, so the clock report gives
``b16_eco``'s figures. ``runs/release14_b17_eco.png`` shows ``b17_eco``
with the colours of the picture above. Loaded beside a wrapper netlist, its
views give ``op_valid`` a setup time of 152.1 ps at SS and 45.9 ps at FF,
and ``clk`` to ``res_valid`` 243.4 ps and 144.0 ps.

Clock skew
----------

The clock report's skew comes from one bank's tree in each grade. On
``b16_eco`` the flops arrive from 248.8 ps (two spare flops of the band)
to 340.5 ps at SS. Grouped by the net that clocks them, the latest group
is bank 15's gated tree, whose 199 flops arrive from 285.1 to 340.5 ps.
The next latest group ends at 323.1 ps (bank 14). On ``b16f_eco`` bank
12's tree plays that part, from 261.7 to 340.9 ps, and the next group ends
at 318.5 ps.

Below each bank's clock gate, one ``BUFx16f`` drives the 16 ``BUFx8``
leaf buffers of the bank and, since the tree stage hangs them there, the
SRAM's two clock pins of 25 fF each. Those pins lie at the macro's west
edge, 16 um east and 6 um south of bank 15's root buffer and beside its
farthest leaves. The global router guided that net on M1 to M3 as it
does leaf nets (``route.guide`` of ``b16``), and it was routed with
21.2 um of M2, 31.3 um of M3 and 4.9 um of M4. At SS the root buffer's
output switches at 246.1 ps, and the four farthest leaf buffers see
their input at 291.8 ps with 146.8 ps of slew, against 249.4 ps and
58.5 ps at the nearest. Every bank's root net shows the same, with 71 to
153 ps of slew at its farthest leaf on ``b16_eco``. The tree stage
estimates these wires on M5 and saw 71.1 ps of skew. The global route
stage's estimate already gave 106.2 ps.

Two changes were tried on ``b16_eco``'s database, each routed in full and
extracted, and neither is part of the flow. The first is the step that
commit ``99874c2`` added to the ECO's first round, run alone in a scratch
session at 7 threads. The second is ``make clock-trial``
(``scripts/sram_clock_trial.tcl``) of commit ``f2aff01`` at 12 threads,
which the ECO's step of section Runs b18 and b18f replaced.

======================================================  =============  =============  ===========  ===========
Change                                                  Skew, SS       Skew, FF       Setup, SS    Hold, FF
======================================================  =============  =============  ===========  ===========
None (``b16_eco``)                                      91.7 ps        78.6 ps        +25.9 ps     +9.5 ps
The 19 clock nets with over 60 ps of load slew routed   98.8 ps        85.6 ps        not read     not read
again, signal layers raised to M4
Each SRAM's clock pins behind a ``BUFx12f`` of their    72.2 ps        53.5 ps        +25.9 ps     -7.0 ps
own, fed from the net of the bank's gate
======================================================  =============  =============  ===========  ===========

Routed on M4 to M7, bank 15's far leaves saw 164 ps of slew, worse than
before, so the first change went out of the flow again (commit
``e387f79``). The second takes the 50 fF off each root net. The latest
flop then arrives at 321.3 ps and the SRAMs from 261.8 to 291.1 ps at SS.
Its hold misses, at most -7.0 ps at FF and -1.2 ps at SS, are scan hops
into bank 1's ``crossbar_i`` flops. No repair ran after the change, so
these are what a repair round would start from. Slack in this table is
from the flow's constraints with the scan inputs' setup left to the shift
mode, as in the ECO.

Runs b18 and b18f: a clock buffer for each SRAM
-----------------------------------------------

From commit ``a495b12`` on, the ECO's first round begins with the second
change above (``flow/eco.tcl``). Each SRAM's two clock pins leave the net
below the bank's root buffer for a ``BUFx12f`` of their own, fed from the
net above that buffer and placed 3 um west of the pins. Only the new
buffers are legalized, the 48 touched nets are routed again and the result
is extracted before the round's repair, which then meets hold on the moved
clock. The step stays in the ECO rather than the tree stage because the
tree stage's placement estimate does not show the miss.

Run ``b18`` ran the ECO of ``b16``'s routed database at ``a495b12``, in
``b16``'s clone and build, as ``make eco ECO_FROM=b16 ECO_VARIANT=b18_eco``,
then ``make route-check`` and ``scripts/signoff_all.sh b18_eco 7 983``, at
7 threads. Run ``b18f`` did the same for ``b16f`` with ``GRADE=1106``,
side by side. Every stage before the ECO is ``b16``'s or ``b16f``'s, and no
file that builds them changed between ``217537d`` and ``a495b12``.

=========================================  ==================  ==================
ECO figure                                 ``b18_eco``         ``b18f_eco``
=========================================  ==================  ==================
Router's violations after the clock step   248, then 0         221, then 0
Round 1, input: setup SS, hold FF          +19.0, -7.0 ps      +1.5, -3.2 ps
Round 1, repair                            89 hold buffers,    17 hold buffers,
                                           ``net11269`` split  18 buffers, 91 cells
                                           behind 4 buffers    resized
Round 1, rerouted: setup SS, hold FF       +18.9, +9.0 ps      +9.8, +10.9 ps
Round 2, rerouted: setup SS, hold FF       +27.2, +9.0 ps      +7.7, +11.0 ps
Rounds 2 and 3                             round 1 kept        round 1 kept
Clock report after round 1, SS             321.2, 72.1 ps      312.4, 62.1 ps
Clock report after round 1, FF             223.0, 53.3 ps      211.7, 46.4 ps
Slew misses after the last round           0                   0
=========================================  ==================  ==================

The router's violations are those after its first iteration on the
touched nets, and each run ended with none. Round 2 of ``b18`` fell as far
short of the ECO's hold goal of +10 ps at FF as round 1, so the ECO kept
round 1. Round 2 of ``b18f`` lost 2.1 ps of setup in rerouting and was not
kept either. Round 3 of each run repeated round 2's changes exactly and
kept round 1 again. From commit ``acfe2c7`` on, a round whose input the
round before kept passes it on unchanged. The faster grade's rounds 2 and 3
did not stop on RSZ-0074 this time.

The first sign-off of each run failed ``routing``, ``lvs`` and
``parasitics`` on one net, the same in both grades::

   fail opens | 1 of 77717 signal nets open: eco_sram_clock_7_net (u_banks[1].u_bank.u_sram.macro/wclk on M4 at 31.970 33.852 um does not reach eco_sram_clock_7/Y)

The net had no wire in any database from the clock step on. The step made
its buffers and nets before it started the incremental global route, which
guides only the nets that change after it starts. Every other new buffer
moved when it was legalized, which took its nets up again, but bank 1's
stood on a legal site. The router's recount found nothing, since an
unrouted net breaks no rule. Commit ``a751861`` starts the incremental
route before the first change and adds ``make eco-final``, which routes
every signal net that the last round left without wires
(``flow/eco_open.tcl``) before the final report and GDS. On both
databases it found that one net alone, but the incremental global route
gave it no guide, neither after its pins were connected again nor after
its buffer moved, and the stage stopped on the net still open. The buffer
and the pins lie 3 um apart. From commit ``332e160`` on, the stage guides
such a net itself on M2 to M4 over the global cells of its pins. Each run
then ran ``make eco-final`` at ``332e160`` in its clone. With the clone
moved to commit ``9654bff``, which empties ``signoff/pending`` and changes
a comment, it ran ``make route-check`` beside ``scripts/signoff_all.sh``,
at 7 threads each.

The first ``make route-check`` of ``b18f`` was killed by the kernel for
lack of memory (make's error 137), with the two sign-offs and the other
recount on the machine. It was run again alone after the sign-off
command and found no violation.

==================================  ==================  ==================
Figure                              ``b18_eco``         ``b18f_eco``
==================================  ==================  ==================
Verdict                             PASS, 27 checks     PASS, 27 checks
Setup slack, func, SS, TT, FF       +18.9, +183.9,      +9.8, +150.8,
                                    +259.3 ps           +209.0 ps
Hold slack, func, SS, TT, FF        +14.6, +15.7,       +16.2, +11.7,
                                    +9.0 ps             +10.9 ps
Worst slew at FF                    0.2704 ns           0.303 ns, ``SE``
                                                        of ``pair_b[1][0]``
Power at the workload, TT           96.44 mW            102.37 mW
Worst clock slew at registers, TT   27.1 ps             31.0 ps
Static IR drop, VDD and VSS         1.28%, 1.31%        1.37%, 1.39%
Synthesized cells                   69,837              69,837
Mutants, all and control            29/30, 20/20        29/30, 20/20
Lines and branches                  100%, 100%          100%, 100%
==================================  ==================  ==================

=======================================  ==================  ==================
Own check                                ``b18_eco``         ``b18f_eco``
=======================================  ==================  ==================
Floorplan and scan targets               pass                pass
Fill of the channels                     55.1% to 58.6%      56.0% to 59.4%
Fill of the band quarters                54.2% to 58.5%      55.4% to 60.0%
Insertion delay, skew at SS              321.2, 72.1 ps      312.4, 62.1 ps
Insertion delay, skew at FF              223.0, 53.3 ps      211.7, 46.4 ps
SLVT share                               17.2%               19.4%
Scan flush, four-state reset, views      pass                pass
=======================================  ==================  ==================

At SS the SRAMs now arrive from 261.3 to 294.4 ps in ``b18_eco`` and from
263.0 to 304.9 ps in ``b18f_eco``, and the latest flop at 321.2 and
312.4 ps. The scan flush passed after 3,225 shift cycles in both.
``runs/release14_b18_eco.png`` and ``runs/release14_b18f_eco.png`` show the
two blocks with the colours of the picture above. The views' arcs stand in
the *MXU integration notes*, section Hand-off views.

Release bars
------------

On the same builds, these two commands ran the release bars of each
grade, each in the clone of its run, beside the last own checks::

    signoff run signoff/mxu.toml -D variant=b18_eco --release -j 6 --out build/signoff/release_b18
    signoff run signoff/mxu_1106.toml -D variant=b18f_eco --release -j 6 --out build/signoff/release_b18f

==============  ======================================================================  ======
Grade           Verdict                                                                 Time
==============  ======================================================================  ======
983.04 MHz      SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna,     1,930 s
                rebuilt, levels, faults
1,105.92 MHz    SIGNOFF PASS mxu_1106: 28 passed; not applicable: lock, frozen,         2,069 s
                antenna, rebuilt, levels, faults
==============  ======================================================================  ======
