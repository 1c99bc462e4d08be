-- Link protocol between two lane ends, with loss, relock, resets and flushes.

-- make model runs this file at several sizes by rewriting these constants
const
  SEQ_MOD  : 4;                -- sequence numbers, for 32
  WINDOW   : 2;                -- outstanding packets and receive slots, for 16
  LINE_CAP : 2;                -- packets in flight in one direction
  SLOTS    : 1;                -- connections carried by a lane
  UPSETS   : 0;                -- resets, link resets and lock losses in a run
  FLOOR    : 2 * WINDOW * (UPSETS + 1);   -- oldest payload tag still tracked

type
  end_t  : scalarset(2);
  slot_t : scalarset(SLOTS);
  seq_t  : 0..SEQ_MOD-1;
  tag_t  : -FLOOR..WINDOW;     -- payload tag, counted from the sender's ack
  skip_t : 0..FLOOR;
  fill_t : 0..WINDOW;
  kind_t : enum { DATA, STATUS, INIT };

  -- A DATA header's own totals are left out: they act as a STATUS sent just
  -- before the DATA, which the STATUS rule already covers.
  packet_t : record
    kind      : kind_t;
    slot      : slot_t;                   -- DATA
    seq       : seq_t;                    -- DATA
    tag       : tag_t;                    -- DATA, payload identity
    ack       : array [slot_t] of seq_t;  -- STATUS and INIT
    credit    : array [slot_t] of seq_t;
    nak       : array [slot_t] of boolean;  -- STATUS
    init_seen : boolean;                  -- INIT
    ready     : boolean;
    fresh     : boolean;
    old       : boolean;                  -- sent too early to reach a relocked end
  end;

  line_t : record
    count : 0..LINE_CAP;
    entry : array [0..LINE_CAP-1] of packet_t;
  end;

  sender_t : record
    ack        : seq_t;
    send       : seq_t;
    new        : seq_t;
    far_credit : seq_t;
  end;

  receiver_t : record
    expected    : seq_t;
    held        : fill_t;                 -- the freed total is expected less held
    nak_done    : boolean;
    nak_pending : boolean;
  end;

  lane_t : record
    locked    : boolean;
    ready     : boolean;
    far_ready : boolean;                  -- the far end is known to be READY
    init_seen : boolean;
    at_zero   : boolean;
    answer    : boolean;
    status_due : boolean;                -- a total or a NAK changed since the last STATUS
    tx        : array [slot_t] of sender_t;
    rx        : array [slot_t] of receiver_t;
  end;

  -- checker state for the packets that one end sends on one slot
  track_t : record
    delivered : tag_t;                    -- next tag that the far end may accept
    skip      : skip_t;                   -- tags from delivered on that a flush discarded
  end;

var
  upsets : 0..UPSETS;
  lane   : array [end_t] of lane_t;
  line   : array [end_t] of line_t;                     -- by receiving end
  track  : array [end_t] of array [slot_t] of track_t;  -- by sending end

-- MODULO ARITHMETIC

function seq_dist(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function freed(rx : receiver_t) : seq_t;
begin
  return (rx.expected + SEQ_MOD - rx.held) % SEQ_MOD;
end;

function credit_left(tx : sender_t) : seq_t;
begin
  return (WINDOW + tx.far_credit + SEQ_MOD - tx.new) % SEQ_MOD;
end;

-- LINE

function line_has_old(dest : end_t) : boolean;
begin
  for i : 0..LINE_CAP-1 do
    if i < line[dest].count then
      if line[dest].entry[i].old then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure line_push(dest : end_t; source : end_t; packet : packet_t);
begin
  assert line[dest].count < LINE_CAP "line overflow";
  line[dest].entry[line[dest].count] := packet;
  line[dest].entry[line[dest].count].old := line_has_old(source);
  line[dest].count := line[dest].count + 1;
end;

procedure line_pop(dest : end_t);
begin
  for i : 0..LINE_CAP-1 do
    if i + 1 < line[dest].count then
      line[dest].entry[i] := line[dest].entry[(i + 1) % LINE_CAP];
    end;
  end;
  line[dest].count := line[dest].count - 1;
  undefine line[dest].entry[line[dest].count];
end;

procedure line_clear(dest : end_t);
begin
  line[dest].count := 0;
  undefine line[dest].entry;
end;

procedure line_age(dest : end_t);
begin
  for i : 0..LINE_CAP-1 do
    if i < line[dest].count then
      line[dest].entry[i].old := true;
    end;
  end;
end;

-- PAYLOAD TAGS

-- Tags count from the sender's ack, so that a long run does not grow the
-- state. Moving the ack moves every tag of that slot.
procedure rebase(e : end_t; f : end_t; s : slot_t; shift : seq_t);
begin
  track[e][s].delivered := track[e][s].delivered - shift;
  for i : 0..LINE_CAP-1 do
    if i < line[f].count then
      if line[f].entry[i].kind = DATA then
        if line[f].entry[i].slot = s then
          line[f].entry[i].tag := line[f].entry[i].tag - shift;
        end;
      end;
    end;
  end;
end;

-- Without upsets both ends count a slot from the same origin, so the
-- numbers are kept relative to the sender's ack. That removes copies of
-- every state that differ only by a constant.
procedure renumber(e : end_t; f : end_t; s : slot_t; shift : seq_t);
begin
  alias tx : lane[e].tx[s]; rx : lane[f].rx[s] do
    tx.ack := (tx.ack + SEQ_MOD - shift) % SEQ_MOD;
    tx.send := (tx.send + SEQ_MOD - shift) % SEQ_MOD;
    tx.new := (tx.new + SEQ_MOD - shift) % SEQ_MOD;
    tx.far_credit := (tx.far_credit + SEQ_MOD - shift) % SEQ_MOD;
    rx.expected := (rx.expected + SEQ_MOD - shift) % SEQ_MOD;
  end;
  for i : 0..LINE_CAP-1 do
    if i < line[f].count then
      if line[f].entry[i].kind = DATA then
        if line[f].entry[i].slot = s then
          line[f].entry[i].seq := (line[f].entry[i].seq + SEQ_MOD - shift) % SEQ_MOD;
        end;
      end;
    end;
    if i < line[e].count then
      if line[e].entry[i].kind != DATA then
        line[e].entry[i].ack[s] := (line[e].entry[i].ack[s] + SEQ_MOD - shift) % SEQ_MOD;
        line[e].entry[i].credit[s] := (line[e].entry[i].credit[s] + SEQ_MOD - shift) % SEQ_MOD;
      end;
    end;
  end;
end;

-- LINK STATE

procedure flush(e : end_t; f : end_t);
begin
  for s : slot_t do
    alias tx : lane[e].tx[s]; rx : lane[e].rx[s]; tr : track[e][s] do
      rebase(e, f, s, seq_dist(tx.ack, tx.new));
      tr.skip := -tr.delivered;
      tx.ack := 0;
      tx.send := 0;
      tx.new := 0;
      tx.far_credit := 0;
      rx.expected := 0;
      rx.held := 0;
      rx.nak_done := false;
      rx.nak_pending := false;
    end;
  end;
  lane[e].ready := false;
  lane[e].far_ready := false;
  lane[e].init_seen := false;
  lane[e].at_zero := true;
  lane[e].status_due := false;
end;

procedure enter_ready(e : end_t; far_ready : boolean);
begin
  lane[e].ready := true;
  lane[e].far_ready := far_ready;
  for s : slot_t do
    lane[e].tx[s].send := lane[e].tx[s].ack;
  end;
end;

-- Lock takes at least 64 blocks, longer than a round trip on the line. What
-- this end sent before the loss, and what the far end sent before it could
-- have heard all of that, arrives or is lost before the relock.
procedure lose_lock(e : end_t; f : end_t);
begin
  assert upsets < UPSETS;
  upsets := upsets + 1;
  lane[e].locked := false;
  lane[e].ready := false;
  lane[e].far_ready := false;
  lane[e].init_seen := false;
  line_clear(e);
  line_age(f);
end;

-- RECEIVED TOTALS

procedure take_ack(e : end_t; f : end_t; s : slot_t; value : seq_t; nak : boolean);
begin
  alias tx : lane[e].tx[s]; tr : track[e][s] do
    if seq_dist(tx.ack, value) > seq_dist(tx.ack, tx.new) then
      error "ack total outside the outstanding packets";
    end;
    assert value = tx.ack | seq_dist(tx.ack, value) <= tr.delivered "packet acknowledged but never accepted";

    if seq_dist(tx.ack, tx.send) < seq_dist(tx.ack, value) | nak then
      tx.send := value;
    end;
    rebase(e, f, s, seq_dist(tx.ack, value));
    tx.ack := value;
    if UPSETS = 0 then
      renumber(e, f, s, value);
    end;
  end;
end;

procedure take_credit(e : end_t; s : slot_t; value : seq_t);
begin
  alias tx : lane[e].tx[s] do
    tx.far_credit := value;
    assert credit_left(tx) <= WINDOW "credit total beyond the receive buffer";
  end;
end;

procedure take_data(r : end_t; e : end_t; packet : packet_t);
var
  ahead : seq_t;
begin
  alias rx : lane[r].rx[packet.slot]; tr : track[e][packet.slot] do
    ahead := seq_dist(rx.expected, packet.seq);
    if ahead = 0 then
      assert packet.tag >= tr.delivered "duplicate or reordered packet accepted";
      assert packet.tag - tr.delivered <= tr.skip "packet lost without a flush";
      assert rx.held < WINDOW "receive buffer overrun";
      if tr.skip > packet.tag - tr.delivered then
        tr.skip := tr.skip - (packet.tag - tr.delivered) - 1;
      else
        tr.skip := 0;
      end;
      tr.delivered := packet.tag + 1;
      rx.held := rx.held + 1;
      rx.expected := (rx.expected + 1) % SEQ_MOD;
      lane[r].status_due := true;
      rx.nak_done := false;
      lane[r].at_zero := false;
    elsif ahead < WINDOW & !rx.nak_done then
      rx.nak_done := true;
      rx.nak_pending := true;
      lane[r].status_due := true;
    end;
  end;
end;

procedure take_init(r : end_t; e : end_t; packet : packet_t);
begin
  -- A ready lane takes a fresh INIT with init_seen set for a late copy from
  -- the start of the present link state, not for a new reset.
  if packet.fresh & !lane[r].at_zero & (!lane[r].ready | !packet.init_seen) then
    flush(r, e);
  end;

  if lane[r].ready then
    lane[r].far_ready := packet.ready;
    if !packet.fresh & !lane[r].at_zero then
      for s : slot_t do
        take_credit(r, s, packet.credit[s]);
        take_ack(r, e, s, packet.ack[s], false);
      end;
    end;
  elsif packet.fresh = lane[r].at_zero then
    lane[r].init_seen := true;
    if packet.init_seen then
      enter_ready(r, packet.ready);
    end;
  else
    -- the far end must flush first, and this lane's next INIT tells it to
    lane[r].init_seen := false;
  end;

  if !packet.ready then
    lane[r].answer := true;
  end;
end;

-- SENDING

ruleset e : end_t; f : end_t; s : slot_t do
  rule "send DATA"
    e != f & lane[e].ready & lane[e].far_ready & line[f].count < LINE_CAP
    & (lane[e].tx[s].send != lane[e].tx[s].new
       | (seq_dist(lane[e].tx[s].ack, lane[e].tx[s].new) < WINDOW
          & credit_left(lane[e].tx[s]) >= 1))
  ==>
  var
    packet : packet_t;
  begin
    alias tx : lane[e].tx[s] do
      undefine packet;
      packet.kind := DATA;
      packet.slot := s;
      packet.seq := tx.send;
      packet.tag := seq_dist(tx.ack, tx.send);
      if tx.send = tx.new then
        tx.new := (tx.new + 1) % SEQ_MOD;
      end;
      tx.send := (tx.send + 1) % SEQ_MOD;
      lane[e].at_zero := false;
      line_push(f, e, packet);
    end;
  end;
end;

ruleset e : end_t; f : end_t do
  -- The periodic STATUS is sent only when the line is idle, which keeps
  -- the state space small and still repairs a lost one.
  rule "send STATUS"
    e != f & lane[e].ready & line[f].count < LINE_CAP
    & (lane[e].status_due | line[f].count = 0)
  ==>
  var
    packet : packet_t;
  begin
    undefine packet;
    packet.kind := STATUS;
    for s : slot_t do
      packet.ack[s] := lane[e].rx[s].expected;
      packet.credit[s] := freed(lane[e].rx[s]);
      packet.nak[s] := lane[e].rx[s].nak_pending;
      lane[e].rx[s].nak_pending := false;
    end;
    lane[e].status_due := false;
    line_push(f, e, packet);
  end;

  rule "send INIT"
    e != f & line[f].count < LINE_CAP
    & (lane[e].answer | (!lane[e].ready & line[f].count = 0))
  ==>
  var
    packet : packet_t;
  begin
    undefine packet;
    packet.kind := INIT;
    for s : slot_t do
      packet.ack[s] := lane[e].rx[s].expected;
      packet.credit[s] := freed(lane[e].rx[s]);
    end;
    packet.init_seen := lane[e].ready | lane[e].init_seen;
    packet.ready := lane[e].ready;
    packet.fresh := lane[e].at_zero;
    lane[e].answer := false;
    line_push(f, e, packet);
  end;
end;

-- The timer is longer than a round trip, so it expires only on an idle line.
ruleset e : end_t; f : end_t; s : slot_t do
  rule "replay timer expires"
    e != f & lane[e].ready & lane[e].tx[s].ack != lane[e].tx[s].new
    & line[f].count = 0 & line[e].count = 0
  ==>
  begin
    lane[e].tx[s].send := lane[e].tx[s].ack;
  end;
end;

-- RECEIVING

ruleset r : end_t; e : end_t do
  rule "receive a packet"
    r != e & line[r].count > 0 & lane[r].locked
  ==>
  var
    packet : packet_t;
  begin
    packet := line[r].entry[0];
    line_pop(r);

    switch packet.kind
    case DATA:
      if lane[r].ready then
        lane[r].far_ready := true;
        take_data(r, e, packet);
      end;

    case STATUS:
      if lane[r].ready then
        lane[r].far_ready := true;
        for s : slot_t do
          take_credit(r, s, packet.credit[s]);
          take_ack(r, e, s, packet.ack[s], packet.nak[s]);
        end;
      end;

    case INIT:
      take_init(r, e, packet);
    end;
  end;
end;

ruleset r : end_t do
  rule "line loses or corrupts a packet"
    line[r].count > 0
  ==>
  begin
    line_pop(r);
  end;

  rule "transport takes a received packet"
    exists s : slot_t do lane[r].rx[s].held > 0 endexists
  ==>
  begin
    for s : slot_t do
      if lane[r].rx[s].held > 0 then
        lane[r].rx[s].held := lane[r].rx[s].held - 1;
        lane[r].status_due := true;
      end;
    end;
  end;
end;

-- LOCK, RESET AND FLUSH

ruleset e : end_t; f : end_t do
  rule "block lock lost"
    e != f & lane[e].locked & upsets < UPSETS
  ==>
  begin
    lose_lock(e, f);
  end;

  rule "block lock gained"
    e != f & !lane[e].locked & !line_has_old(f) & !line_has_old(e)
  ==>
  begin
    lane[e].locked := true;
  end;

  rule "core reset"
    e != f & upsets < UPSETS
  ==>
  begin
    lose_lock(e, f);
    flush(e, f);
    lane[e].answer := false;
  end;

  -- Block lock restarts with a link reset, so that no INIT sent before it
  -- can complete a new handshake.
  rule "link reset register"
    e != f & upsets < UPSETS
  ==>
  begin
    lose_lock(e, f);
    flush(e, f);
  end;
end;

-- START

startstate "both ends out of reset"
begin
  upsets := 0;
  undefine line;
  for e : end_t do
    line[e].count := 0;
    lane[e].locked := false;
    lane[e].ready := false;
    lane[e].far_ready := false;
    lane[e].init_seen := false;
    lane[e].at_zero := true;
    lane[e].answer := false;
    lane[e].status_due := false;
    for s : slot_t do
      clear lane[e].tx[s];
      clear lane[e].rx[s];
      track[e][s].delivered := 0;
      track[e][s].skip := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "sender pointers in order"
  forall e : end_t do forall s : slot_t do
    seq_dist(lane[e].tx[s].ack, lane[e].tx[s].send) <= seq_dist(lane[e].tx[s].ack, lane[e].tx[s].new)
    & seq_dist(lane[e].tx[s].ack, lane[e].tx[s].new) <= WINDOW
  endforall endforall;

liveness "every sent packet can still be acknowledged"
  forall e : end_t do forall s : slot_t do
    lane[e].ready & lane[e].tx[s].ack = lane[e].tx[s].new
  endforall endforall;
