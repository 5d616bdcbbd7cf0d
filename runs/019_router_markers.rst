Run 019: Router markers between untouched nets
==============================================

The fix stage and the ECO stages route only the changed nets, and then
flow/fix_save.tcl runs the router's own check (``drt::check_drc -box``) on
the saved database in 20 um tiles around them. Besides the markers on the
routed nets, which start another round, the check reports markers between
nets that the stage did not touch::

    [INFO FLW-0979] Router's check of 18 tiles of 20 um in 311 s: 0 markers on routed and held nets, 0 between routed nets only, 281 elsewhere
    [INFO FLW-0979] Router's check of 15 tiles of 20 um in 293 s: 0 markers on routed and held nets, 1 between routed nets only, 166 elsewhere

(the base's fix stage of run 017, and round 5 of revision A in run 018).
Detailed routing of the base ended with ``Number of violations = 0``, and
the sign-off command passed the same databases with 0 routing rule
violations and 0 judged DRC markers in 65 of 324 windows. Run 019 read
these markers again, sorted them, and found why the router and its check
disagree. It is an analysis on the databases of run 018's build folder. No
flow script changed and no database was written.

What was run
------------

One OpenROAD session at a time (``openroad -no_init -threads 4 -exit``)
read a database, set ``set_routing_layers -signal M2-M7 -clock M4-M7``, and
ran ``drt::check_drc -box`` on each tile that flow/fix_save.tcl derives from
the stage's 7_fix_wires.txt (the points of each routed net, 1 um of margin,
tiles of 20 um widened by 0.5 um). Three runs then replaced the database's
gcell grid (0.57 um) with one of 0.50 or 0.65 um before the check. Markers
were read from the reports, made unique (the 0.5 um tile overlap reports 7
of the base's markers twice), and joined into places where their boxes
touch on one layer. An end-of-line keep-out comes three times at one place,
twice with a box of zero width. The places were then looked up in the
database's wires (OpenROAD's Python API, and the patches in the DEF),
measured in the streamed GDS with KLayout, and compared with run 018's
sign-off DRC runs (the 65 judged windows of 9.78 um, from the window files
of the drc folder, and the deck's markers in each window's report).

.. list-table:: Router's check in the fix stage's tiles
   :header-rows: 1
   :widths: 34 10 8 10 9 9 20

   * - Database
     - Gcell (um)
     - Tiles
     - Reported
     - Unique
     - Places
     - Places also found at 0.57 um
   * - base/5_2_route.odb (detailed routing)
     - 0.57
     - 18
     - 281
     - 274
     - 100
     -
   * - fixed/6_final.odb (after the fix stage)
     - 0.57
     - 18
     - 281
     - 274
     - 100
     - 100 (the same 274 markers)
   * - fixed/6_final.odb
     - 0.50
     - 18
     - 128
     - 124
     - 48
     - 0
   * - fixed/6_final.odb
     - 0.65
     - 18
     - 131
     - 130
     - 47
     - 0
   * - eco_a_routed/6_final.odb (revision A)
     - 0.57
     - 15
     - 167
     - 164
     - 59
     -
   * - eco_a_routed/6_final.odb
     - 0.50
     - 15
     - 38
     - 38
     - 13
     - 0

Each check of a tile took 10 to 41 s, 5 to 10 minutes a run.

Cause
-----

The check divides its box into workers of 7 by 7 gcells (3.99 um with the
database's grid) and checks each worker on its own. Every one of the 100
places of the base, and of the 59 of revision A, lies within 50 nm of such a
worker edge (all within 18 nm, most of them 0 or 12 nm from it). When the
gcell grid is changed (0.50 and 0.65 um on the base, 0.50 um on revision
A), all of them disappear, and 48, 47 and 13 other places appear, again
within 50 nm of the new workers' edges or of a line 0.5 um from one. A
violation in the layout would stay where it is.

The database shows what the worker missed. At a one-net marker, the marker
box is exactly the span between two via pads of the net, or a patch of it,
and the wire segment that joins them in the database is absent from the
check's view, so the net looks cut: a gap to itself (Metal Spacing with one
net), line ends that do not exist (end-of-line spacing and keep-out), a
lone patch (Min Width). For example, on M2 the report has::

    violation type: Metal Spacing
        srcs: net:g_slice\[1\].u_slice/u_alu/u_multiplier/_1229_
        bbox = (23.7110, 67.8420) - (23.7190, 67.8600) on Layer M2

and the database holds the net's wire from x = 23.688 to 23.742 um, 18 nm
wide, with a VIA23 pad ending at 23.711 and a VIA12 pad starting at 23.719.
The worker edge runs at y = 67.830 um, 12 nm below the wire. The place
lies in judged window 17 of the sign-off DRC run (x 19.56 to 29.34 um,
y 58.68 to 68.46 um), where the deck reported nothing on M2 within 50 nm
(only V7.M8.AUX.2 in the supply grid's via arrays above). At a two-net
marker, one net's patch or wire is missing in the same way. The M4 ends of
``g_slice[1].u_slice/u_alu/_208_`` and ``narrow[6]`` on adjacent tracks
(24 nm apart) overlap by 1 nm through two router patches (23.724 to 23.761
and 23.760 to 23.785 um). The check reported two Corner Spacing markers,
each between one net's patch and the other net's via pad with the other
patch left out.

The other candidates were tested as follows:

- The markers are in the database right after detailed routing: the same
  274 markers on 5_2_route.odb as on the fixed database, so the fix stage
  added none.
- The router's count leaves out none of these rules: its table after
  pass 0 has rows for Corner Spacing, EOL, eolKeepOut and Metal Spacing. No
  marker involves a cell pin, an SRAM pin or obstruction, a supply net or a
  cut layer. Every source is a signal net.
- The written wires were not compared with the router's memory, which no
  run read. The same written database has no marker at these places once
  the worker edges move, so nothing in the written wires breaks the
  router's rules there.
- The fix stage's own 20 um tiles only repeat markers in their 0.5 um
  overlap (7 of 281). The edges that matter are the check's workers.

Classes
-------

.. list-table:: Places by class, base (fixed/6_final.odb) and revision A
   :header-rows: 1
   :widths: 30 8 10 8 44

   * - Class (layers)
     - Base
     - Unique markers
     - Rev. A
     - Layout at the place, and the sign-off DRC deck there
   * - One net: end-of-line keep-out, end-of-line spacing, Metal Spacing
       (M2 to M5)
     - 58
     - 225
     - 33
     - A continuous wire of minimum width (18 nm on M2 and M3, 24 nm on M4
       and M5). The marker box lies on the net's own metal between via pads.
       30 places in judged windows (12 in revision A), no deck marker on the
       layer at any of them.
   * - Two nets, wire ends on adjacent tracks overlapping by 1 nm: Corner
       Spacing, keep-out with Min Width (M2 to M4)
     - 22
     - 29
     - 15
     - Side by side at exactly the minimum spacing (18 or 24 nm), the
       overlap made by router patches. On M2 and M3, 5 places judged (7 in
       revision A), no deck marker. On M4, all 4 judged places carry the
       deck's M4.S.5.
   * - Two nets on adjacent tracks with a longer run: Corner Spacing (M2 to
       M5)
     - 20
     - 20
     - 11
     - Side by side at the minimum spacing over 44 nm or more (one place of
       revision A under 44 nm), the marker at a via pad. 10 places judged
       (2 in revision A), with no deck marker on M3, and M4.S.5 within 50 nm
       of 3 of the 4 on M4, at a 1 nm end overlap of a neighbouring pair.

By rule the base's 274 markers are 184 end-of-line keep-out, 18
end-of-line spacing, 32 Metal Spacing, 33 Corner Spacing and 7 Min Width, on
M2 (140), M3 (60), M4 (64) and M5 (10). In the layout, no place has metal
below the LEF's minimum spacing or width (a KLayout width, space and notch
measurement of the streamed GDS around each place). The sign-off routing
check, which runs the router's rules over the whole die, reported
``rules: 0 violations`` on the base and on revision A.

The marker that revision A's stage left to sign-off (FLW-0980, an
end-of-line keep-out of zero width on M2 between
``eco_a_round_u_sticky_14`` and ``_16`` at x = 39.911 um) is one of these:
two wire ends on adjacent tracks overlapping by 1 nm, 11 nm from a worker
edge. Revision B's three FLW-0980 markers of run 018 also lie within 50 nm
of a worker edge (by position only, since revision B was not checked
again). The markers that start a new round (FLW-0978) mostly do not: 25 of
27 in revision B's first check lie away from the edges, so the artefact
does not explain why revision B's rounds did not converge.

Kit rules
---------

The router's markers name no violation of the technology LEF's rules. One
class breaks a rule of the kit's DRC deck, although not at the markers'
cause: wire ends on adjacent M4 tracks that overlap by 1 nm have a parallel
run below M4.S.5's 44 nm. The LEF has no such rule, and the overlaps are
the router's patches. The deck reported M4.S.5 at every such place in a
judged window. Sign-off counts M4.S.5 to M7.S.5 as rules that stock blocks
break too: the base's judged windows hold 2,630 M4.S.5 and 256 M5.S.5
markers among its 62,095 stock markers, which are not judged. These are
real breaks of the kit deck's rule, and they stand as such.

Not run
-------

The router's memory at the end of detailed routing was not read, so the
router's final count and the check were not compared marker by marker in
one session. Revision A was checked with a second grid, revision B not at
all. The 18 base tiles cover under a quarter of the die, and the check
was not run over the whole die. The scripts are not kept in the
repository. They lie in the build folder of the run's clone
(build/check_tiles.tcl for the check, and markers.py, compare.py,
geometry.py, classes.py, judge.py, windows.py, shapes.py and patches.py for
the analysis), with their outputs beside them.

What it decided
---------------

The FLW-0979 count of markers elsewhere is a property of the check's worker
edges, not of the layout, and it needs no repair. A marker that survives a
second check with the gcell grid moved would be a layout fault. fix_save.tcl
could apply that test to every marker before it counts one or starts a
round, which would also leave the FLW-0980 markers out.
