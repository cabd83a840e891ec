# V0.M1.AUX.3 over the whole tile: the one rule of the platform's KLayout deck
# (flow/platforms/asap7/drc/asap7.lydrc) that the tile's routes break.  Sign-off
# reads a sample of windows; the flow reads every window with this rule alone,
# so that the ECO (flow/tile/eco.tcl) mirrors every cell at a marker.
# Run: klayout -b -r flow/tile/markers.drc -rd in_gds=GDS -rd report_file=LYRDB
source($in_gds)
report("tile V0.M1.AUX.3", $report_file)
tiles(25.um)
tile_borders(0.5.um)
threads(8)
v0 = input(18, 0)
m1 = input(19, 0)
v0.not_interacting(m1.enclosing(v0, 1.dbu, projection, two_opposite_sides_allowed).edges).output("V0.M1.AUX.3", "V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length")
