r35 Access to the spare outputs of the 1.1 top, and the spares of the next layout
==================================================================================

Run r35 found why the router of run r28 could reach no output of two
``sg13g2_mux2_2`` spares (DRT-0073 at ``spare_10_8`` and ``spare_5_8``),
derived the rule that the spare islands of the next all-layer layout must
follow, and sized their budget. No layout was changed.

``make spare-access`` (``scripts/spare_access.py``) reads the 1.1 top
(``build/release-1.1/build/wce_top/7_eco.def``, rebuilt by ``make
release-1.1`` and equal to the release) with the kit's technology and cell
LEF. For each spare output pin it tries a single-cut Via1 at every on-track,
half-track and centre point of the pin against every shape of another net,
of the neighbouring cells and of the cell's own supply and obstructions, at
the technology LEF's spacing, and asks for an exit on Metal2 or through a
Via2. It lists the Metal1, Via1 and Metal2 shapes within 1 um of the pin and
the Metal2 and Metal3 tracks over it. Its report is
``r35_spare_access.txt`` (generated). ``make spare-access-selftest``
rejects a spare of a cell that no view holds and an output pin without a
shape.

Cause
-----

The output ``X`` of ``sg13g2_mux2_2`` is a Metal1 shape 0.55 um wide at the
cell's east edge, 0.22 um from the cell's own VDD finger, 0.19 um from its
VSS finger and 0.18 um from its obstructions. One Metal2 track (cell x 4.32)
crosses the part that can hold a Via1 cut, and every Via1 that fits there
puts its Metal2 pad within 0.06 um of a wire on that track, against a
spacing of 0.21 um. A single Metal2 wire of another net over the pin
therefore shuts it. Six of the 19 multiplexer outputs are shut so in the
1.1 top:

==============  =========  ==================  ======================================
Spare output    x (um)     Wire y (um)         Net
==============  =========  ==================  ======================================
``spare_10_8``  2008.32    1698.80 to 1707.40  ``u_collect.g_counter[44].count[8]``
``spare_9_8``   1557.60    1695.02 to 1712.44  ``u_collect.g_counter[11].count[2]``
``spare_5_8``   2454.24    1447.01 to 1453.30  tie net of ``spare_5_3``
``spare_0_8``   204.48     1447.01 to 1453.30  tie net of ``spare_0_3``
``spare_2_8``   1104.48    1447.01 to 1453.30  tie net of ``spare_2_3``
``spare_4_8``   2016.00    1440.08 to 1453.72  tie net of ``spare_4_10``
==============  =========  ==================  ======================================

The two multiplexers that the router reported are the first and third rows.
At ``spare_4_8`` the tracks on either side are taken too, by ``_03943_``
and ``u_apb.reply_data[44]``. No supply shape closes a pin. The cell's own
VSS finger bars 3 of the 26 access points of each multiplexer and no rail
bars any, and the via stacks under the TopMetal1 straps lie within 1 um of
37 spare outputs on Via1 and Metal2 but bar no access point. Metal3 is not
reached, since the Via1 is already barred.

The other cell types have two to four Metal2 tracks over their output,
except ``sdfrbpq_1`` (one, at cell x 16.32). One of each is shut:
``spare_1_10`` (flip-flop) under ``u_rx.rx_char[50]`` and ``spare_4_7``
(``o21ai_1``) with both its tracks under the tie net of ``spare_4_0``. Most
of the Metal2 wiring near the spares belongs to the islands' own tie nets,
which give 1,227 of the 1,543 Metal2 shapes within 1 um of a spare output
and 200 of the 237 that lie over one. The summary of the report::

   cell               pin  spares       M2   points    clean    exits       M1  M2 over   shut
                                    tracks                              planar    taken
   sg13g2_a21oi_2     Y        19      4-4    31-31     2-31     2-31      0-0        2      0
   sg13g2_buf_4       X        19      4-4    41-41     2-41     2-41      0-3        0      0
   sg13g2_inv_2       Y        38      2-2    13-13     7-13     7-13      0-5        0      0
   sg13g2_mux2_2      X        19      1-1    26-26     0-26     0-26      0-2        6      6
   sg13g2_nand2_2     Y        38      3-3    26-26     2-24     0-24      0-1       21      0
   sg13g2_nor2_2      Y        38      4-4    22-22     6-22     0-22      0-8        9      0
   sg13g2_o21ai_1     Y        19      2-2    28-28     0-28     0-28      0-4        5      1
   sg13g2_sdfrbpq_1   Q        19      1-1    16-16     0-16     0-16     0-13        1      1

A pin is shut when no clean Via1 fits on it, which is what the router
reports as a missing access point. The exits (a Metal2 wire on the track
to the edge of the search box, or a Metal2 stub to a Via2 on a Metal3
track) and the Metal1 exits into the next cell are listed but not counted:
``spare_10_8`` and ``spare_5_8`` each have two Metal1 exits that the
router did not take, and one spare that the router connected in release
1.2 has clean points but no exit of that model.

The check was also run on the 1.2 top of run r32 (``make spare-access
SPARE_ACCESS_DEF=build/wce_top/8_metal.def``). Each of the 43 spares that
the router connected there shows 2 to 41 clean access points, so the check
and the router agree on every pin that either has judged. Six pins are shut
there: ``spare_4_7`` and ``spare_5_8`` came free when the ECO took the tie
wiring of ``spare_4_0`` and ``spare_5_3`` off, and ``spare_4_8`` is shut
instead by ``net2743``, which the ECO routed over it.

A first version of the check searched only the shapes over each pin's
bounding box. It gave the same eight shut pins, but counted 630 tie-net
shapes near the spares and no supply shape; the committed report is from
the corrected version.

Rule for the next layout
------------------------

While any layout stage routes, a Metal2 routing blockage covers each spare
output pin that is not in use: the pin's bounding box widened by 0.2 um
east and west, which holds every Metal2 track over the pin with its via
pad, and by 1.0 um north and south, which keeps a Metal2 exit to a free
Metal3 track. The blockages are removed before the database is written, as
the clock guards are, and the metal-only ECO keeps them over the spares
that it does not use. The routed layout must then show no shut pin
(``make spare-access SPARE_ACCESS_DEF=... SPARE_ACCESS_OPTIONS=--require-access``).
The blockages take about 5 um² of Metal2 a spare. No rule on the
orientation of the islands against the rails is needed, since no supply
shape closes a pin, and the multiplexer and the flip-flop stay in the mix.

Budget
------

The pitch of the islands follows from the reach of the routed logic that a
fix reads. A single-strength routed driver gives 15.0 to 17.5 ns per pF of
wire at the slow corner (run r30), so it carries 57 fF at the 1.0 ns limit
at worst; the Liberty of the slow corner gives 63 to 76 fF for the rising
output of ``nor2_1``, ``o21ai_1`` and ``a21oi_1`` under a 0.64 ns input
slew, a lumped estimate. The routed nets of single-strength logic drivers at the top carry
2.5 fF of wire at the median and 18.8 fF at the 90th percentile (r32 sign-off
extraction, slow corner, 6,081 nets), and a new pin about 4 fF. At the
spare script's target of 0.85 ns such a net takes (48.6 - 18.8 - 4) / 0.169,
about 150 um, of new wire at the 90th percentile and about 250 um at the
median. An
island on every 150 um square leaves every cell within 150 um (Manhattan)
of two islands and within 225 um of three.

The mix of an island is sized so that three neighbouring islands hold the
1.2 fix (11 ``inv_2``, 10 ``nand2_2``, 9 ``nor2_2``, 6 ``a21oi_2``, 3
``buf_4`` repeaters, 2 ``o21ai_1`` holders, 2 flip-flops) and the two
nearest hold the 20 spares that it took from islands 4 and 10, the two
nearest the weak routed nets that it reads: 4 ``inv_2``, 4 ``nand2_2``, 3 ``nor2_2``, 2 ``a21oi_2``, 1
``o21ai_1``, 1 ``mux2_2``, 2 ``buf_4`` and 1 ``sdfrbpq_1``, 18 spares and
their 18 tie cells, 386.5 um². Islands in the port rows hold 2 ``inv_2``,
2 ``buf_4``, 1 ``nand2_2`` and 1 ``nor2_2`` (108.9 um² with ties), because
their logic is port buffering. ``wce_apb``, which both changes touched,
gets two islands on each of its squares. ``make spare-budget``
(``scripts/spare_budget.py``, ``r35_spare_budget.txt``) counts the logic
cells of each unit and the 150 um squares with 25 logic cells or more:

==========================  ===========  =======  =======  ======  ==========  ============
Level and unit              Logic cells  Squares  Islands  Spares  Area (um²)  Of the unit's
                                                                               logic area
==========================  ===========  =======  =======  ======  ==========  ============
top, ``wce_collect``        7,369        20       20       360     7,729       5.5%
top, ``wce_vecreg``         3,037        18       18       324     6,956       11.8%
top, ``wce_apb``            2,508        5        10       180     3,865       8.3%
top, ``wce_faillog``        1,202        9        9        162     3,478       18.4%
top, ``wce_dist_bank``      883          6        6        108     2,319       11.5%
top, ``wce_rx``             828          6        6        108     2,319       9.4%
top, port rows              1,069        19       19       114     2,068       24.9%
top, total                  16,958       83       88       1,356   28,735      9.0%
partition, ``wce_pin``      6,005        21       21       378     8,116       4.7%
partition, ``wce_table``    4,872        26       26       468     10,048      7.5%
partition, ``wce_pg_seq``   1,578        5        5        90      1,932       6.7%
partition, total            12,720       52       52       936     20,096      5.9%
==========================  ===========  =======  =======  ======  ==========  ============

``wce_clkgen``, ``wce_rstgen`` and ``wce_fail_gather`` own no square and
are served by their neighbours' islands. Release 1.1 has 19 islands, 209
spares and 4,931 um² at the top and none in the partitions. The functional
ECO of release 1.1 (37 registers and 431 gates, all in ``wce_apb``, run
r17) is beyond any spare budget: the islands over ``wce_apb`` hold 180
spares and 10 flip-flops, so a change of that kind stays an all-layer ECO.

Not checked
-----------

- The blockage rule was not tried in a layout; the 0.2 um and 1.0 um
  margins are derived from the via pads, the spacing and the check's
  search box, not from a route.
- The check models the router's pin access (single-cut vias on and
  between tracks, minimum spacing by the LEF's tables) and not its own
  code: it ignores end-of-line and minimum-step rules and the guards that
  the ECO stage adds while it routes. It agreed with the router on the two
  pins that the router reported and on the 43 that it connected. Its exit
  model is stricter than the router, which connected one spare
  (``spare_4_5`` in release 1.2) that has no exit in it.
- The reach figures rest on run r30's slopes and a lumped Liberty
  estimate; the budget's island mix rests on one metal fix (release 1.2).
- Cells of no named unit were given to the unit of their nearest named
  cell, or counted as port rows where none lay within 1.2 mm.
