Channel fill at placement and region-wise scan chains
=====================================================

On ``release2_eco`` the bank channels were 61.3% to 64.4% full and band
quarter 1 63.5%, against the plan's 60%. The tree-stage runs of
``clock_release2.rst`` showed that no setting of the clock tree stage alone
brings them under 60%, because placement had already filled them to 54.6%
to 57.6%.

Cause
-----

Global placement ran at a target density of 0.62. The log of run ``plda``
shows that the cells need 0.57 of the free rows when spread evenly
(``GPL-1004 Minimum Feasible Density 0.5700``), so the target let the
placer pack the rows near the SRAM pins and the operand ports to
55% to 58% while it left others lower. The tree stage then adds more to the
channels than to the band. At the tree stage of ``plda`` the channels took
5.1 to 6.6 points and the band quarters 2.7 to 5.1, and routing and the ECO
round add about one more (``clock_release2.rst``).

The scan chains ran through bands of rows across the whole die, so every
chain of the bank rows crossed all four bank groups. A hop between groups
joins flops on distant branches of the tree and needs hold buffers in the
channels.

Fix
---

#. ``PLACE_DENSITY_LB_ADDON = 0`` sets the target density 0.01 above the
   lowest that the cells allow, in place of 0.62.
#. The floorplan puts a partial placement blockage over each channel that
   holds its density to 92% of the target. The global placement hook lifts
   them again before the scan stitch, since the detailed placer does not
   finish with them in place.
#. The scan stitch walks down and up each channel in upright strips about
   2 um wide, from west to east, then along the band in level strips about
   2.5 um high, and cuts the walk into the 16 chains.

On the placed database of ``release2``, the new stitch order gives 4 hops
between a channel and another region (187 um) where the old one had 174
(1,876 um), and 14,087 um of stitch wire against 18,129 um.

Runs
----

Run ``plda`` placed and built the tree on the netlist of ``release2`` with
the new stitch and a target density of 0.55, which the placer raised to the
feasible 0.57, seven threads. Run ``pldb`` asked for 0.52, was raised to
the same 0.57 and was stopped as a copy of ``plda``. The first start of
``release3`` carried the channel blockages through detailed placement, which
had not finished after 16 minutes, and was stopped. With the blockages
removed, the same database placed in 2 s.

=================================  ============  ============  ============
Fill (% of the rows)               ``release2``  ``plda``      ``release3``
=================================  ============  ============  ============
Target density                     0.62          0.57          lower bound
Channel blockages                  none          none          92%
Channels after placement           54.6 to 56.7  53.1 to 54.3  50.0 to 50.8
Band quarters after placement      up to 57.6    52.4 to 53.3  53.1 to 54.4
Setup WNS after placement (ps)     -1.6          -1.5          -2.1
Channels after the tree            60.4 to 63.0  58.2 to 60.5  56.4 to 56.9
Band quarters after the tree       up to 63.1    54.0 to 57.5  54.7 to 59.7
Hold buffers added by the tree     3,375         3,540         3,912
Setup WNS after the tree (ps)      +0.1          -0.6          +0.4
Hold WNS after the tree, FF (ps)   +8.9          +9.3          +8.8
Insertion, skew, slow (ps)         320.7, 69.1   327.4, 71.5   336.3, 74.3
=================================  ============  ============  ============

At the tree stage of ``plda`` channel 0 held 475 hold buffers (4.1% of its
rows) against 274 to 336 in the others, and band quarter 1 held 997 (3.0%).

Run ``release3`` is ``make signoff`` on a fresh clone of commit ``a655b51``
with twelve threads. Its placement log gives a target density of 0.58,
0.01 over the lower bound, and the scan stitch reports 5,940 flops in the
band, 759 to 794 in each channel and 14,752 um between flops. The figures
of the table for ``release3`` come from ``make check-floorplan`` on its
``3_place.odb`` and ``4_cts.odb`` and from its tree-stage log::

    Placement, slow corner: WNS -2.1 ps, TNS -8.9 ps
    CTS finish: 3912 hold buffers added
    CTS finish, after repair, slow corner: setup WNS 0.4 ps TNS 0.0 ps; hold WNS 16.2 ps TNS 0.0 ps;
    CTS finish, after repair, fast corner: setup WNS 155.6 ps TNS 0.0 ps; hold WNS 8.8 ps TNS 0.0 ps;
    clock-report: slow corner: insertion delay 336.3 ps (limit 350.0), skew 74.3 ps (limit 80.0): ok
    clock-report: slow corner: mean arrival at the flops 286.7 ps
    clock-report: fast corner: insertion delay 240.2 ps (limit 350.0), skew 73.9 ps (limit 80.0): ok
    clock-report: fast corner: mean arrival at the flops 193.7 ps

At the tree stage the channels keep three points for routing and the ECO
round, but band quarter 1 stands at 59.7%. ``make fill-report`` on
``release3/4_cts.odb`` puts 1,143 hold buffers there (3.5% of its rows),
and 735 operand register pins lie behind hold buffers, against 691 in
``release2``. The evener spread also cost the tree 15.6 ps of insertion
delay at the slow corner, since the leaves reach farther, and hold repair
added 537 more buffers than in ``release2``.

Outcome
-------

On the final database ``release3_eco`` the channels are 56.6% to 57.3%
full, against 61.3% to 64.4% in ``release2_eco``, and pass. Band quarter 1
is 60.2% and misses the 60% goal by 0.2 points, after 63.5% in
``release2_eco``. The other band quarters are 55.0% to 57.6%. Routing and
the ECO round added 0.5 points to band quarter 1, and its rows hold 1,222
hold buffers (3.7%) on the final database, 4,500 in the whole block.

==================================  ================  ================
Final database                      ``release2_eco``  ``release3_eco``
==================================  ================  ================
Channels (%)                        61.3 to 64.4      56.6 to 57.3
Band quarter 1 (%)                  63.5              60.2
Other band quarters (%)             47.9 to 58.8      55.0 to 57.6
==================================  ================  ================

``floorplan_fill`` stays in ``signoff/pending`` with the quarter's figure.
Four approaches have now missed it: early SRAM taps and SLVT trees
(``release2``), smaller tree buffers and hold margins at the tree stage
(``ctsc`` to ``ctsg``), and even placement with held channels
(``release3``). The quarter's hold buffers come from the operand registers,
which lie late in the clock window while their port budget counts from the
mean arrival. A partial blockage over band quarter 1, like the channels',
would move about 0.5 points of its logic to the quarters beside it, which
stand at 55.0% to 57.6%. That has not been run.
