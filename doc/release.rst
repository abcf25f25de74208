Santiam-WCE release 1.0
=======================

Release 1.0 is the Santiam-WCE waveform compare engine at commit 9528a7a.
``make signoff`` built it from a clean checkout at commit aefe931 and signed
both levels off (run r15). Commit 9528a7a changes only how the block's
timing views are written, so that they carry ``scan_en`` held as sign-off
does; the layouts it builds are the same, and the view check was run again
on them. The RTL is frozen at commit f7c4330, with ``TG`` of 5.
The partition ``wce_pgroup`` is 1,050.24 x 1,334.34 um and stands four times
in the block ``wce_top``, which is 4,320 x 1,814.4 um.

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS                           r15
``wce_top``                SIGNOFF PASS                           r15
project scripts            every script passes                    r15
=========================  =====================================  ===============================

``signoff run --release``, which allows no open item, then gave SIGNOFF PASS
for both levels on the same layouts (run r15).

The project scripts are the scan shift and four-state simulations, the
equivalence proof, flat timing of the six clock-pair directions, whole-block
skew and insertion, and the floorplan checks that ``make signoff`` runs after
the sign-off command. The targets against the measured results are given in
the README.

Contents
--------

The hand-off views are built by ``make handoff`` and collected with a
manifest in ``build/handoff``, and ``make check-views`` checks them against
each other. They are described in Hand-off views, Views.

==================================  =====================================  ====================================
View                                Content                                Target
==================================  =====================================  ====================================
final database, DEF, netlist        both levels, after the ECO stage       ``pg-eco``, ``top-eco``
netlist with supply pins            both levels                            ``handoff``
GDS                                 both levels, the top with the          ``pg-gds``, ``top-gds``
                                    partitions and RAMs merged
LEF, Liberty at three corners       the partition as the top reads it,     ``pg-views``, ``top-views``
                                    and the block for the chip
SPEF at maximum and minimum RC      both levels                            ``flat-parasitics``
SDC for ``func`` and ``shift``      both levels                            committed in ``constraints/``
pin-order file                      every port of both levels by edge      ``flow/pin_order.tcl``
clock-pair report                   the six directions, flat routed        ``flat-timing``, committed in
                                    timing                                 ``runs/``
manifest                            target, source, size and checksum of   ``handoff``
                                    each view, with the commit
==================================  =====================================  ====================================

The documents are Santiam-WCE interface, the specification from which the
testbench and the reference model are written, Santiam-WCE design plan,
Santiam-WCE design review, Santiam-WCE integration notes, Hand-off views,
Santiam-WCE verification and these notes. The run records hold one record of
each run that decided something, the run table and the sign-off figures
recorded for the released layouts. The tools, their versions and the step
each runs are listed in Tools.

Open items
----------

Each item below stands in the sign-off pending list at the release commit
with its figure, or is a miss of the project's own records.

==============================================  ======================================  ===============================
Item                                            State at release                        Run or test
==============================================  ======================================  ===============================
sign-off pending rows of the partition          none                                    r15
sign-off pending rows of the top                none                                    r15
``clk_fast`` skew over the block, 0.6 ns        0.448 ns                                r15
top DRC                                         clean                                   r15
top LVS with the partition inside               clean                                   r15
view check, Liberty of the block                passes, within 0.053 ns                 r15
surviving mutants                               2 at the top (98, 104)                  r15
==============================================  ======================================  ===============================

These stay open whatever the runs give:

- The top's static IR drop takes the partitions' power from their Liberty
  views and a source at every strap pin, because no bump plan was given, so
  it is an estimate.
- The congestion map that design review row R7 named is not kept with the
  runs.
- The reference model and the RTL were written side by side from the same
  specification, not one after the other. The bench and the model are
  written from the interface specification and drive and read only the
  ports that it lists (Santiam-WCE verification, Method).
- The interface specification names no outcome for ``presetn`` falling on
  the edge at which ``apb_psel`` rises. The bench checks what the reset rules
  imply (``test=presetn_setup``).
- The block's Liberty views cover ``func`` only. The block LEF has not been
  read by a chip's router.
