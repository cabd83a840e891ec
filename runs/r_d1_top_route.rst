D1 and D2: the top routed, with its clock structure
===================================================

Netlist: the top RTL of commit 7b3dc26 (``build/synth/irc_top/irc_top.v``).
Tile views: the placed T2 views, with two changes in a copy under
``build/pnr/irc_top/standin_views`` (not committed): the ``clk`` pin's
capacitance set to 4 fF, since the placed view's 279 fF is the whole
unbuffered tile clock net, and (D2 only) the obstructions clipped to the
tile's outline.  The routed tile views were not there yet, so these runs try
the flow, not the final figures.

Clock structure (``flow/top/cts.tcl``, ``flow/top/clock.tcl``): root buffer
at the north-east pin, one repeater at the array gate above the middle of the
array, the strip's root at the strip's north-east corner, all in the clock
row.  The gate drives one buffer, whose net runs along the row to 16 tile
drivers above the tile columns; each drops on M7 to its tile's ``clk`` pin.
Trunk and drops take 0.16 um wires at 0.064 um spacing (``clock_wide``).  The
strip's gates and its free registers hang on two branches; the tree builder
builds each strip net, and delay cells balance each gate's registers and the
strip against the tiles (tile pins plus 150 ps of tile insertion).

D1 (``build/pnr/irc_top_dev``, T2 abstract as written)::

  stage          WNS (ps)  TNS (ps)  hold (ps)  cells
  cts              -301.3   -10,760     -26.0   40,344
  global_route     -333.4   -10,209     -15.9   49,561
  detailed route: 96,620 -> 52,333 -> 21,349 violations, then given up

  violation                         where
  Short M6 10,833, Short M5 6,571   north edge of every tile, about 175 per tile
  EOL and shorts M2 to M6, 2,324    strip, x 20 to 40 um, y 200 to 220 um

  Short on M6, net _17816_ and inst u_tile_r3c2, (300.133 95.168) - (300.203 95.200)

Diagnosis: the tile's abstract draws its obstructions on M1 to M6 from -0.023
to 93.713 um, 23 nm past the outline on all four sides.  Every wire that
leaves a north-edge pin (M5, ending at the outline) crosses that band, and
every via up to M6 at the pin lands in it.

D2 (``build/pnr/irc_top``, obstructions clipped to 0 to 93.69 um)::

  stage          WNS (ps)  TNS (ps)  hold (ps)  cells
  cts              -365.3   -11,383     -36.4   40,248
  global_route     -388.4    -8,707      -8.6   49,523
  detailed route: 84,802 -> 10,034 -> 1,519 -> 141 -> 0 violations

The strip's hot spot went with the edge faults.  Fix needed in the tile's
views (``flow/tile/views.tcl``): an abstract whose obstructions stay inside
the outline.

Setup misses at the top, from sign-off's slack check on D1 (stand-in views):
the tile ``scan_in`` ends behind the lockup latches (half a cycle, -399 ps at
SS), the strip-to-tile controls (the T2 view still asks 340 to 384 ps of
setup at ``ctl_*``), ``scan_out`` in functional mode (355 ps outside, 500 to
650 um from the tiles), and the combiner's multiplier (-158 ps, one cycle).
Clock figures at extraction (D1): tile pins 224 ps, record SRAM 665 ps: the
trunk and the drops are about half as slow on their 0.16 um wires as the
M5 estimate that the balance used, so the strip now runs later than the
tiles.  Open: balance on extracted parasitics in the ECO stage.
