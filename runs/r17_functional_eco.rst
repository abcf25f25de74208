r17 Functional ECO of the 1.1 top
=================================

Release 1.1 adds the fail-limit stop to the top's RTL. The top was not laid
out again: ``make release-1.0`` rebuilt the released databases from commit
9528a7a in 6.5 minutes on eight threads, and all ten files that the release's
checksums name came out equal, the top's DEF (e05baa6b) and database
among them. ``scripts/eco_patch.py`` then derived the patch from the
released routed netlist, the released synthesis and the 1.1 synthesis: 37
new registers, 431 gates and 468 nets, 174 changed register inputs, all in
``wce_apb``. Of the 900 register inputs that the new synthesis restructured,
726 were shown unchanged by decision diagrams and kept as routed. The equivalence checker
proved the patched netlist equal to the 1.1 RTL in 2.8 s, and rejected the
patch with one NAND2 made a NOR2.

First layouts
-------------

The first run of the two ECO stages (commit 0612261) closed, but cost setup
slack. Before the repairs the worst functional path missed its 7.1 ns bound
by 0.469 ns: the request registers in ``pclk`` through the new read-data
select into ``u_apb.reply_data[6]``, on new cells of the smallest drive
placed at the mean of their inputs. The repairs, with the released cells
held, stopped at +0.038 ns, their 0.02 ns margin. A further round with the
released top's slack (+0.40 ns as the flow measures it) as margin took it to
+0.433 ns.

A design review of the change then found the new status synchronizer's
first stage chained between the acknowledge synchronizer's two stages,
against the plan's scan rule. With the chain rule mended, the router left
one Metal Spacing marker on TopMetal1 over a log RAM, on the net of a new
gate that its inputs alone had placed below the RAM, 540 um from its load.
Three new routes with other seeds kept the marker. Eight passes that move
each new cell to the mean of all its neighbours, new ones included, cleared
it and shortened the new paths.

==========================================  ==============  ==============
Figure (flow, sign-off's extraction)        0612261         c80ec98
==========================================  ==============  ==============
setup before repair, slow                   -0.469 ns       -0.209 ns
shift limit items before repair             565             478
setup after the released-slack round        +0.433 ns       +0.509 ns
hold, fast                                  +0.096 ns       +0.096 ns
changes of the closing stage                1,134           841
router markers                              0               0
==========================================  ==============  ==============

Sign-off on the first layout, ``--only`` all but the bench, gate
simulation, power, DRC and LVS (own ``--out``, 4 minutes): 18 checks
passed, among them ``frozen`` (cells added 1,119, removed 0, resized 0,
moved 0, nets rerouted 2,110) and ``equiv`` (2,843 of 2,843 registers, 1,064
outputs and 1,440 macro inputs proved against the 1.1 synthesis), with setup
+0.433 ns and hold +0.093 ns. The spare cells needed no ``[[allow]]`` entry
in the structure check. The partition's stage, rebuilt with the new
both-mode check at its end, gave the released partition byte for byte
(``make pg-unchanged``).

Not run here: the bench, gate simulation, DRC and LVS of the 1.1 top; the
whole runs of r19 give them.
