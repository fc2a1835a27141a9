=================================
GDS written without time stamps
=================================

.. sectnum::

The GDS merge wrote the time of writing into the library header and into
every structure. A rebuild of the tile's GDS from an unchanged layout was
therefore a new file, and the top's levels check, which needs the tile's
own sign-off run on the same GDS, failed until that run was made again
(record top-06). The merge script now writes both levels with the time
stamps off, so that every date field is zero. Two builds of each level from
the same inputs are now identical byte for byte.

Cause
=====

KLayout's GDS writer takes the current time for the modification and access
dates of BGNLIB and of each BGNSTR unless told otherwise. The tile's file of
the top-06 rebuild shows it::

  BGNLIB (2026, 12, 20, 23, 56, 24, 2026, 12, 20, 23, 56, 24)
  LIBNAME b'LIB'
  BGNSTR (2026, 12, 20, 23, 56, 24, 2026, 12, 20, 23, 56, 24)

Nothing else in the file depends on the time or on the run. The library
name is the writer's default (LIB) in both levels. Cells are written in the
order of the layout that is read from the DEF and the cell libraries, and
the only properties are the DEF instance names (347,032 in the tile).

Fix and check
=============

The merge script passes save options with ``gds2_write_timestamps`` off. The
inputs were copied from the build of record top-06: the final DEF of both
levels and the tile's abstract LEF. The merge was run twice for each level
with the command that ``make -n gds-tile`` and ``make -n gds-top`` print,
the top reading the tile's new GDS. Each result was copied aside and
compared with ``cmp``. The table gives the results.

=====  ============  ===============  ==========
Level  Size (bytes)  Merge run time   cmp
=====  ============  ===============  ==========
tile   38,227,774    30 s and 32 s    identical
top    231,963,950   224 s and 224 s  identical
=====  ============  ===============  ==========

The checksums of the two builds of each level are given below::

  5c48f027313e95a047da2e1561f4680c79e8bb3500814a4d07bdbe4afa0d5a7b  tile_1.gds
  5c48f027313e95a047da2e1561f4680c79e8bb3500814a4d07bdbe4afa0d5a7b  tile_2.gds
  df79715e29af850ec606bc46b2623cbd1c04d5c48afa3934d3ef668e35e568a7  top_1.gds
  df79715e29af850ec606bc46b2623cbd1c04d5c48afa3934d3ef668e35e568a7  top_2.gds

The files of record top-06, which were written with time stamps, were also
compared with the new ones after their date fields (259 records in the tile,
563 in the top) were set to zero. They then match byte for byte, so the time
stamps were the only difference, and the layout, the library name, the cell
order and the properties are unchanged. The new tile file reads back in
KLayout with 258 cells and the top cell ``smx_tile``.

Two independent builds
======================

The working checkout's build folder and a clean clone of commit 4e3377b
each built the tile's layout and GDS by make, in separate folders and at
different times. Both gave the same tile GDS byte for byte (sha256
f64938667befd2f3...), which the clone's tile sign-off run then read.

Not checked
===========

For the first pair the merge was run by hand with make's arguments, because
``make gds-tile`` would have rebuilt the layout stages, which were not in
that build folder. Readers other than KLayout were not tried on zero dates.
