r30 Spare placement by slew, and guarded setup paths (release 1.2)
==================================================================

Run r30 found why the metal-only ECO of run r28 missed the slew limit and
setup, changed how the spare script places the patch and how the ECO stage
routes it, and made the layout that run r32 signed off.

Cause of run r29's misses
-------------------------

``make eco-reach`` on run r29's layout and sign-off data, with the spare
script of commit 024ef17, is ``r30_reach_r29.txt``. The routed nets that
the patch reads are driven by single-strength cells of the released APB
logic, and the patch's gates sat in islands 3, 5, 9 and 11, 400 to 550 um
from them:

- The single-strength inverting gates over the limit (``nor2_1``,
  ``nor2b_1``, ``o21ai_1``, ``xor2_1``) gave 15.0 to 17.5 ns of slew per pF
  of wire, so they carry 57 to 67 fF at 1.0 ns. Their nets had grown to 71
  to 96 fF (spans of 496 to 669 um).
- The patch's two-pin nets over 100 um carried 0.169 fF per um of span
  (median of 13, 0.112 to 0.262: the router's detours round the held
  wiring).
- The nine single-strength inverting gates that the patch reads lie 170 to
  215 um from their nearest island, so each can be read from the nearest
  islands (4 and 10), and from no other.

The worst setup path of run r29 ran through three of those nets
(``eco_148_y``, ``eco_157_y``, ``_06665_``), each 0.6 to 1.4 ns slow.

Changes
-------

- ``scripts/eco_spares.py`` (commit f72bf42) keeps the placement by output
  cone as the start and refines it gate by gate (60,000 steps of simulated
  annealing, seed fixed, so the script is the same on every run). The cost
  is each net's estimated slew over 0.85 ns, then its wire: the estimate
  is the driver's slew per pF (the figures above, by output stage) times
  0.2 fF per um of the spanning tree over the net's pins and 4 fF a pin. A
  routed net keeps its routed pins in the tree, so a weak driver's readers
  gather in the nearest island. A spare buffer may repeat any routed net
  that the patch reads; the placement chooses which, and where, in the same
  refinement. A routed net whose driver is at the fanout limit of 8 is not
  read (``net981`` now stands for ``net977``), and the avoid list may name
  routed nets not to read. A new register's reset pin is held by its
  island's ``o21ai_1``, the spare least useful as logic.
- ``flow/eco_setup_nets.tcl`` (commit 5ab4288) times the 1.1 top at the
  slow corner on sign-off's extraction and lists the data nets of its setup
  paths under 0.50 ns (``eco_guard_setup_slack``): 20 nets of two paths,
  to ``u_apb.reply_data[44]`` (+0.4409 ns) and ``u_apb.reply_data[34]``
  (+0.4437 ns). ``flow/eco_metal.tcl`` guards them as release 1.1's ECO
  guards the clock trunks: the free stretches of the six nearest tracks on
  each side on Metal3 to Metal5 are blocked while the changed nets route.

Runs
----

Each row is the ECO stage's own check of its layout (slow corner, both
modes, on sign-off's extraction); fast-corner setup was +2.886 ns and hold
+0.096 ns in every row, as in run r28.

=====================================================  ==========  =========
Spare script and stage                                 setup (ns)  pins over
                                                                   a limit
=====================================================  ==========  =========
refined placement, ``net977`` read                     +0.418      4
the same, ``eco_273_y`` barred by the avoid list       +0.268      5
the same, ``eco_273_y`` and ``eco_203_y`` barred       -0.571      18
refined placement, fanout rule, nothing barred         +0.432      0
the same, setup paths under 0.50 ns guarded            +0.445      0
=====================================================  ==========  =========

- First row: three slew pins on ``eco_273_y`` (``o21ai_1``, 1.04 ns with
  one branch to island 4) and the fanout of ``rebuffer977`` (9).
- Second and third rows: with ``eco_273_y`` barred, the ``pslverr``
  function took ``eco_203_y``, another ``o21ai_1`` (1.07 ns); with both
  barred it took ``eco_158_y``, its mapping grew and spread to island 12.
  Neither bar was kept.
- Fourth row: no pin over a limit. Sign-off (``--only slack,electrical``)
  read +0.433 ns: the worst path, ``u_pg3/tbl_rdata[34]`` to
  ``u_apb.reply_data[34]``, had +0.4440 ns in run r21 and lost 11 ps,
  because the new ``held_issued`` net ran 50 um on Metal5 beside its net
  ``net9717`` (coupling from 10.1 to 16.0 fF). That is below release 1.1's
  +0.441 ns.
- Fifth row: with the guards, sign-off (``--only slack,electrical``) read
  setup +0.444 ns and hold +0.093 ns, and no pin over a slew, capacitance
  or fanout limit. This is the committed setting; run r32 built it from a
  clean checkout.

The layout of run r29, whose DRC had not been run with the partition
signed, was also checked so (``signoff run signoff/wce_top.toml --only
drc,lvs,levels`` after the partition's run): DRC, LVS and levels passed.
That layout is superseded.
