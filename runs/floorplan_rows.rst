===================================
Shared partition floorplan rows
===================================

Two rows of the floorplan check stood open on the shared partition: six of the twelve 256x128 SRAMs "not in
a row on the core's north or south edge", and 57 cells inside the SRAM halos. Both came from the check, not
from the placement, which follows the plan.

Edge rows
=========

The six were the whole south row, ``g_weight[2]`` to ``g_weight[7]``. Their bottom edge stands at 1.104 um
against a core bottom of 1.08 um, 0.024 um inside the edge, where the check allowed 0.01 um. The north row
tops out 0.006 um under the core top and passed. ``place_macro`` puts an SRAM's M4 pins on track, the M4
tracks (0.012 + 0.048k um) do not meet the core edges, and scripts/sram_placement.tcl steps the macro inward
by whole pitches, so an edge SRAM can stand up to one M4 pitch inside the edge. The check now allows one M4
pitch, read from the technology, for the row test and the north count.

Halos
=====

The detailed placer keeps cells out of the halos, which hold no rows, and global placement does not. The 57
cells were counted on the global placement that CI reaches:

==========  ==================  =========================
level       global placement    legalised (3_5, 3_place)
==========  ==================  =========================
aec_lane    63                  0
aec_shared  57                  0
aec_top     1,137               0
==========  ==================  =========================

On a global placement (``--global-placement``, which ``ci-floorplan`` passes) the check now holds the rows to
the halos and leaves the cells, and says so in a note. On a legal placement it holds both.

Checks
======

``make test-floorplan-check`` ran ten bad cases, each failing on its own item. Two are new:
``floorplan_sram_row_off_edge`` raises the shared south row by one pitch (0.072 um off the edge) and fails on
orientation, and ``floorplan_halo_row`` puts a row inside ``g_hist[0]``'s halo and fails on keepouts with
``--global-placement``. Both rows left signoff/pending. CI no longer checks cells against the halos, since it
stops before legalisation.
