==============================================
Route-5: detailed routing of grt-12 (stopped)
==============================================

Route-5 took grt-12's repaired global route (place-8b, flow of commit
efb236f) into the flow's detailed route at 14 threads. It is the first
detailed route with the clock nets following the guides of their own global
route. The run was stopped at the end of the session, in its third pass, so it has
no final violation count, fill or timing.

The first pass took 25.5 minutes and 31.4 GB at its peak, and ended with
48,274 violations, against 54,230 in route-2's first pass (the detailed route
that route-4 went on with, eight threads)::

   [INFO DRT-0199]   Number of violations = 48274.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    693      0    505      0    118      0     91      0
   EOL                  0   3069      0    925      0    706      0    101      0     11      0      5
   Metal Spacing       68   1364      0   1999      0    981      0    135      0     30      0     16
   Recheck             16   3102      0   2086      0    871      0    349      0    139      0     28
   Short                0   4972    278   1639     37   1609     45    661     18    279      9     90
   eolKeepOut           0  14241      0   2994      0   3307      0    582      0     84      0     21
   Total wire length = 1236790 um.

As in route-2, most of them are on M2 (end-of-line keep-out and shorts),
where the detailed router does its pin access. The second pass took 30.9
minutes (35.6 GB at its peak) and ended with 16,803, against 24,357 in
route-2::

   [INFO DRT-0199]   Number of violations = 16803.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1173     82    692     14    682     10    111      1     29      0      4
   eolKeepOut           0   4284      0   1483      0   2109      0    363      0     48      0     12

Not run: the later passes to the end, fill, the ECO stage, the final stage and
sign-off. Where the violations sit, and whether the clock wires that the
global route did not see add to them, was not read.
