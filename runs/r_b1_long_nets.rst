B1: long nets between the strip and the tiles
=============================================

Failing ends (B1, detailed placement, from ``report_failing_paths``)::

  end                       slack   buffer  wire   distance  length  detour
  scan_out[15]              -242.5  306.4   348.3  388.1     844.8   2.18
  u_tile_r3c3/ctl_step      -120.5  231.3   309.1  282.6     742.7   2.63
  u_tile_r3c3/ctl_energy    -106.0  257.9   356.0  271.6     727.2   2.68
  u_back.u_mmse.product      -89.8    0.0    59.7   24.8      36.4   1.47

Diagnosis: the nets from the strip's control registers to the far tiles
were estimated with the average wire of M2 to M7, so repair buffered them,
and the buffers could stand only in the strip or the clock row, which more
than doubled their length.  The scan output buffer stood by the chain's
first flop, far from its port.

Fix: nets between the strip and the tiles get ``set_net_routing -layers
M6-M7`` (channels on M6, over the tiles on M7) before placement and repair
(``top_route_tile_nets``); the scan output buffers are placed at their ports.

Figures: worst slack -242.5 ps before, -66.5 ps after; TNS -3,156 ps before,
-1,137 ps after.  The ends left (B2)::

  u_back.u_mmse.product     -66.5   logic 763.8 ps (20 x 20 multiply in one cycle)
  scan_out[15]              -52.6   355 ps functional-mode port budget
  u_back.u_demap.product    -49.0   logic 708.9 ps (16 x 17 multiply in one cycle)

``set_effort high`` on the same placement gave -61.9 ps with the same ends.
