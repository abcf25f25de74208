r12 ECO stage and slew against sign-off's extraction
=====================================================

The partition's whole sign-off (r06) left 45 pins over the 1.0 ns slew
limit at the slow corner, and a baseline rebuild of the cut outline
(c63c881) showed 83 in both modes, worst 1.123 ns, all on the SCE pins of
the scan_en tree.

Cause
-----

Sign-off extracts with the kit's nominal rules and the technology LEF's via
resistances, and scales the capacitance by 1.12 at the slow corner and 0.88
at the fast one. The platform's RC settings give vias a tenth of the LEF's
resistance. On the same wires sign-off read the scan_en tree 1.10 times
slower than the flow (1.12 ns against 1.02 ns); the via resistance accounts
for 0.01 ns of that. The flow's 12% routed margin covered the ratio, but
the functional constraints hold scan_en at 0 and the timer gives a constant
net no slew, so no repair ever saw the tree. Sign-off checks its slew in
both modes.

Fix
---

A stage after routing (the ECO stage, 6_route to 6_final) extracts as
sign-off does and repairs the last items of both modes on those
parasitics: shift mode first, with scan_en free, then the functional mode,
in which slew repair and its check run with scan_en's constant lifted. Only
new and resized cells are legalized; their nets lose their wires and are
routed again incrementally, then antennas, fill and the supply connections
follow. Rounds repeat while items stay open, at most three a mode. Every
added, resized or moved cell and every rerouted net goes to
reports/eco_changes.txt. A first version that ran the functional round
first failed recovery by -0.145 ns (rst_n to result_line[7]), because the
shift round then buffered the rst_n tree where no functional check saw it.

Later, the partition's timing views were found to be extracted at nominal
capacitance and the lowered via resistances (make check-views: the block's
slow Liberty up to 0.445 ns early against flat timing). The extraction
moved to the flow's common file and the views use it for their own corner.
Reading the LEF's via resistances from the database before the stage's
database was loaded had given an empty list, so they are now read from the
technology LEF itself.

Results
-------

Sign-off with ``--only slack,electrical`` on the stage's first build. Figures
marked with an asterisk are the ECO's own extraction before its repairs.

=========================================  =====================  ==================
Figure                                     Before                 After
=========================================  =====================  ==================
partition slew items, max RC, both modes   83, worst 1.123 ns     0, worst 0.987 ns
partition functional setup, slow           +0.300 ns*             +0.296 ns
partition functional hold, fast            +0.034 ns*             +0.069 ns
top shift hold, slow / fast                -1.427 / -0.672 ns*    +0.219 / +0.087 ns
top shift output hold, slow / fast         -0.511 ns (r08)        +1.150 / +0.429 ns
top slew items                             4*                     0, worst 0.943 ns
top functional setup, slow / typ / fast    +0.075 ns (route)      +0.114 / +1.785 / +2.653 ns
=========================================  =====================  ==================

The ECO changed 118 cells and rerouted 348 nets in the partition (37 s),
and 1,889 added, 339 resized and 140 moved cells with 3,391 rerouted nets
at the top (72 s). That top build still had the shift-mode imbalance of
pclk (r13): the ECO padded 1,845 hold cells into it, which cost -2.06 ns of
functional setup in the flow before its functional rounds won it back. Run
again on a closed partition, the stage wrote "no change" in 25 s.

Also passing on the ECO's outputs: placement, antenna and routing
(sign-off), the partition's equivalence, and scan shift through all 20
chains. Not run on this build: DRC, LVS, the bench, gate simulation,
power and IR.

Open: the stage does not re-check shift mode after its functional round,
since a second mode loaded in the same session read 0.031 ns apart from a
plain load, and it does not fail when items stay open after three rounds.
