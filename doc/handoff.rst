Hand-off views
==============

The block is handed to chip integration as its routed top, ``wce_top``, with
the four placements of the partition ``wce_pgroup`` inside it. ``make
handoff`` builds both levels from a clean checkout and collects their views
in ``build/handoff`` with a manifest. ``make check-views`` then checks the
views against each other.

Views
-----

============================  ==========================================  ===================
File                          Content                                     Target
============================  ==========================================  ===================
``LEVEL.odb``, ``LEVEL.def``  routed database, after the ECO stage        ``pg-eco``,
                                                                          ``top-eco``
``LEVEL.gds``                 layout; the top's holds the partition and   ``pg-gds``,
                              the RAMs                                    ``top-gds``
``LEVEL.v``                   routed netlist, after the ECO stage         ``pg-eco``,
                                                                          ``top-eco``
``LEVEL.supply.v``            routed netlist with ``VDD`` and ``VSS``     ``handoff``
                              pins on every cell
``LEVEL.max.spef``,           parasitics at maximum and minimum RC, the   ``flat-parasitics``
``LEVEL.min.spef``            partition's once for all four instances
``LEVEL.func.sdc``,           constraints of each mode                    committed
``LEVEL.shift.sdc``
``wce_pgroup.lef``,           the partition's views, as the top reads     ``pg-views``
``wce_pgroup_CORNER.lib``     them
``wce_top.lef``,              the block's views for the chip              ``top-views``
``wce_top_CORNER.lib``
``wce_top_shift_CORNER.lib``  the block's timing views in shift mode      ``top-views``
``pin_order.tcl``             port order on every edge of both levels     ``pin-order``
                                                                          (committed)
``clock_pairs.rst``           the six clock-pair directions from flat     ``flat-timing``
                              routed timing
``power_LEVEL.rst``           sign-off's power by unit in the sustained,  ``power-breakdown``
                              table-load and whole-run windows of the
                              workload run
``shift_power.txt``           scan shift power at 25 MHz, an estimate     ``shift-power``
``MANIFEST.txt``              file, target, source, size and SHA-256 of   ``handoff``
                              each view; commit and state of the tree
============================  ==========================================  ===================

``LEVEL`` is ``wce_pgroup`` or ``wce_top`` and ``CORNER`` is ``slow``,
``typ`` or ``fast``. The top's final stage is set once, in the make variable
``TOP_FINAL`` (``6_final``). The views, the netlists with supply
pins, the GDS, the flat parasitics, flat timing, clock skew, the view check,
the picture of the routed top, the verification targets with
``VERIF_STAGE=final`` and the sign-off run (``-D top_final``) read the top from
that stage. The partition's final stage stays ``6_final``. The floorplan
check reads the placed top of release 1.0, whose floorplan, pins and
macros the ECO keeps, because its scan-chain trace does not follow a routed
DEF. The constraints source the sign-off tool's ``sdc.tcl``,
which places each port budget at the mean clock arrival of the port
registers. The clock-pair report is the one in ``build/timing``, which
``make handoff`` measures again whenever either level's routed database is
newer. It names the layouts it was measured on. A run that fails leaves its
report as ``clock_pairs.failed.rst``, which the hand-off does not take.
``make record-clock-pairs`` copies the report to ``runs/`` for a commit.

Block abstract
--------------

``wce_top.lef`` is written from the routed top by ``flow/abstract.tcl``. Its
signal pins are the router's own, with their antenna figures, on the die
edges in the order of the pin-order file. The supply pins ``VDD`` and
``VSS`` are the vertical TopMetal1 straps of the grid, joined over the
partitions into single straps that run the block height and stop at the
keep-out.

Every routing layer from Metal1 to TopMetal1 is blocked over the block, with
openings of the layer's spacing around each pin and each supply strap.
TopMetal2 and TopVia2 carry no obstruction, so the chip routes and reaches
the straps over the whole block. The north-east keep-out carries no
obstruction on any layer, and the overlap geometry (layer ``OVERLAP``) is
the block's outline without the keep-out, so that the chip can place the
process monitor there.

Note that the top's Metal1 rails run to the west and east die edges. They are
covered by the Metal1 obstruction and are not pins, so a chip row that abuts
either edge must keep Metal1 spacing from it.

Timing views
------------

Each Liberty view is written in a session of its own with one mode and one
corner loaded, from the top's constraints of that mode as sign-off reads
them, with clocks propagated. The functional views (``wce_top_CORNER.lib``)
hold ``scan_en`` at 0 and read the partition as its own view at the same
corner. The shift views (``wce_top_shift_CORNER.lib``) hold ``scan_mode`` at
1 and leave ``scan_en`` free.

======  ================  ================  ===================================
Corner  Cells             RAMs              RC of the top's wires
======  ================  ================  ===================================
slow    1.08 V, 125 C     1.08 V, 125 C     sign-off's extraction, capacitance
                                            x1.12
typ     1.20 V, 25 C      1.20 V, 25 C      sign-off's extraction, capacitance
                                            x1.0
fast    1.32 V, -40 C     1.32 V, -55 C     sign-off's extraction, capacitance
                                            x0.88
======  ================  ================  ===================================

The session ignores the constraints' ``set_driving_cell`` and removes their
derates, which the chip sets again. A driver on the clock pin would
otherwise be counted into every arc. The clocks generated on the
forwarded-clock ports are removed too, so that each port keeps an arc from
``clk_fast``:

=============  =============  ============================================
Port           Arc            Origin
=============  =============  ============================================
``pe_clk[k]``  combinational  the top's tree and the partition's arc from
                              ``clk`` to ``pe_clk``
``seq_clk``    rising edge    the ``clk_half`` divider, from a second model
                              written without generated clocks
=============  =============  ============================================

The setup, hold and clock-to-output arcs of the ports relate to ``clk_fast``
for the ``clk_fast`` family, the divided clocks included, and to ``pclk``
for APB. A timing group with ``sdf_cond`` holds the early times, the other
the late times. ``rst_n`` and ``presetn`` carry setup arcs from the model,
although the constraints bound them with ``set_max_delay``.

Shift views
-----------

A shift view reads the partition as its shift model
(``build/wce_pgroup/wce_pgroup_shift_CORNER.lib``), which is written in the
same way from the partition's shift constraints. The partition's functional
views hold ``scan_en`` at 0 and carry no arc on it. With them in its place,
the top's ``scan_en`` setup at the slow corner came out 1.880 ns against
3.889 ns in flat timing, 2.009 ns optimistic, because its worst endpoint (a
scan flop's ``SCE``) lies inside a partition. The shift models are build files only. They are not
handed off, and the top's layout does not read them.

In the shift views every arc relates to ``scan_clk``:

===============  ==========================================================
Arcs             Ports
===============  ==========================================================
setup and hold   the data inputs, ``scan_en``, ``rst_n`` and ``presetn``
clock to output  the data outputs, early and late
combinational    ``pe_clk[k]`` and ``seq_clk``, through the root and bypass
                 multiplexers
none             ``clk_fast``, ``pclk``, ``scan_mode``, ``apb_penable`` and
                 ``apb_paddr[1:0]``
===============  ==========================================================

Liberty cannot state that a view holds only with ``scan_mode`` at 1, so the
chip sets that case itself whenever it times with the shift views, and holds
``scan_mode`` and ``scan_en`` at 0 with the functional ones. There is no
merged view of both modes.

Power
-----

``power_wce_pgroup.rst`` and ``power_wce_top.rst`` hold sign-off's power of
each level by unit in three windows of the workload run, at the typical
corner. The top's tables count each partition at its own run of the same
window. The static drop is judged in the sustained window only.

====================  =============  ==========  ==========  ==========  =====
Window                Workload run   Block       Partition   Drop,       Run
                      (ns)                                   partition,
                                                             top
====================  =============  ==========  ==========  ==========  =====
sustained             331,475 to     250.1 mW    59.6 mW     1.25%,      r45
                      353,975                                0.52%
table load            0 to 328,184   32.1 mW     6.1 mW      not judged  r45
whole run             0 to 567,349   43.2 mW     8.8 mW      not judged  r45
====================  =============  ==========  ==========  ==========  =====

The chip's supply and thermal budget take the sustained figure; the
table-load figure is the block with the engine stopped, each partition's
core clock off. ``shift_power.txt`` estimates scan shift at 25 MHz
(79.8 mW for the block) and states the toggle rate and the other
assumptions it rests on.

Manifest
--------

``MANIFEST.txt`` begins with the commit (``git rev-parse HEAD``) and the
state of the tree, which names every path that differs from the commit. Its
table gives each file, the make target that made it, its source in the
build and its size and SHA-256 checksum. ``scripts/manifest.py`` fails on a
missing or empty view and on a file in ``build/handoff`` that no entry
names.

View check
----------

``make check-views`` runs ``scripts/check_views.py`` on the views in
``build/handoff``.

* At both levels, every LEF signal pin is a port of the routed netlist with
  the same direction, and every port has a pin. The supply pins are the
  supply ports of the netlist with supply pins and lie only on the grid's
  pin layers.
* Every pin lies on the edge that the pin-order file gives it, in that
  order from west to east or south to north, and every pin is in the file.
* The block's Liberty of each mode at each corner is compared with flat
  routed timing of the same mode at the same corner, for both ends of every
  bus and every single port of the top.

The flat figures come from ``scripts/view_timing.tcl``, which loads the
routed netlists and parasitics of both levels as the flat timing does (the
partition's parasitics once for every instance) and reads the constraints
of the mode as the views do, without drivers, derates and the forwarded
clocks. The six sessions (two modes at three corners) run three at a time. For an input, setup is the latest data arrival at a register from
the port less the capture clock's latency from its clock pin, plus the
register's setup time, and hold is the other way round. For an output, the
figure is the arrival at the port from the launching clock edge, early and
late. For a forwarded clock it is the clock's latency at the port. The
Liberty tables are read at zero input and clock slew, as the flat run has
no drivers, and at the port's own load plus the 10 fF that the constraints
set.

=======  ==========  ==========  ================
Corner   Cells       RAMs        RC
=======  ==========  ==========  ================
slow     slow        slow        maximum (x1.12)
typ      typical     typical     nominal
fast     fast        fast        minimum (x0.88)
=======  ==========  ==========  ================

A figure may differ from the flat one by at most 0.10 ns. That covers what
the abstraction itself costs, tables read at ideal slews and interpolated
between their points, which stayed within 0.056 ns in the run below, and it
is less than half the 0.225 ns setup uncertainty of ``clk_fast``. The same
bound serves in shift mode, because the abstraction costs the same there
(0.059 ns at most below) and the bound is less than a tenth of the 1.2 ns
setup uncertainty of ``scan_clk``. A port that only a ``set_max_delay`` bounds (``rst_n`` and
``presetn`` in ``func``) is listed and not compared. An arc that only one
side has is a failure, and so is a table or view that the check cannot read.

On the layouts of run r45 (release 2.2), ``make check-views`` gave these
figures at the release commit. ``clk_fast``, ``pclk``, ``scan_clk``,
``scan_mode``, ``apb_penable`` and ``apb_paddr[0]`` have no figure on either
side in either mode, nor has ``scan_en`` in ``func``.

=====  ======  ===================  ======================================  =======
Mode   Corner  Largest difference   Port and figure                         Verdict
=====  ======  ===================  ======================================  =======
func   slow    +0.056 ns            ``apb_paddr[15]``, setup                PASS
func   typ     +0.031 ns            ``apb_paddr[15]``, setup                PASS
func   fast    +0.014 ns            ``apb_paddr[15]``, setup                PASS
shift  slow    +0.059 ns            ``rst_n``, setup                        PASS
shift  typ     +0.030 ns            ``rst_n``, setup                        PASS
shift  fast    +0.016 ns            ``rst_n``, setup                        PASS
=====  ======  ===================  ======================================  =======

In shift mode the largest difference is at ``rst_n``, whose worst setup
endpoint in flat timing is a partition register's reset pin. Release 2.1's
largest difference was 0.047 ns at ``rst_n``, release 2.0's 0.046 ns at
``apb_paddr[15]`` (hold, shift mode at the slow corner), and release
1.2.1's 0.095 ns at ``apb_pwrite``. ``make check-views-selftest`` rejected
its four cases in run r45.

``make check-views-selftest`` shows that the check rejects bad views. Each
case in ``tests/cases/views_bad`` must make the check exit with 1 and print
the lines of the case's expected file.

===================  =========================================================
Edit                 Case
===================  =========================================================
``lef.sed``          the block's LEF with ``pe_drv_fire[0]`` and
                     ``pe_drv_fire[1]`` swapped and ``apb_pready`` renamed
``lib.sed``          the functional slow Liberty, renamed as the fast one,
                     given to the fast comparison
``shift_lib.sed``    the shift slow Liberty, renamed as the fast one, given to
                     the shift fast comparison
``shift_arcs.sed``   the shift slow Liberty without the setup and hold arcs of
                     ``scan_en``
===================  =========================================================

Not covered
-----------

The view check compares the port timing of 42 of the 1,518 ports of the top
in each mode. It does not compare the related pin of an arc with the flat
figure's clock, so a view of the wrong mode is caught only by its figures.
The partition's shift models are checked only through the top's shift
views. The LEF has not been read by a chip's router, and the GDS, SPEF and
supply netlists are checked only for presence by the manifest.
