ECO estimate and ECO rounds
===========================

This record finds why the ECO of ``release3_eco`` and ``release5_eco``
lost about 24 ps of setup at the slow corner between its repair and its
reroute. It then measures the ECO rounds of commit ``2d40cb1`` on the
routed database of ``release5`` (run ``release5_rounds``), and gives the
changes of commit ``6de4252`` that this run led to.

Cause
-----

The worst setup path of ``release5_eco`` (+1.0 ps at SS) starts at bank 0's
``lookup_match_written`` and ends at ``sum_data[29]``. Its select net fans
out to 70 pins in channel 0 through ``place14141`` (BUFx10). On the routed
database, before the ECO, this path had +24.9 ps. The ECO's slew repair
split that net and put ``wire19525`` (BUFx24) in front of 55 of its pins,
among them the buffer ``place14139`` that drives the path on.

Three sessions read the path. The first two loaded the routed database of
``release5`` and the database of ``release5_eco`` with their extracted
parasitics. The third ran the ECO's first steps on the routed database and
reported the path after its slew repair, with the repair's own estimate of
the nets that it had changed.

==========================================  ================  ================  ===============
Stage at SS                                 ECO estimate      Extracted         Difference
==========================================  ================  ================  ===============
``wire19525``, cell                         52.8 ps           51.6 ps           -1.2 ps
Wire to ``place14139/A``                    19.8 ps           46.8 ps           +27.0 ps
Slew at ``place14139/A``                    73.5 ps           144.7 ps          +71.2 ps
``place14139``, cell                        57.9 ps           68.4 ps           +10.5 ps
Path slack                                  +40.1 ps          +1.0 ps           -39.0 ps
==========================================  ================  ================  ===============

The repair estimates a net it changes from its placement, with the
platform's wire resistance of 32 ohm per um. The router laid the new net
``net19518`` in the crowded channel on 63.7 um of wire, 24.8 um on M2,
35.8 um on M3 and 3.1 um on M4. Its extracted resistance from the driver to
``place14139/A`` is 2,030 ohm, for pins 15 um apart, which is about four
times the estimate. Since the ECO saw +40.1 ps on this path, it had no
reason to repair it, and the reroute then showed +1.0 ps.

The third session also showed that the timing graph kept zero delays on
the new buffers' arcs until the next full update. ``repair_timing`` starts
with such an update, so this affects only reports made between the two
repairs, and the ECO makes no decision on them.

ECO rounds, run ``release5_rounds``
-----------------------------------

Commit ``2d40cb1`` runs the ECO in rounds, each in a session of its own
that reads the last round's database and its extracted parasitics. A round
whose input already meets the goals, +16 ps of setup at SS and +10 ps of
hold at both corners, passes the database on unchanged. ``make eco`` runs
two rounds. The ECO's hold margin rose from 10 to 11 ps, since rerouting
took 1.3 ps of hold at FF from ``release5_eco``. When detailed routing
stops on DRT-1231, each retry now clears the wires of every touched net
again, together with the net of the blocked pin.

``make eco ECO_FROM=release5 ECO_VARIANT=release5_rounds NUM_CORES=6`` ran
both rounds on the routed database of ``release5`` in 8,235 s.

==================================  =====================  =====================
Figure                              Round 1                Round 2
==================================  =====================  =====================
Cells new or changed                2,123                  22
Nets rerouted                       823                    34
Setup at SS, repair's estimate      +25.2 ps               +25.1 ps
Hold, repair's estimate             +11.0 ps (FF)          +11.0 ps (FF)
Setup at SS, extracted              -2.8 ps                -4.9 ps
Hold at FF, extracted               +9.6 ps                +10.3 ps
Router's violations at the end      123                    0
Time                                87 min                 42 min
==================================  =====================  =====================

Round 1 stopped once on DRT-1231 at ``u_banks[5].u_bank.lookup_q[21]``'s
``SE`` pin, as the second attempt of ``release5_eco`` had. The retry began
with 2,220 violations against 2,089 in the first attempt, so clearing the
touched nets does not restore the first attempt's state in full, since the
router also rips up untouched neighbours. It ended with 123 violations
against 219 in ``release5_eco``. Round 2's detailed route then cleared
them all. The fill of ``release5_rounds`` stays within the plan, at 55.8%
to 59.1% in the channels and 54.0% to 59.2% in the band quarters
(``make check-floorplan``).

Both rounds lost the slack on the same paths, bank 0's ``sum_data`` behind
the split select net. Round 2 resized ``place14139`` from BUFx3 to BUFx4,
which reset the split net to its placement estimate, and the extraction
then showed the path 2.1 ps slower.

A session on the routed database of ``release5`` counted the nets whose
slowest load exceeds 70% of the 320 ps slew limit, with the setup slack of
each net's driver at SS.

==============================  ======  ==========================
Slowest load                    Nets    Least setup slack
==============================  ======  ==========================
Over 320 ps                     5       -12.4 ps
288 to 320 ps                   3       +313.0 ps
256 to 288 ps                   16      +27.7 ps
224 to 256 ps                   37      +22.1 ps
==============================  ======  ==========================

Change of commit ``6de4252``
----------------------------

* The slew repair aims 10% below each limit instead of 30%. It then
  buffers the 5 violating nets and the 3 others over 288 ps, and leaves the
  53 nets between 224 and 288 ps, which include the select net. What
  rerouting still leaves over the limit is repaired by round 2, which now
  runs when its input has a slew miss as well.
* A round after the first keeps its input when its own result has more
  slew misses or falls further short of the goals.

Result
------

Run ``release6`` ran the ECO of commit ``6de4252`` on the same routed
database. Round 1 ended at +3.0 ps of setup at SS and +10.9 ps of hold at
FF, and round 2 at +16.6 ps and +11.0 ps, which the sign-off confirmed.
Run record ``signoff_release6.rst`` gives the rounds in full.
