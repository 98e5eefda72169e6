=====================================================================
Eco-10: eco-9's flow rebuilt, then the step that mends the last marker
=====================================================================

Eco-10 is ``make final`` from synthesis in an empty build folder, first with
the flow of commit 7ac052f (eco-9's flow, RTL 5c008dd), then with the
mending step of commit ef04a9d between the ECO route and the final stage
(``5_5_eco_drc``, ``flow/scripts/eco_drc.tcl``), the whole sign-off with
``--record`` (which wrote ``runs/signoff.csv``) and ``make -k own-checks``.

Rebuild
=======

Synthesis, placement, tree, global and detailed route and the ECO stage gave
eco-9's figures again: the ECO repair read -45.82 ps before and -21.26 ps
after its two rounds (111 slew pins), and the ECO route's own extraction
read -41.92 ps of setup, +1.60 ps of hold and 618 slew pins, as in eco-9.
The detailed route took 110 minutes at 14 threads and the ECO route 84
(eco-9: 75 and 70 on the earlier machine). The ECO route's violations at the
end of each pass::

   62883 13063 8778 2687 1282 804 480 329 237 163 75 17 16 16 4
       3     3    3    3    2   2   1   1   1   1  1  1  1  1

The first passes differ from eco-9's record (55,846 and 12,531), the last
ones and the end do not: one marker from the 22nd pass on, the one that
eco-9 kept::

   violation type: Metal Spacing
       srcs: net:VSS net:bank_slice\[4\].slice/net45065
       bbox = (111.4050, 98.2630) - (111.4200, 98.2970) on Layer M3

Unmended layout
===============

The flow of 7ac052f streamed the ECO route's database as it was (the final
stage on a copy). ``scripts/metal_spacing.py`` on that GDS reported two M3
edge pairs at that place and nothing else on M1 to M3 over the whole die
(runs/own_checks.rst): the right edge of a VSS pad of the M2-to-M5 via stack
(M3 from x = 111.315 to 111.405 um and y = 98.263 to 98.297 um, with three
V2 cuts) is 15 nm from the net's wire on the M3 track at x = 111.429 um,
which runs from the net's sinks in the south up to y = 98.681 um, where it
turns to M2 for its driver ``place45066`` (a BUFx3 in the row above). The
pad covers the three tracks to its left and leaves 6 nm short of this one.

.. image:: route/eco_10_before.png
   :width: 300

(M2 blue, V2 black, M3 red and hatched, 0.7 um square round (111.41, 98.28)
um, drawn by ``$PYTHON_EXE scripts/layout_zoom.py GDS 111.41 98.28 0.35 PNG``
on each layout. The pad is the three-cut row in the centre
and the wire the hatched line on its right.)

Mending step
============

The first version of the step (commit d9917d3) routed the net again alone,
in the router's incremental mode: it kept the same marker through 20
passes. A blockage that only filled the gap then kept it too, with the wire
against the blockage; that run was stopped in its first blocked round. The
step of commit ef04a9d blocks the gap grown by M3's spacing (18 nm), so that a
wire on that track would overlap the blockage, routes the net again, removes
the blockage and runs the router's checker round the place:

   ====================================== ==============================
   Pass of the blocked route              violations
   ====================================== ==============================
   0 to 8                                 4 1 1 1 1 1 1 1 0
   ====================================== ==============================

``FLW-0910 After blocked round 1: 0 markers`` and ``FLW-0912 The router's
checker at the marked places: 0 markers``. The step took 24 minutes at 14
threads (36.5 GB at its peak, nearly all of it in the router's first two
passes, which read the whole die), the net's wire moved off that track past
the pad, the signal wire length went from 1,184,362 to 1,184,360 um, and
the final database has no blockage left.

.. image:: route/eco_10_after.png
   :width: 300

``scripts/metal_spacing.py`` on the mended layout: no gap under 18 nm on
M1, M2 or M3 over the whole die (3 min 1 s).

Sign-off
========

``signoff run signoff/phv_file.toml -j 10 --record`` on the mended
layout::

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 65 of the die's 322 windows; --seed draws others
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.04192 ns (at least 0), key_xbar/chosen_side.side$_DFF_P_/QN to
                key_xbar/key_data_reg[66]$_DFF_P_/D; 82 of 24295 endpoints miss, by 0.6913 ns in all
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 618 pins over; worst wire55804/A 0.3652 ns (at most 0.1) ...
   SIGNOFF OPEN phv_file (not signed off): 26 passed; open: slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/phv_file.toml --only drc --seed 4`` draws another 65
windows, one of which (window 8, M3 from x = 105.0 to 115.8 um and y = 79.3
to 112.7 um) holds the mended place: ``PASS drc 3 of 3 items passed``. It
was not run on the unmended layout.

The routing check reads no router violation (eco-9: 1), and with it the
open-items row for routing is removed. Every other figure is eco-9's: setup
-41.9 ps at SS (82 endpoints, 0.69 ns), hold +3.0 ps at FF and +8.9 ps at
TT, port-register skew 40.87 ps, 618 / 230 / 168 slew pins at SS / TT / FF,
IR drop 2.76%, power 132.8 mW, 1,184,360 um of signal wire. ``make -k
own-checks``: scan shift, four-state, layout figures (SLVT 3.79%, hold
buffers 4.64%) and metal spacing pass, ``b0-room`` counts 1 hold endpoint
under 5 ps and 8,984 pins between 80 and 100 ps at SS, and ``key-latency``
fails as listed (138 of 968 keys after 6 cycles).

Not run or not checked
======================

* The mending step on B0's layout: ``flow/b0.mk`` takes its ECO route's
  database to the final stage as it is.
* The larger spacings that the short-edge classes ask for (25, 27 and 31
  nm) are not measured by the own check.
* A first sign-off run of eco-10 started without the macros' Liberty views
  in the build folder and erred in every timing check; its routing (clean),
  DRC and LVS items passed. It was run again after ``make macro-views``.
