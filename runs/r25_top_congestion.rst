r25 Congestion of the 1.1 top over its own area, by layer
=========================================================

The congestion map of run r21 was the router's heat map of the whole top. It
draws the partitions as fully used, because their abstracts obstruct nearly
every track, and the 1,169 overflow edges of that global route were given
neither a place nor a layer. This run routes release 1.1's top (the
``7_eco`` layout of run r21) again globally, as ``make congestion-maps``
does, reads the router's capacity and usage of every gcell on every layer
from the database, and leaves the partitions out. The tables will serve to
choose the layers of a metal-only ECO in the north band, where the APB logic
and spare islands 0 to 11 stand (y = 1,450 and 1,700 um).

``make top-congestion`` runs the route twice. The first route removes every
signal net but one, so that what is left in each gcell is what the
obstructions and the routing stage's layer adjustments take. The second is
the layout's own route, in which every signal net is routed again from its
pins. The wires' usage is the difference, and the share of what the
obstructions leave is the usage figure. ``scripts/congestion_layers.py``
writes the tables and the picture. Another layout is given by
``TOP_CONGESTION_DEF`` and ``PG_FINAL_DEF``, the band by
``TOP_CONGESTION_BAND``. The run used::

  R=/var/cache/wce/v12/r21-build
  make top-congestion PG_FINAL_DEF=$R/wce_pgroup/6_final.def \
    TOP_FINAL_DEF=$R/wce_top/7_eco.def TOP_CONGESTION_CPUS=3,14

The layout's route took 28 minutes on two threads and gave the router's table
of run r21 again, to the track (1,169 overflow in all). The route without
nets ran by hand with the rule's command, because it was added after the
first route had ended, and the tables were then written with the rule's
command. Gcells are 7.2 um square, 600 by 252 over the die. The full tables
are ``runs/r25_top_congestion_layers.txt``.

Top's own area
--------------

The top's own area is the die without the four partitions, log RAMs
included. Figures are in tracks summed over gcells.

=========  =============  =======  =========  ===========  ========
Layer      Left to route  Wires    Usage (%)  Gcells over  Overflow
=========  =============  =======  =========  ===========  ========
Metal1                 0        0  -                    0         0
Metal2           145,718   51,063  35.0                 0         0
Metal3           255,237  113,419  44.4                34        38
Metal4           333,053   62,166  18.7                96       109
Metal5           483,334  128,362  26.6               464       515
TopMetal1         79,589    4,056  5.1                126       134
all            1,296,931  359,066  27.7               720       796
=========  =============  =======  =========  ===========  ========

Metal1 carries no top signal (the top routes on Metal2 to TopMetal1). The
other 369 of the 1,165 tracks of overflow that the gcells hold lie over the
partitions (4 of the router's 1,169 edges are not seen in the gcell grid).

Overflow by place, in tracks:

==========================  ======  ======  ======  ======  =========  =====
Place                       Metal2  Metal3  Metal4  Metal5  TopMetal1  All
==========================  ======  ======  ======  ======  =========  =====
north band                       0       1       0       8          0      9
band below the log RAMs          0      33      38     130         13    214
over ``u_ram_low``               0       3      71     344        121    539
over ``u_ram_high``              0       0       0      28          0     28
over ``u_pg2``                  33     229      53      39          0    354
over ``u_pg0``, ``u_pg1``,       1      13       0       1          0     15
``u_pg3``
rest of the top                  0       1       0       5          0      6
==========================  ======  ======  ======  ======  =========  =====

The overflow lies east of the north band: over the western log RAM, whose
obstructions leave few tracks on Metal4 to TopMetal1, and in the 72 um band
below both RAMs. Over ``u_pg2`` the top's wires crowd the tracks that the
partition's abstract leaves open near its north edge (335 of the 354 tracks
lie within 150 um of it).

North band
----------

The band runs from the west edge to the lower log RAM (x = 0 to 2,609 um)
and from the partitions' north edge to the die's (y = 1,353 to 1,814 um),
23,168 gcells.

=========  =============  =======  =========  ========  =====================
Layer      Left to route  Wires    Usage (%)  Overflow  Free tracks a gcell
=========  =============  =======  =========  ========  =====================
Metal2           106,436   33,604  31.6              0  3.1 of 15
Metal3           187,953   90,416  48.1              1  4.2 of 17
Metal4           248,798   34,038  13.7              0  9.3 of 15
Metal5           318,682   80,392  25.2              8  10.3 of 17
TopMetal1         45,054       57  0.1               0  1.9 of 3
=========  =============  =======  =========  ========  =====================

"Free tracks" is what is left to route less the wires, over the band's
gcells. Metal4 and Metal5 have the most room in the band, with about
two thirds of their tracks free, and a metal-only ECO there should take its
long runs on that pair. Metal3 is the most used at 48%, and Metal2 has
about three free tracks a gcell, so both should carry pin access and short
hops only. TopMetal1 is mostly
straps and has under two free tracks a gcell. The guards of the 1.1 ECO
also keep six tracks on each side of every clock trunk and branch wire on
Metal3 to Metal5 free of new wiring, which this table does not subtract.

Picture
-------

``runs/r25_top_congestion.png`` colours each gcell of the top by its wires
over what is left to route, summed over its layers: dark blue to 25%, green
to 50%, yellow to 75%, orange to 100%, and red where any layer is over. The
partitions are hatched and the band is outlined in light blue.

.. image:: r25_top_congestion.png

Not checked
-----------

- The figures are the global router's, from a route of every net from its
  pins with the routing stage's adjustments. The released layout's own
  detailed routes were dropped, and they have no router marker and pass
  sign-off's DRC (run r21). Overflow here is a measure of demand, not a
  fault of the layout.
- The layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1
  0.15) are counted as taken, so a metal-only change that routes in detail
  has somewhat more room than the table gives.
