r33 and r34 Top layer of release 1.2's metal-only ECO
=====================================================

Release 1.2 changes nine mask layers, Metal1 to Metal5 and Via1 to Via4.
Metal4 and then Metal5 were opened in run r28 with the first spare script,
whose gates sat by output cone, because Metal1 to Metal3 alone missed the
slew limit at 55 pins. Run r30 refined the spare placement and laid the
final script with Metal5 open only, so no run had shown that this script
needs Metal4 or Metal5. Runs r33 and r34 lay the committed script
``eco/release-1.2/wce_top.spares.tcl`` on the rebuilt 1.1 top again with
the changed nets held to Metal1 to Metal3 (r33) and to Metal1 to Metal4
(r34).

The top layer is now a setting of its own. ``flow/wce_top.cfg.tcl`` takes
``metal_top_layer`` from ``METAL_TOP_LAYER`` when that is set, and the
released top's rule clears it. ``make metal-layers METAL_LAYER=Metal3``
runs the metal-only ECO stage, its check in both modes and ``metal_diff``
in ``build/eco/layers/Metal3``, with the start's guarded setup nets listed
again there. Both runs used four layout threads on cores 0 to 3. The build
was a copy of run r32's, dated before the checkout, so make was given
``-o`` for ``7_eco.odb``, the partition's LEF, its three Liberty views and
``clock_latency.tcl``. With the default Metal5 the target wrote a DEF and
netlist equal byte for byte to run r32's ``8_metal`` (DEF sha256
``629d09c00e1608131da7dc5ca546baf384031e77f03c7cb492b5e9d576fd9ecb``), and
the same guarded nets. The released rule, run with
``METAL_TOP_LAYER=Metal3`` in the shell, still routed on Metal1 to Metal5
and gave the same DEF. Its files were then put back as copied.

r33, Metal1 to Metal3
---------------------

The stage wrote no layout. After eleven rounds the router was left with
one short on Metal2 between the changed net ``_00534_`` and the held net
``_01294_``, in the APB logic between islands 4 and 10, over a ``nor2_1``
and an ``or4_1`` of the 1.1 top. The stage fails on any router marker, so
there was no database, no check, no comparison and no sign-off. A second
run gave the same reports. From ``8_metal.log`` and
``8_metal_drc.rpt``::

   route: changed nets on Metal1 to Metal3
   spares: 43 spare cells, 107 changed nets
   flow error: 1 items open, first: 1 router markers, see build/eco/layers/Metal3/reports/8_metal_drc.rpt; see build/eco/layers/Metal3/reports/8_metal_wires.rpt

   violation type: Short
           srcs: net:_00534_ net:_01294_
           bbox = (2084.5400, 1569.4400) - (2084.7400, 1569.6400) on Layer Metal2

Eleven changed nets had 1.1 wiring above Metal3, which the router laid
again lower. In all it took 637.13 um off Metal4 and 419.99 um off Metal5,
so a clean layout at this setting would still have changed Metal4 and
Metal5.

r34, Metal1 to Metal4
---------------------

The stage routed with no router marker, antenna violation or wiring
fault, and ``metal_diff`` passed (107 nets differ, all in the changed
set). Its check failed on slew at the slow corner in both modes::

   eco check: shift slow setup 14.006 hold 0.243, shift fast setup 18.164 hold 0.096, shift limit violations 8
   eco check: func slow setup 0.442 hold 0.243, func fast setup 2.886 hold 0.096, func limit violations 8
   flow error: 2 items open after the ECO, see build/eco/layers/Metal4/reports/eco_check_*.rpt

The check counted five pins of ``eco_148_y`` at 1.08 ns and three of
``eco12_001`` at 1.01 to 1.02 ns. Sign-off (``--only slack,electrical``,
``build/signoff/layers_Metal4``) counted the five pins of ``eco_148_y``
in each mode, worst ``spare_4_9/A`` at 1.050 ns, and no other::

   FAIL  electrical   17 of 19 items passed, 72 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_4_9/A 1.05 ns (at most 1), eco_157/A 1.049 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 5 pins over; worst spare_4_9/A 1.05 ns (at most 1), eco_157/A 1.049 ns (at most 1)
   PASS  slack        42 of 42 items passed, 72 s

Setup (+0.443 ns) and hold (+0.093 ns) stay above the goals of the top's
sign-off, +0.4407 and +0.0929 ns, though the goals check itself was not
run.

``eco_148_y`` is driven by ``eco_148``, a single-strength ``a21oi_1`` of
the 1.1 top, and read by the island 4 buffer that repeats it and by three
routed gates. Without Metal5 its wire ran longer on Metal2 to Metal4, and
sign-off's slow extraction gives the net 67.4 fF against 59.7 fF at
Metal5, past the 60 fF or so that such a gate drives at the 1.0 ns limit
(run r30). The changed nets took 12,292 um of new Metal3 against 4,501 um
at Metal5.

Nothing was added on Metal5 or Via4, but 453.60 um of Metal5 and 12 Via4
vias were taken off, so this layout also changes nine mask layers. The
router took off 419.99 um of it as it laid three nets with Metal5 wiring
again lower, and 33.6 um went with the branches of cut pins, the same
amount as at Metal5.

Result
------

=================================  ==================  ==================  ==================
Figure                             Metal3 (r33)        Metal4 (r34)        Metal5 (r32)
=================================  ==================  ==================  ==================
stage ``8_metal``                  1 router marker,    routed clean        routed clean
                                   no layout
stage's check, both modes          not run             fails, 8 slew       passes
                                                       pins a mode
``metal_diff``                     not run             pass, 107 nets      pass, 107 nets
slew pins over, slow, func/shift   not run             5 / 5               0 / 0
worst slew, slow (ns)              not run             1.050               0.983
slew pins over, fast               not run             0                   0
capacitance pins over              not run             0                   0
fanout pins over (worst)           not run             0 (8)               0 (8)
func setup, slow / fast (ns)       not run             +0.443 / +2.994     +0.444 / +2.994
func hold, slow / fast (ns)        not run             +0.238 / +0.093     +0.238 / +0.093
shift setup, slow / fast (ns)      not run             +14.205 / +18.164   +14.320 / +18.164
shift hold, slow / fast (ns)       not run             +0.238 / +0.093     +0.238 / +0.093
new Metal1 (um)                    4162.94             3937.01             1927.94
new Metal2 (um)                    9664.76             5821.09             4102.08
new Metal3 (um)                    12492.25            12291.88            4500.51
new Metal4 (um)                    0.00                3076.31             3331.75
new Metal5 (um)                    0.00                0.00                9383.12
removed Metal4 / Metal5 (um)       637.13 / 419.99     356.16 / 453.60     301.14 / 319.39
vias added, Via1 to Via4           not known           519, 890, 395, 0    241, 426, 273, 224
vias removed, Via3 / Via4          not known           21 / 12             13 / 5
mask layers changed                no layout           9                   9
=================================  ==================  ==================  ==================

The slew, capacitance, fanout and slack rows are sign-off's, the Metal5
column from run r32's whole sign-off of the same layout. The wiring rows
are ``metal_diff``'s, but for r33, which has the stage's own count of new
wire and of wire that the router took off. The typical corner had no pin
over a limit in r34.

With the committed spare script the 1.2 fix needs Metal1 to Metal5. At
Metal3 the router cannot close, at Metal4 the layout misses the slew limit
at five pins, and both settings still take wiring off Metal5. The
committed setting and release 1.2 stay as they were.

Not run: sign-off of r33, which has no layout, and for r34 every check but
slack and electrical (DRC, LVS, frozen, equiv, antenna and the goals). Not
tried: other router settings for the r33 short, a spare script derived for
a lower top layer (more repeaters near ``eco_148``), and a stage that
leaves the cut branches' upper wiring in place so that the upper masks
stay as released.
