Spare cells in the base of release 1.3
======================================

These runs judged the spare cell plan of release 1.3 at placement and at
the clock tree stage, in both grades, before the base's full run. Each ran
``make place`` and ``make cts`` at 7 threads.

Trial sp1
---------

Runs ``sp1`` and ``sp1_1106`` placed the first plan: 632 spares in 22
groups, two spare flops a standard group on ``clk``, the scan enable taken
from the port's net. Global placement's finish stopped the first attempt,
because the reach was then measured from every placed cell, and global
placement had left some cells in the blocked gaps between the bank groups::

   [ERROR FLW-0932] Spares: _107269_ lies 27.1 um from the nearest group, over 25 um.

The reach is now measured on the rows every 2 um, 23.9 um at most. The
floorplan check of the placed trial failed on utilization, 49.35% against
49%: the RTL change that cut ``multiply_rounding`` to 31 bits had made the
array cells' sums unsigned, and synthesis gave 8,974 against 8,781 um2.
Trials ``t1`` (revision field only) and ``t2`` (the constant as a signed
operand) gave 8,753 and 8,767 um2, and ``t2``'s form went into the RTL
(commit ``972169b``).

At the tree stage the 983.04 MHz grade met setup (+0.1 ps) and hold
(+8.8 ps at the fast corner) after repair. The faster grade was left with
-23.7 ps of setup and -45.9 ps of hold at the slow corner::

   CTS finish, after repair, slow corner: setup WNS -23.7 ps TNS -279.9 ps; hold WNS -45.9 ps TNS -45.9 ps;

The hold miss was the scan enable of ``spare_band_1_0_sdfh_0``, on the port
net ahead of its input buffer, which the repair does not buffer. The review
of the plan (rows E1 to E7 of *MXU design review*) read these databases and
also found the spares unpowered (580 ODB-0383 warnings, ``global_connect``
skips ``dont_touch`` cells), the spare flops the latest sinks of the
ungated tap (348.9 ps against 350 ps), and their open clock at 0.26 mW.

Run b13
-------

Commit ``918f900`` took the review's fixes: supplies before ``dont_touch``,
the scan enable of the nearest flop, three flops a standard group, a dense
group at the operation register, and each group's flops behind a clock gate
with its enable tied low. Placement met setup, +2.2 ps and -2.2 ps in the
two grades, with every fill at most 56.2%. The tree stage of both grades
crashed after 48 minutes, right after the trunk's rule was assigned, where
the constraints are read again against the built tree::

   CTS finish: double spacing on 267 trunk nets, 0 clock buffers made SLVT
   Command terminated by signal 11

An early sign-off of the placed database showed the gated plan wrong
anyway. With ``scan_en`` at 0 in the functional mode and the enable tied
low, the spare flops have no clock, and in the shift mode OpenSTA passes no
edge through a gate whose test enable is held at 1::

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 56 endpoints are unconstrained: reset$_DFF_P_/SI, ...
         fail endpoints/shift: 56 endpoints are unconstrained: ...

The crash itself was not reproduced. A session on the placed database that
read the constraints the same way, with no tree below the spare gates, did
not crash.

Fix
---

Commit ``6c83118`` puts the spare flops back on ``clk``, two a standard
group and six a dense group, 638 spares and 52 flops in all, and gives them
clock taps of their own, one BUFx24 for about 16 flops by place, which the
balancing treats like the register tap. On trial ``sp1``'s placed database
the trunk script made four spare taps of 12 to 16 flops. Runs ``b14`` and
``b14f`` build the base from a fresh clone of that commit.

==================================  ============  ============  ==========  ==========
Figure                              sp1           sp1_1106      b13         b13f
==================================  ============  ============  ==========  ==========
Spares, flops                       632, 52       632, 52       680, 72     680, 72
Synthesized area (um2)              8,974.1       8,974.1       8,770.9     8,770.9
Setup after placement, SS (ps)      +14.9         -2.5          +2.2        -2.2
Fullest channel after placement     53.8%         54.5%         52.6%       53.2%
Fullest band quarter                56.9%         58.1%         55.7%       56.2%
Tree stage, setup and hold, SS      +0.1, +20.1   -23.7, -45.9  crashed     crashed
==================================  ============  ============  ==========  ==========
