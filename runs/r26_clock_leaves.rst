r26 Clock leaves that grew in the 1.1 ECO
=========================================

The ECO of release 1.1 joined each new register to a clock-tree leaf whose
registers saw the tree's median arrival within 50 ps, with no bound on the
distance from the register to the leaf. Run r20 had left the leaves open: the
``clk_half`` leaves that took new registers arrived up to 125 ps later than at
release 1.0. This run measures every leaf of the top that grew, between
release 1.0's routed top and release 1.1's (the r21 build), and derives the
distance limit that the next functional ECO's leaf rule keeps.

``make clock-leaves`` reads the two top layouts and the partition layout from
``LEAVES_BEFORE_DEF``, ``LEAVES_AFTER_DEF`` and ``LEAVES_PG_DEF``. Each top is
extracted as ``make flat-parasitics`` does, the partition's sign-off SPEF is
read once for every instance, and OpenSTA times the flat block at the slow
corner with the maximum RC and the functional constraints, as the skew script
does (``scripts/clock_leaves.tcl``). ``scripts/clock_leaves.py`` takes each
leaf's routed length from the DEF and its sinks' slew and late arrival from
the timing, and measures the distance from each register that joined a leaf to
the nearest sink or driver that the leaf had before (Manhattan, between cell
centres). The run used::

  R=/var/cache/wce/v12/r21-build
  make clock-leaves LEAVES_BEFORE_DEF=$R/release-1.0/build/wce_top/6_final.def \
    LEAVES_AFTER_DEF=$R/wce_top/7_eco.def LEAVES_PG_DEF=$R/wce_pgroup/6_final.def \
    LEAVES_SIGNOFF_PG=$R/signoff/wce_pgroup/parasitics FLAT_CPUS=3,14

Both tops were extracted by the project's own extraction. A second run took
sign-off's SPEF of the 1.1 top (``LEAVES_SIGNOFF_AFTER``) and gave every
figure of the report the same to the picosecond. The report is
``runs/r26_clock_leaves.txt``, copied from ``build/clock_leaves``.

Results
-------

Of the top's 542 leaves, 29 grew. The 14 that took new registers are below
(length in um, slew the worst at the leaf's sinks, arrivals the late arrival
of the rising edge, both in ns; "farthest" is the new register farthest from
the leaf as it was, in um). The other 15 took no register and grew by 0.1 to
5.7 um where the router moved them; none of them moved by more than 11 ps.

==================  ========  ======  ==============  ==============  ==============  ========
Leaf                Clock     Sinks   Length          Slew            Latest          Farthest
==================  ========  ======  ==============  ==============  ==============  ========
``leaf_24``         clk_half  4 to 8  90.8 to 395.1   0.064 to 0.165  3.348 to 3.449       172
``leaf_23``         clk_half  3 to 5  85.7 to 373.2   0.061 to 0.158  3.345 to 3.438       258
``leaf_29``         clk_half  4 to 8  59.3 to 278.8   0.079 to 0.236  3.335 to 3.467       142
``leaf_4``          clk_half  4 to 8  107.8 to 310.2  0.067 to 0.160  3.317 to 3.402        69
``leaf_25``         clk_half  5 to 8  56.3 to 255.5   0.060 to 0.134  3.343 to 3.415       173
``leaf_6``          clk_half  6 to 8  63.2 to 226.7   0.064 to 0.112  3.315 to 3.363       162
``leaf_5``          clk_half  5 to 8  53.5 to 176.3   0.059 to 0.116  3.309 to 3.365        52
``leaf_27``         clk_half  4 to 8  67.3 to 186.7   0.057 to 0.123  3.340 to 3.404        51
``leaf_28``         clk_half  4 to 8  49.7 to 165.7   0.074 to 0.166  3.330 to 3.412        69
``leaf_7``          clk_half  6 to 8  87.6 to 201.8   0.068 to 0.103  3.319 to 3.353       106
``leaf_8``          clk_half  6 to 8  67.0 to 168.2   0.065 to 0.097  3.317 to 3.347        58
``leaf_6`` (pclk)   pclk      2 to 3  44.2 to 82.3    0.046 to 0.060  1.729 to 1.746        34
``leaf_1__00459_``  pclk      6 to 7  124.0 to 140.7  0.047 to 0.052  1.806 to 1.811        16
``leaf_12`` (pclk)  pclk      4 to 5  81.1 to 95.1    0.062 to 0.072  1.738 to 1.750        22
==================  ========  ======  ==============  ==============  ==============  ========

``leaf_N`` stands for ``clknet_leaf_N_clk_half_free_tap_out`` (or
``_pclk_free_tap_out``) and ``leaf_1__00459_`` for ``clknet_leaf_1__00459_``.
The earliest arrival at each leaf moved with the latest, so the leaves
themselves stayed within 15 ps.

The worst leaf, ``leaf_29``, now arrives 132 ps later and 133 ps behind the
median of the top's ``clk_half`` sinks (3.334 ns), though still before the
latest (3.592 ns), so ``clk_half`` skew did not grow. A least-squares fit over
the 14 leaves gives the added arrival as about 11.3 ps for each register
joined and 0.22 ps for each um of added leaf wire (worst residual 39 ps),
and the added slew as 13.1 ps a register and 0.22 ps an um. Where a leaf's
farthest new register stood within 60 um, each register cost 5 to 19 ps;
where it stood 140 um or more away, 24 to 47 ps.

Run r21's clock-neighbour report gave ``leaf_4`` as 129.7 to 648.9 um. Those
are the lengths of other nets' wires running within 1 um beside the leaf,
not the leaf's own length, which grew from 107.8 to 310.2 um.

Limit
-----

The design plan (Functional ECO and spare cells) now bounds the leaf rule:
a new register joins only a leaf with an existing sink or its driver within
50 um, and each leaf takes at most one. By the fit, one register at 50 um
adds about 22 ps, inside 25 ps, half of the 50 ps window in which leaves are
chosen.

Not checked
-----------

- The fast corner was not run. Hold at the leaves is covered by run r21's
  sign-off, which passed.
- The fit is rough (residual up to 39 ps), and its slope rests on leaves
  of 2 to 8 sinks driven by the tree builder's leaf buffers only.
