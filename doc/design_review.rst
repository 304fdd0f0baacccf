Coolabah-VIQ design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each finding
below has the case that fails, and the plan was fixed for every one. The last
column names the bench run (a plusarg of the self-checking testbench) or the flow
run that covers it.

The review worked at the 48 entries then planned. ``DEPTH`` was later set to 40
from the first syntheses (Coolabah-VIQ plan, section DEPTH). Each case below is
kept as it was found, at 48 entries, and where the depth changes a figure, the
fix column gives it at 40 entries.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A pair takes entry 13 (older) and entry 12 (younger). Both age rows come
       from the occupied vector, so their pair bit is written twice with
       opposite values, and a flush naming 13 keeps the wrong-path op.
     - serious
     - The younger op's age row includes the older op's new entry, so the pair
       bit is written once, from program order.
     - ``test=pair_age``
   * - 2
     - A masked micro-op for register 7 of an LMUL 8 group at SEW 8 reads mask
       group 7 from its own group 0 on, and issues before that group is
       written. Widening ops fail alike.
     - serious
     - Rename sets ``wait_all`` for every class that reads another group of a
       source. The Coolabah-VIQ interface lists the classes (section Wait-all
       classes).
     - ``test=wait_all``
   * - 3
     - Port 1 is disabled and port-1 micro-ops fill the entries and the buffer.
       The packet that enables the port again waits behind them for ever. A zero
       throttle or two disabled ports do the same, and two reads in one pair
       need two replies in one cycle.
     - serious
     - Configuration has its own credit and a queue of two that takes effect
       one packet a cycle. The lowest throttle still issues. Either-port
       entries that have not issued move to the enabled port.
     - ``test=port_control``
   * - 4
     - The op to keep frees at its last completion. A flush naming it a cycle
       later is ignored, or hits a new op in the reused entry, and the
       wrong-path ops survive. A scalar redirect cannot name an entry.
     - serious
     - Flushes come from the lanes and name the entry at the latest in the
       cycle of its last completion. Micro-ops arrive only once no older scalar
       instruction can redirect them, and ``flush_all`` covers the rest. A
       flush naming a free entry is ignored and flagged. A tag for each
       micro-op was not taken, because the age matrix already resolves a flush.
     - ``test=flush_timing``, ``test=errors``
   * - 5
     - Entry 9 frees with done bits 0xFF and next group 8, or is flushed in
       mid-op. Gates that open only on grant and completion never clear them,
       so the next op there never issues or wakes its consumers early. A
       synchronous reset misses every closed gate.
     - serious
     - Every gate is open during reset. Allocation opens all of the entry's
       state and clears it. Free, flush, grant and completion each open their
       own registers.
     - ``test=entry_reuse``, ``test=reset_traffic``, four-state Icarus run
       with no unknown control output after reset
   * - 6
     - Reset comes while a lane holds group 5 of entry 0. A new op takes
       entry 0, and the stale completion wakes its consumers. A rename that is
       not reset overfills the buffer with the returned credits.
     - serious
     - ``rst_n`` also clears rename's credits and the lanes' outstanding
       groups. The testbench resets its rename and lane models with the block.
     - ``test=reset_traffic``
   * - 7
     - A flush marks entry Y flushed while two of its groups are between select
       and the port. Counted at the port, Y frees before they are completed.
     - minor
     - Groups are counted at grant, and a flushed entry frees once its
       completions equal its grants.
     - ``test=flush_timing``
   * - 8
     - A duplicate completion for an entry's old op is accepted once a new op
       in that entry has a group outstanding.
     - minor
     - A completion must carry the entry's next expected group, on its own
       port's bus, or it is ignored and flagged.
     - ``test=errors``
   * - 9
     - With a credit loop of five cycles, 8 buffer places carry only 1.6
       micro-ops a cycle.
     - minor
     - The buffer holds 10, twice the loop.
     - ``test=full_rate``
   * - 10
     - The loop's register overhead is about 170 ps with LVT scan flops, not
       90, and it ended on a clock-gate enable with 52 ps of setup. The done
       mux and the 48-way reduction take 380 to 515 ps at SS, not 300. The
       loop is about 100 ps over in LVT.
     - serious
     - The loop ends on plain flops with recirculating enables. The budget is
       derived again, SLVT goes to the loop's cells, and a fallback registers a
       blocking vector for each group and sets the done bits from the pins,
       keeping C+5. At 40 entries the reductions are 40-way and take the same
       three levels of four-input gates.
     - First placed timing report at SS, which names the loop's worst path
   * - 11
     - An ``ICGx1`` reaches the 60 ps clock slew limit at about ten flops, and
       on a 48-flop dependence row it gives 284 ps. An SRAM clock pin (25 fF)
       on a ``BUFx4`` leaf that also drives flops gives 143 ps.
     - serious
     - Each gate is sized for its load or drives a buffered subtree, and the
       tree builder balances the branches. Each SRAM clock pin has a leaf
       buffer of its own. At 40 entries a dependence row has 39 flops, about
       27 fF, which an ``ICGx8DC`` drives in about 44 ps at SS.
     - Clock tree report, signoff's clocks check
   * - 12
     - M6 and M8 both run horizontally and the grid had no M7, so the M9 supply
       pins reached no cell. Wide M7 straps do not fit between the removed
       tracks.
     - serious
     - Minimum-width M7 straps on kept tracks join M6 to M8.
     - Signoff's grid and ir checks, the removed-track count from the routed
       database
   * - 13
     - About 7,200 scan flops with padding take 2,890 um2, so 5,600 um2 of
       cells was too low.
     - minor
     - The core is sized from the scanned netlist. At 40 entries it has 6,474
       flops and 7,736 um2 of cells, which give a core of 127.8 x 140.7 um
       (17,973 um2).
     - First floorplan and placement
   * - 14
     - The cell estimate left out the flush younger set and the hold buffers,
       and the routed count at 48 entries may reach 55,000 to 60,000.
     - minor
     - ``DEPTH`` is set from the cell count of the first synthesis.
     - Syntheses at 40, 42 and 48 entries, which gave 65,636 logic cells at
       48 and set ``DEPTH`` to 40. The committed RTL gives 52,679 there
       (60,972 with buffers).
   * - 15
     - An older dependent waits behind a younger op that holds the port for
       its eight groups, and reaches the port at C+12.
     - minor
     - Fixed. Each port grants its oldest ready entry, so a younger op no
       longer keeps the port once an older one is ready, and an op that stays
       the oldest ready entry still issues its groups on consecutive cycles.
     - ``test=wakeup``, with the phase "wakeup behind a younger op on the
       consumer's port", which prints ``wakeup_cycles``

Second review
-------------

A second review read the plan and the specification against the requirements
and worked cases through them, without running anything. Five of its cases held
and are below. A sixth, a granted count written a cycle after the grant, did
not apply, since the count is written at the grant's own edge (Coolabah-VIQ
plan, section Clock gating). It is covered by ``test=grant_flush``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - Entry 9 writes register 40 and is flushed while its group 0 is on a long
       operation in the lanes. Rename gives register 40 to a new op N, which
       takes no dependence on a flushed entry, issues group 0, and is then
       overwritten by entry 9's late group.
     - serious
     - A new writer also depends on every flushed entry that still drains and
       writes the same register. The dependence ends when that entry frees.
     - ``test=flushed_writer``
   * - 17
     - Entry 9 is flushed but still drains, and a correct-path op N takes a
       younger entry. Entry 9's last group raises its own event, and a flush
       naming 9 removes N and the buffer, which nothing sends again.
     - serious
     - A flush naming an entry that is already flushed is ignored, without an
       error flag.
     - ``test=flush_flushed``
   * - 18
     - A reduction's result, or a byte compare's mask, in result group 0 is
       complete only after group 7. An element-wise reader of that group
       issues once group 0 completes and reads partial data.
     - serious
     - A new slot bit, ``whole_result``, marks such producers. Their completed
       groups are hidden from dependents until the entry frees.
     - ``test=whole_result``
   * - 19
     - A store has no destination, but its unused ``vd`` field of zero is
       written to the producer table. A later reader of register 0 then
       depends on the store instead of the real producer.
     - serious
     - A new slot bit, ``vd_valid``. An op without it leaves the table alone,
       is not matched by the younger op of its pair, and is no flushed writer.
     - ``test=no_destination``
   * - 20
     - Rename registers its outputs, so it sends one more wrong-path micro-op in
       the cycle after it sees a flush. That op arrives after the flush cycle
       and is kept as the new path.
     - serious
     - The specification requires that no wrong-path micro-op arrives after the
       flush cycle. The lanes warn rename first and hold back the flush and
       the named entry's last completion until rename has stopped. The block
       has nothing to change.
     - ``test=flush_timing``, phase flush together with dispatch

Review of the chain order by clock branch
-----------------------------------------

The change that orders the scan chains by clock branch (release 1.2) was
reviewed once, before any of it was built, by a review that read the
requirements, the plan, the flow and the run records and ran nothing. Each case
below changed the job before it started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - A lockup latch put at a hop that ordering cannot close fails the chain
       trace, which walks only buffers and inverters, fails ``check-cells``,
       which allows no register but a scan flop, and fails the sign-off
       structure check. All three would show only at the end of a full run.
     - serious
     - A latch only at a hop that ordering cannot close, with the chain trace,
       ``check-cells`` and the structure check passing at the clock tree stage
       first. No hop needed one, so the design has no latch.
     - Clock tree trial in the run record *Scan chains ordered by clock
       branch*: ``scan-flush`` and ``check-cells`` on its netlist
   * - 22
     - If the repair margin, not skew, sets most chain buffers, the usual
       delay cells (``HB*xp67``) are barred with every ``xp`` cell, and a count
       by instance name would not show a change of cell. At FF, ``SDFHx1``'s
       clock-to-QN against the SI hold time, 8 ps of uncertainty and the 15 ps
       margin leaves about −2 to +9 ps at zero skew.
     - serious
     - The target is set on the buffers that the trace puts on skew. Buffers
       are counted by master as well as by name. Delay cells need a written
       reason and a pin-access result at routing, and the margins stay.
     - The trace on route 12, which put 2,511 of the chain links' hold buffers
       on skew and 315 on the margin
   * - 23
     - Two flops whose branches split near the root, with equal nominal
       latency, still differ by the 5% clock derate on the unshared part (up
       to about 10 ps at FF), so a hop whose capture clock arrives later still
       needs a buffer.
     - serious
     - Links are classed from the derated minimum path with the common-path
       credit, and each hop between branches is weighed by that skew in the
       direction that it runs.
     - The trace's histogram before and after, and the trial's count
   * - 24
     - A reorder in the clock tree hook that leaves the order file as
       placement wrote it fails ``scan-flush`` hours into a run. A new script
       outside the clock tree stage's inputs lets a trial reuse a stale
       database.
     - serious
     - The reorder writes the order file again, finds the chain ends from
       the ports rather than from the file, and is one of the clock tree
       stage's inputs. Each clock tree trial runs ``scan-flush``, its bad input
       and ``check-cells`` on its own netlist.
     - ``make cts-checks`` on the clock tree trial
   * - 25
     - Route 12's final count includes the repair at global routing, so a
       clock tree trial compared with it looks better than it is. Parasitics
       after the tree reopen links near the limit once fewer carry buffers.
     - serious
     - Route 12 is counted at the clock tree and global routing stages with
       the same script, and the order is confirmed at global routing before a
       full run.
     - Counts at both stages in the run record
