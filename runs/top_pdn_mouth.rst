East mouth power grid, a candidate for the next top build
=========================================================

The keep step (runs/top_route_4.rst) took the M2-to-M5 via stacks out of the strap pair at x 326.40 um,
1.1 um past the shared partition's south-east corner, because their M3 and M4 pads closed the corner where
the east channel's nets turn into the strip. Routing then finished clean, but the top's own vectorless IR
run (``make ir-aec_top``) went from 15.90 mV on VDD and 21.00 mV on VSS to 30.20 and 32.90 mV, against
14.0 mV. The grid was already short of the limit before the keep step: besides the corner, the VSS worst
point then was at the channel's east end (21.00 mV at (335.6, 39.4) um), so feeding the mouth's rows again
would not be enough.

We tried a changed ``scripts/top/pdn.tcl`` on copies of the signed-off top's databases. It is not in the
flow: the script is part of the floorplan's stamp, so landing it builds the top again from its floorplan,
and the keep step's stack removal must then go, since it stops when it finds no stack to remove.

The candidate
-------------

=============================  ===================  =============================================
pair (VSS strap)               rows                 change
=============================  ===================  =============================================
strip, regular, x 321.00 um    strip                kept out, as before
strip, half a pitch east,      strip, stops 1.3 um  new
x 323.69 um                    short of the corner
channel, regular, x 326.40 um  full height          no M2-to-M5 stacks in x 325.26 to 327.26,
                                                    y 29.10 to 43.10 um (the keep step's box)
channel, half a pitch east,    core floor to        new
x 329.09 um                    y 47 um
channel east end, x 334.49 um  core floor to        new
                               y 47 um
=============================  ===================  =============================================

The new pairs sit half a strap pitch (2.688 um, 56 M5 tracks) east of a regular pair. The corner's stacks
are kept out by M3 and M4 obstructions that the POST_PDN hook removes, as the M5 keep-out before it. With
the unchanged script the same method rebuilds the signed-off grid shape for shape (69,008 supply shapes),
and the M9 feed points still match the sign-off power sources::

    --- /work/main/scripts/top/pdn.tcl	2026-12-25 22:35:10.435070526 +0000
    +++ pdn.tcl	2026-12-27 02:03:01.541626281 +0000
    @@ -23,7 +23,9 @@
     define_pdn_grid -name core -voltage_domains CORE -pins M9
     add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
     add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    -add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    +set strap_pitch 5.4
    +set strap_offset 0.3
    +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
     
     # The M6 and M7 pitches are whole multiples of two routing tracks, so every strap sits on a track.
     # The M6 offset keeps the straps off the ends of the partitions' M5 pins, where a strap that
    @@ -57,15 +59,56 @@
     add_pdn_connect -grid sram -layers {M4 M5}
     add_pdn_connect -grid sram -layers {M5 M6}
     
    -# STRIP CORNER KEEP-OUT
    -# The core grid's M5 strap pair nearest the shared partition's south-east corner, inside the strip,
    -# stood where the strip's register region ends and its logic spills east: every row's M2-to-M5 via
    -# stack there blocks M4 across the strap, and the router left 3 M4 shorts to the straps and 6 other
    -# markers at x 321 to 327 um, y 23 to 43 um, at 74% cell density. An M5 obstruction over the strip's
    -# last 6 um keeps pdngen's straps out of it, and the POST_PDN hook takes the obstruction away again.
    -set shared_box [[[ord::get_db_block] findInst u_shared] getBBox]
    -set core_box [[ord::get_db_block] getCoreArea]
    -set keepout_dbu [expr {round(6.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    -set ::strip_corner_keepout [odb::dbObstruction_create [ord::get_db_block] \
    -  [[ord::get_db_tech] findLayer M5] [expr {[$shared_box xMax] - $keepout_dbu}] [$core_box yMin] \
    -  [$shared_box xMax] [$shared_box yMin]]
    +# EAST MOUTH
    +# The strip meets the east channel at the shared partition's south-east corner, where the channel's
    +# nets turn west into the strip on M3 and M4. The corner's rows are fed from pairs on either side
    +# of the turn instead of from stacks in it. Every keep-out here is an obstruction for pdngen alone,
    +# which the POST_PDN hook removes.
    +set block [ord::get_db_block]
    +set dbu [$block getDbUnitsPerMicron]
    +set core_box [$block getCoreArea]
    +set corner_x [[[$block findInst u_shared] getBBox] xMax]
    +set corner_y [[[$block findInst u_shared] getBBox] yMin]
    +set corner_pair [expr {int(floor((($corner_x - [$core_box xMin]) / double($dbu) - $strap_offset) / $strap_pitch))}]
    +set half_pitch 2.688 ;# 56 M5 tracks
    +
    +proc um_to_dbu {value} {
    +  return [expr {round($value * $::dbu)}]
    +}
    +
    +set ::mouth_keepouts {}
    +proc keep_out {layer x0 y0 x1 y1} {
    +  lappend ::mouth_keepouts [odb::dbObstruction_create [ord::get_db_block] \
    +    [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
    +}
    +
    +# Strip pair half a pitch east
    +# The regular pair in the strip's last 6 um blocked M4 at 74% cell density (3 M4 shorts and 6 other
    +# markers at x 321 to 327 um), so it is kept out. The pair half a pitch east of it stops 1.3 um short
    +# of the corner, where the strip's M3 is lightly used.
    +keep_out M5 [expr {$corner_x - [um_to_dbu 6.0]}] [$core_box yMin] [expr {$corner_x - [um_to_dbu 2.0]}] $corner_y
    +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    +  -offset [expr {$strap_offset + $corner_pair * $strap_pitch + $half_pitch}] -number_of_straps 1
    +
    +# No stacks at the corner
    +# The regular pair 1.1 um past the corner keeps its straps and M6 vias, but an M3 and M4 keep-out
    +# from 8 um under the corner to 6 um over it drops their M2-to-M5 stacks there. Sign-off's one
    +# routing fault on the signed-off top was the M3 pad of such a stack, at (326.70, 36.45) um.
    +keep_out M3 $corner_x [expr {$corner_y - [um_to_dbu 8.0]}] [expr {$corner_x + [um_to_dbu 2.0]}] \
    +  [expr {$corner_y + [um_to_dbu 6.0]}]
    +keep_out M4 $corner_x [expr {$corner_y - [um_to_dbu 8.0]}] [expr {$corner_x + [um_to_dbu 2.0]}] \
    +  [expr {$corner_y + [um_to_dbu 6.0]}]
    +
    +# Short channel pairs
    +# Half a pitch east of the two regular pairs past the corner, from the core's floor to 10 um over
    +# the corner. They feed the west ends of the channel's lower rows and the strip's east end, and an
    +# M5 keep-out stops each well short of lane 3's west pins (from y 78.9 um).
    +proc short_pair {offset} {
    +  set core_box [[ord::get_db_block] getCoreArea]
    +  set left [expr {[$core_box xMin] + [um_to_dbu [expr {$offset - 0.1}]]}]
    +  keep_out M5 $left [expr {$::corner_y + [um_to_dbu 10.0]}] [expr {$left + [um_to_dbu 0.4]}] [$core_box yMax]
    +  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::strap_pitch -offset $offset \
    +    -number_of_straps 1
    +}
    +short_pair [expr {$strap_offset + ($corner_pair + 1) * $strap_pitch + $half_pitch}]
    +short_pair [expr {$strap_offset + ($corner_pair + 2) * $strap_pitch + $half_pitch}]
    --- /work/main/scripts/top/pdn_post.tcl	2026-12-25 22:35:10.435070526 +0000
    +++ pdn_post.tcl	2026-12-27 02:03:01.553004236 +0000
    @@ -1,2 +1,4 @@
    -# STRIP CORNER KEEP-OUT
    -odb::dbObstruction_destroy $::strip_corner_keepout
    +# EAST MOUTH KEEP-OUTS
    +foreach keepout $::mouth_keepouts {
    +  odb::dbObstruction_destroy $keepout
    +}

Method and figures
------------------

The grid of a copy of ``4_cts.odb`` was ripped up (``pdngen -ripup``) and built again with each script, then
globally routed with the top's own stage (``do-5_1_grt`` with the top's GLOBAL_ROUTE_ARGS and
global_route_pre.tcl, 4 threads, without the POST hook). The reference grid reproduces the build's
``5_1_grt`` exactly (523,286 um). The own IR run is ``scripts/top/ir_drop.tcl`` as ``make ir-aec_top`` runs
it, on the signed-off ``6_final.odb`` and its SPEF with each grid put in place of the built one, so that
only the grid differs, and with the partitions' loads of their sign-off runs (lane 39.95 mW, shared 77.79 mW).

Own IR run, worst drop:

==================================  =========  ====================  =========  ====================
grid                                VDD (mV)   at (um)               VSS (mV)   at (um)
==================================  =========  ====================  =========  ====================
as built, before the keep step      15.90      (321.8, 32.1)         21.00      (335.6, 39.4)
after the keep step (signed off)    30.20      (325.2, 33.8)         32.90      (326.7, 39.4)
candidate                           12.10      (151.4, 132.6)        13.30      (329.6, 49.7)
==================================  =========  ====================  =========  ====================

With the candidate the worst VDD point is in the west channel, which the change does not touch; in the
mouth VDD reads 11.21 mV at (321.3, 32.1) um. VSS has 0.7 mV of margin, and the next weakest point is
``clk_sram_2`` at (326.7, 39.4) um, 13.24 mV. Each part is needed: the corner cleared with the strip pair
alone read 25.70 / 32.50 mV, with the channel pair added 13.50 / 20.20 mV.

Global route, mouth x 315 to 335 um, y 20 to 45 um (no overflow in any run after its extra rounds):

==================================  ============  ====================  ============
figure                              as built      keep step's clearing  candidate
==================================  ============  ====================  ============
extra rounds                        20            15                    17
wire length (um)                    523,286       517,569               522,875
mouth M3 / M4 usage                 73.2 / 71.8%  72.4 / 70.9%          74.9 / 71.3%
free straight M4 tracks across the  194 of 292    292 of 292            292 of 292
keep box
free straight M3 tracks through it  48 of 56      56 of 56              56 of 56
==================================  ============  ====================  ============

Not done: no detailed route, so the new stacks at x 323.7 and 329.1 um are unproven where the router left
its markers before (x 320 to 330 um); the channel's M3 was at 0 to 3 free tracks a gcell at x 329 in the
global route already. No timing, sign-off group or other own check ran on the candidate.
