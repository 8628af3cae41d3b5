Second attempt on ECO survivor 12 (eco_mutants_2)
=================================================

Survivor 12 of the ECO revision's mutant check (``'~&starvation_count'``
stuck at 0) lets a bank's starvation count wrap from 3 to 0 while the queue
head cannot start, where the rule holds it at 3. The first attempt
(eco_mutants_1) added a per-bank rate part, which catches a count that
never rises but not the wrap. This attempt looked for a part aimed at the
wrap itself: a backed-up head held at a count of 3 for four or more cycles,
met by a grant for its own sender as it becomes able to start, with the
outcome read at the ports from the grant's payload (outstanding and in
flight after the grant) or from whether the grant is made.

What was run
------------

The ECO revision's bench was built (RTL of this record's commit with the ECO
patches) and a copy with the increment forced to 1 in the arbiter module,
which all eight banks use. For the exploration only, a probe bound inside
``csch_bank`` kept the rule's own count and logged every cycle in which a
grant reached the bank while the head could start at a count of 3, with how
long the count had stood at 3 and whether the head and the grant were for
one sender. It also logged every grant and message of sender 0 at the ports.
Neither the probe nor the loads are in the repository. All loads put the
head's sender at 0 in bank 0, seed 1, about 4,000 cycles each.

.. list-table::
   :header-rows: 1

   * - Load
     - ECO: meetings with its own sender after a wait at 3
     - Wrap: own-sender meetings at a wrapped count
     - Sender 0 payloads, ECO against wrap
     - Bench
   * - Cap-1 churn in bank 0 (two bitmap changes per grant), a request for sender 0 every 8 cycles
     - 1
     - 1
     - differ from grant 48 (outstanding 17 against 16, cycle 4738)
     - pass, pass
   * - Churn over every even sender, a large request for sender 0, one every 4 cycles
     - 8
     - 3
     - differ from grant 145
     - pass, pass
   * - Churn in banks 1 to 7 and a few senders of bank 0, group 0 in a class of its own (two variants)
     - 0
     - 0
     - differ from grants 576 and 582
     - pass, pass
   * - One to four grant senders in bank 0, the queue kept full with requests and returns of sender 0 (four variants)
     - 0 meetings of any kind
     - 0
     - identical
     - pass, pass

Why no part was added
---------------------

- The wrap moves one message by one cycle against one grant. Both orders
  are allowed at the ports, and the payload then shows a legal state.
- What decides the outcome is the cycle in which the head becomes able to
  start, which depends on when the bitmap update queue frees a slot. The
  ports do not show it. A grant that passes a head that cannot yet start
  (allowed in both revisions) and the wrap's extra pass look the same from
  outside.
- The case is rare. Without bitmap back-pressure a count at 3 never met a
  grant. With it, heads waited tens of cycles and grants passed them in both
  revisions. The best load gave three wrapped meetings in 4,000 cycles,
  against a far larger normal spread in how many grants pass each message.
- The payloads of the two copies differ, but the differences do not isolate
  the survivor. In the third load they differ with no meeting of sender 0
  at all, because wraps in other banks shift the timing of later grants.

The interface note stated the ECO rule as the head going ahead of the next
grant after three cycles without a start. As built, a head that cannot start
lets grants pass, and goes ahead of the first grant that meets it once it
can. The note now says so, and its table says that a message and a grant
for one sender meet in a free order in both revisions.

The mutant check was run again on the RTL of commit 28b26da (the U1 fix)
with ``signoff run signoff/csch_eco.toml --only mutants --out build/mutants_eco``
(9 min 10 s at 3 jobs)::

    OPEN  mutants      2 of 3 items passed, 548 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 12 (all): .../csch_bank_arbiter.sv:28: '~&starvation_count' stuck at 0 in
                  '~&starvation_count', in the logic of g_bank[6].u_bank.u_arbiter.starvation_count

The other four survivors (18, 19, 20 and 24) are the base revision's own and
survive its check too. The bank port check
(``make eco-bank-check``), whose checker sits inside the bank, catches the
wrap, as eco_mutants_1 shows.

Not done
--------

- The exploration ran seed 1 only.
- One idea was not finished: a sender reset followed by a new request for
  the same sender, where the wrap's extra grant could be dropped and clear
  the sender's bitmap bit, so that the sender waits for its re-listing
  behind a slow bitmap queue. Any bound for such a check would still have
  to come from a stated rule, not from a measured rate.
