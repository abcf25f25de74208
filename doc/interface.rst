Santiam-WCE interface
=====================

Santiam-WCE turns test vectors from the pattern sequencer into timed drive
and strobe events for 64 tester pins and judges the comparator bits that the
pin electronics return. This page specifies what is seen at the block's
ports and registers. The testbench and the reference model are written from
it alone. This is revision 2.2, which states the outcome of an engine
access or a log read by the ``pclk`` edge at which it ends after ``rst_n``
falls (see Revisions).

Cycles are ``clk_fast`` cycles (7.5 ns) unless a clock is named. ``TG`` is
the number of timing generators per pin, 5 in this design. An entry is
``12*TG`` bits wide (60), and ``TBL_DATA1`` carries its bits 59 to 32 in
bits 27 to 0.

Clocks and resets
-----------------

============  =========  ===================================================
Port          Direction  Function
============  =========  ===================================================
clk_fast      in         133.33 MHz reference, west edge
rst_n         in         engine reset, active low, west edge
pclk          in         50 MHz APB clock, asynchronous to ``clk_fast``
presetn       in         APB reset, active low
scan_clk      in         25 MHz scan shift clock
scan_mode     in         1 selects ``scan_clk`` and bypasses the dividers
============  =========  ===================================================

``clk_half`` and ``clk_vec`` divide ``clk_fast`` by 2 and by 4. Their rising
edges coincide with rising edges of ``clk_fast``, and every rising edge of
``clk_vec`` is a rising edge of ``clk_half``. The dividers are held in reset
with the engine, so neither divided clock rises from the edge where the
engine enters reset until it leaves reset. The first ``clk_fast`` edge after
the engine leaves reset is a rising edge of both divided clocks, so the
three clocks leave reset together.

The engine reset is taken from ``rst_n`` through a synchronizer on
``clk_fast``. Both its assertion and its release are synchronous, because
the table RAM inputs must never change between clock edges. The engine
enters reset two cycles after ``rst_n`` falls and leaves it two cycles after
``rst_n`` rises. At the edge where it enters reset, every ``pe_*`` output
takes its reset value and ``seq_ready`` falls, whatever the phase of the
divided clocks, and events scheduled after that edge never fire. ``rst_n`` must stay low for at least 16 cycles.

The APB side is reset by ``presetn`` through a two-stage synchronizer on
``pclk``, again synchronous in both directions. ``presetn`` must stay low for
at least 4 ``pclk`` cycles. A second two-stage ``pclk`` synchronizer
carries ``rst_n`` to the APB side, again synchronous in both directions. It
clears the APB side's copy of the log count and the request registers of
the engine handshake, two ``pclk`` edges after ``rst_n`` falls. In ``shift``
mode all three synchronizers are bypassed.

What each reset does alone:

=============  ============================================================
Reset          Effect
=============  ============================================================
rst_n          Stops any run and closes the sequencer port. Clears the
               vector counter, the underrun record, all sticky flags, the
               fail counters, ``FAIL_VECTORS``, the log count at both ends,
               the compare delay (to 4), ``FAIL_LIMIT`` (to 0) and the
               engine side of the handshake. Drives the
               ``pe_*`` outputs to their reset values. The table contents
               are kept. Engine accesses and log reads end as
               stated under APB port.
presetn        Resets the APB slave and the registers ``TBL_ADDR``,
               ``TBL_DATA0`` and ``TBL_DATA1``. A running pattern, the
               engine's configuration, the counters and the log are
               unchanged. A handshake that is under way completes on the
               engine side. Its reply ends the transfer that issued it if
               ``apb_psel`` stayed high, and is discarded otherwise.
=============  ============================================================

Sequencer port
--------------

All signals are sampled or driven on the rising edge of ``clk_half``. The
block forwards ``clk_half`` to the sequencer as ``seq_clk``.

==============  =========  =================================================
Port            Direction  Function
==============  =========  =================================================
seq_clk         out        ``clk_half``, taken from a tap balanced with the
                           receiver registers
seq_ready       out        a beat is accepted while high
seq_valid       in         a beat is presented
seq_first       in         the beat is the first of a vector
seq_data[97:0]  in         the beat
==============  =========  =================================================

A beat is accepted at a ``clk_half`` edge where ``seq_valid`` and
``seq_ready`` are both high. A vector is two beats:

==========  =============  =================================================
Beat        Bits           Content
==========  =============  =================================================
first       95:0           characters of pins 0 to 31, pin p in bits 3p+2:3p
first       97:96          timing set bits 2:1
second      95:0           characters of pins 32 to 63, pin p in
                           bits 3(p-32)+2:3(p-32)
second      96             timing set bit 0
second      97             last vector of the pattern
==========  =============  =================================================

``seq_ready`` is a register. It is low while the engine is in reset and
while no run is armed or running. It rises within four ``clk_half`` cycles
after an arm command is accepted. It falls at the edge that accepts a second
beat with bit 97 set that completes a vector, so the next pattern waits for
the next arm, and it falls at the ``clk_half`` edge after a stop. The
sequencer can send one beat in every ``clk_half`` cycle, which is one vector
every four cycles.

A stop, whether a stop command or the fail limit, takes effect at its stop
edge, the ``clk_half`` edge at which the command is accepted or the count
edge. A beat offered at the stop edge is accepted under the pairing rules
below, and a beat offered at the next edge, where ``seq_ready`` is still
seen high, completes the handshake. Both are dropped, together with a held
first beat and a complete vector that the vector register has not taken,
and the beat at the edge after the stop edge never sets the framing flag.

``seq_clk`` stops low while the engine is in reset, so the sequencer must be
reset asynchronously or from a clock of its own.

Beats are paired by ``seq_first``:

- A first beat is held until a second beat arrives.
- A first beat that arrives while another is held replaces it, and the
  framing flag is set.
- A second beat with no held first beat is discarded, and the framing flag
  is set.

Run control
-----------

The engine is in one of four states, shown in ``STATUS``:

========  =====  ===========================================================
State     Code   Meaning
========  =====  ===========================================================
stopped   0      no run; table access and configuration are allowed
armed     1      waiting for the first complete vector
running   2      vectors are taken at every ``clk_vec`` edge
draining  3      the last vector has been taken and is still in flight
========  =====  ===========================================================

An arm command (``CTRL`` bit 0) is accepted only while the engine is stopped
and every partition is idle. It clears the vector counter, the underrun flag
and ``UNDERRUN_VEC``, and opens the sequencer port. The first vector of a
run closes every pin's window without judging it, so a window never spans
two runs.

A stop command (``CTRL`` bit 2) is accepted while the engine is armed or
running. It closes the sequencer port at once, as stated under Sequencer
port. The engine enters draining at the first ``clk_vec`` edge after the
stop edge and returns to stopped nine ``clk_vec`` edges later. The engine
is still running at the stop edge itself, so a ``clk_vec`` stop edge takes
a complete vector that waits there, or is an idle vector period if none
waits, and a stop command accepted at the edge that takes the last vector
ends without ``apb_pslverr``. A stop while
the engine is stopped or draining ends with ``apb_pslverr`` and has no
effect.

A complete vector is taken by the vector register at the first ``clk_vec``
edge after its second beat is accepted. The first vector taken starts the
run and gets vector number 0, and each later vector gets the next number.
The vector marked last moves the engine to draining, and so does a stop
command. Nine ``clk_vec`` cycles
after the last vector is taken, its results are counted and logged, and the
engine returns to stopped.

A vector taken at ``clk_vec`` edge E is counted at ``clk_vec`` edge E+8, its
count edge. The fail counters and ``FAIL_VECTORS`` change there, and the
vector's two log records are written at the next two ``clk_half`` edges.

While running, a ``clk_vec`` edge at which no complete vector is waiting
gives an idle vector period. No events fire in it, every pin keeps its drive
state, and the vector counter holds. The first such period after an arm sets
the sticky underrun flag and records the number that the next vector will
get in ``UNDERRUN_VEC``.

Fail-limit stop
---------------

``FAIL_VECTORS`` counts the vectors of the current run that fail on at least
one pin, whether or not the log has room for their records. It stops at
65535. An arm and the clear command set it to 0.

``FAIL_LIMIT`` stops a run after a given number of failing vectors. It is 0
after ``rst_n``, and 0 turns the stop off. When a count edge brings
``FAIL_VECTORS`` to a non-zero ``FAIL_LIMIT`` while the engine is running
and no stop command has been accepted, the engine takes that edge as the
edge of an accepted stop command. The fail-limit flag in ``STATUS`` is set,
and everything that a stop command does follows. ``seq_ready`` falls at the
next ``clk_half`` edge, the beats and vectors that a stop drops are dropped
(see Sequencer port), and the engine drains and returns to stopped.

For the vector taken at ``clk_vec`` edge E that reaches the limit, no vector
is taken from ``clk_vec`` edge E+9 on. The vectors taken at ``clk_vec``
edges E+1 to E+8, up to eight, are judged, counted and logged as usual, and
``FAIL_VECTORS`` can pass ``FAIL_LIMIT`` through them. The engine enters
draining at ``clk_vec`` edge E+9 and is stopped again at ``clk_vec`` edge
E+18.

The limit stops nothing and leaves the flag clear when a stop command was
accepted before the count edge, or when the engine is already draining
because the last vector was taken before ``clk_vec`` edge E+8. When the last vector is
taken at the count edge itself, that vector ends the run as usual and
nothing is dropped, but the flag is set. A stop command accepted at the
count edge itself ends without ``apb_pslverr``, and the flag is set. A stop
command that reaches the engine after the count edge ends with
``apb_pslverr``, as for a draining engine. The flag is sticky until the
next arm or clear command.

Vector timing
-------------

A vector taken at ``clk_vec`` edge E puts the events of slot s (0 to 3) on the
south edge at ``clk_fast`` edge E + 13 + s. The next vector's slots follow
without a gap. The latency from the edge at which the second beat is first
presented (one ``clk_half`` cycle before the edge that captures it) to the
slot 0 outputs is 17 or 19 cycles, depending on whether the capturing edge
is a ``clk_vec`` edge. Every pin of every partition has the same latency.

Table entries
-------------

A table entry holds ``TG`` generator fields. Generator g occupies bits
12g+11 to 12g:

=============  =====  ======================================================
Bits           Name   Meaning
=============  =====  ======================================================
12g+3:12g      event  event code, below
12g+5:12g+4    slot   quarter-period slot, 0 to 3
12g+11:12g+6   vern   vernier code passed to the pin electronics
=============  =====  ======================================================

======  =====================================================================
Code    Event
======  =====================================================================
0       none
1       drive 0
2       drive 1
3       drive off
4       edge strobe, expect low
5       edge strobe, expect high
6       edge strobe, expect between thresholds
7       window open, expect low
8       window open, expect high
9       window close
10-15   none (reserved)
======  =====================================================================

The entry of pin p for a vector is read from the table of timing set ``ts``
at character ``c``, where ``c`` is the pin's 3-bit character in the vector.
Table addresses are given under ``TBL_ADDR``.

In each slot a pin fires at most one drive event and at most one strobe
event (codes 4 to 9). When two generators give the same kind of event in
one slot, the lowest-numbered generator fires, the others are dropped, and
the vector is marked with a conflict.

Pin electronics port
--------------------

All signals belong to ``clk_fast``. Outputs are registers that change at the
rising edge. Inputs are sampled at the rising edge.

====================  =========  ===========================================
Port (pin p)          Direction  Function
====================  =========  ===========================================
pe_drv_fire[p]        out        high for one cycle when a drive event fires
pe_drv_data[2p+1:2p]  out        drive state: 0 drive 0, 1 drive 1,
                                 2 drive off; held between events
pe_drv_vern[6p+5:6p]  out        vernier of the drive event; held
pe_stb_fire[p]        out        high for one cycle when a strobe fires
pe_stb_vern[6p+5:6p]  out        vernier of the strobe; held
pe_cmp[4p+3:4p]       in         comparator results of a strobe, below
pe_clk[k]             out        ``clk_fast`` for partition k's pins, from a
                                 tap balanced with its port registers
====================  =========  ===========================================

After reset ``pe_drv_data`` is 2 (off) and the verniers are 0.

Every strobe, whatever its event code, is one pulse on ``pe_stb_fire``. The
pin electronics answer each pulse with four bits, which the block samples
exactly ``CMP_DELAY`` cycles after the edge that raised the pulse:

====  =========  ===========================================================
Bit   Name       Meaning
====  =========  ===========================================================
0     hi         high comparator at the strobe instant
1     lo         low comparator at the strobe instant
2     win_hi     high comparator held high throughout the interval since
                 the previous strobe
3     win_lo     low comparator held high throughout the interval since
                 the previous strobe
====  =========  ===========================================================

The pin electronics restart their window accumulation at every strobe.

Compare rules
-------------

Strobes are judged in the order they fire. Each pin has one window, with an
open flag, an expected level and a fail flag. For each strobe:

1. If the window is open, its fail flag is set when the expected window bit
   is 0 (``win_lo`` for expect low, ``win_hi`` for expect high).
2. An edge strobe fails when, for expect low, ``lo`` is 0; for expect high,
   ``hi`` is 0; for expect between thresholds, ``hi`` or ``lo`` is 1.
3. A window open that finds the window open first closes it as a window
   close would. It then opens the window with its expected level and a
   clear fail flag.
4. A window close of an open window judges it by its fail flag and closes
   it. A window close with no open window does nothing.

A window stays open across vector boundaries until a close or another open.
A pin fails a vector when an edge strobe of that vector fails or a window
closed by a strobe of that vector has failed. Reset and the first vector of
a run close every window without judging it.

Every vector taken by the vector register adds 1 to the fail counter of
each pin that fails it. Counters are 16 bits and stop at 65535.

Fail log
--------

Every vector with at least one failing pin writes two 64-bit records on two
consecutive ``clk_half`` cycles:

======  ==========  ========================================================
Record  Bits        Content
======  ==========  ========================================================
2n      31:0        vector number
2n      34:32       timing set
2n      35          last vector of the pattern
2n      36          conflict in the vector
2n      63:37       0
2n+1    63:0        fail mask, bit p for pin p
======  ==========  ========================================================

The log holds 1,024 records. The record count rises by one with each record
written. When the log is full, a failing vector writes nothing and sets the
sticky overflow flag, while the counters go on.

The count is passed to ``pclk`` in Gray code. APB reads only records below
the count as seen in ``pclk``, so a record becomes readable a few ``pclk``
cycles after it is written.

The log and the fail counters are emptied by the clear command (``CTRL``
bit 1), which is accepted only while the engine is stopped and every
partition is idle. It also clears ``FAIL_VECTORS`` and the overflow,
conflict, framing and fail-limit flags. The APB side's
copy of the count reads 0 from the moment the command is accepted until
the engine's count is 0 and has passed the synchronizer, so a count that
jumps to zero is never seen half way.

APB port
--------

The slave follows the APB protocol on ``pclk``. It decodes each transfer,
and performs a write to an APB-side register, at the first ``pclk`` edge that
samples ``apb_psel`` high, and answers in the access phase that the protocol
guarantees to follow, so ``apb_penable`` is not read.
``apb_paddr[1:0]`` are ignored. Registers on the APB side complete without wait states. Accesses
that need the engine go through a request and acknowledge handshake and
hold ``apb_pready`` low until the engine answers. A log read takes one wait
state. An access to an unmapped address, a write to a register marked R, and
a ``TBL_CMD`` write of a value other than 1 or 2 end with ``apb_pslverr``
without wait states and have no effect.

While the APB side is in reset, ``apb_pready`` is low. A transfer begun then
waits and ends after the reset (its engine access is issued as stated
below).

An engine access or a log read that ends by the third ``pclk`` edge after
``rst_n`` falls is served, an engine access with the reply that the engine
gave before the reset. One that ends later, up to the second ``pclk`` edge
after ``rst_n`` rises, ends with ``apb_pslverr`` and has no effect, but a
table write under way at the fall may have been done. From the sixth
``pclk`` edge after ``rst_n`` rises an access is served. An access that
starts in between may have either outcome.

After ``presetn`` alone, a handshake that was under way is finished by the
engine. A new engine access waits for that.

An engine access is served at most once, whatever the APB side's reset
does. The APB side keeps two facts about the selected transfer through
its reset: that the transfer was decoded as an engine access, and that its
access was issued to the engine. Neither reset clears them. They are
cleared at every ``pclk`` edge that samples ``apb_psel`` low and when the
transfer ends. The issued fact is also cleared at every ``pclk`` edge at
which the engine is in reset as seen in ``pclk`` (``STATUS`` bit 6). While
the APB side is in reset, a transfer counts as decoded only from the edge
that issues its access. After power up, and after ``scan_mode`` returns to
0, both facts are defined once one ``pclk`` edge has sampled ``apb_psel``
low.

An engine access of a transfer begun while the APB side is in reset is
issued at the first edge at which the engine is out of reset and no
earlier handshake is under way, during the reset or after it, with
``TBL_ADDR``, ``TBL_DATA0`` and ``TBL_DATA1`` as the reset leaves them.
The transfer ends after the reset with that access's reply. An access that
waits for an earlier handshake is issued when the handshake ends, even at
an edge that samples ``apb_psel`` low (the master dropped the transfer as
``presetn`` took hold); it is then served once and its reply dropped.

When ``presetn`` takes hold while an engine access is selected, at its
setup edge or in a later wait state, the transfer does not end while the
APB side is in reset (``apb_pready`` is low). When the reset ends:

- If ``apb_psel`` was low at any ``pclk`` edge in between, the transfer
  has ended. The reply of an issued access is dropped, and the next
  transfer is decoded as a new one.
- If ``apb_psel`` is still high and the access was issued, the transfer is
  not decoded or issued again. It waits for the handshake of that access
  and ends with its reply, the read data and ``apb_pslverr`` that the
  engine gave. A table read also loads ``TBL_DATA0`` and ``TBL_DATA1``
  with the entry read, after the reset has cleared them.
- If ``apb_psel`` is still high and the access was waiting for an earlier
  handshake, so was not issued, it ends with ``apb_pslverr`` and has no
  effect. The reset has cleared ``TBL_ADDR``, ``TBL_DATA0`` and
  ``TBL_DATA1``, which a table access would have used.
- If the engine was in reset at a ``pclk`` edge after the access was
  issued, the transfer ends with ``apb_pslverr``, as stated for ``rst_n``
  above, and a table write in it may or may not have been done.

When ``presetn`` falls in the ``pclk`` cycle that raises ``apb_psel``, the
setup edge is the first to see it low, and the APB side enters reset one
edge later, at the access edge. The transfer is decoded at the setup edge
before the reset acts. An engine access is issued there, or at the access
edge, if no earlier handshake is under way. When the APB side enters reset
at the setup edge itself, the transfer is still decoded there before the
reset acts, and its engine access is issued there if no earlier handshake
is under way. With ``apb_psel`` held high
through the reset, the outcomes are those below. An engine access that
still waits for an earlier handshake at the access edge ends instead with
``apb_pslverr`` and has no effect, as stated above.

==========================  ==============================================
Access                      Outcome
==========================  ==============================================
APB-side register read      completes at the access edge without wait
                            states, with the value from before the reset
APB-side register write     done, then cleared by the reset if ``presetn``
                            clears the register
Log read                    decoded again when the reset ends and served;
                            a log read changes nothing
Table write                 the entry at the old ``TBL_ADDR`` is written
                            once with the old ``TBL_DATA0`` and
                            ``TBL_DATA1``; the reply is that write's
Table read                  the entry at the old ``TBL_ADDR`` is read
                            once and returned in ``TBL_DATA0`` and
                            ``TBL_DATA1``; ``TBL_ADDR`` reads 0
``CTRL`` arm, clear, stop   the command is judged and done once; the
                            reply is its outcome
``CMP_DELAY`` and           written once with ``apb_pwdata``; the reply is
``FAIL_LIMIT`` write        that write's
Engine register read        the value at the one access is returned
``CTRL`` or ``TBL_CMD``     complete at the access edge, as APB-side
read                        register reads
==========================  ==============================================

==========  ============  ======  ===========================================
Address     Name          Access  Function
==========  ============  ======  ===========================================
0x0000      CTRL          W       bit 0 arm, bit 1 clear, bit 2 stop
                                  (engine); reads 0. Bits 31:3 are
                                  ignored, and a write with none of
                                  bits 2:0 set does nothing
0x0004      STATUS        R       run state and flags, below
0x0008      CMP_DELAY     RW      compare delay, 2 to 9 (engine)
0x000C      VEC_COUNT     R       vectors taken in this run (engine)
0x0010      UNDERRUN_VEC  R       number of the first vector that waited
                                  (engine)
0x0014      LOG_COUNT     R       records in the log, as seen in ``pclk``
0x0018      FAIL_LIMIT    RW      bits 15:0, failing vectors that stop a
                                  run, 0 for no stop (engine)
0x001C      FAIL_VECTORS  R       bits 15:0, failing vectors in this run
                                  (engine)
0x0020      TBL_ADDR      RW      bits 11:0, table address
0x0024      TBL_DATA0     RW      entry bits 31:0
0x0028      TBL_DATA1     RW      entry bits 12*TG-1:32, in bits 12*TG-33:0
0x002C      TBL_CMD       W       1 write, 2 read (engine); reads 0
0x0400+4p   FAIL_COUNT    R       fail counter of pin p, p = 0 to 63 (engine)
0x2000+4w   LOG           R       log word w: record w/2, bits 31:0 for even
                                  w and 63:32 for odd w
==========  ============  ======  ===========================================

Bits that the map does not list read 0, and writes to them in ``TBL_ADDR``
and ``TBL_DATA1`` are ignored.

``STATUS`` is read from synchronized copies without a handshake. A flag
change is returned by a ``STATUS`` read whose setup edge is the third
``pclk`` edge, or a later one, after the ``clk_half`` edge that follows the
change in the engine (the fourth if the first ``pclk`` edge comes too close
to that ``clk_half`` edge for the synchronizer). The run state is carried in
Gray code, and the shown state follows the engine one step per ``clk_half``
cycle, in the order stopped, armed, running, draining. A step of the shown
run state is returned one ``clk_half`` cycle later than a flag, and a read
can show a state that the engine passes through on its way (running between
armed and draining), never another. The copies are cleared by ``rst_n``,
not by ``presetn``.

=====  ============================================================
Bits   Content
=====  ============================================================
1:0    run state
2      underrun (sticky)
3      framing error (sticky)
4      log overflow (sticky)
5      conflict (sticky)
6      engine in reset, as seen in ``pclk``
7      every partition idle
8      run stopped by ``FAIL_LIMIT`` (sticky)
=====  ============================================================

``TBL_ADDR`` bits 11:10 select the partition, bits 9:8 the RAM (pins 4r to
4r+3 of the partition), bits 7:6 the pin within the RAM, bits 5:3 the
timing set and bits 2:0 the character. Pin ``16k + 4r + j`` has its table
at partition k, RAM r, pin j.

Outcomes where requests meet
----------------------------

===============================================  ===========================
Case                                             Outcome
===============================================  ===========================
Table write or read while armed, running or      ``apb_pslverr``, table and
draining, or while a partition is not idle       ``TBL_DATA`` unchanged
Arm while a table access is under way            cannot happen: the APB bus
                                                 is held by the table access
Arm while not stopped or not idle                ``apb_pslverr``, no effect
Clear while not stopped or not idle              ``apb_pslverr``, no effect
Arm and clear in one write                       clear, then arm; both
                                                 refused unless stopped and
                                                 idle
Stop with arm or clear in one write              ``apb_pslverr``, no effect
Stop while stopped or draining                   ``apb_pslverr``, no effect
Engine access or log read that ends after        see APB port; served, an
``rst_n`` falls                                  engine access with the
                                                 reply from before the
                                                 reset, or ``apb_pslverr``
Second beat marked last with no first beat       discarded, framing flag;
                                                 ``seq_ready`` stays high
``CMP_DELAY`` write while not stopped            ``apb_pslverr``, unchanged
``CMP_DELAY`` write of a value outside 2 to 9    ``apb_pslverr``, unchanged
``FAIL_LIMIT`` write while not stopped           ``apb_pslverr``, unchanged
``FAIL_LIMIT`` write with bits 31:16 not 0       ``apb_pslverr``, unchanged
Limit reached while running                      stop at the count edge,
                                                 fail-limit flag set
Limit reached while draining                     no stop, flag unchanged,
                                                 counting goes on
Limit reached at the edge that takes the last    the run ends with that
vector                                           vector, flag set
Limit reached at the count edge where a stop     stop accepted without
command is accepted                              ``apb_pslverr``, flag set
Stop command after a limit stop, before the      ``apb_pslverr``, no effect
engine has drained
Limit reached with the log full                  stop as usual, nothing
                                                 written, overflow set
``FAIL_VECTORS`` at 65535 and a failing vector   stays 65535
``presetn`` falls in the ``pclk`` cycle that     see APB port; served once,
raises ``apb_psel``                              or refused if an earlier
                                                 handshake is under way
``presetn`` falls while an engine access waits   see APB port; served once
for its reply                                    or refused, never twice
Engine access in scan mode                       see Test ports
Log read at or above ``LOG_COUNT``               ``apb_pslverr``, reads 0
Log read of the record being written             refused until the count
                                                 passes it
Clear against increment                          cannot meet: clear needs
                                                 the engine stopped
Counter at 65535 and a new fail                  stays 65535
Two drive or two strobe events in one slot       lowest generator fires,
                                                 conflict recorded
Window open without close                        stays open into later
                                                 vectors
Window close without open                        strobe fires, no judgement
Log full and a failing vector                    nothing written, overflow
                                                 set, counters go on
No complete vector at a ``clk_vec`` edge while   idle vector, underrun
running                                          recorded once
Second beat without first, first after first     framing flag, see above
Counter, ``VEC_COUNT`` or ``UNDERRUN_VEC``       served; the value is the
read while running                               engine's at the read
===============================================  ===========================

Test ports
----------

==============  =========  ================================================
Port            Direction  Function
==============  =========  ================================================
scan_en         in         scan shift enable
scan_in[19:0]   in         chain inputs; chains 4k to 4k+3 in partition k,
                           16 to 19 at the top
scan_out[19:0]  out        chain outputs, low until chains are stitched
==============  =========  ================================================

In functional use ``scan_mode`` and ``scan_en`` are 0.

With ``scan_mode`` at 1 and ``scan_en`` at 0, every register runs on
``scan_clk`` and the three reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act and release at once. The APB port then works on
``scan_clk`` as it does on ``pclk``. APB-side registers answer without wait
states. Engine accesses go through the handshake and are served with the
same outcomes as in functional use, with a different number of wait
states, and a table read returns the entry. A run is not specified in scan
mode. After ``scan_mode`` returns to 0, both resets must be asserted before
functional use. The tables are kept through scan mode while ``scan_en`` is
low, and must be loaded again after scan shift.

Partition ports
---------------

``wce_pgroup`` serves 16 pins. Its ports other than ``pe_*`` and
``pe_clk`` are on its north edge.

===================  =========  ============================================
Port                 Direction  Function
===================  =========  ============================================
clk                  in         ``clk_fast`` (``scan_clk`` in shift)
rst_n                in         engine reset, synchronous to ``clk``
scan_en              in         scan shift enable
scan_in[3:0]         in         chain inputs
scan_out[3:0]        out        chain outputs
vec_valid            in         the distribution bank holds a vector
vec_first            in         the vector is the first of a run
vec_ts[2:0]          in         timing set
vec_char[47:0]       in         characters of the 16 pins, pin i in 3i+2:3i
vec_phase[1:0]       in         0 in the cycle after a ``clk_vec`` edge
cmp_delay[3:0]       in         compare delay, static while running
tbl_req              in         table access request, held until ack
tbl_write            in         1 write, 0 read
tbl_addr[9:0]        in         RAM (9:8) and RAM address (7:0)
tbl_wdata[59:0]      in         entry to write
tbl_rdata[59:0]      out        entry read, valid with ``tbl_ack``
tbl_ack              out        raised when done, held until ``tbl_req``
                                falls
fail_valid           out        ``fail_mask`` belongs to a taken vector
fail_mask[15:0]      out        fail bits of the 16 pins
conflict             out        the vector had a conflict
pg_idle              out        no vector in the read pipeline and no
                                table access
pe_*                 out, in    as at the top, pins 0 to 15
pe_clk               out        forwarded clock for the pin electronics
===================  =========  ============================================

The partition takes ``vec_*`` at the ``clk`` edge where ``vec_phase`` is 0,
one cycle after the distribution bank loads them. ``fail_valid``,
``fail_mask`` and ``conflict`` for a vector change at the ``clk_vec`` edge 28
cycles after the vector register took it, and hold for four cycles.

Erratum of releases 1.0 and 1.1
-------------------------------

Releases 1.0 and 1.1 (interface revisions 1.0 and 1.1) issue an engine
access that ``presetn`` cuts, and issue it again while ``apb_psel`` stays
high, each time the handshake is free during the reset and once more when
the reset ends. The engine thus serves it at least twice, and the last
outcome is the one returned. Every later access uses ``TBL_ADDR``,
``TBL_DATA0`` and ``TBL_DATA1`` at their reset values. With the shortest
reset a table access is served twice and a register access, an arm or a
stop three times, because their handshake is shorter. A longer reset
serves each access more often. In short:

==========================  ==============================================
Access                      Outcome in releases 1.0 and 1.1
==========================  ==============================================
Table write                 the old data is written at the old address,
                            then 0 at address 0, and the second reply is
                            returned
Table read                  the entry at address 0 is returned
``CTRL`` arm or stop        done the first time, refused with
                            ``apb_pslverr`` each later time
``CTRL`` clear              done each time
``CMP_DELAY`` and           written each time with the same data
``FAIL_LIMIT`` write
Engine register read        read each time, the last value returned
==========================  ==============================================

A software reset of the APB side during a table write can thus corrupt
entry 0 of partition 0, RAM 0, without an error. Software for those
releases should not assert ``presetn`` while an engine access is under
way, or should rewrite table entry 0 after such a reset.

Revisions
---------

========  ==================================================================
Revision  Change
========  ==================================================================
1.0       first release
1.1       fail-limit stop: ``FAIL_LIMIT`` at 0x0018, ``FAIL_VECTORS`` at
          0x001C, ``STATUS`` bit 8. The count edge, the outcome of
          ``presetn`` falling as ``apb_psel`` rises, and engine accesses in
          scan mode are stated.
1.2       an engine access that ``presetn`` cuts is served once, and a
          transfer still selected when the reset ends takes its reply or
          ends with ``apb_pslverr``; erratum of 1.0 and 1.1
2.1       an engine access that ``rst_n`` cuts ends with the reply from
          before the reset or with ``apb_pslverr``, and neither divided
          clock rises at the edge where the engine enters reset; erratum
          of 1.0 to 2.0. The ``STATUS`` timing, the engine at its stop
          edge, ``presetn`` at the setup edge, unlisted bits, accesses
          refused at once and the tables across scan mode are stated.
2.2       the outcome of an engine access or a log read after ``rst_n``
          falls is stated by the ``pclk`` edge at which it ends, for one
          begun after the fall too; erratum of 2.1, which called the
          engine reset synchronizer two-stage
========  ==================================================================
