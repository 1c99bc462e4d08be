Protocol models
===============

The link protocol and the transmit scheduler are model checked in Murphi.
The message model runs two lane ends over a lossy line and checks ownership
of packets, order, credit and progress. The scheduler model runs one lane's
scheduler cycle by cycle, with its pointer and credit tables and the grant
pipeline to the packer. Both are under ``model/murphi`` and ``make model``
runs them with the Rumur model checker (its C compiled with ``-O2 -mcx16``,
four threads). They run outside CI, and each size must finish within five
minutes.

Link message model
------------------

Each end has the link state (``INIT`` or ``READY``), block lock, the zero
state, ``init_seen``, a pending INIT answer, and for each slot a sender
(ack, send and new pointers, the far end's credit total) and a receiver
(expected sequence number, occupied receive slots, NAK state). A line in
each direction holds up to two packets in order. It may lose the packet at
its head at any time, which stands for loss and for corruption, since the
CRC is taken as perfect. DATA, STATUS and INIT packets carry the fields of
the interface specification, and each DATA packet also carries a payload tag
that only the checker reads.

The events are: sending DATA (a resend, or a new packet against credit),
STATUS and INIT, receiving, losing a packet, the transport draining a
receive slot, replay timer expiry, block lock loss and gain, a core reset
and a link reset. The sequence numbers use the smallest window at which
they wrap and collide: modulo 4 with 2 outstanding packets and 2 receive
slots stands for modulo 32 with 16 and 16. The "ahead" and "behind" ranges
scale with it (1 and 1 to 2 for 1 to 15 and 1 to 16).

The checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - Order
     - a receiver accepts a payload tag older than one it has accepted
       (duplicate or reordering)
   * - Loss
     - a receiver skips a tag that no flush or reset discarded
   * - Ownership
     - a sender frees a packet on an ack that the far end never accepted
   * - Credit
     - a receiver accepts a packet into a full receive buffer, or a credit
       total would give more credit than the buffer holds
   * - Expected totals
     - a READY lane receives an ack total outside its outstanding packets
       (the specification ignores such a total, and the model treats it as
       an error so that every way of reaching one is seen)
   * - Pointers
     - send leaves the range from ack to new, or more than the window is
       outstanding
   * - Progress
     - from some reachable state no path leads to both ends READY with
       every sent packet acknowledged (a liveness property: from every
       state such a state must be reachable)

Results of ``make model``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 12 20 18

   * - Size
     - Sequence
     - Window
     - Slots
     - Upsets
     - States
     - Time
   * - upsets
     - modulo 2
     - 1
     - 1
     - 2
     - 2,481,690
     - 50 s
   * - window
     - modulo 4
     - 2
     - 1
     - 0
     - 4,101,641
     - 93 s
   * - slots
     - modulo 2
     - 1
     - 2
     - 0
     - 2,603,353
     - 84 s

The cases that the plan singled out are covered as follows:

- INIT after a relock: the upsets size loses lock at either end in any
  state, and the order and credit checks hold through the INIT exchange
  and the resends that follow.
- Ends that lock at different times: lock is gained at each end on its own,
  and the progress check holds from every state, so no order of lock gains
  leaves the link waiting.
- Lost credit updates: any STATUS may be lost, including the last one, and
  the periodic STATUS restores the totals, so progress holds.
- The flush after a far-end reset: the fresh INIT flushes the far end, and
  the loss check allows only the packets that the flush discarded to be
  missing.

An upset is a core reset, a link reset or a loss of block lock at either
end. Without upsets both ends count every slot from the same origin, so at
those sizes the model keeps the numbers relative to the sender's ack. The
size that
the plan first named (modulo 8 with 4 outstanding) had not finished after
five minutes, at 63 million states with its queue still growing, and is
left out.

Scheduler model
---------------

The model is one lane's ``tx_sched`` and the five-cycle grant path. Each
rule is one clock edge, in which the packet boundary, a due control packet,
a request of the other slot and one receive-side event (ack, NAK, credit
update, timer expiry, an ack with a timer expiry, or a transport write) are
chosen freely. Slot 0 has the full tables: write, new, send and ack
pointers, the credit total, and the registered resend, fresh, "at least
one" and "at least two" credit flags. The other slot and the control
packet are requests in the round robin. The pipeline registers the grant in
cycle 0, reads the SRAM in cycle 1 and loads the packer in cycle 4.

We kept only the bypasses that the specification states: a NAK in the
cycle of a grant names the granted packet, an ack in the cycle of a timer
expiry wins and the expiry is dropped, and the "at least two" credit flag
stands in for "at least one" after a new packet of the same slot was
granted. The far end only acks or NAKs packets that have reached the packer,
and frees no more receive slots than new packets have reached it.

The checks are: no new packet is granted without credit or before it is
written, send stays between ack and new and write stays within 2 of ack, a
packet slot read in cycle 1 still holds its packet while that packet is
unacknowledged, the first grant of a slot after a NAK carries the NAK's
sequence number, and from every state all written packets can still be sent
and acknowledged. With the two rules below it passes: 266,112 states in
60 s. The whole of ``make model``, with the Python self-test, took about five
minutes on four threads.

Decisions
---------

The checks failed on the link protocol as first written and on the
scheduler with flags one cycle old. Each counterexample is described in
``model/murphi/counterexamples.rst`` for the bench. The rules that the
models pass with are:

- A lane's state leaves zero when it sends or accepts its first DATA
  packet, not only when it accepts one (L2).
- A received INIT is handled in this order: flush, then totals, then the
  handshake. A lane that is not at zero flushes on an INIT with ``fresh``
  set if it is in ``INIT``, or if it is ``READY`` and the INIT has
  ``init_seen`` clear (L1, L3, L8).
- A READY lane takes the ack and credit totals of an INIT only when neither
  the INIT nor the lane is at zero (L1).
- In ``INIT``, ``init_seen`` is set by an INIT whose ``fresh`` equals the
  lane's own zero state and cleared by one that does not, and the lane
  enters ``READY`` on a matching INIT with ``init_seen`` set. A READY lane
  sends its INITs with ``init_seen`` set and does not apply the match (L8).
- A READY lane sends DATA only after it has heard that the far end is READY:
  an INIT with ``ready`` set, a STATUS or a DATA. Every INIT received while
  READY sets or clears this by its ``ready`` flag (L6, L7).
- A link reset restarts block lock, as a loss of lock does (L4).
- No pick follows a grant in the next cycle, and a slot is not picked in the
  cycle after an ack, a NAK or a timer expiry moved its send pointer (S1,
  S2). The "at least two" credit flag is then never used.

The models also rest on one timing assumption, which the design must meet:
block lock takes longer than a round trip on the line. Then everything that
an end sent before it lost lock, and everything that the far end sent before
it could have heard all of that, has arrived or been lost before the end
locks again (L5). Lock takes at least 64 blocks, about 600 core cycles.

What the models leave out
-------------------------

- The full sizes: sequence numbers modulo 32, 16 outstanding packets and 16
  receive slots are checked only through their small analogues above.
- Upsets are checked only at the modulo-2 size, with at most two in a run,
  and two slots only at the modulo-2 size without upsets.
- A DATA header's own ack and credit totals are left out of the packet. They
  act as a STATUS sent just before the DATA, which the model already sends
  freely.
- Periodic STATUS and INIT packets go only onto an idle line, and the replay
  timer expires only when both lines are idle, since its timeout is longer
  than a round trip. A short ``REPLAY_TIMEOUT`` is not checked.
- Frames, block and codeword boundaries, the transport's credit port and the
  credit that a flush returns to the transport are not modelled. The
  transport always has a packet to send and drains all receive slots of a
  lane at once.
- ``LINK_RESET`` is a single event, not a held level.
- Progress is shown as reachability from every state, not under fairness: a
  line that loses every packet stops any protocol.
- In the scheduler model only slot 0 has tables, the far end is reduced to
  legal inputs, the link state (flush, ``READY``) is left out, and at most
  one receive-side event happens in a cycle, besides an ack with a timer
  expiry.
