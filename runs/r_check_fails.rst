Floorplan check on a bad layout
===============================

``scripts/floorplan_check.tcl`` was run on a copy of the B2 top placement in
which one record SRAM was turned back to R0 and a buffer was placed over the
array (``build/pnr/check_bad``)::

  FAIL: no cell in the channels or over the array (1 of 15600: stray_buffer)
  FAIL: 4 SRAMs flush west in MY, pins facing east, inside the strip (4, wrong: {g_rec\[0\].u_mem R0 35.41})
  floorplan check: 20 checks, 2 failed

It exits 1.  On B2 itself all 20 checks pass, and on T2 all 22 tile checks;
the tile's side of 93.69 um against the plan's 72 um is printed as a note,
since the side follows the synthesized area at 58%.
