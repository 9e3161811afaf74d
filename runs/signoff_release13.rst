Base and metal change of release 1.3
====================================

Runs ``b14`` and ``b14f`` built the base of release 1.3, each by
``make signoff-base`` (``GRADE=1106`` for ``b14f``) on a fresh clone of
commit ``6c83118`` with an empty ``build/``, at the pinned 7 threads, side
by side. Run ``b14-metal`` then made the ``FAULT`` change in metal on
``b14``'s signed-off database with ``make eco-metal`` of commit
``33d5f2e``, which differs from ``6c83118`` in the ECO, its records and
documents, and signed it off with ``signoff/mxu_eco.toml``.

Base at 983.04 MHz
------------------

The flow ran through without a stop. The router's recount of the timing
ECO's database found nothing::

   [INFO DRT-0199]   Number of violations = 0.
   route-check: no violation in build/flow/results/asap7/mxu/base_eco/6_final.odb

The sign-off gave SIGNOFF FAIL with 26 checks passed and one failed::

   FAIL  clocks       8 of 10 items passed, 747 s
   slew/func/TT 68.768 ps (at most 60), spare_channel_2_0_sdfh_1/CLK; 4 of 9292 pins over

Four spare flops of the channel group ``channel_2_0`` see 68.8 ps of clock
slew at the typical corner. The spare taps group the 52 spare flops by
place into four taps, so a tap serves groups in two channels and the band,
and the tree below it reaches those four flops through long leaf wires.
The timing ECO reported 71.7 ps at the slow corner on that pin in both
rounds, and it does not repair clock nets. Every own check passed. Hold at
the fast corner, +6.8 ps, is under the +8 ps floor of the base, although
the sign-off's own hold check passes.

Base at 1,105.92 MHz
--------------------

Run ``b14f`` stopped in the second round of its timing ECO, with the
RSZ-0074 of review row C10 on a net that the first round had rerouted::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_098709_/Y' and net '_045603_' at grid (8835, 96045): found route to 1 pins, expected 4

Its global route had -43.5 ps of setup at the slow corner, on the rotation
unit's scaling multiply from ``u_rotation.rsqrt.reciprocal[3]``. The first
round's rerouted database stood at +11.4 ps of setup at the slow corner and
+10.1 ps of hold at the fast one, with the flow's own constraints, and the
worst clock-pin slew was 58.6 ps at the slow corner, at
``spare_channel_2_0_sdfh_1``. The second round repaired because +11.4 ps
is under the ECO's setup goal of +16 ps. Neither the sign-off nor the
metal change of this grade ran. The next run keeps the first round's
database when a later round stops on RSZ-0074.

Metal change at 983.04 MHz
--------------------------

``make eco-metal`` synthesized the patched RTL, found the 17 added
registers (``eco-compare: PASS``), mapped ``eco/fault_delta.sv`` onto the
spare types (93 cells: 17 flops, 25 ``NOR2xp33``, 21 ``INVx1``, 11
``AO21x1``, 11 ``OA21x2`` and 8 ``NAND2xp5``), put each on the nearest free
spare and moved ``ID[8]`` to a spare tie-high. It used spares of six
groups: 37 at the register block, 22 at the operation register, 15 each in
``band_0_0`` and ``band_1_0``, 3 in ``band_0_1`` and 2 in ``band_1_1``.
Only the changed nets were routed, with every other wire held::

   eco-route: 4:00 router left 0 violations
   eco_def: 77766 nets compared, 131 rerouted, 131 listed, 0 others changed, 0 vias added
   eco-route: 4:08 0 patch nets break an antenna rule
   route-check: no violation in build/eco/base_metal/routed.odb

The sign-off of ``signoff/mxu_eco.toml`` passed ``frozen`` (7 of 7 items),
``equiv`` against the patched RTL's synthesis, ``lvs``, the patched bench
and coverage. It failed ``electrical`` and ``slack``::

   fail slew/func/SS: 50 pins over; worst spare_operation_register_ao21_3/A2 1.202 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst spare_register_block_nor2_3/Y 26.87 fF (at most 23.04)
   fail setup/func/SS: -0.89657 ns (at least 0), rst_n to spare_register_block_sdfh_1/D; 20 of 19888 endpoints miss

It also failed ``routing`` and ``drc`` on corner spacing, 7 markers on M2
and 35 on M3 from the router rules, 5 and 13 from the deck in its sampled
windows, most of them between patch nets and held wires::

   fail rules/Corner_Spacing/M2: 7 in .../mxu_eco/routing/violations.txt: _007707_ and eco_fault_net_33 at 29.941 131.589 um, ...
   fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (43.41, 84.27) in mxu, ...

The held wires enter the scratch session as special wiring, against which
the router does not keep corner spacing, and the recount of the spliced
database did not report them either. The ``[frozen]`` figures are
``cells_added`` 1, ``cells_removed`` 1, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 131, which equals the patch's own
nets. Which cell the sign-off counts as added and removed was not looked
into.

Of the own checks on the changed database, the clock report, the SLVT
share, the scan flush, the four-state reset run and the views passed. The
floorplan check failed on its own spare count, which took a spare tie-high
cell with no input for free although it drove the revision net. The check
now counts such a cell in use, and run again on the same database it
passed with 94 spares in use.

The mapping took the patch's logic by area alone. Its shared terms, the
reset, capture and clear of the ten ``FAULT`` flops, came out on single
``NOR2xp33`` and ``NAND2xp5`` spares that drive ten or more inputs spread
over up to 40 um, so their slew reaches 1.2 ns and the reset path from
``rst_n`` misses setup by 897 ps. The plan's weakest spares cannot drive
such nets. This is the first of the attempts that the change allows. The
next one splits every patch net of more than four loads by spare
``BUFx2`` buffers placed by the same nearest-spare rule, and maps with a
fanout limit.

==================================  ==============  ==============
Figure                              Base ``b14``    Metal change
==================================  ==============  ==============
Setup slack, SS, TT, FF (ps)        +25.0, +180.7,  -896.6, -383.5,
                                    +245.6          -100.4
Hold slack, SS, TT, FF (ps)         +13.2, +15.6,   +13.5, +15.9,
                                    +6.8            +1.6
Power at the workload, TT           96.47 mW        96.48 mW
Clock slew at register pins, TT     68.8 ps         68.8 ps
Insertion, skew, SS (own report)    328.4, 74.1 ps  not run
Fill, channels and band quarters    55.3% to 58.6%  unchanged     
SLVT share                          17.9%           not run
Sign-off verdict                    FAIL (clocks)   FAIL (5 checks)
==================================  ==============  ==============

The patch's 131 nets occupied 31 windows of 10 um, and the sign-off's DRC
sample held 9 of them. The patch report and the picture of this attempt
were replaced by those of run ``b15-metal``.

Base at 983.04 MHz, run b15
---------------------------

Run ``b15`` built the 983.04 MHz base again with ``make signoff-base`` on a
fresh clone of commit ``d7c876f`` with an empty ``build/``, at the pinned 7
threads. That commit gives each spare group a ``BUFx4f`` clock tap under
four ``BUFx24`` regional taps with no tree below, and runs three timing ECO
rounds. The clock trunk reported the taps and the balancing padded the
four regional taps with 3 to 8 delay buffers each::

   Clock trunk: spare tap 0 at (18.8, 82.7) drives 6 spare group taps
   Clock balance: clk_spare_tap_011175 arrives 175.7 to 187.1 ps, 8 delay buffers
   Clock balance: latest arrival 360.8 ps, 51 branches padded with 171 buffers

The tree stage ended at -0.9 ps of setup at the slow corner and global
routing at -4.5 ps. The ECO's first round reached +11.9 ps, the second
+18.8 ps, and the third found the goals met and passed its input on::

   ECO, round 2, rerouted, slow corner: setup WNS 18.8 ps TNS 0.0 ps; hold WNS 16.4 ps TNS 0.0 ps;
   ECO, round 2, rerouted, fast corner: setup WNS 247.5 ps TNS 0.0 ps; hold WNS 11.0 ps TNS 0.0 ps;
   ECO: round 3, the input meets the goals and passes on unchanged
   route-check: no violation in build/flow/results/asap7/mxu/base_eco/6_final.odb

The sign-off of ``make signoff-base`` failed one item only, the pending row
of the spare clock slew, which nothing failed any more::

   FAIL  clocks       10 of 11 items passed, 848 s
           fail pending/slew/*: nothing fails under the pending row mxu:clocks:slew/*: remove the row

With the row removed, ``signoff run signoff/mxu.toml -D variant=base_eco
-j 7 --record`` ran again on the same database and gave SIGNOFF PASS with
27 checks, and wrote its figures to ``runs/signoff.csv``. Every own check
of ``scripts/signoff_all.sh`` passed::

   SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==================================  ======================
Figure                              Base ``b15``
==================================  ======================
Setup slack, SS, TT, FF (ps)        +18.8, +182.6, +245.9
Hold slack, SS, TT, FF (ps)         +16.4, +12.6, +11.0
Power at the workload, TT           96.40 mW
Worst clock slew at a register      36.95 ps
Insertion, skew, SS (own report)    325.2, 68.5 ps
Insertion, skew, FF (own report)    226.1, 54.7 ps
Fill, channels and band quarters    55.3% to 58.7%
SLVT share                          18.0%
Spare cells                         638 in 22 groups, 0 in use
==================================  ======================

Base at 1,105.92 MHz, run b15f
------------------------------

Run ``b15f`` built the 1,105.92 MHz base from the same commit ``d7c876f``
with ``make signoff-base GRADE=1106``, side by side with ``b15``. The tree
stage ended at -6.3 ps of setup at the slow corner and global routing at
-17.1 ps. The ECO's first round reached +3.3 ps of setup and +2.8 ps of
hold at the fast corner, and its second round stopped with RSZ-0074, as in
``b14f``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_085380_/Y' and net '_032931_' at grid (42465, 110295): found route to 1 pins, expected 6

The run was stopped in its third round, which would have met the same
stop. Commit ``f32647e`` runs such a round again without rebuffering or
cloning, and the ECO stage of ``b15f`` was run again from its first round
in the same clone at that commit, followed by the rest of
``make signoff-base``. Beyond ``d7c876f`` that commit changes the ECO,
the metal change's scripts, CI and documents, so every stage before the
ECO stands as built::

   ECO: round 2 stopped in repair (RSZ-0074), to be run again
   ECO: round 2 again, without rebuffering or cloning
   ECO, round 2, rerouted, slow corner: setup WNS 23.0 ps TNS 0.0 ps; hold WNS 11.2 ps TNS 0.0 ps;
   ECO, round 2, rerouted, fast corner: setup WNS 211.6 ps TNS 0.0 ps; hold WNS 2.8 ps TNS 0.0 ps;
   ECO, round 3, rerouted, slow corner: setup WNS 25.0 ps TNS 0.0 ps; hold WNS 11.2 ps TNS 0.0 ps;
   ECO, round 3, rerouted, fast corner: setup WNS 211.6 ps TNS 0.0 ps; hold WNS 2.8 ps TNS 0.0 ps;
   route-check: no violation in build/flow/results/asap7/mxu/base_1106_eco/6_final.odb

The retry without rebuffering also inserts no hold buffer, so the second
round left hold at the fast corner where the first had. The third round
repaired it to +7.7 ps by its estimate, and after rerouting the flow read
+2.8 ps again.

The sign-off of ``signoff/mxu_1106.toml`` with ``--record`` gave SIGNOFF
PASS with 27 checks::

   SIGNOFF PASS mxu_1106: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Of the own checks, the floorplan check failed on the fill of band quarter
2, 60.0% against a limit of 60%, and every other one passed. The base
meets the release's setup floor and power goal, and misses two of its
floors: hold at the fast corner, +2.8 ps against +8 ps, and the fill of
band quarter 2::

   check: band quarter 2 ... FAIL (104.2 to 155.2 um from the west, 60.0% used, limit 60%)

==================================  ======================
Figure                              Base ``b15f``
==================================  ======================
Setup slack, SS, TT, FF (ps)        +25.0, +148.0, +211.9
Hold slack, SS, TT, FF (ps)         +10.4, +11.7, +2.8
Power at the workload, TT           102.71 mW
Worst clock slew at a register      38.99 ps
Insertion, skew, SS (own report)    328.8, 65.7 ps
Insertion, skew, FF (own report)    221.7, 49.1 ps
Fill, channels and band quarters    56.3% to 60.0%
SLVT share                          19.5%
==================================  ======================

No metal change of this grade has been signed off. A first attempt was
started on this database with commit ``a02a4e6`` and stopped in its route
stage, so that its machine time went to the third attempt at 983.04 MHz.

Metal change at 983.04 MHz, run b15-metal
-----------------------------------------

Run ``b15-metal`` made the second attempt of the change on ``b15``'s
signed-off database with ``make signoff-metal`` of commit ``637c388``,
which differs from ``d7c876f`` in the metal change's scripts, the ECO's
retry, the pending list and documents. The patch netlist was the first
attempt's, 93 cells. The change then put 12 spare buffers in front of the
nets whose estimated load exceeded their driver's budget, heaviest first,
and left six nets of 7.4 to 15.0 fF unbuffered, since no free buffer stood
near their drivers::

   ECO: eco_fault_net_42, 10 loads of 25.3 fF against 6.6 fF, buffered at spare_register_block_buf_1
   ECO: eco_fault_net_54, 1 loads of 9.2 fF against 6.6 fF, no free buffer within 21.6 um
   ECO: 12 spare buffers in front of heavy loads

The route stage needed four passes until no marker of the router's rule
check named a patch net. The 40 markers on other nets are the base's own,
which the check also reports on the routed base::

   eco-route: 6:06 pass 1: 33 markers on patch nets, 40 on other nets
   eco-route: 11:53 pass 2: 8 markers on patch nets, 40 on other nets
   eco-route: 17:55 pass 3: 1 markers on patch nets, 40 on other nets
   eco-route: 24:23 pass 4: 0 markers on patch nets, 40 on other nets
   eco_def: 77717 nets compared, 143 rerouted, 143 listed, 0 others changed, 0 vias added
   route-check: no violation in build/eco/base_metal/routed.odb

The sign-off of ``signoff/mxu_eco.toml`` passed 26 checks, among them
``frozen`` (7 of 7 items, ``nets_rerouted`` 143, the patch's own nets),
``routing`` and ``drc``, which the first attempt failed, ``equiv`` against
the patched RTL, ``lvs``, ``gatesim``, ``clocks`` and ``power``. It failed
``slack`` and ``electrical``::

   fail setup/func/SS: -0.29397 ns (at least 0), rst_n to spare_register_block_sdfh_4/D; 15 of 19888 endpoints miss
   fail setup/func/TT: -0.012738 ns (at least 0), rst_n to spare_register_block_sdfh_4/D; 1 of 19888 endpoints miss
   fail slew/func/SS: 1 pins over; worst spare_register_block_oa21_2/A2 0.4176 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The worst path leaves ``rst_n`` at its 400 ps input budget and passes ten
spare gates in three groups (``register_block``, ``band_1_0`` and
``band_0_1``) before the ``FAULT`` flop's ``D``. The reset term enters at
the first gate of the write decode, as in the RTL, so the mapping puts it
at the greatest depth. The spare liberty that the mapping reads has areas
and no delays, so ``abc -D`` changed nothing in a trial. The change joined
the ``rst_n`` port itself, where the base has only port buffers. Commit
``a02a4e6`` takes the port buffer's output instead. The ``[frozen]``
figures count one cell added and one removed. The two databases hold the
same 171,205 instances with the same masters, compared by name, so the
count most likely reflects the revision tie swap, where the base's
``TIELOx1`` of bit 8 loses its net and the spare ``TIEHIx1`` gains it. That
reading was not checked against the sign-off.

==================================  ======================  ======================
Figure                              Base ``b15``            Metal change
==================================  ======================  ======================
Setup slack, SS, TT, FF (ps)        +18.8, +182.6, +245.9   -294.0, -12.7, +144.5
Hold slack, SS, TT, FF (ps)         +16.4, +12.6, +11.0     +16.8, +12.6, +5.8
Power at the workload, TT           96.40 mW                96.41 mW
Worst clock slew at a register      36.95 ps                36.99 ps
Nets rerouted                       none                    143, all the patch's
Spares in use                       0                       106, the revision tie
                                                            among them
Sign-off verdict                    PASS                    FAIL (slack,
                                                            electrical)
==================================  ======================  ======================

The picture ``runs/release13_metal.png`` shows ``b15-metal``'s database
with the free spare groups in gold and the spares that the change uses in
cyan. The patch report ``runs/eco_patch_base_metal.rst``, written by
``scripts/eco_report.py``, lists the spares used and left by region and
type, the patch's nets and their windows of 10 um, and which of those the
sign-off's DRC sampled.

Third attempt at 983.04 MHz, stopped
------------------------------------

Commit ``cc9be59`` gates the delta's write and read decode with ``rst_n``
last, behind kept wires, which takes ``rst_n`` from eight spare gates
before a ``FAULT`` flop to five in the patch netlist. Its first run stopped
in the route stage, because the mapping left the gate of the kept wire
``read_request`` without a load, and the stage stops on a listed net that
needs no wire. Commit ``e6241e1`` sweeps such gates from the patch
netlist, 96 cells to 95. Its run on a copy of ``b15``'s base reached the
third pass of the route stage (35 markers on patch nets in the first, 7 in
the second) and was stopped there to end the session. It has no sign-off.

