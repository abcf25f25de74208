r39 Release 1.2.1 rebuilt from its commit
=========================================

Release 2.0 lays out both levels anew, so the layouts of releases 1.0 to
1.2.1 are no longer built in the main tree. ``make release-1.2.1`` archives
commit 0be3dc4 into ``build/release-1.2.1/src`` and runs its own make there
for the top's synthesis, ``top-unchanged``, ``pg-unchanged`` and the top's
abstract. That commit's rules rebuild release 1.0 and release 1.1 beneath
it from their commits, make the 1.2 top by the metal-only ECO on the 1.1
top, and compare the results with the released checksums. The target
passes only when all four comparisons are found:

::

  top-unchanged: PASS (5 files equal to release 1.2)
  same layout: PASS (8 files)
  release-1.0: 10 files equal to the release
  release-1.1: 6 files equal to the release

The first run in this job stopped twice before it passed. The archive holds
no history, so the release's own rules could not find the earlier commits
until the target gave them this clone's history; and the 1.2 checksums name
the top's synthesized netlist, which ``top-unchanged`` at that commit does
not build, so the target builds it too. Both were faults of the new target,
not of the release. The rebuilt top of release 1.2.1 is the start of
sign-off's ``frozen`` check at release 2.0's top, which holds the outline,
the ports, their pins and their order to it. ``make signoff`` of release
2.0 runs the target first (run r43).
