T2 and C2: the tile from its RTL, and the top around it
=======================================================

Tile (T2): 34,698 synthesized cells, 4,761 um2; with the scan swap 5,080 um2,
so 58% gives a side of 93.69 um against the planned 72 um (26,000 cells,
about 3,000 um2).  After repair 39,035 cells, 61.0%, worst slack +25.9 ps,
TNS 0, hold -6.0 ps with ideal clocks.  The worst path runs from the input
``ctl_replay`` (462 ps outside) through ten gates to
``g_row[1].g_col[1].u_bp.g_eng[0].u_eng.zero_q``.

Top (C2): with 93.69 um tiles the tile pitch is 102.14 um (8.45 um channels)
and the die 468.3 x 413.9 um against the planned 385 x 330 um.  Failing ends::

  end                         slack   buffer  wire   distance  length  detour
  scan_out                   -279.4   382.4   270.6  508.8    1127.3   2.22
  u_mmse.product              -94.0   logic 803.2 ps
  u_tile_r2c3/scan_in         -78.9   229.4   126.7  454.1     694.7   1.53
  u_tile_r2c2/ctl_replay      -73.2   379.3   115.5  262.6     677.4   2.58
  u_tile_r2c3/ctl_swap        -69.5   378.0   140.4  367.7     772.0   2.10

Diagnosis: the nets to the far tiles are now 260 to 510 um long.  Repair's
buffers can stand only in the strip and the clock row, so the nets detour
through the clock row (detour 2.1 to 2.7).

Trial C3: the same nets left unbuffered, with SDFHx4 drivers.  The lockup
latches (DLLx1) and x4 flops cannot drive 450 to 600 um: -909.2 ps at
``u_tile_r0c3/scan_in``.  Not kept.

Open: the far tiles need repeaters on the straight way, that is rows for
repeaters only in the horizontal channels (a soft blockage keeps the placer's
cells out), or tiles near the planned 72 um, which bring the longest net back
to about 390 um (B2 met its control nets).
