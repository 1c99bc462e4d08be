-- One lane's transmit scheduler, cycle by cycle, from the pick to the packer load.

const
  SEQ_MOD : 4;                 -- sequence numbers, for 32
  SLOTS   : 1;                 -- slots with pointer tables; the other slot requests freely
  BUF     : 2;                 -- packet slots of a transmit and a receive buffer, for 16
  STAGES  : 5;                 -- grant register, SRAM address, read data, header, packer

  -- The registered flags lag the pointers by a cycle. No pick follows a
  -- grant in the next cycle, since those flags do not yet show it (false
  -- gives counterexample S1).
  PICK_GAP : true;
  -- A slot whose pointers an ack, a NAK or the timer moved in the last
  -- cycle is not picked, for the same reason (false gives counterexample S2).
  HOLD_AFTER_EVENT : true;

type
  slot_t  : 0..SLOTS-1;
  seq_t   : 0..SEQ_MOD-1;
  fill_t  : 0..BUF;
  stage_t : 0..STAGES-1;
  who_t   : 0..SLOTS+1;        -- SLOTS is the other slot, SLOTS+1 the control packet
  event_t : enum { NONE, ACK, NAK, CREDIT, TIMER, ACK_TIMER, WRITE };

  grant_t : record
    valid : boolean;
    who   : who_t;
    seq   : seq_t;
  end;

  slot_state_t : record
    write      : seq_t;
    new        : seq_t;
    send       : seq_t;
    ack        : seq_t;
    credit     : seq_t;                   -- far end's freed total
    -- registered flags
    resend_q   : boolean;
    fresh_q    : boolean;
    credit1_q  : boolean;
    credit2_q  : boolean;
    granted_q  : boolean;                 -- a new packet of this slot was granted last cycle
    moved_q    : boolean;                 -- an ack, a NAK or the timer moved send last cycle
    -- checker state
    sent       : seq_t;                   -- one past the last packet that reached the packer
    nak_due    : boolean;
    nak_seq    : seq_t;
    memory     : array [0..BUF-1] of seq_t;   -- sequence number each packet slot holds
  end;

var
  slot       : array [slot_t] of slot_state_t;
  control_q  : boolean;
  other_q    : boolean;
  picked_q   : boolean;                   -- any grant last cycle
  last       : who_t;                     -- last grantee of the round robin
  pipe       : array [stage_t] of grant_t;

-- ARITHMETIC

function dist(first : seq_t; last_seq : seq_t) : seq_t;
begin
  return (last_seq + SEQ_MOD - first) % SEQ_MOD;
end;

function credits(st : slot_state_t) : seq_t;
begin
  return (BUF + st.credit + SEQ_MOD - st.new) % SEQ_MOD;
end;

function credit_left(s : slot_t) : seq_t;
begin
  return credits(slot[s]);
end;

function requesting(who : who_t) : boolean;
begin
  if who = SLOTS + 1 then
    return control_q;
  end;
  if who = SLOTS then
    return other_q;
  end;
  alias st : slot[who] do
    if HOLD_AFTER_EVENT & st.moved_q then
      return false;
    end;
    if st.resend_q then
      return true;
    end;
    if st.granted_q then
      return st.fresh_q & st.credit2_q;
    end;
    return st.fresh_q & st.credit1_q;
  end;
end;

-- ONE CYCLE
-- Each rule is one clock edge, with the packet boundary, a due control
-- packet and one event from the receive side chosen freely.

ruleset boundary : boolean; control_due : boolean; other_due : boolean; event : event_t; es : slot_t; value : seq_t do
  rule "clock"
    (event = ACK | event = ACK_TIMER
       -> dist(slot[es].ack, value) >= 1 & dist(slot[es].ack, value) <= dist(slot[es].ack, slot[es].sent))
    & (event = NAK -> dist(slot[es].ack, value) < dist(slot[es].ack, slot[es].sent))
    & (event = CREDIT -> dist(slot[es].credit, slot[es].new) > dist(slot[es].sent, slot[es].new))
    & ((event = TIMER | event = ACK_TIMER) -> slot[es].ack != slot[es].new)
    & (event = WRITE -> dist(slot[es].ack, slot[es].write) < BUF)
    & ((event = NONE | event = CREDIT | event = TIMER | event = WRITE) -> value = 0)
    & (event = NONE -> es = 0)
  ==>
  var
    grant   : grant_t;
    who     : who_t;
    is_new  : boolean;
    before  : array [slot_t] of slot_state_t;
    out     : grant_t;
  begin
    before := slot;

    -- PICK
    undefine grant;
    grant.valid := false;
    if boundary & !(PICK_GAP & picked_q) then
      for step : 1..SLOTS+2 do
        who := (last + step) % (SLOTS + 2);
        if !grant.valid & requesting(who) then
          grant.valid := true;
          grant.who := who;
        end;
      end;
    end;

    if grant.valid then
      last := grant.who;
      if grant.who >= SLOTS then
        grant.seq := 0;
      else
        alias st : slot[grant.who] do
          -- a NAK in the cycle of the grant wins and names the packet
          if event = NAK & es = grant.who then
            grant.seq := value;
            st.nak_due := false;
          else
            grant.seq := st.send;
          end;
          is_new := grant.seq = st.new;
          if is_new then
            assert grant.seq != st.write "granted a packet that was never written";
            assert credit_left(grant.who) >= 1 "new packet granted without credit";
            st.new := (st.new + 1) % SEQ_MOD;
          end;
          assert dist(st.ack, grant.seq) <= dist(st.ack, st.new) "granted a packet outside the window";
          if st.nak_due then
            assert grant.seq = st.nak_seq "NAK not honoured";
            st.nak_due := false;
          end;
          st.send := (grant.seq + 1) % SEQ_MOD;
        end;
      end;
    end;

    -- RECEIVE-SIDE EVENT
    alias st : slot[es] do
      switch event
      case NAK:
        st.ack := value;
        if !(grant.valid & grant.who = es) then
          st.send := value;
          st.nak_due := true;
          st.nak_seq := value;
        end;

      case ACK, ACK_TIMER:
        -- the ack is taken first and an expiry in the same cycle is dropped
        if dist(st.ack, st.send) < dist(st.ack, value) then
          st.send := value;
        end;
        st.ack := value;
        if st.nak_due & dist(st.ack, st.nak_seq) >= dist(st.ack, st.new) then
          st.nak_due := false;
        end;

      case TIMER:
        st.send := st.ack;

      case CREDIT:
        st.credit := (st.credit + 1) % SEQ_MOD;

      case WRITE:
        st.memory[st.write % BUF] := st.write;
        st.write := (st.write + 1) % SEQ_MOD;

      else
      end;
    end;

    -- REGISTERED FLAGS
    -- Taken from the pointers as they stood at the start of the cycle.
    for s : slot_t do
      alias st : slot[s]; old : before[s] do
        st.resend_q := old.send != old.new;
        st.fresh_q := old.new != old.write;
        st.credit1_q := credits(old) >= 1;
        st.credit2_q := credits(old) >= 2;
        st.granted_q := grant.valid & grant.who = s & st.new != old.new;
        st.moved_q := s = es & (event = ACK | event = NAK | event = TIMER | event = ACK_TIMER);
      end;
    end;
    control_q := control_due;
    other_q := other_due;
    picked_q := grant.valid;

    -- SRAM READ IN STAGE 1
    if pipe[1].valid & pipe[1].who < SLOTS then
      alias st : slot[pipe[1].who] do
        if dist(st.ack, pipe[1].seq) < dist(st.ack, st.new) then
          assert dist(st.ack, pipe[1].seq) < dist(st.ack, st.write) "read of a packet slot never written";
          assert st.memory[pipe[1].seq % BUF] = pipe[1].seq "packet slot overwritten before its packet was acknowledged";
        end;
      end;
    end;

    -- PACKER LOAD
    out := pipe[STAGES-1];
    if out.valid & out.who < SLOTS then
      alias st : slot[out.who] do
        if dist(st.ack, out.seq) < dist(st.ack, st.new) & dist(st.ack, st.sent) <= dist(st.ack, out.seq) then
          st.sent := (out.seq + 1) % SEQ_MOD;
        end;
      end;
    end;

    for i : 1..STAGES-1 do
      pipe[STAGES-i] := pipe[STAGES-1-i];
    end;
    pipe[0] := grant;
    for i : stage_t do
      if !pipe[i].valid then
        undefine pipe[i].who;
        undefine pipe[i].seq;
      end;
    end;
    for s : slot_t do
      if !slot[s].nak_due then
        undefine slot[s].nak_seq;
      end;
    end;
  end;
end;

-- START

startstate "after reset"
begin
  for s : slot_t do
    clear slot[s];
    slot[s].nak_due := false;
    slot[s].credit1_q := true;
    slot[s].credit2_q := true;
    undefine slot[s].nak_seq;
    -- stale contents, so that a read before the first write is caught
    for i : 0..BUF-1 do
      slot[s].memory[i] := (i + BUF) % SEQ_MOD;
    end;
  end;
  control_q := false;
  other_q := false;
  picked_q := false;
  last := SLOTS + 1;
  for i : stage_t do
    pipe[i].valid := false;
    undefine pipe[i].who;
    undefine pipe[i].seq;
  end;
end;

-- PROPERTIES

invariant "pointers in order"
  forall s : slot_t do
    dist(slot[s].ack, slot[s].send) <= dist(slot[s].ack, slot[s].new)
    & dist(slot[s].ack, slot[s].new) <= dist(slot[s].ack, slot[s].write)
    & dist(slot[s].ack, slot[s].write) <= BUF
    & dist(slot[s].ack, slot[s].sent) <= dist(slot[s].ack, slot[s].new)
  endforall;

invariant "credit within the receive buffer"
  forall s : slot_t do
    credit_left(s) <= BUF
  endforall;

liveness "every written packet can still be sent and acknowledged"
  forall s : slot_t do
    slot[s].ack = slot[s].write
  endforall;
