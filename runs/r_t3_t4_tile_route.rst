T3 and T4: the tile through the clock tree and routing to GDS
=============================================================

Netlist: the tile RTL synthesized at high effort (33,035 cells).  Stages
``cts``, ``route``, ``eco`` and ``final`` of ``flow/tile/``, 8 threads,
seed 1.  Slack figures of the flow are at SS and FF together, with the SDC's
derates and uncertainty; sign-off figures are its own, one corner a session.

Clock tree
----------

Trials on the placed tile (clock wires estimated on M5, ``-max_skew 20``)::

  buffers                     cluster  levels  latency (ps, SS)  tree skew
  BUFx8-BUFx12f LVT             24       7     224.0 - 228.5       4.5
  BUFx8-BUFx24 LVT              40       7     207.6 - 215.3       7.8
  BUFx8-BUFx24 SLVT             32       5     158.0 - 174.8      16.8
  BUFx8-BUFx24 SLVT, no limit   32       5     156.8 - 178.7      21.9
  BUFx8-BUFx24 SLVT             48       5     162.1 - 176.4      14.3

Kept: SLVT buffers, clusters of 32, ``-max_skew 20`` (240 buffers, five
levels, 159.5 to 173.9 ps on the final placement).  Sign-off reads the mean
register arrival as 161 ps at SS, 125 ps at TT and 105 ps at FF, port
registers within 7.5 ps of the mean, clock slew 28.7 ps at TT.  In the timing
views, whose SDC has no driving cell, the clock tree paths are 130.6 to
159.6 ps at SS.

Ports
-----

Sign-off's electrical check asks for a buffer at every switching port; the
outputs were driven by the inverters behind the scan flops' QN and the
inputs fanned out to logic.  ``detail_place.tcl`` now runs ``buffer_ports``
(BUFx4f) and ``repair_design -case_ports`` (scan_en's tree).

T3: global routing adjustment and the M5 strap offset
-----------------------------------------------------

First route (M5 straps 0.3 um from the west edge, adjustment 0.25): global
overflow of 13,066 tracks on M2, M4 and M6::

  M2   190636  139351  73.10%   3 / 0 / 3438
  M4   228215  198077  86.79%   4 / 0 / 5317
  M6   136105  120477  88.52%   2 / 0 / 4297

With adjustment 0 the global route has no overflow (M4 65%, M6 64%).  The
detailed route of that first placement closed in 62 s but for 12 markers,
all at the west edge::

  Corner Spacing          net:xw_i[73] net:VSS  (0.2400, 13.9920) - (0.2480, 14.0280) on M4
  Lef58SpacingEndOfLine   net:xw_i[73] net:VSS  (0.2400, 13.9680) - (0.2480, 14.0520) on M4

Diagnosis: the via stacks from every second rail up to the first M5 strap
put M4 pads 8 nm from the ends of west pins on nearby tracks.

Trial: straps moved to 1.02 um from the edge.  The detailed route then ran
25 minutes without closing (49,792 violations after the first pass, 4 to 50
left from the twentieth on), and was stopped.  The global router's own
measure of the placement told the layouts apart (share of the die above what
detailed routing can fill, adjustment 0)::

  M5 strap offset   seeds           share of the die over capacity
  0.3 um            1, 2            42.1%, 43.0%
  1.02 um           2, 3, 4, 5      51.4%, 52.2%, 51.9%, 54.3%
  0.396 um          1, 2            53.5%, 51.2%
  1.02 um, density 0.64 and 0.80    53.3%, 51.3%
  0.3 um, west pins moved off the rails   49.4%

Fix (T4): the straps stay at 0.3 um and the pins where they were; the 46
stacks beside west pins (184 shapes of V2 to V4, M3 and M4) are removed in
``pdn.tcl``, so those rails meet the next strap pair 5.4 um on.  Global
route: no overflow, 42.1% over capacity; detailed route: 0 violations in
45 s.

T4: figures
-----------

::

  stage          WNS (ps)  TNS (ps)  hold (ps)  cells   area (um2)  util
  detail_place      +36.6       0      +13.8    39,348    5,506.8   62.4%
  cts               +26.8       0       +6.9    39,931    5,587.7   63.3%
  global_route      +11.1       0       +9.9    40,302    5,624.4   63.7%
  route, final      +12.5       0       +8.8    40,302    5,624.4   63.7%

Hold repair added 346 buffers behind the tree (SS and FF together, 6 ps
margin over the SDC's 8 ps of uncertainty).  Final checks: check_drc 0,
check_wiring 0, antenna 0, both supplies connected.

Sign-off of T4 (``build/signoff/irc_tile``): every check passes on its own
items but ``drc``::

  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
       direction perpendicular to the M1 length' at (23.73, 73.03), (85.91, 27.68)

Diagnosis: both nets run through a cell's M1 input pin from one V1 to
another (``NEW M1 ( 23733 73017 ) ( * 73053 )`` with a VIA12 at each end),
which widens M1 across the cell's V0.  Routing the two nets again took the
same way into the same pins.

Fix (``eco.tcl``): the cells under the markers (``remap6645``, AO22x1, and
``_55488_``) are mirrored in their rows and their 8 nets routed again; 0
router violations, slack unchanged (+12.5 ps, hold +8.8 ps).

T5: the tile with registered ctl_swap and ctl_shift
---------------------------------------------------

Netlist: 32,882 cells, 4,796 registers; side 93.69 um (array pitch
102.144 um, unchanged).  With the T4 flow the global route had no overflow
but 51.4% of the die over the detailed router's capacity, and the detailed
route started with 89,338 violations (stopped).  Trials, seed by seed::

  placement                      seeds   share of the die over capacity
  T4 flow                        1 2 3   51.4%, 50.3%, 54.1%
  routability-driven, rc 0.85    1       50.9%
  one site of padding            1 2     43.3%, 40.4%

Kept: one site of padding right of each cell in global placement; the
detailed route closed in 58 s.  Hold margin raised from 6 to 10 ps (a trial
on T4 cost 71 hold buffers and no setup).  Clock tree: six levels, 173.9 to
184.0 ps at SS (padding spreads the registers; clusters of 48 or a looser
slew aim gained under 7 ps).

::

  stage          WNS (ps)  TNS (ps)  hold (ps)  cells   area (um2)  util
  detail_place      +39.3       0      +15.8    38,532    5,486.1   62.5%
  cts               +41.3       0      +10.0    39,477    5,586.9   63.6%
  global_route       +9.9       0      +10.5    40,197    5,642.6   64.3%
  route, final      +17.1       0      +10.5    40,200    5,642.9   64.3%

Sign-off of the routed T5 (before its ECO): setup +26.0 ps (SS), hold
+9.7 ps (FF), IR drop 0.40% on VDD and 0.76% on VSS, 13.48 mW at TT, mean
clock arrival 176 ps at SS, 136 ps at TT, 114 ps at FF, port registers within
7.1 ps of the mean, clock slew 31.5 ps at TT; routing, LVS, placement and
electrical clean; two V0.M1.AUX.3 markers, at (76.40, 61.42) and
(87.56, 9.05).  The ECO mirrored ``_50994_`` and ``_55302_`` and routed 7 nets
again, with 0 router violations.
