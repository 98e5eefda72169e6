=====================================================
Global route without repair and a first detailed route (grt-2)
=====================================================

Run grt-2 continued from the tree of cts-1 with the flow of commit 3164d43:
clock nets on default rules and no repair at global route. Global routing
cleared its overflow after 19 extra iterations (22 minutes):

::

   Total          4802311       2048023           42.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1384019 um

On global-route parasitics, with no repair since the tree, the stage report
reads:

::

   tns max -77553.29
   worst slack max -249.79
   worst slack min -115.24

and the slew report lists about 4,600 pins and nets over the limits, the
worst at 544 ps (``key_xbar/place45497/A``). The same database with
placement parasitics gives -91.4 ps and 1,765 slew violations, so about
160 ps of the setup miss comes from the routed wire lengths and layers. Most
of the slew violations at the tree stage sit on hold-repair chains in the
arrival beat buffer and on flops that drive them, which no electrical repair
looked at after hold repair.

Detailed routing
================

Pin access took about 10 minutes. The first pass took 48 minutes and 28 GB
and ended with 99,007 violations:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1880      0   1459      0    222      0    121      0
   EOL                  0      0   5582      0   2500      0   1867      0    396      0     99      0     11
   Metal Spacing       93      0   2972      0   3460      0   1540      0    379      0    116      0     14
   Short                0      2  11457    744   4364    103   4099    134   1309     33    625     13     90
   eolKeepOut           0      0  24786      0   7941      0   9827      0   2183      0    498      0     33

The second pass was at 91,183 violations after 30% of its work and 17 minutes,
so it would have needed close to an hour for a small gain. The run was stopped
there, as not converging within the session, and no routed database was
written.

Changes for the next run
========================

* The reserve on M2 and M3 goes up to 50% and 40% (``flow/scripts/route.tcl``),
  since most violations are on M2 while M5 to M7 were 26 to 41% used.
* The tree stage runs repair_design and a setup repair once more after hold
  repair (``flow/scripts/post_cts.tcl``).
* Synthesis flattens the lane merge into the slices
  (``flow/scripts/synth_phv_file.tcl``): 60,866 cells and 12,561 um2, against
  63,481 cells and 12,859 um2, in a synthesis run of that script.

What limits the write paths on routed parasitics, and whether the ECO stage
(``flow/scripts/eco.tcl``, not yet run) can close them, is still open.
