A1: nets between tiles buffered into the strip
==============================================

Report lines (A1, global placement)::

  Startpoint: g_row[0].g_col[2].u_tile
  Endpoint: g_row[1].g_col[2].u_tile
       1   62.8  610.1  273.8  273.8 v g_row[0].g_col[2].u_tile/xs_o[52] (irc_tile)
       1    2.7   50.5  418.0  691.8 v rebuffer3665/Y (BUFx2_ASAP7_75t_L)
       1   72.9   27.2   43.9  735.8 v rebuffer3666/Y (BUFx16f_ASAP7_75t_L)
                1051.9  348.4 1084.1 v g_row[1].g_col[2].u_tile/xn_i[52] (irc_tile)
                              -533.1   slack (VIOLATED)

Diagnosis: ``xs_o[52]`` and ``xn_i[52]`` face each other across an 8 um
channel, but the timing-driven placer buffered the net, and the only rows
for the buffers are in the strip, 200 um away.

Fix: every net that joins tile pins only is set dont_touch before placement
and repair (``top_keep_tile_nets`` in ``flow/top_setup.tcl``), so it stays
one wire across its channel.

Figures: worst slack at global placement -533.1 ps before, -227.3 ps after;
TNS -37,190 ps before, -17,251 ps after.  What was left were the stand-in's
own multiplier paths.
