r44 Release 2.1 sign-off
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b00e270 with an empty build folder (44 minutes). It rebuilt release 2.0
from its commit (``make release-2.0``), laid out the partition and showed
it equal to release 2.0's (``make pg-unchanged``, 8 files), laid out the
new top of release 2.1, ran sign-off on each level and then the project's
scripts on the same layouts, and wrote the levels' figures to
``runs/signoff.csv``.

::

  SIGNOFF PASS wce_pgroup: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS wce_top: 31 passed; not applicable: rebuilt, faults, record
  same layout: PASS (8 files)
  lockstep: PASS (12 runs)
  flat-timing: PASS (worst setup slow 0.088 ns, hold slow 0.440 ns, setup fast 3.983 ns, hold fast 0.088 ns over six directions; ...)
  clock-skew: PASS (slow skew clk_fast 0.367, clk_half 0.450, clk_vec 0.271, insertion 4.133, pair skew 0.307; ...)
  check-views: PASS (reports build/views/*.txt)
  power load: PASS, 32.2106 mW without the RAMs, within the limit of 40 mW
  signoff: every level and script passed

The copy of the lock had been placed beside the clone under another name,
so the partition's ``lock`` check found none and was not applicable. It was
in place when the top's run started (``lock``, 3 of 3 items passed there),
and ``signoff run signoff/wce_pgroup.toml --only lock`` on the same tree
then passed its 3 items. The release runs below ran the check at both
levels.

The cell tables of this run were written again on the same layouts after
commit 939c3f4, because the table had left out the two registers without
scan (21,999 placed cells at the top against sign-off's 22,001); they now
equal sign-off's figures.

What the release mends
----------------------

Both faults are in release 2.0's top (Santiam-WCE design review, rows Q1
and Q2).

An engine read under way when ``rst_n`` fell could end without
``apb_pslverr`` and with 0, and a table read could load zeros into
``TBL_DATA0`` and ``TBL_DATA1``. The engine reset cleared the held reply
(``reply_data``, ``reply_error`` in ``rtl/wce_apb.v``) two ``clk_fast``
edges after the fall, and the APB side stopped taking replies only two
``pclk`` edges after it, through the ``pclk`` copy of ``rst_n``. A reply
taken between the two carried the cleared registers. The reply now has no
reset and loads only at a new request, so what the APB side takes up to the
refusal is the reply from before the fall. The interface (revision 2.1)
states the outcome once: an access that ends by the third ``pclk`` edge
after the fall is served with that reply, and every later one ends with
``apb_pslverr``.

At the ``clk_fast`` edge where the engine entered reset, ``clk_half`` and
``seq_clk`` could rise once more, because the dividers' clear took the
synchronizer's output, which changes only at that edge. The engine reset
synchronizer now has three stages: the first on a rising and the second on
a falling edge of a buffer of its own at the clock root, and the third on
the balanced tap, driving the engine reset. The dividers' clear takes the
second stage, so it acts at the entry edge; entry and release stay two
``clk_fast`` edges after ``rst_n``.

Designs tried before this run
-----------------------------

These were tried in a working build, which is no run of record, and
dropped:

- The first stage taken into the dividers' clear, which had passed in
  simulation: sign-off's ``crossings`` failed it, because a
  synchronizer's first stage must feed one flip-flop only. Declaring the
  synchronizer with one stage is refused (two stages at least).
- The synchronizer's first stages on the ``clk_fast`` root net itself: the
  root then drove more than the Liberty's fanout limit of 8, and the root
  registers moved sign-off's mean ``clk_fast`` arrival and the reference of
  the port budgets, which cost about 2.6 ns on the ``pe_*`` outputs. A
  buffer of their own with the generated clock ``clk_reset`` keeps the mean
  that of the balanced registers.
- A second stage on the falling edge of the balanced tap: the tap lies about
  3.3 ns behind the root, so its falling edge comes too late for the
  dividers' clear at the root.
- The root stages in a scan chain behind a lockup latch: the chain then
  met the balanced tap's registers and a scan port about 3 ns apart. Both
  root stages are left out of the chains (``scan_excluded``).

The trial sign-off of the result (setup +0.088 ns, hold +0.092 ns,
crossings 14 of 14, frozen 4 of 4) found four faults in the project's own
files, mended before this run: 14 bench runs where sign-off allows 12, the
partition's bench without the root clock cells' RTL, the floorplan and
cell checks on the two registers left out of the chains, and the root
first stage taken as a shift port register.

Release runs
------------

At commit 6d8a6ee, release 2.1, which adds this record and the documents,
``signoff run --release`` ran on the same build: the partition gave SIGNOFF
PASS with 30 checks passed (``lock`` among them; not applicable: frozen,
rebuilt, levels, faults), and the top SIGNOFF PASS with 32 (not applicable:
rebuilt, faults), with every recorded figure held. The top's first release
run was started beside the partition's, read the partition's sign-off
folder while that run was emptying it, and failed ``lvs`` on the partition
macro (``nothing shows that this macro is clean``); it was stopped and run
again after the partition's had passed. ``make handoff`` then wrote the
manifest of 34 files at that commit with the tree clean, and ``make
check-views`` passed with the figures above (largest difference 0.047 ns).

Figures
-------

=========================================  ===========  ===========
Figure                                     r43 (2.0)    r44 (2.1)
=========================================  ===========  ===========
top setup, slow corner (sign-off)          +0.495 ns    +0.088 ns
top hold, worst corner (sign-off)          +0.090 ns    +0.092 ns
partition setup and hold                   +0.945,      equal
                                           +0.052 ns
six clock-pair directions, flat, setup     +0.514 ns    +0.088 ns
six clock-pair directions, flat, hold      +0.128 ns    +0.088 ns
``clk_fast`` skew over the block           0.428 ns     0.367 ns
``clk_half`` skew                          0.425 ns     0.450 ns
``clk_vec`` skew                           0.505 ns     0.271 ns
``clk_fast`` to a divided clock            0.355 ns     0.307 ns
insertion from the ``clk_fast`` pin        4.138 ns     4.133 ns
block power, sustained window              250.4 mW     250.4 mW
block, table load, without the RAMs        32.3 mW      32.2 mW
static drop, top / partition               0.52% /      0.52% /
                                           1.25%        1.25%
top chains (flops)                         711 to 713   711 each
top placed cells                           21,748       22,001
logic cells, all levels                    40,900       40,881
top global-route overflow, new route       1,646        1,123
view check, largest difference             0.046 ns     0.047 ns
=========================================  ===========  ===========

The top's setup figure is the engine reset's recovery at the slow corner,
from the third stage ``u_rstgen.u_eng_sync.stage3`` to
``u_bank2.vec_ts[2]`` (``RESET_B``), along the reset's repair-buffer tree;
its worst setup path otherwise is +0.183 ns (``u_pg3/pg_idle`` to
``u_apb.tbl_addr[9]``). The flat clock-pair figure is the same path. The
third stage stands about 100 um from the root stages, and the reset
reaches ``u_bank2`` through a tree of repair buffers. The margin is thin
but not negative, and no limit asks for more.

Sign-off's ``frozen`` check against release 2.0's top found the outline,
ports, pins and pin order unchanged, with 4,097 cells added, 3,848 removed,
6,316 resized and 15,252 moved: the top is a new layout, and the partition
is release 2.0's. Power moved by less than 0.12 mW in every window
(``runs/r44_power_compare.rst``); the reset synchronizers, the root stages
among them, rose by 0.017 mW.

The lockstep against release 1.2.1's RTL gave 0 differences in all twelve
runs; ``seq_clk`` stayed low at the entry edge where release 1.2.1's rose
(``held_low``, 1 to 4 times in each of the twelve runs).
