==========================================================
Amiens-XTC Runs
==========================================================

1 Table of Runs
===============

Each run that decided something is listed below, with its record.
Slack is at the slow corner (1.08 V, 125 C) in mode ``func`` with 5%
derates and 3% setup uncertainty, from placement parasitics and ideal
clocks unless stated; tile_route_6, tile_route_14, tile_route_15, top_route_2 and
top_route_3 are from their whole sign-off runs, and "(global route)"
marks the flow's own estimate there.
Hold is not judged before the clock tree. Area is
standard-cell area without macros. A dash marks a figure that the run did
not reach.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 8 10 8 12 16

   * - Run
     - Stage
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - tile_place_1
     - placed
     - -4.203
     - --
     - --
     - --
     - --
     - 366,893
     - `tile_place`_
   * - tile_place_6
     - placed
     - -0.077
     - -0.17
     - --
     - --
     - --
     - 319,980
     - `tile_place`_
   * - tile_place_7
     - placed
     - +0.001
     - 0
     - --
     - --
     - --
     - 323,070
     - `tile_place`_
   * - tile_grt_trial
     - global route
     - --
     - --
     - --
     - see record
     - --
     - 319,980
     - `tile_place`_
   * - tile_route_4
     - detailed route, stopped
     - +0.159 (global route)
     - --
     - --
     - 0
     - 8,434 (iteration 7)
     - 363,755
     - `tile_route`_
   * - tile_route_5
     - detailed route, stopped
     - +0.571 (global route)
     - --
     - --
     - 0
     - 139 (iteration 24)
     - 363,726
     - `tile_route`_
   * - tile_route_6
     - GDS, capped route
     - -0.600
     - -20.8
     - +0.043
     - 0
     - 1,056 (router); sign-off 366 shorts, DRC 184
     - 363,726
     - `tile_route`_
   * - tile_route_7
     - global route
     - -0.23 (global route)
     - --
     - --
     - 15
     - --
     - 362,606
     - `tile_route`_
   * - tile_route_8
     - global route
     - -0.20 (global route)
     - --
     - --
     - 11
     - --
     - 361,828
     - `tile_route`_
   * - tile_route_9
     - detailed route, stopped
     - +0.59 (global route)
     - --
     - +0.05
     - 0
     - 2,805 (iteration 7)
     - 359,411
     - `tile_route`_
   * - tile_route_10
     - global route
     - +0.37 (global route)
     - --
     - +0.06
     - 0
     - --
     - 359,736
     - `tile_route`_
   * - tile_route_11
     - global route
     - +0.59 (global route)
     - --
     - +0.05
     - 0
     - --
     - 359,436
     - `tile_route`_
   * - tile_route_12
     - detailed route, stopped
     - +0.53 (global route)
     - --
     - +0.05
     - 0
     - 307 (iteration 15)
     - 361,695
     - `tile_route`_
   * - tile_route_13
     - global route
     - -0.52 (global route)
     - --
     - +0.06
     - 0
     - --
     - 361,414
     - `tile_route`_
   * - tile_grt_region_1
     - global route, stopped
     - -0.72 (repair)
     - --
     - --
     - 600
     - --
     - --
     - `tile_route`_
   * - tile_grt_region_2
     - global route, stopped
     - --
     - --
     - --
     - 469
     - --
     - --
     - `tile_route`_
   * - tile_route_14
     - GDS
     - -0.419 (sign-off)
     - -10.07
     - +0.055
     - 0
     - 9 (router); sign-off 7 shorts, no DRC marker
     - 362,806
     - `tile_route`_
   * - tile_route_15
     - GDS, bit-sliced floorplan
     - -0.470 (sign-off)
     - -7.19
     - +0.037
     - 0
     - 0 (router); no DRC marker, no short
     - 359,404
     - `tile_route`_
   * - tile_route_15 eco3
     - GDS after three ECO rounds
     - +0.080 (sign-off)
     - 0
     - +0.052
     - 0
     - 0 (router); SIGNOFF PASS
     - 360,726
     - `tile_eco`_
   * - tile_route_15 eco4
     - GDS after a fourth round, diodes at the 363 inputs
     - +0.079 (sign-off)
     - 0
     - +0.054
     - 0
     - 0 (router); SIGNOFF PASS, also with ``--release``
     - 362,708
     - `tile_eco`_
   * - top_place_1
     - placed
     - -15.4
     - --
     - --
     - --
     - --
     - --
     - `top_place`_
   * - top_place_3
     - placed
     - +0.196
     - 0
     - -0.76
     - --
     - --
     - 285,607
     - `top_place`_
   * - top_grt_trial
     - global route
     - --
     - --
     - --
     - 109,782
     - --
     - 285,607
     - `top_place`_
   * - top_route_1
     - detailed route, stopped
     - +0.012 (global route)
     - --
     - +0.050
     - 0
     - 30 (router)
     - --
     - `top_route`_
   * - top_route_2
     - GDS against tile_route_6
     - -1.291 (sign-off)
     - -12.87
     - -0.016 (output)
     - 0
     - 66 (router); sign-off 15 shorts, decks in section 7
     - --
     - `top_route`_

   * - top_route_3
     - GDS against tile_route_6
     - -1.747 (sign-off)
     - -23.62
     - -0.073 (output)
     - 0
     - 2 (router); sign-off 2 shorts
     - 405,012
     - `top_route`_

   * - top_route_4
     - GDS against tile_route_6
     - -1.239 (sign-off)
     - -5.73
     - -0.012
     - 0
     - 2 (router); sign-off 1 short
     - 483,875
     - `top_route`_
   * - top_route_5 eco
     - GDS against tile_route_15 eco3, after its ECO
     - -1.051 (sign-off)
     - -19.28
     - +0.055
     - 0
     - 21 (router); sign-off 8 shorts, SIGNOFF OPEN
     - 509,534
     - `top_route`_
   * - top_route_5 eco2
     - two ECO rounds (``make top-eco``)
     - -0.195 (sign-off)
     - -1.06
     - +0.050
     - 0
     - 17 (router); sign-off 6 shorts, 3 cut shorts, SIGNOFF OPEN
     - 511,507
     - `top_route`_
   * - top_route_5, third round
     - tried twice on eco2, stopped in detailed routing
     - --
     - --
     - --
     - 0
     - 83 and 81 (router) after 7 and 9 rounds
     - --
     - `top_route`_
   * - top_route_5 eco3, try 5
     - third round (clock pins moved), against tile_route_15 eco4
     - -0.043 (sign-off)
     - -0.10
     - +0.042
     - 0
     - 13 (router); sign-off 4 shorts, 3 cut shorts, SIGNOFF OPEN
     - 511,550
     - `top_route`_
   * - top_route_5 eco3, try 7
     - third round with driver upsizing (``make top-eco``), against tile_route_15 eco4
     - +0.005 (sign-off)
     - 0
     - +0.052
     - 0
     - 23 (router); sign-off 6 shorts, 5 cut shorts, SIGNOFF OPEN
     - 511,594
     - `top_route`_

.. _tile_place: tile_place.rst
.. _top_place: top_place.rst
.. _tile_route: tile_route.rst
.. _top_route: top_route.rst
.. _tile_eco: tile_eco.rst
