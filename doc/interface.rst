Coolabah-VIQ interface
======================

Coolabah-VIQ is the issue queue of one core's vector unit. It takes up to two
cracked vector micro-ops a cycle from rename over the dispatch link, holds them
in ``DEPTH`` entries (40 in this design), and issues one 512-bit element group a
cycle on each of two issue ports. Every micro-op writes one vector register of
eight element groups, so it issues eight times, groups 0 to 7 in order. This
document gives everything that can be seen at the ports, cycle by cycle, so that
you can build a model of the block or verify it.

Conventions
-----------

The block has one clock, ``clk``, and every port is registered at the boundary.
Cycle *n* is the clock period that ends with rising edge *n*. An input "in cycle
*n*" is the value sampled at edge *n*. A register written "at the end of cycle
*n*" holds its new value from cycle *n+1*. An output "in cycle *n*" is driven
from a register written at the end of cycle *n−1*.

Entry indices are 6 bits wide. Entries ``DEPTH`` to 63 do not exist. A name such
as ``issueP_valid`` stands for ``issue0_valid`` and ``issue1_valid``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz in function, 100 MHz during scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset of the vector unit, active low, synchronous to ``clk``.
   * - ``disp_valid``
     - in
     - 2
     - Bit *k* qualifies ``disp_slotk``. Slot 0 is older than slot 1.
   * - ``disp_slot0``, ``disp_slot1``
     - in
     - 128
     - A micro-op or a configuration packet.
   * - ``credit_uop``
     - out
     - 2
     - Micro-op credits returned in this cycle, 0 to 2, as a binary number.
   * - ``credit_cfg``
     - out
     - 1
     - One configuration credit returned in this cycle.
   * - ``issueP_valid``
     - out
     - 1
     - A group is issued on port P.
   * - ``issueP_entry``
     - out
     - 6
     - Entry of the micro-op.
   * - ``issueP_group``
     - out
     - 3
     - Element group, 0 to 7.
   * - ``issueP_payload``
     - out
     - 92
     - The micro-op's payload, bits 91:0 of its dispatch slot.
   * - ``cmplP_valid``
     - in
     - 1
     - A group issued on port P has completed.
   * - ``cmplP_entry``
     - in
     - 6
     - Entry of the completed group.
   * - ``cmplP_group``
     - in
     - 3
     - The completed group.
   * - ``flush_valid``
     - in
     - 1
     - Flush request.
   * - ``flush_all``
     - in
     - 1
     - With ``flush_valid``: remove every entry, ignoring ``flush_entry``.
   * - ``flush_entry``
     - in
     - 6
     - With ``flush_valid`` and not ``flush_all``: remove every entry younger
       than this one.
   * - ``status_valid``
     - out
     - 1
     - A reply to a configuration read.
   * - ``status_data``
     - out
     - 64
     - The register value read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain inputs and outputs, connected when the chains are stitched.

Every data output is zero in a cycle in which its valid is low:
``issueP_entry``, ``issueP_group`` and ``issueP_payload`` with
``issueP_valid``, and ``status_data`` with ``status_valid``. ``scan_out`` is
zero in the RTL, and carries the chains after scan insertion.

Dispatch slot
-------------

Bit 127 of a slot tells a micro-op (0) from a configuration packet (1).

.. list-table:: Micro-op slot
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - opcode
     - Passed through in the payload.
   * - 19:12
     - vtype
     - Passed through.
   * - 29:20
     - vl
     - Passed through.
   * - 35:30
     - vd
     - Destination register, 0 to 63.
   * - 41:36
     - vs1
     - Operand 1 register.
   * - 47:42
     - vs2
     - Operand 2 register.
   * - 53:48
     - vd_old
     - Old destination register, read by a mask- or tail-undisturbed op.
   * - 59:54
     - vm
     - Mask register.
   * - 91:60
     - imm
     - Immediate, passed through.
   * - 92
     - vs1_valid
     - The op reads vs1.
   * - 93
     - vs2_valid
     - The op reads vs2.
   * - 94
     - vm_valid
     - The op reads the mask register vm.
   * - 95
     - vd_old_valid
     - The op reads vd_old.
   * - 97:96
     - port
     - 0 for port 0, 1 for port 1, 2 for either port. 3 is taken as 2.
   * - 98
     - wait_all
     - Every group waits for group 7 of every producer.
   * - 99
     - vd_valid
     - The op writes vd. Clear for stores and for ops with a scalar result.
   * - 100
     - whole_result
     - Every group of the op's result is known only once its group 7
       completes (see Wait-all classes).
   * - 126:101
     - reserved
     - Must be zero. The block ignores them.
   * - 127
     - kind
     - 0.

Bits 91:0 are the payload. The block stores them and returns them unchanged on
the issue port with every group of the micro-op.

.. list-table:: Configuration packet
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - data
     - Write data. Ignored by a read.
   * - 71:64
     - address
     - Register address.
   * - 72
     - write
     - 1 for a write, 0 for a read.
   * - 126:73
     - reserved
     - Must be zero. The block ignores them.
   * - 127
     - kind
     - 1.

Wait-all classes
----------------

Group *g* of a micro-op may issue once every producer has completed its own
group *g*. That rule is right only for sources that the op reads group by group
at the same position as its own destination. Rename must set ``wait_all`` for
every micro-op that reads any other group of a source:

- a masked micro-op for any register of a register group except the first,
  since it reads a mask group beyond its own position;
- widening operations, which read source group *g*/2;
- narrowing operations, which read source groups 2\ *g* and 2\ *g*\ +1;
- slides, gathers and compress, which read any source group;
- reductions, which read every group of a source;
- mask-register operations whose source or result is a mask (``vmsbf``,
  ``viota``, ``vcpop``, ``vfirst`` and the mask logical operations), since a
  mask register is not laid out by element group;
- whole-register moves and register-group moves that change ``LMUL``;
- integer extensions (``vzext`` and ``vsext`` at ``.vf2``, ``.vf4`` and
  ``.vf8``), in which register *k* of the destination group reads source group
  (8\ *k* + *g*)/*f*, counted across the source register group, which for most
  *k* is a later group of its source register (at ``.vf2``, an odd *k* reads
  group 4 + *g*/2);
- indexed loads and stores whose index EEW differs from SEW, which read the
  index register group at other positions (with the index EEW twice SEW,
  register *k* reads group 2\ *g* mod 8 of index register 2\ *k* + *g*/4).

With ``wait_all`` set, every group of the op waits for group 7 of every
producer. The block cannot check the class. A missing ``wait_all`` makes the
lanes read stale data and is a fault of rename.

The same rule fails on the producer's side when a group of the result is
written by several issued groups. Rename sets ``whole_result`` for such a
producer:

- reductions, whose element 0 in result group 0 is known after group 7;
- compares and other ops that write a mask register, since a compare of
  byte elements puts the mask bits of all eight issued groups in result
  group 0;
- any other op whose result group *g* is written by an issued group other
  than *g*.

The groups that such a producer has completed do not count for its
dependents, so a dependence on it ends only when it frees (section Group
readiness).

Dispatch and credits
--------------------

A slot with ``disp_valid[k]`` high in cycle *n* is registered at the end of *n*
and decoded in cycle *n*\ +1. A micro-op enters the micro-op buffer at the end
of *n*\ +1 and can take an entry from cycle *n*\ +2. A configuration packet
enters the configuration queue at the end of *n*\ +1 and can take effect from
cycle *n*\ +2.

Micro-ops and configuration packets have separate credits. Reset clears
rename's counters, and the block's returns after it (section Reset) give
rename 10 micro-op and 2 configuration credits. Rename spends one for each slot
that it sends. Both slots of a cycle may carry either kind.

The micro-op buffer holds 10 micro-ops in order. A credit is owed back for each
micro-op that leaves the buffer by allocation, for each micro-op that a flush
removes from the buffer, and for each that a flush drops in the decode cycle.
In every cycle the block returns as many owed credits as it can, up to 2:

- ``owed_uop(n)`` is the count owed at the start of cycle *n*, and
  ``freed_uop(n)`` the credits that become owed in cycle *n*.
- ``credit_uop`` in cycle *n*\ +1 is min(2, ``owed_uop(n)`` +
  ``freed_uop(n)``).
- ``owed_uop(n+1)`` is ``owed_uop(n)`` + ``freed_uop(n)`` − ``credit_uop(n+1)``.

Configuration credits follow the same rule with a limit of 1: a credit becomes
owed when a packet takes effect, and ``credit_cfg`` is high in cycle *n*\ +1
when ``owed_cfg(n)`` plus the packets that took effect in cycle *n* is not zero.

With a credit loop of 4 cycles from allocation to the next allocation in the
same slot, 10 buffer places sustain two micro-ops a cycle.

A micro-op sent without a credit is a protocol error. It is dropped, and the
overflow flag set, when the buffer has no room for it in its decode cycle: the
room is 10 less the micro-ops in the buffer at the start of the cycle, plus
those that leave it by allocation in that cycle. Slot 0 is taken before slot 1.
A configuration packet that finds the queue holding 2 packets at the start of
its decode cycle, after the one that takes effect in that cycle has left, is
dropped and sets the configuration overflow flag. No credit is owed for a
dropped slot.

Allocation
----------

In each cycle the micro-ops at the head of the buffer take entries, in order,
up to two.

1. No micro-op takes an entry in a cycle in which a flush takes effect.
2. An entry is free when it is not valid at the start of the cycle. An entry
   that frees at the end of a cycle can be taken from the next cycle.
3. The oldest micro-op in the buffer takes the lowest-numbered free even entry
   if there is one, else the lowest-numbered free odd entry. If it took an even
   entry, the next micro-op in the buffer takes the lowest-numbered free odd
   entry, if there is one. Otherwise the next micro-op waits.
4. Only micro-ops that were in the buffer at the start of the cycle can take an
   entry.

A new entry is valid from the next cycle, with no groups granted or completed.

Port steering. A micro-op with port 0 or 1 is steered to that port. A micro-op
with port 2 or 3 is marked either-port and steered to:

- the enabled port, when exactly one port is enabled;
- otherwise, to the port with fewer valid entries at the start of the cycle,
  counting every valid entry on the port (flushed and fully granted ones too),
  and to port 0 on a tie. Both micro-ops of one cycle use the same counts.

In every cycle, a valid either-port entry that has had no group granted, whose
port is disabled while the other port is enabled, moves to the other port at
the end of the cycle.

Dependences
-----------

The block keeps a producer table of 64 registers, each naming the last entry
that took that register as its destination. When a micro-op with ``vd_valid``
set takes entry *e*, the table entry for its ``vd`` is set to *e* at the end of
the cycle. When both micro-ops of one cycle write the same ``vd``, the younger
one is recorded. A micro-op with ``vd_valid`` clear leaves the table as it is.

For each source whose valid bit is set (vs1, vs2, vm, vd_old), the micro-op
depends on the entry *p* that produces that register:

- For the younger micro-op of a pair, a source register equal to the older
  micro-op's ``vd``, when the older one has ``vd_valid`` set, depends on the
  older micro-op's new entry.
- Otherwise *p* is the table's entry for that register, and the dependence is
  taken only if, at the start of the cycle, *p* is valid, not flushed, does
  not free at the end of this cycle, and has that register as its ``vd``
  with ``vd_valid`` set.

A micro-op reading its own ``vd`` as a source depends on the earlier producer
of that register, from the table.

Flushed writers. A flushed entry stays valid until its granted groups have
completed, and rename takes its destination register back at the flush. To
keep a new writer of that register from being overwritten by the old one's
late groups, a micro-op with ``vd_valid`` set also depends on every entry that,
at the start of the cycle, is valid, flushed, has ``vd_valid`` set and the same
``vd``, and does not free at the end of the cycle. Such a dependence ends when
the flushed entry frees, since a flushed entry completes no group beyond those
granted before the flush.

Register reuse. Rename gives a register to a new writer only once every entry
that reads or writes it, and is not flushed, has completed its group 7.

Group readiness
---------------

Entry *i* has a next group *g*, from 0 to 8, which is the number of its groups
granted. It is ready for its port in cycle *n* when all of these hold at the
start of *n*:

- *i* is valid, not flushed, and *g* is below 8;
- its port is enabled, and that port's throttle allows a grant in cycle *n*;
- for every dependence of *i* that has not ended, the producer has completed
  group *g*, or group 7 when *i* has ``wait_all`` set. A producer with
  ``whole_result`` set counts as having completed no group. A dependence ends
  when its producer frees.

Select. Each port grants at most one group a cycle, to the oldest ready entry
steered to it. An op that stays the oldest ready entry on its port issues its
groups on consecutive cycles.

A grant in cycle *n* of group *g* of entry *i* advances *i*'s next group at the
end of *n*, and the group is issued in cycle *n*\ +3: ``issueP_valid`` is high,
with ``issueP_entry`` = *i*, ``issueP_group`` = *g* and the payload of *i*.

Age. An entry is older than another when it took its entry in an earlier cycle,
or in the same cycle from slot position older in the buffer.

Throttles. A 3-bit phase counter is zero in the first cycle after reset and
counts up by one every cycle, wrapping from 7 to 0. Port P may grant in cycle
*n* only when the phase in cycle *n* is at most the port's throttle setting.
Setting 7 allows every cycle, and setting 0 one cycle in eight.

Completion and free
-------------------

The lanes send one completion for every group issued, on the completion bus of
the port that issued it, with groups of one entry in order. A completion on
``cmplP`` in cycle *n* takes effect in cycle *n*\ +1 when, at the start of
*n*\ +1, the entry is valid, steered to port P, has more groups granted than
completed, and the group equals the number of its groups completed. The group
then counts as completed at the end of *n*\ +1, and a dependent can be granted
that group from cycle *n*\ +2, to issue in cycle *n*\ +5. Any other completion
is ignored and sets the completion error flag.

An entry frees, and is no longer valid, at the end of a cycle in which:

- it is not flushed, and its group 7 completes; or
- it was flushed at the start of the cycle, and its groups completed, counting
  one that completes in this cycle, equal its groups granted.

A flushed entry is never granted again, so every group already granted is still
completed before the entry is reused.

Flush
-----

A flush on the pins in cycle *n* takes effect in cycle *n*\ +1:

- ``flush_all``: every valid entry is flushed at the end of *n*\ +1.
- Otherwise, if ``flush_entry`` is valid and not flushed at the start of
  *n*\ +1, every valid entry younger than it is flushed at the end of *n*\ +1.
  The named entry itself is kept.
- If ``flush_entry`` is valid and already flushed, the flush is ignored
  altogether and sets no flag. Its younger entries were flushed with it, so
  every entry that is younger now and not flushed is on the correct path.
- If ``flush_entry`` is not valid, the flush is ignored altogether and sets
  the flush error flag.
- In both cases that take effect, every micro-op in the buffer and every
  micro-op being decoded in *n*\ +1 (sent in cycle *n*) is removed, and no
  micro-op takes an entry in *n*\ +1. A flush that is ignored removes no
  entry and no micro-op.

Select in cycle *n*\ +1 still sees the entries that the flush removes, so a
group can be granted in that cycle and issued in *n*\ +4. It is completed like
any other. Configuration packets are never flushed.

The lanes name an entry whose group raised the event, at the latest in the
cycle of that entry's last completion, when the entry is still valid in the
cycle that the flush takes effect. Micro-ops reach the block only once no older
scalar instruction can redirect them.

No wrong-path micro-op may be sent after the cycle of the flush on the pins,
because one sent later is kept and allocated as the new path. Rename registers
its outputs, so it cannot stop in the cycle that it sees the flush. The lanes
must therefore tell rename of the event first and raise the flush no earlier
than the cycle in which rename has stopped sending, and they must hold back the
named entry's last completion until the flush is on the pins, so that the named
entry is still valid when the flush takes effect.

Configuration registers
-----------------------

A configuration packet takes effect from the head of the queue, one a cycle.
A write takes effect in cycle *n* and changes the register at the end of *n*,
so it applies from cycle *n*\ +1. A read that takes effect in cycle *n*
returns the register's value at the start of *n* on the status link in cycle
*n*\ +1, with ``status_valid`` high. Reads of unlisted addresses return zero,
and writes to them, or to read-only bits, are ignored. Bits outside a
register's listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - PORT_ENABLE
     - 1:0
     - 0x3
     - Bit P enables port P.
   * - 0x01
     - THROTTLE
     - 2:0, 10:8
     - 0x707
     - Throttle setting of port 0 (bits 2:0) and port 1 (bits 10:8).
   * - 0x02
     - EVENT_SELECT
     - 15:0
     - 0x0
     - Event code of counter *c* in bits 4\ *c*\ +3:4\ *c*.
   * - 0x04 to 0x07
     - COUNTER0 to COUNTER3
     - 47:0
     - 0x0
     - Event counts. A write sets the count.
   * - 0x08
     - STATUS
     - see below
     - 0x0
     - Occupancy and sticky error flags.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 5:0
     - Valid entries at the start of the cycle. Read-only.
   * - 11:8
     - Micro-ops in the buffer at the start of the cycle. Read-only.
   * - 16
     - Completion error: a completion was ignored.
   * - 17
     - Flush error: a flush named an entry that is not valid.
   * - 18
     - Micro-op overflow: a micro-op was dropped for want of room.
   * - 19
     - Configuration overflow: a configuration packet was dropped.

An error in cycle *n* sets its flag at the end of *n*. Writing a 1 to a flag
bit clears it. When a clear and a new error of the same flag meet in one cycle,
the flag stays set.

.. list-table:: Event codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Counted in a cycle
   * - 0
     - Nothing. The counter holds.
   * - 1
     - 1 every cycle.
   * - 2
     - Groups granted on port 0 (0 or 1).
   * - 3
     - Groups granted on port 1 (0 or 1).
   * - 4
     - Micro-ops that took an entry (0 to 2).
   * - 5
     - Completions that took effect (0 to 2).
   * - 6
     - Flushes that took effect (0 or 1).
   * - 7
     - 1 when the buffer held a micro-op at the start of the cycle but none
       took an entry, and no flush took effect.
   * - 8 to 15
     - Nothing.

Counting runs one cycle behind the events. The events of cycle *n*, chosen by
the select at the start of *n*, are added to the count at the end of *n*\ +1.
A read in cycle *n* therefore returns the events up to cycle *n*\ −2. A write
to a counter in cycle *n* replaces the count at the end of *n*, and the events
of cycle *n*\ −1 are then lost. Counters wrap at 2\ :sup:`48`.

Reset
-----

``rst_n`` is the vector unit's reset. It also clears rename's credit counters
and the lanes' outstanding groups, so no completion from before a reset arrives
after it.

Let cycle *L* be a cycle at whose end ``rst_n`` is low. Then:

- no transfer on any input in cycle *L* is taken;
- every output is zero in cycles *L*\ +1 and *L*\ +2;
- every register behind the input registers holds its reset value at the start
  of cycle *L*\ +2, since the reset passes through one register at the pin.

Inputs are taken again in the first cycle in which ``rst_n`` is high. When *L*
is the last cycle of a reset, the block returns all its credits after it:
``credit_uop`` is 2 in cycles *L*\ +3 to *L*\ +7, and ``credit_cfg`` is 1 in
cycles *L*\ +3 and *L*\ +4. The phase counter is zero in cycle *L*\ +2.

After reset no entry is valid, the buffer and the configuration queue are
empty, the producer table points nowhere, both ports are enabled with
throttle 7, and every counter, select and flag is zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests in one cycle
     - Outcome
   * - Allocation and free of one entry
     - Cannot meet. An entry that frees is valid until the end of the cycle,
       and is taken at the earliest in the next.
   * - Completion and flush of one entry
     - Both act. The completion counts, and the entry is flushed. If the
       entry is already flushed, it frees when the completion makes its
       completed groups equal its granted groups.
   * - Completion of the named entry's last group and a flush naming it
     - Both act in the same cycle: the younger entries are flushed and the
       named entry frees.
   * - Two completions of one entry
     - Only one can be on the entry's own bus. That one is judged alone; the
       other is ignored with an error.
   * - Two flushes
     - Cannot meet: one flush port. Flushes in consecutive cycles act one after
       the other.
   * - Flush and dispatch
     - Micro-ops sent in the cycle of the flush on the pins are removed with
       the buffer. Those sent in the next cycle are kept.
   * - Configuration and dispatch
     - Order is free. A configuration write applies from the cycle after it
       takes effect, whatever micro-ops are in the buffer.
   * - Two configuration packets in one cycle
     - Slot 0 takes effect first, one cycle apart.
   * - Two reads
     - One a cycle, so replies come in consecutive cycles, in order.
   * - Write and read of one register
     - The later packet sees the earlier packet's effect.
   * - Grant and port disable
     - A disable written in cycle *n* stops grants from *n*\ +1, also in the
       middle of an op. The op keeps its next group and continues when the
       port is enabled again.
   * - Grant and flush of one entry
     - The grant in the flush cycle stands and counts as granted at the end of
       that cycle, so the entry frees only after that group completes. No
       grant follows.
   * - Flush naming a flushed entry
     - Ignored without a flag. No entry or micro-op is removed, and
       allocation goes on.
   * - Allocation and a flushed entry with the same ``vd``
     - The new micro-op depends on the flushed entry until it frees (section
       Dependences).
   * - Two payload writes to one SRAM bank
     - Cannot meet: the two entries of a cycle have opposite parity.
   * - Payload write and read of one word
     - Cannot meet: a read follows the write by at least one cycle.
   * - Counter write and counted event
     - The write wins.
   * - Flag clear and error
     - The flag stays set.
