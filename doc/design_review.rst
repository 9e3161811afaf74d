Design review
=============

The plan of the block was reviewed before design work against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Each row below gives a failing case that the review showed, its
severity, the fix taken into *MXU specification* and *MXU interface* or the
reason for none, and the test or run that covers it. Rows R1 to R12 come from
the first review and rows S1 to S3 from a second review of the plan. Rows C1
to C10 come from reading the records of the signed-off release runs, and rows
F1 to F4 from a review, against the requirements alone, of the floorplan
section rewritten after row C3. Rows G1 to G3 come from a review of the
clock gates added for the power goal, against the requirements and
*MXU interface*, before the RTL change landed. That review ran the changed
and the earlier RTL in lock step on the same random inputs for 12 million
cycles, with legal and illegal operations, resets of one to three cycles,
``op_valid`` during reset and random data on idle operand ports, and found
no difference at any port. Rows P1 to P9 come from two reviews of the RTL
changes of the 1,105.92 MHz grade, against the specification and *MXU
interface*, before the first full run of commit ``4eb304e``. The first read
the bank select and the rotation split and ran release 1.1 and the new RTL
in lock step for 70.6 million cycles from random and zero starts, with
more than 25,000 random resets and 24,000 ``scan_en`` pulses, and found no
difference at any port once both designs were reset. The second read the
rounding decode and ran the release 1.1 and the new array cell in lock step
for 19 million cycles, with no difference. Rows E1 to E7 come from a review
of the spare cell plan of release 1.3 before the base's first full run,
against the first metal change (the ``FAULT`` register) and a later one of
the same size anywhere in the core. It worked the cases on the placed and
clock-tree databases of the trial runs ``sp1`` and ``sp1_1106``. Rows E8
and E9 come from a review of the ``FAULT`` change against the requirements
and *MXU interface*, before the change's second metal attempt. It read
``mxu_fault.sv`` and every hunk of ``eco/fault.patch``, and worked drops at
the edge of a clear, during and right after reset, in consecutive cycles
and while ``valid`` is set, writes to ``STATUS`` against writes to
``FAULT``, ``scan_en`` during operation and the tie cell of ``ID[8]``. It
ran the frozen and the patched RTL in lock step with
``tests/lockstep/run.sh`` for 35 million cycles over nine seeds, each from
random power-up values that differ between the two copies, with 113,466
resets of one to three cycles, 19,325 ``scan_en`` pulses, ``op_valid``
during reset and random data on idle ports. No port differed but the
``FAULT`` reads and ``ID[8]``. The run compared 1,494,077 ``FAULT`` reads
with a reference of the rule of *MXU interface*, 96,269 of them after a
drop taken at the edge of a clear, and 598,335 ``ID`` reads. Five changed
copies, among them one that loses a drop at the edge of a clear and one
that keeps ``FAULT`` over reset, each failed the run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 4/3 mapping factor three columns give 52,700 cells and four
       give 59,300, so "nearest 53,000" chose three columns, which need
       6,144 cycles for a Gram matrix against 4,096.
     - high
     - ``COLUMNS`` is chosen nearest the planned size only among values that
       meet the Gram target, which leaves four.
     - Trial synthesis at 3, 4 and 5 columns (``make trial``, run record
       ``runs/trial_synthesis.rst``) and the workload run's ``gram_cycles``.
   * - R2
     - With a one-cycle skew between columns, operations two cycles apart
       let the next segment's B overwrite antennas 5 to 7 of column 0 before
       they are used.
     - high
     - Two registers between neighbouring columns, so column *c* sees antenna
       *a* in cycle *a + 2c*.
     - Workload run, bit for bit against the model.
   * - R3
     - Averaged over four matrices with fill counted, the Gram figure came to
       4,101 cycles, and reads counted as issue-rule breaks cost 4,160.
     - high
     - ``gram_cycles`` is the distance between the first operations of
       consecutive matrices, reads use the free cycles, and consecutive
       matrices use the two register sets.
     - Workload run, ``FIGURE gram_cycles``.
   * - R4
     - The accumulate latency is not visible at the ports, and the port
       distance of 13 cycles would fail the limit of 7 if printed as it is.
     - medium
     - *MXU interface* states the depths, the testbench subtracts them from
       the measured distance, and RTL assertions check the depths from
       operation to partial-product register and from there to the SRAM
       write.
     - Workload run, ``FIGURE accumulate_cycles``, and the assertions in
       ``mxu_array`` and ``mxu_bank`` in every RTL run.
   * - R5
     - Updates A and B of one word two cycles apart: B reads the SRAM on the
       edge that writes A and gets the old word, so 100 + 5 + 7 leaves 107.
     - high
     - A second register holds the address, valid bit and sum of the word
       written on the previous edge, and the newest match wins.
     - Hazards run, updates 1, 2 and 3 cycles apart and interleaved.
   * - R6
     - A register request in the cycle in which ``rst_n`` falls was written and
       acknowledged while ``rst_n`` was low, and then erased.
     - medium
     - Request capture, write enable and acknowledge take ``rst_n`` from the
       pin, as does the operation-valid capture.
     - Reset run, with a request held across the falling edge of ``rst_n``.
   * - R7
     - After scan shift or a random start a column's product valid is 1 behind
       a closed clock gate, the functional reset never reaches it, and a stuck
       product is added to a bank in every cycle.
     - high
     - Every clock gate of registers with a reset is enabled by the internal
       reset, the request that starts work behind it and every valid bit
       behind it.
     - Gate-level simulation of the synthesized netlist from three random
       starts and from all ones (sign-off ``gatesim``, all five runs pass), and
       the four-state reset simulation (``make xprop``, which passes on the RTL
       and the synthesized netlist), and gate-level simulation of the routed
       netlist of run ``final09``, which passes too.
   * - R8
     - With 11 fraction bits a = 2047, b = 20 rounds the cosine to 2048, which
       wraps to -1.0, and a = b = 0 zeroes both rows.
     - high
     - Coefficients have two integer bits, and ``n = 0`` gives ``Ca = 1`` and
       ``Cb = 0``.
     - Rotation run with b = 0, small b, a = b = 0 and the largest values.
   * - R9
     - Two lanes of one read could need two banks of one group multiplexer.
     - medium
     - Lane *l* serves group *l*, and a read names one bank in each group.
     - Hazards run, every bank read in every lane.
   * - R10
     - 14 um channels could not hold four banks' logic, the hold buffers and
       the group multiplexer (96% of the rows after halos).
     - medium
     - Channels of about 21 um, sized from their contents.
     - ``make check-floorplan`` on the placed and final databases, which
       holds each channel to 60% fill. The ``base`` placement fills them to
       55.1% to 56.7%, and the final database of ``release_eco2`` to 63.2%
       to 64.7%, a miss. ``release5_eco`` is within the goal at 55.7% to
       58.9% (row C1).
   * - R11
     - The west quarter of the array band held column 0, the rotation unit,
       the sequencer and the register block, filled to 91%.
     - medium
     - The rotation unit sits between columns 1 and 2, and each column strip
       is sized from its cells.
     - ``make check-floorplan``, which holds each quarter of the array band
       to 60% fill, and the layout picture. The ``base`` placement fills the
       quarters to 45.2% to 56.8%, and the final database of
       ``release_eco2`` to 47.1% to 62.1%, a miss. ``release5_eco`` is
       within the goal at 54.0% to 59.1% (row C1).
   * - R12
     - The locked ceiling of 106,000 cells lets a netlist three times the
       planned size pass the size check.
     - medium
     - No change to the lock. The planned size is held by the project's own
       cell count at every synthesis.
     - Cell counts in the run records of every synthesis.
   * - S1
     - Back-to-back matrices change bank sets through the bank map, but a map
       write while the last products are in flight could redirect them, and
       waiting for the array to drain breaks 4,096 cycles.
     - high
     - Two sets of bank map and tile base, selected by a bit of each
       operation, and the destination resolved when the operation is
       accepted, so either set can be written at any time.
     - Workload run, which alternates the sets and writes the idle set
       during traffic, and the regs run.
   * - S2
     - A ``GRAM`` on column 1 one cycle late pairs every product with the wrong
       antenna and raises no flag.
     - high
     - Issue rule I3: a ``GRAM`` on column *c* of 1 or more needs a ``GRAM`` on
       column *c - 1* exactly two cycles earlier, else it is dropped and
       ``overrun`` is set.
     - Hazards run, a late ``GRAM`` on column 1.
   * - S3
     - With ``scan_en`` held constant in both modes, no path from ``scan_en``
       to the scan flops' ``SE`` pins or the clock gates is timed, so a late or
       early ``scan_en`` edge at the end of shift goes unchecked.
     - medium
     - ``shift`` has no case analysis on ``scan_en``, which is timed from its
       port with the 0 to 4 ns budget of the mode at both corners.
     - ``constraints/shift.sdc`` and the sign-off timing of ``shift`` on run
       ``final09``: setup +5.42 ns and hold +7.4 ps at the slow corner, met
       at every corner.
   * - C1
     - In ``release_eco2`` the bank channels were 63.2% to 64.7% full and
       band quarter 1 62.1%, against the plan's 60%. The tree stage added
       4,245 hold buffers, all HB4xp67, of which 1,166 sit on SRAM inputs
       and 832 on the operand registers behind the operand ports, and each
       channel got 89 to 111 BUFx16f leaves and 61 to 77 dummy loads.
     - medium
     - The SRAM clock pins hang one level above the register leaves, and
       the trees have no dummy loads. The delay cells were already free for
       hold repair at the tree and ECO stages.
     - ``make check-floorplan`` at the tree stage of run ``release2`` and on
       ``release2_eco`` (run records ``clock_release2.rst`` and
       ``signoff_release2.rst``), where the goal was still missed at 61.3%
       to 64.4% and 63.5%. Placement at the lowest feasible density with
       the channels held to 92% of it brought ``release3_eco`` to 56.6% to
       57.3% in the channels and 60.2% in band quarter 1, which still
       missed (run record ``fill_release3.rst``). Holding band quarter 1 to
       95% of the density as well brought ``release5_eco`` to 55.7% to 58.9%
       in the channels and 54.0% to 59.1% in the band quarters, within the
       goal (run record ``signoff_release5.rst``).
   * - C2
     - The tree was built from LVT cells and moved to SLVT after routing, so
       balancing and hold repair saw other delays than sign-off, and the
       rerouted tree needed a second ECO round for hold at the fast corner.
     - medium
     - The trunk, the trees and the clock gates are built from SLVT cells,
       and the ECO swaps none of them. The ECO's rounds of row C9 repair
       timing, not the tree.
     - Clock report at the tree stage of run ``release2`` (320.7 ps) and on
       ``release2_eco`` (308.9 ps, skew 77.3 ps), whose ``make signoff`` ran
       one ECO round (run record ``signoff_release2.rst``).
   * - C3
     - The flat placement does not follow the planned unit strips, and the
       worst setup path runs from the sequencer in the west to column 0's
       staging in the east.
     - low
     - The floorplan section describes the arrangement that is built. Unit
       regions need the kept hierarchy, whose 28% more area does not fit the
       frozen outline, and the guide configuration was removed.
     - Two guide runs on commit ``8e249bc`` (run record
       ``unit_floorplan.rst``) and rows F1 to F4.
   * - C4
     - A mutant that reads the pivot pair's element ``b`` from stage 5 of
       the delay line instead of stage 7 survived the sign-off's draw.
     - low
     - None in the RTL. The rotation case presents ``PIVOT``, ``PIVOT`` and
       ``ROT`` at every legal spacing and the mutant still survives. A
       formal proof on the unmodified RTL shows that, after a reset and for
       any input sequence, no accepted ``ROT`` copies coefficients scaled
       while stages 5 and 7 differed. *MXU verification* gives the two facts
       of the RTL that carry this to the ports.
     - ``make formal``, which passes by k-induction and fails on a copy
       with rule I5 cut to 9 cycles, the rotation run, and the bench on
       hand-mutated copies of lines 91 to 94.
   * - C5
     - The rotation unit's pivot pair registers were renamed by synthesis,
       so the sign-off checked their cones by random simulation under a
       retimed entry instead of by proof.
     - medium
     - The flow maps the two delay lines to registers before the memory
       passes, so that they keep their RTL names, and the retimed entry is
       gone.
     - Synthesis of run ``release2`` (``pair_a[0][0]`` to ``pair_a[7][23]``
       in the netlist) and the sign-off's ``rtl`` and ``equiv`` checks on
       ``release2_eco``, which passed.
   * - C6
     - The worst hold path at the fast corner of ``release_eco2`` was a scan
       hop from bank 5's ``sum_word[0]`` in channel 1 to bank 8's
       ``read_address_word[6]`` in channel 2. The chains ran through bands
       of rows across the whole die, so the chains of the bank rows crossed
       every group.
     - low
     - One walk runs down and up each channel in upright strips, then along
       the band, and is cut into the 16 chains, which still differ by one
       flop at most.
     - Stitch of the placed database of ``release2`` both ways: hops between
       a channel and another region fall from 174 (1,876 um) to 4 (187 um),
       and the stitch wire from 18,129 to 14,087 um. Run ``release3``.
   * - C7
     - ``make views`` loaded the flow's ``6_final.sdc``, which puts a driver
       on every input, before the functional constraints, so the timing
       models counted the clock port's driver into every arc.
     - medium
     - The views read the routed database alone and then the constraints
       of one mode without drivers. Both modes' constraints and the scan
       order are written, a check stops on a missing or empty view, and a
       load test reads LEF and both models beside a wrapper netlist.
     - ``make views`` on ``release2_eco``: the slow model's latest clock
       arc fell from 220.8 to 207.0 ps. ``make negative`` shows both checks
       failing. Run ``release3``.
   * - C8
     - The ECO of ``release5`` stopped twice on DRT-1231, and after its
       retries the router's report kept 219 violations on 98 nets. Each
       retry began with 125 more violations than the one before, so a
       stopped attempt leaves its wires behind.
     - medium
     - Each retry clears the wires of every net that the ECO touched,
       together with the net of the blocked pin. The router also rips up
       untouched neighbours, so the retry still starts with more
       violations than the first attempt, and the second ECO round's route
       works off what the first left.
     - ECO of run ``release6`` (run record ``signoff_release6.rst``): one
       stop on DRT-1231 in round 1, 40 violations after its retry, none
       after round 2. In run ``release11`` the faster grade's round 1
       stopped once and ended its retry with 487 violations, and its
       second round was not kept. A fresh router session on the signed-off
       database (``make route-recheck``) found none and rerouted nothing
       (run record ``signoff_release11.rst``), so those 487 were the
       retry's own and not in the database.
   * - C9
     - The ECO of ``release3`` and ``release5`` repaired setup at the slow
       corner to a 25 ps estimate and lost about 24 ps of it in the reroute.
       On ``release5_eco`` the worst path ran through a slew-repair buffer
       whose rerouted net was about four times as resistive as its
       placement estimate, and the ECO saw +40.1 ps where the extraction
       gave +1.0 ps. The 30% slew margin had made the repair split that
       net, which met its limit.
     - medium
     - The slew repair aims 10% below each limit, and the ECO runs two
       rounds, each from the last round's database and extracted
       parasitics. A later round keeps its input if it leaves more misses.
       The hold margin is 11 ps. A resize on a net of many pins still
       reroutes the whole net, which round 1 of ``release6`` lost 21.9 ps
       on, so the second round is what closes the margin.
     - Runs ``release5_rounds`` and ``release6`` (run records
       ``eco_rounds.rst`` and ``signoff_release6.rst``): setup at SS
       +16.6 ps and hold at FF +11.0 ps at sign-off.
   * - C10
     - The ECO of ``release10`` stopped in its second round with RSZ-0074
       in the 1,105.92 MHz grade, and so did a trial of the 983.04 MHz
       grade, each on a net of the scan-enable tree whose global route
       did not reach all of its pins. The flow's constraints leave
       ``scan_en`` free, so paths from ``scan_en`` to the ``SE`` pins were
       timed at the functional clock, set the ECO's worst setup slack and
       had that tree rebuffered. The ECO also counted the port budgets from
       the constraints as the flow wrote them, and saw +26.6 ps on
       ``release10_eco`` where the sign-off saw +9.8 ps.
     - high
     - Each ECO round counts the port budgets from the mean arrival on its
       extracted tree, and sets a false path for setup from ``scan_en`` and
       ``scan_in``, which the sign-off times in the shift mode alone. Hold
       repair still sees those paths. Why the global route of that net was
       broken was not found.
     - Run ``release11`` (run record ``signoff_release11.rst``): two ECO
       rounds in each grade without RSZ-0074, and the 983.04 MHz grade's
       ECO saw +9.3 ps on its input, the figure of the sign-off of
       ``release10_eco``.
   * - F1
     - The ``clk`` pin faces the west macro of group 0, which sits flush with
       the south and west core edges, and the section said neither where the
       root buffer stands nor how the first wire reaches it.
     - medium
     - The section gives the pin's place, the root buffer's place 12.6 um
       east of the pin and the crossing of the macro, and that the other
       west pins lie above the bank stacks.
     - Clock report of every routed run, and the pin-side check of
       ``make check-floorplan``.
   * - F2
     - The frozen netlist has 68,705 cells where the requirements estimate
       about 53,000, 30% more, and the section does not say why.
     - medium
     - None. Both figures in the section's table come from the same flat
       netlist of run ``final09``. The excess over the estimate was found at
       the first synthesis, nothing was added to cause it, and the
       specification takes the synthesized size as the planned size.
     - Trial synthesis (run record ``trial_synthesis.rst``) and the
       sign-off's ``size`` check on every run.
   * - F3
     - The gaps between bank groups are 17.16 um, not about 17.6, and leave
       13.16 um of rows, and the section gave no rule for the blockages.
     - low
     - Figures corrected, and the section states that the flow removes rows
       under 14 um, which would get no taps.
     - ``make check-floorplan`` group gap check.
   * - F4
     - The reason that regions do not fit the outline did not follow from
       the figures given.
     - low
     - The section now gives the utilization that the kept hierarchy would
       have over the free rows, 60% against the 48% start, with the two
       failed guide runs.
     - Run record ``unit_floorplan.rst``.
   * - G1
     - The coefficient proof asserts that every register of its cone is
       clocked by ``clk`` and that the cone holds no latch. With the operand
       and rotation gates in that cone, the proof stops at that assertion,
       so ``make formal`` fails.
     - medium
     - The proof reads its own clock gate wrapper, which passes the clock
       through. The proof holds for open gates, and the gating bench checks
       when each gate opens.
     - ``make formal`` (proof passes unbounded, the spoiled copy fails at
       step 12), and the gating bench ``tests/gating/mxu_gating_tb.sv`` with
       its spoiled copies (``scripts/gating_negative.sh``).
   * - G2
     - With ``rst_n`` and ``op_valid`` low, the operand gate stays closed
       through a reset, so the specification's sentence that every reset
       edge reaches every gated register is wrong for it.
     - low
     - The sentence and row R7 are limited to gates whose registers have a
       reset. The operand registers keep the last operation, and every use
       of them is qualified by the captured valid bit.
     - Locked bench, reset case, and the gating bench's reset groups.
   * - G3
     - About 2,030 of some 2,280 ungated flops move behind gates, so the
       clock tree section's counts of gates, copies and register taps are
       wrong (23 gates give 60 with their copies, and one register tap is left), and the port registers now take their clock through a gate.
       Their insertion delay and port window are not judged before a routed
       run.
     - low
     - Counts corrected in the Clock tree section. The routed run of the
       power goal judges insertion, skew and the port window.
     - Clock report and the sign-off's port skew on the routed run, run
       record ``runs/signoff_release9.rst``.
   * - P1
     - A first form of the bank change put the bank adder in a module of
       its own, which the coefficient proof's own file list lacked, so
       ``make formal`` stopped at elaboration.
     - medium
     - The adder module was dropped before the change landed, since
       keeping it apart cost 468 cells an adder (``runs/speed_grade.rst``).
     - ``make formal`` in CI.
   * - P2
     - Same-address updates on consecutive cycles and two cycles apart now
       take the sum and written copies through the new bypass select, with
       the SRAM decision made a cycle early.
     - none
     - No change needed. ``lookup_use_sram`` loads on the same edge from the
       same signals as ``lookup_start`` and ``lookup_match_sum``.
     - Locked ``hazards`` case (a copy without the written match fails it),
       the lock-step runs, 34.3 million sum and 48,740 written bypasses.
   * - P3
     - A read that meets an accumulate on one bank.
     - none
     - No change needed. The read port logic is unchanged.
     - Lock-step runs (2.32 million conflicts) and the gating bench's read
       conflict sequence, which reads ``STATUS``.
   * - P4
     - After power-up or a scan load, ``lookup_use_sram`` and the array
       cell's ``multiply_rounding`` can disagree with the registers they
       were decoded beside until the unit's next clock edge, so one update in
       flight can write a word that release 1.1 could not form.
     - low
     - *MXU interface* now asks for a reset after a scan load and leaves the
       SRAM words unspecified, as after power-up. Reset reloads both
       registers, since every gate passes reset edges.
     - Four-state reset run (``make xprop``), lock-step runs with resets
       from random starts, and the locked ``reset`` case.
   * - P5
     - The rotation split could lose bits in the partial products.
     - none
     - No change needed. The upper product needs 21 bits and the lower one
       with rounding 20.
     - Exhaustive comparison of all 2^31 part, reciprocal and exponent
       values, and the locked ``rotation`` case (a copy with a 19-bit lower
       product fails it).
   * - P6
     - Bit 31 of ``multiply_rounding`` is never set in operation, yet the
       netlist keeps it as a flop tied low in each column, so four scan
       flops hold a constant and a scan load of 1 there gives a rounding
       constant of -2^31.
     - low
     - Release 1.4 keeps 31 bits of the constant, so the four
       flops are gone. Release 1.2 kept them, since the runs of both grades
       had started.
     - The bench of the base, and the scan flush of its routed database
       (``make scan``).
   * - P7
     - The changes add 180 flops, 128 of them in the array cells, clocked
       whenever a column works, and the 983.04 MHz grade had 1.23 mW of
       power margin.
     - medium
     - The clock-tree-stage estimate of run ``sg5`` is 0.13 mW above that of
       ``sg4`` at 1,105.92 MHz.
     - The sign-off power check of both grades' routed runs.
   * - P8
     - The claim that each change keeps the cycle behaviour at every port
       does not hold for the scan chains, which grow, or before the first
       reset.
     - low
     - The specification and ``runs/speed_grade.rst`` now limit the claim to
       functional ports with ``scan_en`` low, from a reset.
     - This review.
   * - P9
     - ``verilator --lint-only -Wall`` reports the upper bits of the
       rotation's ``rounding`` unused, since only 20 bits reach the lower
       product, and the verification notes cited old line numbers of
       ``rtl/mxu_rotation.sv``.
     - low
     - The line numbers are corrected. The unused bits are left, since the
       runs had started.
     - This review.
   * - E1
     - 580 spares had no supply connection, since the script set them
       ``dont_touch`` before ``global_connect``, which skips such cells
       (580 ODB-0383 warnings), so the tie nets had unpowered drivers.
     - high
     - The supplies are connected first, then ``dont_touch`` is set. The
       spare check of ``make check-floorplan`` now fails on a spare without
       ``VDD`` or ``VSS``.
     - ``make check-floorplan`` of the base, and its spoiled copy in
       ``make negative`` (a spare without ``VDD``).
   * - E2
     - No row had 17 spare flops within 40 um, and the FAULT change needs
       17 flops, seven at the operation register and ten at the register
       block. The best assignment of the first plan's flops reached
       43.1 um. The reach figure was straight-line distance to the nearest
       group, whatever the group held, 33.8 um in Manhattan distance.
     - high
     - A dense group of six flops stands at the operation register and one
       at the register block. The specification gives both distances. A
       standard group keeps two flops, for the power of the open clock
       (row E6), so a change of 17 flops away from those two places draws
       on groups up to about 100 um away. This stays a known limit of the
       plan.
     - The ECO's patch report, which lists each patch flop's spare and its
       distance.
   * - E3
     - The sequencer's dense group stood at the centre of all 438 sequencer
       flops, 36 to 43 um from ``operation_q``. A tap of the operation
       register at the sequencer group's buffer cost 27.7 ps on the faster
       grade's worst path, at the nearest buffer 13.9 ps.
     - high
     - The dense group stands at the operation register's own centre.
     - The ECO's timing of both grades.
   * - E4
     - The spare flops' ``SE`` pins were on the ``scan_en`` port net ahead
       of its input buffer, and one was left at -45.9 ps of hold at the
       slow corner after the tree stage of ``sp1_1106``.
     - medium
     - Each group takes the scan enable net of the nearest functional flop.
     - The tree stage and sign-off hold of the base in both grades.
   * - E5
     - The 52 spare flops of the first plan hung on the one ungated tap and
       were its latest sinks, 348.9 ps against the 350 ps limit at
       983.04 MHz, and balancing padded 53 branches with 174 buffers.
     - medium
     - The spare flops get taps of their own, a BUFx4f at each group under
       BUFx24 regional taps (the first form, one BUFx24 with a tree for
       about 16 flops, gave 68.8 ps of clock slew on run ``b14``). Clock
       gates for them were tried and dropped (row E6).
     - ``make clock-report`` of the base in both grades.
   * - E6
     - On the open clock the spare flops took 0.26 mW at TT with their tree
       buffers, not 0.08 mW, against 0.6 mW of power margin at
       983.04 MHz.
     - medium
     - Accepted. A gate per group with its enable tied low left the spare
       flops clocked in no mode of the sign-off, whose early run then found
       56 scan inputs unconstrained, and the tree stage crashed in both
       grades. The open clock stays, with two flops a standard group.
     - The sign-off power check of the base and of the ECO in both grades.
   * - E7
     - A rewired spare must leave ``dont_touch``, and any repair after the
       rewiring could then resize it. The spare check counted groups only
       by their tie cells, and the specification's group areas were off.
     - low
     - The metal ECO runs no repair step and rewires only spares, which
       ``[frozen]`` of its sign-off holds to no resized cell. The check now
       judges supplies, ``dont_touch`` and open outputs, and the areas are
       recomputed.
     - The ECO's sign-off with ``[frozen]``.
   * - E8
     - An operation presented in cycle *t* is dropped, and a write to
       ``FAULT`` is accepted in cycle *t + 5*. *MXU interface* recorded the
       drop at the edge at which ``STATUS`` sets, which it let lie anywhere
       up to a read 16 cycles later. The RTL records it at edge *t + 2* and
       reads 0 after the clear, while a design that records it later reads
       the drop, and both met the page.
     - medium
     - *MXU interface*, section Metal change, now gives edge *t + 2*, so a
       write accepted in cycle *u* keeps the drop of an operation presented
       in cycle *u - 1* or later and clears one presented earlier.
     - ``make eco-lockstep``, whose reference records at edge *t + 2*, and
       the ``fault`` case.
   * - E9
     - ``make eco-source`` with ``ECO_WORK`` outside ``build/eco`` stopped in
       ``scripts/eco_design.py`` for want of the folder. The default layout
       hid it, since ``build/eco/src`` lies inside ``build/eco``.
     - low
     - The target creates ``ECO_WORK``.
     - ``make eco-lockstep``, which makes its copy under a folder of its
       own, in CI.
